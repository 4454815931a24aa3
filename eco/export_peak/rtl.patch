diff --git rtl/top/trc_register_core.sv rtl/top/trc_register_core.sv
index 320d6e6..230c5ea 100644
--- rtl/top/trc_register_core.sv
+++ rtl/top/trc_register_core.sv
@@ -52,6 +52,7 @@ module trc_register_core (
   localparam logic [3:0] LOG_HI = 4'ha;
   localparam logic [3:0] EXPORT_LEVEL = 4'hb;
   localparam logic [3:0] EXPORT_COUNT = 4'hc;
+  localparam logic [3:0] EXPORT_PEAK = 4'hd;
 
   // request synchronizer
   logic request_sync;
@@ -124,6 +125,20 @@ module trc_register_core (
   assign time_capture = decode & own_register & ~command_write_q & (word == TIME_LO);
   assign log_read = decode & log_low_read;
 
+  // FIFO level peak, restarted from the level of the read cycle
+  logic       peak_read;
+  logic [9:0] export_peak_q;
+
+  assign peak_read = decode & own_register & ~command_write_q & (word == EXPORT_PEAK);
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      export_peak_q <= '0;
+    end else if (peak_read || export_level > export_peak_q) begin
+      export_peak_q <= export_level;
+    end
+  end
+
   // read data of the core's own registers
   logic [31:0] own_read_data;
 
@@ -143,6 +158,7 @@ module trc_register_core (
         LOG_HI: own_read_data = log_entry[63:32];
         EXPORT_LEVEL: own_read_data = {22'b0, export_level};
         EXPORT_COUNT: own_read_data = export_count;
+        EXPORT_PEAK: own_read_data = {22'b0, export_peak_q};
         default: own_read_data = '0;
       endcase
     end
