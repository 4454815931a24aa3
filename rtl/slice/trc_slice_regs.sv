module trc_slice_regs #(
  parameter int HH_ENTRIES = 18
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  input  logic [31:0] flit_count,
  input  logic [31:0] sample_count,
  input  logic [31:0] drop_count,
  input  logic [7:0]  backed_up,
  input  logic [7:0]  stalled,
  output logic [5:0]  hh_index,
  input  logic        hh_valid,
  input  logic        hh_epoch,
  input  logic [14:0] hh_count,
  input  logic [63:0] hh_key,
  output logic [15:0] sample_limit,
  output logic [14:0] admit_threshold_next,
  output logic [5:0]  occ_threshold,
  output logic [15:0] filter_limit
);

  localparam logic [9:0] SAMPLE_INTERVAL = 10'h000;
  localparam logic [9:0] ADMIT_THRESHOLD = 10'h001;
  localparam logic [9:0] OCC_THRESHOLD = 10'h002;
  localparam logic [9:0] FILTER_CYCLES = 10'h003;
  localparam logic [9:0] FLIT_COUNT = 10'h004;
  localparam logic [9:0] SAMPLE_COUNT = 10'h005;
  localparam logic [9:0] DROP_COUNT = 10'h006;
  localparam logic [9:0] VC_STATUS = 10'h007;

  logic        request;
  logic        write;
  logic [9:0]  address;
  logic [15:0] wdata;
  logic        request_clk;

  logic        hh_access;
  logic        hh_state_read;
  logic [31:0] read_value;
  logic [31:0] read_data;
  logic        read_done;
  logic [63:0] holding_key;

  logic        read_clk;
  logic        holding_clk;
  logic        rdata_clk;
  logic        interval_clk;
  logic        admit_clk;
  logic        occupancy_clk;
  logic        filter_clk;
  logic [14:0] admit_threshold;
  logic        admit_write;

  // pin registers
  clock_gate u_request_gate (
    .clk        (clk),
    .enable     (cfg_req || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk) begin
    write <= cfg_write;
    address <= cfg_addr;
    wdata <= cfg_wdata[15:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      read_done <= 1'b0;
    end else begin
      request <= cfg_req;
      read_done <= request;
    end
  end

  // decode and read multiplexer
  assign hh_access = address[9:8] == 2'b01 && 32'(address[7:2]) < HH_ENTRIES;
  assign hh_index = address[7:2];
  assign hh_state_read = request && !write && hh_access && address[1:0] == 2'd0;

  always_comb begin
    read_value = '0;
    if (hh_access) begin
      case (address[1:0])
        2'd0: read_value = {hh_valid, hh_epoch, 15'b0, hh_count};
        2'd1: read_value = holding_key[31:0];
        2'd2: read_value = holding_key[63:32];
        default: read_value = '0;
      endcase
    end else begin
      case (address)
        SAMPLE_INTERVAL: read_value = {16'b0, sample_limit + 16'd1};
        ADMIT_THRESHOLD: read_value = {17'b0, admit_threshold};
        OCC_THRESHOLD: read_value = {26'b0, occ_threshold};
        FILTER_CYCLES: read_value = {16'b0, filter_limit + 16'd1};
        FLIT_COUNT: read_value = flit_count;
        SAMPLE_COUNT: read_value = sample_count;
        DROP_COUNT: read_value = drop_count;
        VC_STATUS: read_value = {16'b0, stalled, backed_up};
        default: read_value = '0;
      endcase
    end
  end

  // read data pipeline
  clock_gate u_read_gate (
    .clk        (clk),
    .enable     (request || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n || write) begin
      read_data <= '0;
    end else begin
      read_data <= read_value;
    end
  end

  clock_gate u_rdata_gate (
    .clk        (clk),
    .enable     (read_done || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= read_data;
    end
  end

  // only the key is held, because the read that takes the copy returns the
  // rest of the entry at once
  clock_gate u_holding_gate (
    .clk        (clk),
    .enable     (hh_state_read || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    if (!rst_n) begin
      holding_key <= '0;
    end else begin
      holding_key <= hh_key;
    end
  end

  // writable registers
  clock_gate u_interval_gate (
    .clk        (clk),
    .enable     ((request && write && address == SAMPLE_INTERVAL) || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (interval_clk)
  );

  // SAMPLE_INTERVAL and FILTER_CYCLES are held less one, as their compares use them
  always_ff @(posedge interval_clk) begin
    if (!rst_n) begin
      sample_limit <= 16'd1023;
    end else if (wdata[15:4] == '0) begin
      sample_limit <= 16'd15;
    end else begin
      sample_limit <= wdata[15:0] - 16'd1;
    end
  end

  assign admit_write = request && write && address == ADMIT_THRESHOLD;

  // the heavy-hitter admission compare runs a cycle ahead of its use
  assign admit_threshold_next = admit_write ? wdata[14:0] : admit_threshold;

  clock_gate u_admit_gate (
    .clk        (clk),
    .enable     (admit_write || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (admit_clk)
  );

  always_ff @(posedge admit_clk) begin
    if (!rst_n) begin
      admit_threshold <= 15'd64;
    end else begin
      admit_threshold <= wdata[14:0];
    end
  end

  clock_gate u_occupancy_gate (
    .clk        (clk),
    .enable     ((request && write && address == OCC_THRESHOLD) || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (occupancy_clk)
  );

  always_ff @(posedge occupancy_clk) begin
    if (!rst_n) begin
      occ_threshold <= 6'd48;
    end else begin
      occ_threshold <= wdata[5:0];
    end
  end

  clock_gate u_filter_gate (
    .clk        (clk),
    .enable     ((request && write && address == FILTER_CYCLES) || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (filter_clk)
  );

  always_ff @(posedge filter_clk) begin
    if (!rst_n) begin
      filter_limit <= 16'd31;
    end else if (wdata[15:0] == '0) begin
      filter_limit <= 16'd0;
    end else begin
      filter_limit <= wdata[15:0] - 16'd1;
    end
  end

endmodule
