# deliberate test bug: a core reset leaves the peak as it is
--- a/build/trc_top_export_peak/source/rtl/top/trc_register_core.sv
+++ b/build/trc_top_export_peak/source/rtl/top/trc_register_core.sv
@@ -133,7 +133,7 @@
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
-      export_peak_q <= '0;
+      export_peak_q <= export_peak_q;
     end else if (peak_read || export_level > export_peak_q) begin
       export_peak_q <= export_level;
     end
