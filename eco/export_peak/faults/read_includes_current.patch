# deliberate test bug: a peak read returns the peak including the level of its own cycle
--- a/build/trc_top_export_peak/source/rtl/top/trc_register_core.sv
+++ b/build/trc_top_export_peak/source/rtl/top/trc_register_core.sv
@@ -158,7 +158,7 @@
         LOG_HI: own_read_data = log_entry[63:32];
         EXPORT_LEVEL: own_read_data = {22'b0, export_level};
         EXPORT_COUNT: own_read_data = export_count;
-        EXPORT_PEAK: own_read_data = {22'b0, export_peak_q};
+        EXPORT_PEAK: own_read_data = {22'b0, export_level > export_peak_q ? export_level : export_peak_q};
         default: own_read_data = '0;
       endcase
     end
