`timescale 1ns / 1ps

module scan_flush #(
  parameter int CHAINS = 4
) (
  output logic              clk,
  output logic              rst_n,
  output logic              scan_en,
  output logic              scan_mode,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int PATTERN_LENGTH = 77;
  localparam int MAXIMUM_LENGTH = 8192;

  // 0011 around a marker that no shift of the pattern reproduces, and the chain's own number
  function automatic logic [0:PATTERN_LENGTH-1] pattern(int chain);
    return {{8{4'b0011}}, 5'b10100, 8'(chain), {8{4'b0011}}};
  endfunction

  int lengths[CHAINS];
  int longest;
  int cycles;
  int failures;
  logic [CHAINS-1:0] seen[$];

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  function automatic logic [CHAINS-1:0] stream(int index);
    logic [CHAINS-1:0] bits = '0;
    for (int chain = 0; chain < CHAINS && index < PATTERN_LENGTH; chain++) begin
      logic [0:PATTERN_LENGTH-1] own = pattern(chain);
      bits[chain] = own[index];
    end
    return bits;
  endfunction

  // first cycle at which a chain shows the whole pattern of a chain, or -1
  function automatic int arrival(int chain, int source);
    logic [0:PATTERN_LENGTH-1] own = pattern(source);
    for (int delay = 0; delay + PATTERN_LENGTH <= seen.size(); delay++) begin
      bit match = 1'b1;
      for (int index = 0; index < PATTERN_LENGTH && match; index++) begin
        match = seen[delay + index][chain] === own[index];
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    int chain_count;

    // lengths from the netlist, in cycles
    if (!$value$plusargs("chains=%d", chain_count) || chain_count != CHAINS) begin
      $error("scan: +chains must be given and equal the bench's %0d chains", CHAINS);
      $display("BENCH FAIL");
      $finish;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), lengths[chain]) || lengths[chain] < 1
          || lengths[chain] > MAXIMUM_LENGTH) begin
        $error("scan: no usable +chain%0d length", chain);
        $display("BENCH FAIL");
        $finish;
      end
      longest = lengths[chain] > longest ? lengths[chain] : longest;
    end

    // shift mode from the start, reset released under it
    scan_mode = 1'b1;
    scan_en   = 1'b1;
    scan_in   = '0;
    rst_n     = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // every chain shifted at once, and every output recorded after each edge
    cycles = 2 * longest + PATTERN_LENGTH + 8;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stream(cycle);
      @(negedge clk);
      seen.push_back(scan_out);
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int found;
      int source;

      found = arrival(chain, chain);
      source = -1;
      for (int other = 0; other < CHAINS && found < 0 && source < 0; other++) begin
        source = arrival(chain, other) >= 0 ? other : -1;
      end
      if (found + 1 == lengths[chain]) begin
        $display("scan: chain %0d shows the pattern after %0d cycles", chain, lengths[chain]);
      end else begin
        failures++;
        if (source >= 0) begin
          $display("scan: chain %0d shows the pattern of chain %0d after %0d cycles", chain, source,
                   arrival(chain, source) + 1);
        end else if (found < 0) begin
          $display("scan: chain %0d never shows the pattern, expected after %0d cycles", chain, lengths[chain]);
        end else begin
          $display("scan: chain %0d shows the pattern after %0d cycles, expected after %0d", chain, found + 1,
                   lengths[chain]);
        end
      end
    end

    if (failures == 0) begin
      $display("scan: %0d chains of %0d cycles at most flushed in %0d cycles", CHAINS, longest, cycles);
      $display("BENCH PASS");
    end else begin
      $error("scan: %0d of %0d chains failed", failures, CHAINS);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
