# deliberate test bug: the peak follows a level below it instead of above it
--- a/build/trc_top_export_peak/source/rtl/top/trc_register_core.sv
+++ b/build/trc_top_export_peak/source/rtl/top/trc_register_core.sv
@@ -134,7 +134,7 @@
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       export_peak_q <= '0;
-    end else if (peak_read || export_level > export_peak_q) begin
+    end else if (peak_read || export_level < export_peak_q) begin
       export_peak_q <= export_level;
     end
   end
