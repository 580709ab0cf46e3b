// Scan shift through every chain

`timescale 1ns/10ps

module scan_shift_tb;

  localparam integer CHAINS = 8;
  localparam real HALF_PERIOD = 5.0;
  localparam integer MARGIN = 16;
  localparam integer MAX_CYCLES = 1 << 16;
  localparam integer REPORTED_MISMATCHES = 5;

  reg core_clk = 1'b0;
  reg cfg_clk = 1'b0;
  reg core_rst_n = 1'b1;
  reg cfg_rst_n = 1'b1;
  reg scan_en = 1'b1;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  // The functional inputs are left open. They are unknown in the
  // simulation, so a shift that depends on one of them fails.
  qmux dut (
    .core_clk   (core_clk),
    .cfg_clk    (cfg_clk),
    .core_rst_n (core_rst_n),
    .cfg_rst_n  (cfg_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run both clocks in phase
  always #(HALF_PERIOD) begin
    core_clk = ~core_clk;
    cfg_clk = ~cfg_clk;
  end

  integer length [0:CHAINS-1];
  integer invert [0:CHAINS-1];
  integer compared [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer unknown [0:CHAINS-1];
  integer seed [0:CHAINS-1];
  reg [CHAINS-1:0] driven [0:MAX_CYCLES-1];
  reg [CHAINS-1:0] next_in;

  integer chain;
  integer cycle;
  integer longest;
  integer shortest;
  integer pattern_bits;
  integer total;
  integer failed;
  integer value;
  integer flag;
  integer state;
  integer selected;
  reg expected;
  reg observed;

  initial begin
    failed = 0;

    // check one chain or all of them
    if (!$value$plusargs("chain=%d", selected)) selected = -1;

    // read the listed lengths and inversions
    longest = 0;
    shortest = MAX_CYCLES;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), flag) || value < 1) begin
        $display("scan_shift: no listed length for chain %0d", chain);
        $display("SCANSHIFT FAIL: chain figures missing");
        $finish;
      end
      length[chain] = value;
      invert[chain] = flag;
      if (value > longest) longest = value;
      if (value < shortest) shortest = value;
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      seed[chain] = 1 + 7919 * chain;
    end

    // size the run
    // Every chain shifts the whole pattern through, so the run lasts the
    // pattern plus the longest chain.
    pattern_bits = 2 * (longest + 2) + MARGIN;
    total = pattern_bits + longest;
    if (total > MAX_CYCLES) begin
      $display("SCANSHIFT FAIL: %0d cycles needed, the bench holds %0d", total, MAX_CYCLES);
      $finish;
    end
    $display("scan_shift: chains of %0d to %0d flops, %0d cycles of 10 ns", shortest, longest, total);

    for (cycle = 0; cycle < total; cycle = cycle + 1) begin
      @(negedge core_clk);
      if (cycle % 1000 == 0) begin
        $display("scan_shift: cycle %0d of %0d", cycle, total);
        $fflush;
      end

      // compare each chain output with the bit shifted in a length ago
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= length[chain] && (selected < 0 || chain == selected)) begin
          observed = scan_out[chain];
          expected = driven[cycle - length[chain]][chain] ^ invert[chain];
          compared[chain] = compared[chain] + 1;
          if (observed !== 1'b0 && observed !== 1'b1) unknown[chain] = unknown[chain] + 1;
          if (observed !== expected) begin
            mismatches[chain] = mismatches[chain] + 1;
            if (mismatches[chain] <= REPORTED_MISMATCHES)
              $display("scan_shift: chain %0d cycle %0d gave %b for bit %0d, expected %b",
                       chain, cycle, observed, cycle - length[chain], expected);
          end
        end
      end

      // drive the next random bit of each chain
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        state = seed[chain];
        next_in[chain] = $random(state) & 1;
        seed[chain] = state;
      end
      driven[cycle] = next_in;
      scan_in = next_in;
    end

    // report each chain
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (selected < 0 || chain == selected) begin
        if (mismatches[chain] == 0) begin
          $display("scan_shift: chain %0d PASS, length %0d, inversion %0d, %0d bits compared",
                   chain, length[chain], invert[chain], compared[chain]);
        end else begin
          $display("scan_shift: chain %0d FAIL, length %0d, inversion %0d, %0d of %0d bits wrong, %0d unknown",
                   chain, length[chain], invert[chain], mismatches[chain], compared[chain], unknown[chain]);
          failed = failed + 1;
        end
      end
    end

    if (selected < 0) begin
      $display("scan_shift: lengths %0d to %0d, balance %0d", shortest, longest, longest - shortest);
      if (failed == 0) $display("SCANSHIFT PASS: %0d chains", CHAINS);
      else $display("SCANSHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
