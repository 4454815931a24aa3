module trc_slice #(
  parameter int HH_ENTRIES = 18
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        hdr_valid,
  input  logic [95:0] hdr_desc,
  input  logic [47:0] vc_occupancy,
  input  logic [7:0]  vc_stall,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  output logic [7:0]  cong_backed_up,
  output logic [7:0]  cong_stalled,
  output logic        rec_valid,
  output logic [31:0] rec_data,
  output logic        rec_last,
  output logic [31:0] cfg_rdata,

  input  logic [31:0] time_now,
  input  logic        epoch_now,
  input  logic        epoch_roll,
  input  logic        rec_ready,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic [1:0]  slice_id
);

  logic        header_clk;
  logic        valid_c0;
  logic [63:0] key_c0;
  logic [2:0]  vc_c0;
  logic [47:0] occupancy_c0;
  logic [7:0]  stall_c0;
  logic [31:0] time_c0;
  logic        epoch_c0;
  logic        roll_c0;

  logic [5:1]  valid;
  logic [5:1]  epoch;
  logic [5:1]  sample;
  logic [63:0] key_c1;
  logic [63:0] key_c2;
  logic [63:0] key_c3;
  logic [63:0] key_c4;
  logic [63:0] key_c5;
  logic [5:1]  key_clk;

  logic [8:0]  hash_index [4];
  logic [14:0] count_c4 [4];
  logic [14:0] estimate_c5;
  logic        admit_c5;

  logic        sample_c0;
  logic [31:0] flit_count;
  logic [31:0] sample_count;
  logic [31:0] drop_count;
  logic [31:0] record_time;
  logic [2:0]  record_vc;
  logic [5:0]  record_occupancy;
  logic        record_epoch;
  logic [4:0]  record_sequence;

  logic [15:0] sample_limit;
  logic [14:0] admit_threshold_next;
  logic [5:0]  occ_threshold;
  logic [15:0] filter_limit;
  logic [5:0]  hh_index;
  logic        hh_valid;
  logic        hh_epoch;
  logic [14:0] hh_count;
  logic [63:0] hh_key;

  // chains are stitched in the flow
  assign scan_out = '0;

  // Reset registers, one for each unit group: the pin registers, the flit
  // pipeline, each sketch row, the minimum, the heavy-hitter table, the
  // sampler, the record queue, the VC monitor and the slice registers. Every
  // group leaves reset at the same edge, one edge after the rst_n pin.
  localparam int PINS = 0;
  localparam int PIPELINE = 1;
  localparam int ROW = 2;
  localparam int MINIMUM = 6;
  localparam int HEAVY = 7;
  localparam int SAMPLER = 8;
  localparam int QUEUE = 9;
  localparam int MONITOR = 10;
  localparam int REGISTERS = 11;
  localparam int GROUPS = 12;

  logic [GROUPS-1:0] group_reset_n;

  for (genvar group = 0; group < GROUPS; group++) begin : g_reset
    trc_reset_register u_reset (
      .clk    (clk),
      .rst_n  (rst_n),
      .reset_n(group_reset_n[group])
    );
  end

  // pin registers
  clock_gate u_header_gate (
    .clk        (clk),
    .enable     (hdr_valid || !group_reset_n[PINS]),
    .test_enable(scan_en),
    .gated_clk  (header_clk)
  );

  always_ff @(posedge header_clk) begin
    key_c0 <= hdr_desc[63:0];
    vc_c0 <= hdr_desc[66:64];
  end

  always_ff @(posedge clk) begin
    if (!group_reset_n[PINS]) begin
      valid_c0 <= 1'b0;
    end else begin
      valid_c0 <= hdr_valid;
    end
  end

  // status sampled during reset must not count in the first filter step
  always_ff @(posedge clk) begin
    if (!group_reset_n[PINS]) begin
      occupancy_c0 <= '0;
      stall_c0 <= '0;
      roll_c0 <= 1'b0;
    end else begin
      occupancy_c0 <= vc_occupancy;
      stall_c0 <= vc_stall;
      roll_c0 <= epoch_roll;
    end
  end

  always_ff @(posedge clk) begin
    time_c0 <= time_now;
    epoch_c0 <= epoch_now;
  end

  // flit pipeline
  always_ff @(posedge clk) begin
    if (!group_reset_n[PIPELINE]) begin
      valid <= '0;
      epoch <= '0;
      sample <= '0;
    end else begin
      valid <= {valid[4:1], valid_c0};
      epoch <= {epoch[4:1], epoch_c0};
      sample <= {sample[4:1], sample_c0};
    end
  end

  clock_gate u_key_gate_1 (
    .clk        (clk),
    .enable     (valid_c0 || !group_reset_n[PIPELINE]),
    .test_enable(scan_en),
    .gated_clk  (key_clk[1])
  );

  always_ff @(posedge key_clk[1]) begin
    key_c1 <= key_c0;
  end

  clock_gate u_key_gate_2 (
    .clk        (clk),
    .enable     (valid[1] || !group_reset_n[PIPELINE]),
    .test_enable(scan_en),
    .gated_clk  (key_clk[2])
  );

  always_ff @(posedge key_clk[2]) begin
    key_c2 <= key_c1;
  end

  clock_gate u_key_gate_3 (
    .clk        (clk),
    .enable     (valid[2] || !group_reset_n[PIPELINE]),
    .test_enable(scan_en),
    .gated_clk  (key_clk[3])
  );

  always_ff @(posedge key_clk[3]) begin
    key_c3 <= key_c2;
  end

  clock_gate u_key_gate_4 (
    .clk        (clk),
    .enable     (valid[3] || !group_reset_n[PIPELINE]),
    .test_enable(scan_en),
    .gated_clk  (key_clk[4])
  );

  always_ff @(posedge key_clk[4]) begin
    key_c4 <= key_c3;
  end

  clock_gate u_key_gate_5 (
    .clk        (clk),
    .enable     (valid[4] || !group_reset_n[PIPELINE]),
    .test_enable(scan_en),
    .gated_clk  (key_clk[5])
  );

  always_ff @(posedge key_clk[5]) begin
    key_c5 <= key_c4;
  end

  // sketch
  for (genvar r = 0; r < 4; r++) begin : g_row
    trc_hash #(
      .ROW(r)
    ) u_hash (
      .key  (key_c0),
      .index(hash_index[r])
    );

    trc_sketch_row u_row (
      .clk       (clk),
      .rst_n     (group_reset_n[ROW + r]),
      .scan_en   (scan_en),
      .epoch_now (epoch_c0),
      .epoch_roll(roll_c0),
      .hash_index(hash_index[r]),
      .valid_c0  (valid_c0),
      .valid_c1  (valid[1]),
      .valid_c2  (valid[2]),
      .valid_c3  (valid[3]),
      .valid_c4  (valid[4]),
      .valid_c5  (valid[5]),
      .epoch_c1  (epoch[1]),
      .epoch_c2  (epoch[2]),
      .epoch_c3  (epoch[3]),
      .epoch_c4  (epoch[4]),
      .count_c4  (count_c4[r])
    );
  end

  trc_minimum u_minimum (
    .clk                 (clk),
    .rst_n               (group_reset_n[MINIMUM]),
    .scan_en             (scan_en),
    .valid_c4            (valid[4]),
    .count_0             (count_c4[0]),
    .count_1             (count_c4[1]),
    .count_2             (count_c4[2]),
    .count_3             (count_c4[3]),
    .admit_threshold_next(admit_threshold_next),
    .estimate_c5         (estimate_c5),
    .admit_c5            (admit_c5)
  );

  trc_heavy_hitter #(
    .ENTRIES(HH_ENTRIES)
  ) u_heavy_hitter (
    .clk            (clk),
    .rst_n          (group_reset_n[HEAVY]),
    .scan_en        (scan_en),
    .epoch_now      (epoch_c0),
    .epoch_roll     (roll_c0),
    .valid_c4       (valid[4]),
    .key_c4         (key_c4),
    .epoch_c4       (epoch[4]),
    .valid_c5       (valid[5]),
    .key_c5         (key_c5),
    .epoch_c5       (epoch[5]),
    .estimate_c5    (estimate_c5),
    .admit_c5       (admit_c5),
    .read_index     (hh_index),
    .read_valid     (hh_valid),
    .read_epoch     (hh_epoch),
    .read_count     (hh_count),
    .read_key       (hh_key)
  );

  // samples and records
  trc_sampler u_sampler (
    .clk             (clk),
    .rst_n           (group_reset_n[SAMPLER]),
    .scan_en         (scan_en),
    .sample_limit    (sample_limit),
    .valid_c0        (valid_c0),
    .vc_c0           (vc_c0),
    .epoch_c0        (epoch_c0),
    .time_c0         (time_c0),
    .occupancy_c0    (occupancy_c0),
    .sample_c0       (sample_c0),
    .flit_count      (flit_count),
    .sample_count    (sample_count),
    .record_time     (record_time),
    .record_vc       (record_vc),
    .record_occupancy(record_occupancy),
    .record_epoch    (record_epoch),
    .record_sequence (record_sequence)
  );

  trc_record_queue u_record_queue (
    .clk         (clk),
    .rst_n       (group_reset_n[QUEUE]),
    .scan_en     (scan_en),
    .record_valid(valid[5] && sample[5]),
    .record      ({record_time, key_c5, slice_id, record_vc, record_occupancy, estimate_c5, record_epoch, record_sequence}),
    .rec_ready   (rec_ready),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .rec_last    (rec_last),
    .drop_count  (drop_count)
  );

  // VC status
  trc_vc_monitor u_vc_monitor (
    .clk          (clk),
    .rst_n        (group_reset_n[MONITOR]),
    .scan_en      (scan_en),
    .occupancy    (occupancy_c0),
    .stall        (stall_c0),
    .occ_threshold(occ_threshold),
    .limit        (filter_limit),
    .backed_up    (cong_backed_up),
    .stalled      (cong_stalled)
  );

  // slice registers
  trc_slice_regs #(
    .HH_ENTRIES(HH_ENTRIES)
  ) u_regs (
    .clk                 (clk),
    .rst_n               (group_reset_n[REGISTERS]),
    .scan_en             (scan_en),
    .cfg_req             (cfg_req),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_rdata           (cfg_rdata),
    .flit_count          (flit_count),
    .sample_count        (sample_count),
    .drop_count          (drop_count),
    .backed_up           (cong_backed_up),
    .stalled             (cong_stalled),
    .hh_index            (hh_index),
    .hh_valid            (hh_valid),
    .hh_epoch            (hh_epoch),
    .hh_count            (hh_count),
    .hh_key              (hh_key),
    .sample_limit        (sample_limit),
    .admit_threshold_next(admit_threshold_next),
    .occ_threshold       (occ_threshold),
    .filter_limit        (filter_limit)
  );

endmodule
