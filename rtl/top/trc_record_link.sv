module trc_record_link (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         rec_valid,
  input  logic [31:0]  rec_data,
  input  logic         rec_last,
  output logic         rec_ready,

  input  logic         take,
  output logic         full,
  output logic [127:0] record
);

  logic        ready_q;
  logic        full_q;
  logic [1:0]  beat_q;
  logic        beat;
  logic        full_next;

  assign beat = rec_valid & ready_q;
  assign full_next = (full_q & ~take) | (beat & rec_last);

  // The ready register looks at the beat that moves at this edge, so a
  // complete record lowers rec_ready before another beat can follow it.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
      full_q <= 1'b0;
      beat_q <= '0;
    end else begin
      ready_q <= ~full_next;
      full_q <= full_next;
      if (beat) begin
        beat_q <= rec_last ? 2'd0 : beat_q + 2'd1;
      end
    end
  end

  // holding register, one word per beat
  logic [3:0][31:0] words;

  for (genvar word = 0; word < 4; word++) begin : g_word
    logic [31:0] word_q;
    logic        word_clk;

    clock_gate u_word_gate (
      .clk        (clk),
      .enable     (beat && beat_q == 2'(word)),
      .test_enable(scan_en),
      .gated_clk  (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= rec_data;
    end

    assign words[3 - word] = word_q;
  end

  assign rec_ready = ready_q;
  assign full = full_q;
  assign record = words;

endmodule
