module trc_register_core (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic             port_request,
  input  logic             port_write,
  input  logic [13:0]      port_address,
  input  logic [31:0]      port_write_data,
  output logic             core_ack,
  output logic [31:0]      core_read_data,

  output logic [31:0]      write_data,
  output logic             epoch_length_write,
  output logic             root_count_write,
  output logic             log_index_write,
  output logic             time_capture,
  output logic             log_read,

  input  logic [31:0]      epoch_length,
  input  logic [31:0]      epoch_count,
  input  logic [31:0]      time_low,
  input  logic [15:0]      time_high,
  input  logic [15:0]      root_count,
  input  logic [31:0]      root_flags,
  input  logic [8:0]       log_status,
  input  logic [7:0]       log_index,
  input  logic [63:0]      log_entry,
  input  logic [9:0]       export_level,
  input  logic [31:0]      export_count,

  output logic [3:0]       cfg_req,
  output logic [3:0]       cfg_write,
  output logic [3:0][9:0]  cfg_addr,
  output logic [3:0][31:0] cfg_wdata,
  input  logic [3:0][31:0] cfg_rdata
);

  // The ID register reads 0x5452_43 and then the revision number, whose high
  // nibble counts base releases and whose low nibble counts metal releases.
  // Each revision bit comes from a tie pair that a metal-only release can
  // reconnect (release 2.0 reads 0x20).
  localparam logic [23:0] ID_BASE = 24'h54_5243;
  localparam logic [7:0] REVISION = 8'h20;

  logic [7:0] revision;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_revision
    revision_bit #(
      .VALUE(REVISION[bit_index])
    ) u_revision_bit (
      .value(revision[bit_index])
    );
  end

  // word addresses of the core's own registers
  localparam logic [3:0] ID = 4'h0;
  localparam logic [3:0] EPOCH_LENGTH = 4'h1;
  localparam logic [3:0] EPOCH_COUNT = 4'h2;
  localparam logic [3:0] TIME_LO = 4'h3;
  localparam logic [3:0] TIME_HI = 4'h4;
  localparam logic [3:0] ROOT_COUNT = 4'h5;
  localparam logic [3:0] ROOT_FLAGS = 4'h6;
  localparam logic [3:0] LOG_STATUS = 4'h7;
  localparam logic [3:0] LOG_INDEX = 4'h8;
  localparam logic [3:0] LOG_LO = 4'h9;
  localparam logic [3:0] LOG_HI = 4'ha;
  localparam logic [3:0] EXPORT_LEVEL = 4'hb;
  localparam logic [3:0] EXPORT_COUNT = 4'hc;
  localparam logic [3:0] EXPORT_PEAK = 4'hd;

  // request synchronizer
  logic request_sync;

  sync_2ff u_request_sync (
    .clk     (clk),
    .data_in (port_request),
    .data_out(request_sync)
  );

  // Every access is acknowledged four edges after it is accepted, which
  // covers the slice bus and the log RAM read.
  logic       ack_q;
  logic       busy_q;
  logic [1:0] step_q;
  logic       start;
  logic       decode;
  logic       finish;

  assign start = reset_n & request_sync & ~ack_q & ~busy_q;
  assign decode = busy_q & (step_q == 2'd0);
  assign finish = reset_n & busy_q & (step_q == 2'd3);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy_q <= 1'b0;
      step_q <= '0;
    end else begin
      busy_q <= start | (busy_q & ~finish);
      step_q <= busy_q ? step_q + 2'd1 : 2'd0;
    end
  end

  // command registers, qualified by the synchronized request
  logic        command_write_q;
  logic [13:0] command_address_q;
  logic [31:0] command_data_q;
  logic        command_clk;

  clock_gate u_command_gate (
    .clk        (clk),
    .enable     (start),
    .test_enable(scan_en),
    .gated_clk  (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_write_q <= port_write;
    command_address_q <= port_address;
    command_data_q <= port_write_data;
  end

  // decode
  logic       own_register;
  logic       slice_register;
  logic [1:0] slice;
  logic [3:0] word;
  logic       log_low_read;

  assign own_register = command_address_q[13:4] == '0;
  assign slice_register = command_address_q[13:12] == 2'b01;
  assign slice = command_address_q[11:10];
  assign word = command_address_q[3:0];
  assign log_low_read = own_register & ~command_write_q & (word == LOG_LO);

  assign write_data = command_data_q;
  assign epoch_length_write = decode & own_register & command_write_q & (word == EPOCH_LENGTH);
  assign root_count_write = decode & own_register & command_write_q & (word == ROOT_COUNT);
  assign log_index_write = decode & own_register & command_write_q & (word == LOG_INDEX);
  assign time_capture = decode & own_register & ~command_write_q & (word == TIME_LO);
  assign log_read = decode & log_low_read;

  // FIFO level peak, restarted from the level of the read cycle
  logic       peak_read;
  logic [9:0] export_peak_q;

  assign peak_read = decode & own_register & ~command_write_q & (word == EXPORT_PEAK);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      export_peak_q <= '0;
    end else if (peak_read || export_level > export_peak_q) begin
      export_peak_q <= export_level;
    end
  end

  // read data of the core's own registers
  logic [31:0] own_read_data;

  always_comb begin
    own_read_data = '0;
    if (own_register && !command_write_q) begin
      case (word)
        ID: own_read_data = {ID_BASE, revision};
        EPOCH_LENGTH: own_read_data = epoch_length;
        EPOCH_COUNT: own_read_data = epoch_count;
        TIME_LO: own_read_data = time_low;
        TIME_HI: own_read_data = {16'b0, time_high};
        ROOT_COUNT: own_read_data = {16'b0, root_count};
        ROOT_FLAGS: own_read_data = root_flags;
        LOG_STATUS: own_read_data = {23'b0, log_status};
        LOG_INDEX: own_read_data = {24'b0, log_index};
        LOG_HI: own_read_data = log_entry[63:32];
        EXPORT_LEVEL: own_read_data = {22'b0, export_level};
        EXPORT_COUNT: own_read_data = export_count;
        EXPORT_PEAK: own_read_data = {22'b0, export_peak_q};
        default: own_read_data = '0;
      endcase
    end
  end

  // Slice register buses. The request leaves at the accept edge, decoded
  // from the port's qualified address.
  for (genvar port = 0; port < 4; port++) begin : g_slice
    logic        issue;
    logic        request_q;
    logic        write_q;
    logic [9:0]  address_q;
    logic [31:0] write_data_q;
    logic        issue_clk;

    assign issue = start & (port_address[13:12] == 2'b01) & (port_address[11:10] == 2'(port));

    always_ff @(posedge clk) begin
      request_q <= issue;
    end

    clock_gate u_issue_gate (
      .clk        (clk),
      .enable     (issue),
      .test_enable(scan_en),
      .gated_clk  (issue_clk)
    );

    always_ff @(posedge issue_clk) begin
      write_q <= port_write;
      address_q <= port_address[9:0];
      write_data_q <= port_write_data;
    end

    assign cfg_req[port] = request_q;
    assign cfg_write[port] = write_q;
    assign cfg_addr[port] = address_q;
    assign cfg_wdata[port] = write_data_q;
  end

  // The acknowledge and read data clear only once the request is seen low,
  // so a core reset never withdraws an acknowledge that the port may have
  // seen already. A read of the core's own registers takes its value at
  // the decode, the slice and log reads at the finish.
  logic        own_load;
  logic        late_load;
  logic [31:0] load_data;
  logic [31:0] read_data_q;
  logic        read_clk;

  assign own_load = decode & ~slice_register & ~log_low_read;
  assign late_load = finish & ~command_write_q & (slice_register | log_low_read);

  always_comb begin
    if (own_load) begin
      load_data = own_read_data;
    end else if (slice_register) begin
      load_data = cfg_rdata[slice];
    end else begin
      load_data = log_entry[31:0];
    end
  end

  always_ff @(posedge clk) begin
    ack_q <= request_sync & (ack_q | finish);
  end

  clock_gate u_read_gate (
    .clk        (clk),
    .enable     (own_load | late_load | ~request_sync),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data_q <= request_sync ? load_data : '0;
  end

  assign core_ack = ack_q;
  assign core_read_data = read_data_q;

endmodule
