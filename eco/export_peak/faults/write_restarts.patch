# deliberate test bug: a write to EXPORT_PEAK restarts the peak like a read
--- a/build/trc_top_export_peak/source/rtl/top/trc_register_core.sv
+++ b/build/trc_top_export_peak/source/rtl/top/trc_register_core.sv
@@ -129,7 +129,7 @@
   logic       peak_read;
   logic [9:0] export_peak_q;
 
-  assign peak_read = decode & own_register & ~command_write_q & (word == EXPORT_PEAK);
+  assign peak_read = decode & own_register & (word == EXPORT_PEAK);
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
