module trc_heavy_hitter #(
  parameter int ENTRIES = 18
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        epoch_now,
  input  logic        epoch_roll,
  input  logic        valid_c4,
  input  logic [63:0] key_c4,
  input  logic        epoch_c4,
  input  logic        valid_c5,
  input  logic [63:0] key_c5,
  input  logic        epoch_c5,
  input  logic [14:0] estimate_c5,
  input  logic        admit_c5,
  input  logic [5:0]  read_index,
  output logic        read_valid,
  output logic        read_epoch,
  output logic [14:0] read_count,
  output logic [63:0] read_key
);

  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  // position of the pair (i, j), i < j, in the order vector
  function automatic int pair(int i, int j);
    return i * ENTRIES - i * (i + 1) / 2 + j - i - 1;
  endfunction

  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_epoch;
  logic [63:0]        entry_key [ENTRIES];
  logic [14:0]        entry_count [ENTRIES];

  logic               compare_clk;
  logic [ENTRIES-1:0] key_match_c5;
  logic               previous_match_c5;
  logic [ENTRIES-1:0] free_early_c5;
  logic               written_free_c5;

  logic [ENTRIES-1:0] updated;
  logic               pending_clk;
  logic [ENTRIES-1:0] pending_below;
  logic [ENTRIES-1:0] pending_above;

  // order[pair(i, j)] is high while count i <= count j, one write behind
  logic [PAIRS-1:0]   order;
  logic [PAIRS-1:0]   order_now;
  logic               order_clk;

  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] first_free;
  logic [ENTRIES-1:0] smallest;
  logic [ENTRIES-1:0] below;
  logic [ENTRIES-1:0] above;
  logic [ENTRIES-1:0] write;
  logic               write_epoch;
  logic [63:0]        write_key;
  logic [14:0]        write_count;
  logic               any_match;
  logic               any_free;
  logic               insert;

  // c4: compares against the table one edge ahead of the update
  clock_gate u_compare_gate (
    .clk        (clk),
    .enable     (valid_c4 || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (compare_clk)
  );

  // the previous flit writes one entry at the next edge, and for that entry
  // c5 uses the compares with that flit's key and epoch instead
  always_ff @(posedge compare_clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      key_match_c5[i] <= key_c4 == entry_key[i];
      free_early_c5[i] <= !entry_valid[i]
                       || (epoch_roll && entry_epoch[i] == epoch_now)
                       || entry_epoch[i] != epoch_c4;
    end
    previous_match_c5 <= key_c4 == key_c5;
    written_free_c5 <= epoch_c5 != epoch_c4;
  end

  // c5: lookup
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      match[i] = entry_valid[i] && (updated[i] ? previous_match_c5 : key_match_c5[i]);
      free[i] = updated[i] ? written_free_c5 : free_early_c5[i];
      below[i] = entry_count[i] < estimate_c5;
      above[i] = entry_count[i] > estimate_c5;
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      first_free[i] = free[i] && (free & ((ENTRIES'(1) << i) - ENTRIES'(1))) == '0;
    end
  end

  // order including the write of the last edge
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (j > i) begin
          if (updated[i]) begin
            order_now[pair(i, j)] = !pending_below[j];
          end else if (updated[j]) begin
            order_now[pair(i, j)] = !pending_above[i];
          end else begin
            order_now[pair(i, j)] = order[pair(i, j)];
          end
        end
      end
    end
  end

  // smallest count, lowest index among equals
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      smallest[i] = 1'b1;
      for (int j = 0; j < ENTRIES; j++) begin
        if (j > i) begin
          smallest[i] = smallest[i] && order_now[pair(i, j)];
        end else if (j < i) begin
          smallest[i] = smallest[i] && !order_now[pair(j, i)];
        end
      end
    end
  end

  assign any_match = |match;
  assign any_free = |free;
  assign insert = valid_c5 && !any_match && admit_c5;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      write[i] = (valid_c5 && match[i]) || (insert && (any_free ? first_free[i] : smallest[i] && below[i]));
    end
  end

  // entries, cleared through the write bus during reset
  assign write_epoch = rst_n && epoch_c5;
  assign write_key = {64{rst_n}} & key_c5;
  assign write_count = {15{rst_n}} & estimate_c5;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    trc_hh_entry u_entry (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .epoch_now  (epoch_now),
      .epoch_roll (epoch_roll),
      .write      (write[i]),
      .write_epoch(write_epoch),
      .write_key  (write_key),
      .write_count(write_count),
      .valid      (entry_valid[i]),
      .epoch      (entry_epoch[i]),
      .key        (entry_key[i]),
      .count      (entry_count[i])
    );
  end

  // the last write and its compares, applied to the order at the next edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      updated <= '0;
    end else begin
      updated <= write;
    end
  end

  clock_gate u_pending_gate (
    .clk        (clk),
    .enable     (valid_c5 || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_below <= below;
    pending_above <= above;
  end

  clock_gate u_order_gate (
    .clk        (clk),
    .enable     (|updated || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (order_clk)
  );

  // equal counts after reset
  always_ff @(posedge order_clk) begin
    if (!rst_n) begin
      order <= '1;
    end else begin
      order <= order_now;
    end
  end

  // register read port
  always_comb begin
    read_valid = 1'b0;
    read_epoch = 1'b0;
    read_count = '0;
    read_key = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (read_index == 6'(i)) begin
        read_valid = entry_valid[i];
        read_epoch = entry_epoch[i];
        read_count = entry_count[i];
        read_key = entry_key[i];
      end
    end
  end

endmodule
