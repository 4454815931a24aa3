# deliberate test bug: a peak read returns the peak as it stood one cycle before the accept edge
--- a/build/trc_top_export_peak/source/rtl/top/trc_register_core.sv
+++ b/build/trc_top_export_peak/source/rtl/top/trc_register_core.sv
@@ -131,6 +131,12 @@
 
   assign peak_read = decode & own_register & ~command_write_q & (word == EXPORT_PEAK);
 
+  logic [9:0] export_peak_old_q;
+
+  always_ff @(posedge clk) begin
+    export_peak_old_q <= export_peak_q;
+  end
+
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       export_peak_q <= '0;
@@ -158,7 +164,7 @@
         LOG_HI: own_read_data = log_entry[63:32];
         EXPORT_LEVEL: own_read_data = {22'b0, export_level};
         EXPORT_COUNT: own_read_data = export_count;
-        EXPORT_PEAK: own_read_data = {22'b0, export_peak_q};
+        EXPORT_PEAK: own_read_data = {22'b0, export_peak_old_q};
         default: own_read_data = '0;
       endcase
     end
