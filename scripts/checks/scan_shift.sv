`timescale 1ns/1ps

module scan_shift_bench;

  // SETTINGS
  // The script gives the level's module, its other ports, the chain count and
  // the number of scan flops, which bounds every chain's length.
  localparam int CHAINS = `SCAN_CHAINS;
  localparam int FLOPS = `SCAN_FLOPS;
  localparam int MARGIN = 64;
  localparam int LIMIT = FLOPS + MARGIN;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [LIMIT];
  logic [CHAINS-1:0] seen [LIMIT];
  int                known [CHAINS];
  bit                right [CHAINS];
  int                cycles;

  `SCAN_TOP dut (`SCAN_PORTS, .scan_in(scan_in), .scan_out(scan_out));

  // 100 MHz, as in scan_shift
  always #5 clock = ~clock;

  // SHIFT
  // Each chain gets MARGIN random bits of its own and then holds the last one.
  // Every chain is compared from its first known output on, so each comparison
  // covers those bits, and the held input keeps the logic behind the flops
  // quiet, which saves about a third of the run time. The shift stops once
  // every output has been known for MARGIN cycles, or at LIMIT. Outputs are
  // sampled just before each rising edge. The first edge comes before the
  // first input, so that it loads X.
  function automatic bit settled();
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (known[chain] < MARGIN)
        return 0;
    end
    return 1;
  endfunction

  // A chain whose output has been known and right for MARGIN cycles has the
  // length at which it turned known. The lengths must add up to FLOPS, so a
  // chain still unknown after FLOPS less those lengths cannot pass. Stopping
  // there keeps a broken chain from running the shift to LIMIT.
  function automatic int bound();
    int remaining;
    remaining = FLOPS + MARGIN;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (known[chain] >= MARGIN && right[chain])
        remaining -= cycles - known[chain];
    end
    return remaining;
  endfunction

  initial begin
    int seed;
    int start;
    logic output_bit;
    logic [CHAINS-1:0] pattern;
    seed = 1;
    pattern = '0;
    for (cycles = 0; cycles < LIMIT && cycles < bound() && !settled(); cycles++) begin
      @(negedge clock);
      if (cycles < MARGIN)
        pattern = $random(seed);
      scan_in = pattern;
      sent[cycles] = pattern;
      #4;
      seen[cycles] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        output_bit = scan_out[chain];
        if ($isunknown(output_bit)) begin
          known[chain] = 0;
        end
        else begin
          start = cycles - known[chain];
          if (known[chain] == 0)
            right[chain] = 1;
          if (output_bit !== (sent[cycles - start][chain] ^ start[0]))
            right[chain] = 0;
          known[chain]++;
        end
      end
    end
    check();
    $finish;
  end

  // LENGTHS
  // Flops start unknown, so a chain of length L shows X for its first L
  // samples and then what went in L cycles before. Every stage is an ASAP7
  // scan flop with only QN, so an odd length comes out inverted.
  function automatic bit shifts(int chain, int length);
    for (int cycle = length; cycle < cycles; cycle++) begin
      if (seen[cycle][chain] !== (sent[cycle - length][chain] ^ length[0]))
        return 0;
    end
    return 1;
  endfunction

  task automatic check();
    int failed;
    int total;
    failed = 0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int unknown;
      logic output_bit;
      string polarity;
      length = -1;
      for (int candidate = 0; candidate <= cycles - MARGIN && length < 0; candidate++) begin
        if (shifts(chain, candidate))
          length = candidate;
      end
      // Icarus's $isunknown on one bit of an array word tests the whole word,
      // so the bit is copied first.
      unknown = 0;
      for (int cycle = cycles - MARGIN; cycle < cycles; cycle++) begin
        output_bit = seen[cycle][chain];
        unknown += $isunknown(output_bit);
      end
      polarity = length[0] ? "inverted" : "true";
      if (length > 0) begin
        total += length;
        $display("PASS chain %0d: %0d flops, output %s", chain, length, polarity);
      end
      else if (length == 0) begin
        failed++;
        $display("FAIL chain %0d: scan_out[%0d] follows scan_in[%0d] through no flop", chain, chain, chain);
      end
      else begin
        failed++;
        $display("FAIL chain %0d: no length up to %0d flops fits, %0d of the last %0d outputs unknown",
                 chain, cycles - MARGIN, unknown, MARGIN);
      end
    end
    if (failed)
      $display("FAIL scan_shift: %0d of %0d chains broken after %0d shift cycles", failed, CHAINS, cycles);
    else if (total != FLOPS)
      $display("FAIL scan_shift: the chains hold %0d flops, the netlist %0d scan flops", total, FLOPS);
    else
      $display("PASS scan_shift: %0d chains hold all %0d scan flops, %0d shift cycles", CHAINS, FLOPS, cycles);
  endtask

endmodule
