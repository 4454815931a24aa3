module trc_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        test_clk,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        hdr0_valid,
  input  logic [95:0] hdr0_desc,
  input  logic        hdr1_valid,
  input  logic [95:0] hdr1_desc,
  input  logic        hdr2_valid,
  input  logic [95:0] hdr2_desc,
  input  logic        hdr3_valid,
  input  logic [95:0] hdr3_desc,

  input  logic [47:0] vc0_occupancy,
  input  logic [7:0]  vc0_stall,
  input  logic [47:0] vc1_occupancy,
  input  logic [7:0]  vc1_stall,
  input  logic [47:0] vc2_occupancy,
  input  logic [7:0]  vc2_stall,
  input  logic [47:0] vc3_occupancy,
  input  logic [7:0]  vc3_stall,

  output logic [31:0] root_flag,

  output logic        exp_valid,
  input  logic        exp_ready,
  output logic [63:0] exp_data,
  output logic        exp_last,

  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [15:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  input  logic [7:0]  scan0_in,
  output logic [7:0]  scan0_out,
  input  logic [7:0]  scan1_in,
  output logic [7:0]  scan1_out,
  input  logic [7:0]  scan2_in,
  output logic [7:0]  scan2_out,
  input  logic [7:0]  scan3_in,
  output logic [7:0]  scan3_out,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_top_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_top_out
);

  // shift clocks
  logic [3:0] shift_clk;

  trc_shift_clocks u_shift_clocks (
    .test_clk (test_clk),
    .test_mode(test_mode),
    .shift_clk(shift_clk)
  );

  // clock selection by mode
  logic [3:0] slice_clk;
  logic       core_clk;
  logic       port_clk;

  for (genvar port = 0; port < 4; port++) begin : g_slice_clock
    clock_mux u_slice_clock_mux (
      .select   (test_mode),
      .clock_0  (clk),
      .clock_1  (shift_clk[port]),
      .clock_out(slice_clk[port])
    );
  end

  clock_mux u_core_clock_mux (
    .select   (test_mode),
    .clock_0  (clk),
    .clock_1  (shift_clk[0]),
    .clock_out(core_clk)
  );

  clock_mux u_port_clock_mux (
    .select   (test_mode),
    .clock_0  (reg_clk),
    .clock_1  (shift_clk[0]),
    .clock_out(port_clk)
  );

  // resets
  logic core_reset_sync_n;
  logic core_reset_n;
  logic port_reset_n;

  sync_2ff u_core_reset_sync (
    .clk     (core_clk),
    .data_in (rst_n),
    .data_out(core_reset_sync_n)
  );

  always_ff @(posedge core_clk) begin
    core_reset_n <= core_reset_sync_n;
  end

  // The register core is held in reset from the edge at which the core reset
  // register asserts until the edge at which the slices leave reset, two edges
  // after the core reset register releases (one register above each slice and
  // the slices' own reset registers), so that it never serves a request while
  // a top unit or a slice behind it is in reset.
  logic [1:0] register_release_q;
  logic       register_reset_n;

  (* keep *)
  always_ff @(posedge core_clk) begin
    register_release_q <= {register_release_q[0], core_reset_n};
  end

  assign register_reset_n = core_reset_n & register_release_q[1];

  sync_2ff u_port_reset_sync (
    .clk     (port_clk),
    .data_in (reg_rst_n),
    .data_out(port_reset_n)
  );

  // register port
  logic        port_request;
  logic        port_write;
  logic [13:0] port_address;
  logic [31:0] port_write_data;
  logic        core_ack;
  logic [31:0] core_read_data;

  trc_register_port u_register_port (
    .clk           (port_clk),
    .reset_n       (port_reset_n),
    .scan_en       (scan_en),
    .csr_req       (csr_req),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_ack       (csr_ack),
    .csr_rdata     (csr_rdata),
    .request       (port_request),
    .write         (port_write),
    .address       (port_address),
    .write_data    (port_write_data),
    .core_ack      (core_ack),
    .core_read_data(core_read_data)
  );

  logic [31:0]      write_data;
  logic             epoch_length_write;
  logic             root_count_write;
  logic             log_index_write;
  logic             time_capture;
  logic             log_read;
  logic [47:0]      timestamp;
  logic [31:0]      epoch_length;
  logic [31:0]      epoch_count;
  logic [15:0]      time_high;
  logic [15:0]      root_count;
  logic [8:0]       log_status;
  logic [7:0]       log_index;
  logic [63:0]      log_entry;
  logic [9:0]       export_level;
  logic [31:0]      export_count;
  logic [3:0]       cfg_req;
  logic [3:0]       cfg_write;
  logic [3:0][9:0]  cfg_addr;
  logic [3:0][31:0] cfg_wdata;
  logic [3:0][31:0] cfg_rdata;

  trc_register_core u_register_core (
    .clk               (core_clk),
    .reset_n           (register_reset_n),
    .scan_en           (scan_en),
    .port_request      (port_request),
    .port_write        (port_write),
    .port_address      (port_address),
    .port_write_data   (port_write_data),
    .core_ack          (core_ack),
    .core_read_data    (core_read_data),
    .write_data        (write_data),
    .epoch_length_write(epoch_length_write),
    .root_count_write  (root_count_write),
    .log_index_write   (log_index_write),
    .time_capture      (time_capture),
    .log_read          (log_read),
    .epoch_length      (epoch_length),
    .epoch_count       (epoch_count),
    .time_low          (timestamp[31:0]),
    .time_high         (time_high),
    .root_count        (root_count),
    .root_flags        (root_flag),
    .log_status        (log_status),
    .log_index         (log_index),
    .log_entry         (log_entry),
    .export_level      (export_level),
    .export_count      (export_count),
    .cfg_req           (cfg_req),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata)
  );

  // time base
  logic epoch_roll;

  trc_time_base u_time_base (
    .clk               (core_clk),
    .reset_n           (core_reset_n),
    .scan_en           (scan_en),
    .write_data        (write_data),
    .epoch_length_write(epoch_length_write),
    .time_capture      (time_capture),
    .timestamp         (timestamp),
    .epoch_length      (epoch_length),
    .epoch_count       (epoch_count),
    .time_high         (time_high),
    .epoch_roll        (epoch_roll)
  );

  // Reset and time registers, one copy above each slice. The copies are
  // kept apart because synthesis would merge them into one register.
  logic [3:0]       slice_reset_n;
  logic [3:0][31:0] slice_time_now;
  logic [3:0]       slice_epoch_now;
  logic [3:0]       slice_epoch_roll;

  for (genvar port = 0; port < 4; port++) begin : g_feed
    logic        reset_n_q;
    logic [31:0] time_now_q;
    logic        epoch_now_q;
    logic        epoch_roll_q;

    (* keep *)
    always_ff @(posedge core_clk) begin
      reset_n_q <= core_reset_n;
      time_now_q <= timestamp[31:0];
      epoch_now_q <= epoch_count[0];
      epoch_roll_q <= epoch_roll;
    end

    assign slice_reset_n[port] = reset_n_q;
    assign slice_time_now[port] = time_now_q;
    assign slice_epoch_now[port] = epoch_now_q;
    assign slice_epoch_roll[port] = epoch_roll_q;
  end

  // root detector and event log
  logic [31:0] backed_up;
  logic [31:0] stalled;
  logic [31:0] root_change;

  trc_root_detector u_root_detector (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .scan_en         (scan_en),
    .backed_up       (backed_up),
    .stalled         (stalled),
    .write_data      (write_data[15:0]),
    .root_count_write(root_count_write),
    .root_count      (root_count),
    .root_flag       (root_flag),
    .root_change     (root_change)
  );

  trc_event_log u_event_log (
    .clk            (core_clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .root_change    (root_change),
    .root_flag      (root_flag),
    .timestamp      (timestamp),
    .write_data     (write_data[7:0]),
    .log_index_write(log_index_write),
    .log_read       (log_read),
    .log_index      (log_index),
    .log_status     (log_status),
    .log_entry      (log_entry)
  );

  // record links from the slices
  logic [3:0]        rec_valid;
  logic [3:0][31:0]  rec_data;
  logic [3:0]        rec_last;
  logic [3:0]        rec_ready;
  logic [3:0]        link_take;
  logic [3:0]        link_full;
  logic [3:0][127:0] link_record;

  for (genvar port = 0; port < 4; port++) begin : g_link
    trc_record_link u_record_link (
      .clk      (core_clk),
      .reset_n  (core_reset_n),
      .scan_en  (scan_en),
      .rec_valid(rec_valid[port]),
      .rec_data (rec_data[port]),
      .rec_last (rec_last[port]),
      .rec_ready(rec_ready[port]),
      .take     (link_take[port]),
      .full     (link_full[port]),
      .record   (link_record[port])
    );
  end

  // record FIFO and export stream
  logic         head_valid;
  logic [127:0] head_record;
  logic         pop;

  trc_record_fifo u_record_fifo (
    .clk        (core_clk),
    .reset_n    (core_reset_n),
    .scan_en    (scan_en),
    .link_full  (link_full),
    .link_record(link_record),
    .link_take  (link_take),
    .pop        (pop),
    .head_valid (head_valid),
    .head_record(head_record),
    .level      (export_level)
  );

  trc_export u_export (
    .clk         (core_clk),
    .reset_n     (core_reset_n),
    .scan_en     (scan_en),
    .head_valid  (head_valid),
    .head_record (head_record),
    .pop         (pop),
    .exp_ready   (exp_ready),
    .exp_valid   (exp_valid),
    .exp_data    (exp_data),
    .exp_last    (exp_last),
    .export_count(export_count)
  );

  // slices, west to east
  logic [3:0] hdr_valid;
  logic [3:0][95:0] hdr_desc;
  logic [3:0][47:0] vc_occupancy;
  logic [3:0][7:0] vc_stall;
  logic [3:0][7:0] scan_in;
  logic [3:0][7:0] scan_out;

  assign hdr_valid = {hdr3_valid, hdr2_valid, hdr1_valid, hdr0_valid};
  assign hdr_desc = {hdr3_desc, hdr2_desc, hdr1_desc, hdr0_desc};
  assign vc_occupancy = {vc3_occupancy, vc2_occupancy, vc1_occupancy, vc0_occupancy};
  assign vc_stall = {vc3_stall, vc2_stall, vc1_stall, vc0_stall};
  assign scan_in = {scan3_in, scan2_in, scan1_in, scan0_in};
  assign {scan3_out, scan2_out, scan1_out, scan0_out} = scan_out;

  trc_slice u_slice_0 (
    .clk           (slice_clk[0]),
    .rst_n         (slice_reset_n[0]),
    .hdr_valid     (hdr_valid[0]),
    .hdr_desc      (hdr_desc[0]),
    .vc_occupancy  (vc_occupancy[0]),
    .vc_stall      (vc_stall[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[0]),
    .scan_out      (scan_out[0]),
    .cong_backed_up(backed_up[7:0]),
    .cong_stalled  (stalled[7:0]),
    .rec_valid     (rec_valid[0]),
    .rec_data      (rec_data[0]),
    .rec_last      (rec_last[0]),
    .cfg_rdata     (cfg_rdata[0]),
    .time_now      (slice_time_now[0]),
    .epoch_now     (slice_epoch_now[0]),
    .epoch_roll    (slice_epoch_roll[0]),
    .rec_ready     (rec_ready[0]),
    .cfg_req       (cfg_req[0]),
    .cfg_write     (cfg_write[0]),
    .cfg_addr      (cfg_addr[0]),
    .cfg_wdata     (cfg_wdata[0]),
    .slice_id      (2'd0)
  );

  trc_slice u_slice_1 (
    .clk           (slice_clk[1]),
    .rst_n         (slice_reset_n[1]),
    .hdr_valid     (hdr_valid[1]),
    .hdr_desc      (hdr_desc[1]),
    .vc_occupancy  (vc_occupancy[1]),
    .vc_stall      (vc_stall[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1]),
    .scan_out      (scan_out[1]),
    .cong_backed_up(backed_up[15:8]),
    .cong_stalled  (stalled[15:8]),
    .rec_valid     (rec_valid[1]),
    .rec_data      (rec_data[1]),
    .rec_last      (rec_last[1]),
    .cfg_rdata     (cfg_rdata[1]),
    .time_now      (slice_time_now[1]),
    .epoch_now     (slice_epoch_now[1]),
    .epoch_roll    (slice_epoch_roll[1]),
    .rec_ready     (rec_ready[1]),
    .cfg_req       (cfg_req[1]),
    .cfg_write     (cfg_write[1]),
    .cfg_addr      (cfg_addr[1]),
    .cfg_wdata     (cfg_wdata[1]),
    .slice_id      (2'd1)
  );

  trc_slice u_slice_2 (
    .clk           (slice_clk[2]),
    .rst_n         (slice_reset_n[2]),
    .hdr_valid     (hdr_valid[2]),
    .hdr_desc      (hdr_desc[2]),
    .vc_occupancy  (vc_occupancy[2]),
    .vc_stall      (vc_stall[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[2]),
    .scan_out      (scan_out[2]),
    .cong_backed_up(backed_up[23:16]),
    .cong_stalled  (stalled[23:16]),
    .rec_valid     (rec_valid[2]),
    .rec_data      (rec_data[2]),
    .rec_last      (rec_last[2]),
    .cfg_rdata     (cfg_rdata[2]),
    .time_now      (slice_time_now[2]),
    .epoch_now     (slice_epoch_now[2]),
    .epoch_roll    (slice_epoch_roll[2]),
    .rec_ready     (rec_ready[2]),
    .cfg_req       (cfg_req[2]),
    .cfg_write     (cfg_write[2]),
    .cfg_addr      (cfg_addr[2]),
    .cfg_wdata     (cfg_wdata[2]),
    .slice_id      (2'd2)
  );

  trc_slice u_slice_3 (
    .clk           (slice_clk[3]),
    .rst_n         (slice_reset_n[3]),
    .hdr_valid     (hdr_valid[3]),
    .hdr_desc      (hdr_desc[3]),
    .vc_occupancy  (vc_occupancy[3]),
    .vc_stall      (vc_stall[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3]),
    .scan_out      (scan_out[3]),
    .cong_backed_up(backed_up[31:24]),
    .cong_stalled  (stalled[31:24]),
    .rec_valid     (rec_valid[3]),
    .rec_data      (rec_data[3]),
    .rec_last      (rec_last[3]),
    .cfg_rdata     (cfg_rdata[3]),
    .time_now      (slice_time_now[3]),
    .epoch_now     (slice_epoch_now[3]),
    .epoch_roll    (slice_epoch_roll[3]),
    .rec_ready     (rec_ready[3]),
    .cfg_req       (cfg_req[3]),
    .cfg_write     (cfg_write[3]),
    .cfg_addr      (cfg_addr[3]),
    .cfg_wdata     (cfg_wdata[3]),
    .slice_id      (2'd3)
  );

  // the flow stitches the top's own chains
  assign scan_top_out = '0;

endmodule
