module scan_chains #(
  parameter string NAME = "scan",
  parameter int    SEED = 0
) (
  input  logic       strobe,
  input  logic [7:0] scan_out,
  output logic [7:0] scan_in
);

  int         flush = 1024;
  int         cycles;
  int         cycle = 0;
  bit         done = 0;
  logic [7:0] observed [$];

  int length [8];
  int mismatches [8];
  bit inverting [8];
  bit answered [8];

  // Every chain sees zeros, one walking one, the pattern 0011 and then bits of its own,
  // so two crossed chains cannot pass for each other.
  function automatic logic stimulus(int chain, int at);
    int          offset;
    logic [31:0] hash;
    offset = at - flush;
    if (offset == 0) begin
      return 1'b1;
    end
    if (offset >= 8 && offset < 24) begin
      return offset[1];
    end
    if (offset >= 24 && offset < 88) begin
      hash = offset * 32'h9E3779B1 ^ (SEED * 8 + chain + 1) * 32'h85EBCA6B;
      hash = hash ^ (hash >> 15);
      return hash[7];
    end
    return 1'b0;
  endfunction

  initial begin
    void'($value$plusargs("flush=%d", flush));
    cycles = 2 * flush + 88;
    for (int chain = 0; chain < 8; chain++) begin
      scan_in[chain] = stimulus(chain, 0);
    end
  end

  // one shift per strobe, which comes after the group's own clock edge
  always @(posedge strobe) begin
    if (!done) begin
      observed.push_back(scan_out);
      cycle++;
      for (int chain = 0; chain < 8; chain++) begin
        scan_in[chain] = stimulus(chain, cycle);
      end
      if (cycle == cycles) begin
        evaluate();
        done = 1;
      end
    end
  end

  // After the flush the output holds the chain's polarity, and the walking one
  // comes out after exactly the chain's length.
  function automatic void evaluate();
    logic polarity;
    logic expected;
    for (int chain = 0; chain < 8; chain++) begin
      polarity = observed[flush - 1][chain];
      length[chain] = 0;
      mismatches[chain] = 0;
      answered[chain] = 0;
      if ($isunknown(polarity)) begin
        continue;
      end
      for (int at = flush; at < cycles; at++) begin
        if (observed[at][chain] !== polarity) begin
          length[chain] = at - flush + 1;
          break;
        end
      end
      if (length[chain] == 0) begin
        continue;
      end
      answered[chain] = 1;
      inverting[chain] = polarity;
      for (int at = flush - 1; at < cycles; at++) begin
        expected = stimulus(chain, at - length[chain] + 1) ^ polarity;
        if (observed[at][chain] !== expected) begin
          mismatches[chain]++;
        end
      end
    end
  endfunction

  // one line per chain, and the number of failed chains
  function automatic int report(output int flops, output int shortest, output int longest);
    int    failed = 0;
    string sense;
    flops = 0;
    shortest = 0;
    longest = 0;
    for (int chain = 0; chain < 8; chain++) begin
      if (!answered[chain]) begin
        $display("FAIL chain %s[%0d] returns nothing of the pattern", NAME, chain);
        failed++;
        continue;
      end
      if (mismatches[chain] != 0) begin
        failed++;
      end
      sense = inverting[chain] ? "inverting" : "not inverting";
      $display("%s chain %s[%0d] %0d flops, %s, %0d of %0d bits wrong",
               mismatches[chain] == 0 ? "PASS" : "FAIL", NAME, chain, length[chain], sense,
               mismatches[chain], cycles - flush + 1);
      flops += length[chain];
      if (shortest == 0 || length[chain] < shortest) begin
        shortest = length[chain];
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    return failed;
  endfunction

endmodule
