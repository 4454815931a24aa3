diff --git model/trc_model_pkg.sv model/trc_model_pkg.sv
index 74c348f..f614bfb 100644
--- model/trc_model_pkg.sv
+++ model/trc_model_pkg.sv
@@ -36,7 +36,7 @@ package trc_model_pkg;
   localparam logic [9:0] CFG_VC_STATUS = 10'h007;
   localparam logic [9:0] CFG_HH_BASE = 10'h100;
 
-  localparam logic [31:0] ID_VALUE = 32'h5452_4320;
+  localparam logic [31:0] ID_VALUE = 32'h5452_4321;
 
   // edges from rst_n sampled low to reset at each level
   localparam int TOP_RESET_DELAY = 3;
@@ -865,6 +865,9 @@ package trc_model_pkg;
           access_result_known = 0;
         if (!access.write && {access.address[15:2], 2'b00} == ADDR_EXPORT_PEAK)
           access_result_known = !sampled_since_reset();
+        // the read clears the wrap flag, and a wrap in this cycle sets it again at the next edge
+        if (!access.write && {access.address[15:2], 2'b00} == ADDR_LOG_STATUS)
+          event_log.wrapped = 0;
         if (!access.write && {access.address[15:2], 2'b00} == ADDR_LOG_LO)
           log_stall = 1;
         return;
