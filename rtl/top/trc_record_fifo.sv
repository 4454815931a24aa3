module trc_record_fifo (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,

  input  logic [3:0]        link_full,
  input  logic [3:0][127:0] link_record,
  output logic [3:0]        link_take,

  input  logic              pop,
  output logic              head_valid,
  output logic [127:0]      head_record,

  output logic [9:0]        level
);

  logic [8:0] write_pointer_q;
  logic [8:0] read_pointer_q;
  logic [9:0] level_q;
  logic [1:0] next_link_q;

  // round-robin write arbiter, one record per cycle
  logic [3:0] upper_mask;
  logic [3:0] upper_full;
  logic [3:0] candidates;
  logic [3:0] grant;
  logic [1:0] grant_link;
  logic       write;

  assign upper_mask = 4'b1111 << next_link_q;
  assign upper_full = link_full & upper_mask;
  assign candidates = (|upper_full) ? upper_full : link_full;
  assign grant = candidates & (~candidates + 4'd1);
  assign grant_link = {grant[3] | grant[2], grant[3] | grant[1]};
  assign write = reset_n & (|link_full) & ~level_q[9];
  assign link_take = write ? grant : '0;

  // The write bus runs east along the strip, and each link joins it through
  // a 2:1 multiplexer above its slice, so one 128-bit bus crosses the strip.
  logic [3:0][127:0] write_bus;

  assign write_bus[0] = link_record[0];

  for (genvar link = 1; link < 4; link++) begin : g_write_bus
    assign write_bus[link] = grant[link] ? link_record[link] : write_bus[link - 1];
  end

  // write command register, placed between the two banks
  logic         ram_write_q;
  logic         ram_write_bank_q;
  logic [7:0]   ram_write_address_q;
  logic [127:0] ram_write_data_q;
  logic         command_clk;

  always_ff @(posedge clk) begin
    ram_write_q <= write;
  end

  clock_gate u_command_gate (
    .clk        (clk),
    .enable     (write),
    .test_enable(scan_en),
    .gated_clk  (command_clk)
  );

  always_ff @(posedge command_clk) begin
    ram_write_bank_q <= write_pointer_q[0];
    ram_write_address_q <= write_pointer_q[8:1];
    ram_write_data_q <= write_bus[3];
  end

  // reads go in FIFO order, each into the prefetch slot of its bank
  logic [1:0] slot_valid_q;
  logic [1:0] read_arriving_q;
  logic       read_bank;
  logic       read;
  logic [1:0] bank_write;
  logic [1:0] bank_read;

  assign read_bank = read_pointer_q[0];
  assign bank_write[0] = ram_write_q & ~ram_write_bank_q;
  assign bank_write[1] = ram_write_q & ram_write_bank_q;

  // a write has priority over a read of the same bank
  assign read = reset_n
              & (|level_q)
              & ~slot_valid_q[read_bank]
              & ~read_arriving_q[read_bank]
              & ~bank_write[read_bank];

  assign bank_read[0] = read & ~read_bank;
  assign bank_read[1] = read & read_bank;

  // pointers and level
  logic pointer_clk;

  clock_gate u_pointer_gate (
    .clk        (clk),
    .enable     (write | read | ~reset_n),
    .test_enable(scan_en),
    .gated_clk  (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (!reset_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      level_q <= '0;
      next_link_q <= '0;
    end else begin
      if (write) begin
        write_pointer_q <= write_pointer_q + 9'd1;
        next_link_q <= grant_link + 2'd1;
      end
      if (read) begin
        read_pointer_q <= read_pointer_q + 9'd1;
      end
      if (write && !read) begin
        level_q <= level_q + 10'd1;
      end else if (read && !write) begin
        level_q <= level_q - 10'd1;
      end
    end
  end

  // banks: even records in bank 0, odd records in bank 1
  logic [1:0][127:0] bank_read_data;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    record_ram u_record_ram (
      .clk         (clk),
      .enable      (bank_write[bank] | bank_read[bank]),
      .write_enable(bank_write[bank]),
      .address     (bank_write[bank] ? ram_write_address_q : read_pointer_q[8:1]),
      .write_data  (ram_write_data_q),
      .read_data   (bank_read_data[bank])
    );
  end

  // prefetch slots, loaded straight from the late SRAM outputs
  logic [1:0][127:0] slots;
  logic              head_slot_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_arriving_q <= '0;
      slot_valid_q <= '0;
      head_slot_q <= 1'b0;
    end else begin
      read_arriving_q <= bank_read;
      for (int slot = 0; slot < 2; slot++) begin
        if (read_arriving_q[slot]) begin
          slot_valid_q[slot] <= 1'b1;
        end else if (pop && head_slot_q == 1'(slot)) begin
          slot_valid_q[slot] <= 1'b0;
        end
      end
      if (pop) begin
        head_slot_q <= ~head_slot_q;
      end
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic [127:0] slot_q;
    logic         slot_clk;

    clock_gate u_slot_gate (
      .clk        (clk),
      .enable     (read_arriving_q[slot]),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= bank_read_data[slot];
    end

    assign slots[slot] = slot_q;
  end

  assign head_valid = slot_valid_q[head_slot_q];
  assign head_record = slots[head_slot_q];
  assign level = level_q;

endmodule
