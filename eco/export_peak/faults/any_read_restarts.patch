# deliberate test bug: every read of a core register restarts the peak
--- a/build/trc_top_export_peak/source/rtl/top/trc_register_core.sv
+++ b/build/trc_top_export_peak/source/rtl/top/trc_register_core.sv
@@ -129,7 +129,7 @@
   logic       peak_read;
   logic [9:0] export_peak_q;
 
-  assign peak_read = decode & own_register & ~command_write_q & (word == EXPORT_PEAK);
+  assign peak_read = decode & own_register & ~command_write_q;
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
