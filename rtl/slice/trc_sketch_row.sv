module trc_sketch_row (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        epoch_now,
  input  logic        epoch_roll,
  input  logic [8:0]  hash_index,
  input  logic        valid_c0,
  input  logic        valid_c1,
  input  logic        valid_c2,
  input  logic        valid_c3,
  input  logic        valid_c4,
  input  logic        valid_c5,
  input  logic        epoch_c1,
  input  logic        epoch_c2,
  input  logic        epoch_c3,
  input  logic        epoch_c4,
  output logic [14:0] count_c4
);

  logic        clk_c1;
  logic        clk_c2;
  logic        clk_c3;
  logic        clk_c4;
  logic        clk_c5;
  logic        clk_c6;

  logic [8:0]  index_c1;
  logic [6:0]  word_c2;
  logic [1:0]  lane_c2;
  logic        take_first_c2;
  logic        take_second_c2;
  logic        take_third_c2;
  logic        no_match_c2;
  logic [6:0]  word_c3;
  logic [3:0]  lane_c3;
  logic        take_first_c3;
  logic        take_second_c3;
  logic        take_third_c3;
  logic [3:0]  lane_live_c3;
  logic [59:0] read_counts_c3;
  logic [6:0]  word_c4;
  logic [63:0] new_word_c4;
  logic [63:0] new_word_c5;
  logic [63:0] new_word_c6;

  logic [6:0]  word_c1;
  logic        match_first;
  logic        match_second;
  logic        match_third;
  logic        stale;
  logic        use_ram;
  logic [63:0] read_data;
  logic [14:0] base [4];
  logic [14:0] bumped [4];
  logic [63:0] next_word;
  logic [14:0] next_count;

  // stage clocks, open during reset so that no stage keeps old data
  clock_gate u_gate_c1 (.clk(clk), .enable(valid_c0 || !rst_n), .test_enable(scan_en), .gated_clk(clk_c1));
  clock_gate u_gate_c2 (.clk(clk), .enable(valid_c1 || !rst_n), .test_enable(scan_en), .gated_clk(clk_c2));
  clock_gate u_gate_c3 (.clk(clk), .enable(valid_c2 || !rst_n), .test_enable(scan_en), .gated_clk(clk_c3));
  clock_gate u_gate_c4 (.clk(clk), .enable(valid_c3 || !rst_n), .test_enable(scan_en), .gated_clk(clk_c4));
  clock_gate u_gate_c5 (.clk(clk), .enable(valid_c4 || !rst_n), .test_enable(scan_en), .gated_clk(clk_c5));
  clock_gate u_gate_c6 (.clk(clk), .enable(valid_c5 || !rst_n), .test_enable(scan_en), .gated_clk(clk_c6));

  always_ff @(posedge clk_c1) begin
    index_c1 <= hash_index;
  end

  // c1: read address, compares with the three flits whose writes the read misses
  assign word_c1 = index_c1[8:2];
  assign match_first = valid_c2 && word_c2 == word_c1;
  assign match_second = valid_c3 && word_c3 == word_c1;
  assign match_third = valid_c4 && word_c4 == word_c1;

  sketch_ram u_ram (
    .clk          (clk),
    .read_enable  (valid_c1),
    .read_address (word_c1),
    .read_data    (read_data),
    .write_enable (valid_c4),
    .write_address(word_c4),
    .write_data   (new_word_c4)
  );

  // the youngest match wins, and an older epoch there leaves the word at zero
  always_ff @(posedge clk_c2) begin
    word_c2 <= word_c1;
    lane_c2 <= index_c1[1:0];
    take_first_c2 <= match_first && epoch_c2 == epoch_c1;
    take_second_c2 <= !match_first && match_second && epoch_c3 == epoch_c1;
    take_third_c2 <= !match_first && !match_second && match_third && epoch_c4 == epoch_c1;
    no_match_c2 <= !match_first && !match_second && !match_third;
  end

  // c2: stale flag and lane epochs of the SRAM word
  trc_word_flags u_flags (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .epoch_roll   (epoch_roll),
    .write_enable (valid_c4),
    .write_address(word_c4),
    .write_current(epoch_c4 == epoch_now),
    .read_address (word_c2),
    .read_stale   (stale)
  );

  assign use_ram = no_match_c2 && !stale;

  // the lane epoch check is the one use of the read data before its register
  always_ff @(posedge clk_c3) begin
    word_c3 <= word_c2;
    lane_c3 <= 4'b0001 << lane_c2;
    take_first_c3 <= take_first_c2;
    take_second_c3 <= take_second_c2;
    take_third_c3 <= take_third_c2;
    for (int l = 0; l < 4; l++) begin
      lane_live_c3[l] <= use_ram && read_data[16*l+15] == epoch_c2;
      read_counts_c3[15*l +: 15] <= read_data[16*l +: 15];
    end
  end

  // c3: forward, increment, merge (the one-cycle loop through new_word_c4)
  always_comb begin
    next_count = '0;
    for (int l = 0; l < 4; l++) begin
      base[l] = ({15{take_first_c3}} & new_word_c4[16*l +: 15])
              | ({15{take_second_c3}} & new_word_c5[16*l +: 15])
              | ({15{take_third_c3}} & new_word_c6[16*l +: 15])
              | ({15{lane_live_c3[l]}} & read_counts_c3[15*l +: 15]);
      bumped[l] = (&base[l]) ? base[l] : base[l] + 15'd1;
      next_word[16*l +: 16] = {epoch_c3, lane_c3[l] ? bumped[l] : base[l]};
      next_count = next_count | ({15{lane_c3[l]}} & bumped[l]);
    end
  end

  always_ff @(posedge clk_c4) begin
    word_c4 <= word_c3;
    new_word_c4 <= next_word;
    count_c4 <= next_count;
  end

  // c5 and c6: words already written, kept for forwarding
  always_ff @(posedge clk_c5) begin
    new_word_c5 <= new_word_c4;
  end

  always_ff @(posedge clk_c6) begin
    new_word_c6 <= new_word_c5;
  end

endmodule
