diff --git model/trc_model_pkg.sv model/trc_model_pkg.sv
index bef39f0..142f464 100644
--- model/trc_model_pkg.sv
+++ model/trc_model_pkg.sv
@@ -24,6 +24,7 @@ package trc_model_pkg;
   localparam logic [15:0] ADDR_LOG_HI = 16'h0028;
   localparam logic [15:0] ADDR_EXPORT_LEVEL = 16'h002C;
   localparam logic [15:0] ADDR_EXPORT_COUNT = 16'h0030;
+  localparam logic [15:0] ADDR_EXPORT_PEAK = 16'h0034;
 
   localparam logic [9:0] CFG_SAMPLE_INTERVAL = 10'h000;
   localparam logic [9:0] CFG_ADMIT_THRESHOLD = 10'h001;
@@ -720,6 +721,15 @@ package trc_model_pkg;
       return flags;
     endfunction
 
+    // With no sample since the core reset no record has reached the FIFO, so its level
+    // and peak are still 0. Past the first sample the bench checks the peak itself.
+    function bit sampled_since_reset();
+      for (int p = 0; p < PORTS; p++)
+        if (slices[p].sample_count != 0)
+          return 1;
+      return 0;
+    endfunction
+
     function bit is_slice(logic [15:0] address);
       return address[15:14] == 2'b01;
     endfunction
@@ -843,6 +853,8 @@ package trc_model_pkg;
                                 !log_holding_known);
         if (!access.write && {access.address[15:2], 2'b00} inside {ADDR_EXPORT_LEVEL, ADDR_EXPORT_COUNT})
           access_result_known = 0;
+        if (!access.write && {access.address[15:2], 2'b00} == ADDR_EXPORT_PEAK)
+          access_result_known = !sampled_since_reset();
         if (!access.write && {access.address[15:2], 2'b00} == ADDR_LOG_LO)
           log_stall = 1;
         return;
