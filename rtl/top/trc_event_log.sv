module trc_event_log (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic [31:0] root_change,
  input  logic [31:0] root_flag,
  input  logic [47:0] timestamp,

  input  logic [7:0]  write_data,
  input  logic        log_index_write,
  input  logic        log_read,

  output logic [7:0]  log_index,
  output logic [8:0]  log_status,
  output logic [63:0] log_entry
);

  logic [31:0] pending_q;
  logic [31:0] upper_mask_q;
  logic [7:0]  write_index_q;
  logic        wrapped_q;
  logic [7:0]  log_index_q;

  // Lowest set bit as a tree of 2:1 choices, five levels deep. The root
  // flag of the chosen pair rides along the same tree.
  function automatic logic [6:0] lowest_set(input logic [31:0] bits, input logic [31:0] flags);
    logic [31:0]      found;
    logic [31:0]      flag;
    logic [31:0][4:0] index;

    found = bits;
    flag = flags;
    index = '0;
    for (int level = 0; level < 5; level++) begin
      for (int node = 0; node < (16 >> level); node++) begin
        index[node] = found[2 * node] ? index[2 * node] : index[2 * node + 1] | 5'(1 << level);
        flag[node] = found[2 * node] ? flag[2 * node] : flag[2 * node + 1];
        found[node] = found[2 * node] | found[2 * node + 1];
      end
    end
    return {found[0], index[0], flag[0]};
  endfunction

  // Round-robin pick, from the pointer upwards and then from pair 0. The
  // pointer is held as the mask of the pairs at or above it, which keeps
  // its decode out of the pick.
  logic [6:0]  upper_pick;
  logic [6:0]  lower_pick;
  logic [4:0]  serve_pair;
  logic        serve_state;
  logic [31:0] serve_onehot;
  logic        serve;

  assign upper_pick = lowest_set(pending_q & upper_mask_q, root_flag);
  assign lower_pick = lowest_set(pending_q, root_flag);
  assign serve_pair = upper_pick[6] ? upper_pick[5:1] : lower_pick[5:1];
  assign serve_state = upper_pick[6] ? upper_pick[0] : lower_pick[0];
  assign serve_onehot = 32'd1 << serve_pair;

  // A register read of the log takes the SRAM, and the pending events wait.
  assign serve = reset_n & ~log_read & lower_pick[6];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_q <= '0;
    end else if (serve) begin
      pending_q <= (pending_q & ~serve_onehot) | root_change;
    end else begin
      pending_q <= pending_q | root_change;
    end
  end

  // write position and round-robin pointer
  logic position_clk;

  clock_gate u_position_gate (
    .clk        (clk),
    .enable     (serve | ~reset_n),
    .test_enable(scan_en),
    .gated_clk  (position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (!reset_n) begin
      upper_mask_q <= '1;
      write_index_q <= '0;
      wrapped_q <= 1'b0;
    end else begin
      upper_mask_q <= (serve_pair == 5'd31) ? '1 : 32'hffff_fffe << serve_pair;
      write_index_q <= write_index_q + 8'd1;
      wrapped_q <= wrapped_q | (&write_index_q);
    end
  end

  // LOG_INDEX
  logic index_clk;

  clock_gate u_index_gate (
    .clk        (clk),
    .enable     (log_index_write | ~reset_n),
    .test_enable(scan_en),
    .gated_clk  (index_clk)
  );

  always_ff @(posedge index_clk) begin
    if (!reset_n) begin
      log_index_q <= '0;
    end else begin
      log_index_q <= write_data;
    end
  end

  // SRAM command register, placed beside the macro
  logic        ram_enable_q;
  logic        ram_write_q;
  logic [7:0]  ram_address_q;
  logic [63:0] ram_write_data_q;
  logic        address_clk;
  logic        entry_clk;

  always_ff @(posedge clk) begin
    ram_enable_q <= serve | log_read;
    ram_write_q <= serve;
  end

  clock_gate u_address_gate (
    .clk        (clk),
    .enable     (serve | log_read),
    .test_enable(scan_en),
    .gated_clk  (address_clk)
  );

  always_ff @(posedge address_clk) begin
    ram_address_q <= serve ? write_index_q : log_index_q;
  end

  clock_gate u_entry_gate (
    .clk        (clk),
    .enable     (serve),
    .test_enable(scan_en),
    .gated_clk  (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    ram_write_data_q <= {timestamp, serve_pair, serve_state, 10'b0};
  end

  logic [63:0] ram_read_data;

  log_ram u_log_ram (
    .clk         (clk),
    .enable      (ram_enable_q),
    .write_enable(ram_write_q),
    .address     (ram_address_q),
    .write_data  (ram_write_data_q),
    .read_data   (ram_read_data)
  );

  // log holding register, loaded straight from the late SRAM output
  logic        read_output_q;
  logic        hold_clk;
  logic [63:0] log_hold_q;

  always_ff @(posedge clk) begin
    read_output_q <= ram_enable_q & ~ram_write_q;
  end

  clock_gate u_hold_gate (
    .clk        (clk),
    .enable     (read_output_q | ~reset_n),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (!reset_n) begin
      log_hold_q <= '0;
    end else begin
      log_hold_q <= ram_read_data;
    end
  end

  assign log_index = log_index_q;
  assign log_status = {wrapped_q, write_index_q};
  assign log_entry = log_hold_q;

endmodule
