module trc_record_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         record_valid,
  input  logic [127:0] record,
  input  logic         rec_ready,
  output logic         rec_valid,
  output logic [31:0]  rec_data,
  output logic         rec_last,
  output logic [31:0]  drop_count
);

  logic [127:0] entry_0;
  logic [127:0] entry_1;
  logic [1:0]   level;
  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   beat;

  logic         entry_0_clk;
  logic         entry_1_clk;
  logic         beat_clk;

  logic         push;
  logic         drop;
  logic         moved;
  logic         pop;
  logic         start;
  logic         next_beat;
  logic         follow;
  logic         load;
  logic         source;
  logic [1:0]   load_beat;
  logic [127:0] record_out;

  // the record on the link counts until its last beat moves
  assign push = record_valid && level != 2'd2;
  assign drop = record_valid && level == 2'd2;

  clock_gate u_entry_0_gate (
    .clk        (clk),
    .enable     ((push && !write_pointer) || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (entry_0_clk)
  );

  clock_gate u_entry_1_gate (
    .clk        (clk),
    .enable     ((push && write_pointer) || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (entry_1_clk)
  );

  always_ff @(posedge entry_0_clk) begin
    entry_0 <= record;
  end

  always_ff @(posedge entry_1_clk) begin
    entry_1 <= record;
  end

  // ready goes straight to the load enable, so a beat is never sent twice
  assign moved = rec_valid && rec_ready;
  assign pop = moved && beat == 2'd3;
  assign start = !rec_valid && level != 2'd0;
  assign next_beat = moved && beat != 2'd3;
  assign follow = pop && level == 2'd2;
  assign load = start || next_beat || follow;
  assign source = follow ? !read_pointer : read_pointer;
  assign load_beat = next_beat ? beat + 2'd1 : 2'd0;
  assign record_out = source ? entry_1 : entry_0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      beat <= '0;
      rec_valid <= 1'b0;
      rec_last <= 1'b0;
    end else begin
      level <= level + {1'b0, push} - {1'b0, pop};
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      if (load) begin
        beat <= load_beat;
        rec_valid <= 1'b1;
        rec_last <= load_beat == 2'd3;
      end else if (moved) begin
        rec_valid <= 1'b0;
      end
    end
  end

  // link output register
  clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (load || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    case (load_beat)
      2'd0: rec_data <= record_out[127:96];
      2'd1: rec_data <= record_out[95:64];
      2'd2: rec_data <= record_out[63:32];
      default: rec_data <= record_out[31:0];
    endcase
  end

  trc_counter u_drop_count (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .increment(drop),
    .value    (drop_count)
  );

endmodule
