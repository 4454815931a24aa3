diff --git rtl/top/trc_event_log.sv rtl/top/trc_event_log.sv
index d11ded4..87d8b62 100644
--- rtl/top/trc_event_log.sv
+++ rtl/top/trc_event_log.sv
@@ -10,6 +10,7 @@ module trc_event_log (
   input  logic [7:0]  write_data,
   input  logic        log_index_write,
   input  logic        log_read,
+  input  logic        log_status_read,
 
   output logic [7:0]  log_index,
   output logic [8:0]  log_status,
@@ -85,11 +86,25 @@ module trc_event_log (
     if (!reset_n) begin
       upper_mask_q <= '1;
       write_index_q <= '0;
-      wrapped_q <= 1'b0;
     end else begin
       upper_mask_q <= (serve_pair == 5'd31) ? '1 : 32'hffff_fffe << serve_pair;
       write_index_q <= write_index_q + 8'd1;
-      wrapped_q <= wrapped_q | (&write_index_q);
+    end
+  end
+
+  // The wrap flag is on the ungated clock, because a LOG_STATUS read clears it in
+  // cycles in which the log does not write. A wrap in the cycle of the read wins.
+  logic wrap;
+
+  assign wrap = serve & (&write_index_q);
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      wrapped_q <= 1'b0;
+    end else if (wrap) begin
+      wrapped_q <= 1'b1;
+    end else if (log_status_read) begin
+      wrapped_q <= 1'b0;
     end
   end
 
diff --git rtl/top/trc_register_core.sv rtl/top/trc_register_core.sv
index d4a87ff..1a9bbce 100644
--- rtl/top/trc_register_core.sv
+++ rtl/top/trc_register_core.sv
@@ -16,6 +16,7 @@ module trc_register_core (
   output logic             log_index_write,
   output logic             time_capture,
   output logic             log_read,
+  output logic             log_status_read,
 
   input  logic [31:0]      epoch_length,
   input  logic [31:0]      epoch_count,
@@ -39,9 +40,9 @@ module trc_register_core (
   // The ID register reads 0x5452_43 and then the revision number, whose high
   // nibble counts base releases and whose low nibble counts metal releases.
   // Each revision bit comes from a tie pair that a metal-only release can
-  // reconnect (release 2.0 reads 0x20).
+  // reconnect (release 2.1 reads 0x21).
   localparam logic [23:0] ID_BASE = 24'h54_5243;
-  localparam logic [7:0] REVISION = 8'h20;
+  localparam logic [7:0] REVISION = 8'h21;
 
   logic [7:0] revision;
 
@@ -139,6 +140,7 @@ module trc_register_core (
   assign log_index_write = decode & own_register & command_write_q & (word == LOG_INDEX);
   assign time_capture = decode & own_register & ~command_write_q & (word == TIME_LO);
   assign log_read = decode & log_low_read;
+  assign log_status_read = decode & own_register & ~command_write_q & (word == LOG_STATUS);
 
   // FIFO level peak, restarted from the level of the read cycle
   logic       peak_read;
diff --git rtl/top/trc_top.sv rtl/top/trc_top.sv
index 1fe4f3c..5d2d828 100644
--- rtl/top/trc_top.sv
+++ rtl/top/trc_top.sv
@@ -158,6 +158,7 @@ module trc_top (
   logic             log_index_write;
   logic             time_capture;
   logic             log_read;
+  logic             log_status_read;
   logic [47:0]      timestamp;
   logic [31:0]      epoch_length;
   logic [31:0]      epoch_count;
@@ -190,6 +191,7 @@ module trc_top (
     .log_index_write   (log_index_write),
     .time_capture      (time_capture),
     .log_read          (log_read),
+    .log_status_read   (log_status_read),
     .epoch_length      (epoch_length),
     .epoch_count       (epoch_count),
     .time_low          (timestamp[31:0]),
@@ -280,6 +282,7 @@ module trc_top (
     .write_data     (write_data[7:0]),
     .log_index_write(log_index_write),
     .log_read       (log_read),
+    .log_status_read(log_status_read),
     .log_index      (log_index),
     .log_status     (log_status),
     .log_entry      (log_entry)
