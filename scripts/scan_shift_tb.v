// ---------------------------------------------------------------------------
// scan_shift_tb.v : scan shift through every chain of a netlist
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam CHAINS = 9;
`else
  localparam CHAINS = 8;
`endif
  localparam DEPTH  = 16384;
  localparam MARGIN = 128;
  localparam PERIOD = 10.0;

  reg               clk;
  reg               pclk;
  reg               scan_en;
  reg  [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  reg  [31:0]       state [0:CHAINS-1];
  reg               sent [0:CHAINS*DEPTH-1];
  reg               seen [0:CHAINS*DEPTH-1];
  integer           length [0:CHAINS-1];
  integer           inverted [0:CHAINS-1];
  integer           file;
  integer           chain;
  integer           cycle;
  integer           cycles;
  integer           delay;
  integer           found;
  integer           polarity;
  integer           matched;
  integer           unchained;
  integer           failed;
  integer           scanned;
  reg  [1023:0]     expect_path;

  // Device under test
`ifdef SCAN_TOP
  qpc_top dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .pclk     (pclk),
    .presetn  (1'b1),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  qpc_slice dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // Shift clocks
  // Both clocks run at the 100 MHz shift rate on the same edges, so that
  // chain 8 (pclk) shifts in step with the clk chains.
  initial begin
    clk  = 1'b0;
    pclk = 1'b0;
  end

  always #(PERIOD / 2) begin
    clk  = ~clk;
    pclk = ~pclk;
  end

  // Expected chains
  // One line per chain (length and polarity from the netlist), then the
  // number of scan flops that no chain reaches.
  initial begin
    if (!$value$plusargs("expect=%s", expect_path)) begin
      $display("SCAN SHIFT FAIL: no +expect file");
      $finish;
    end
    file = $fopen(expect_path, "r");
    if (file == 0) begin
      $display("SCAN SHIFT FAIL: cannot read %0s", expect_path);
      $finish;
    end
    cycles = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if ($fscanf(file, "%d %d\n", length[chain], inverted[chain]) != 2) begin
        $display("SCAN SHIFT FAIL: %0s holds fewer than %0d chains", expect_path, CHAINS);
        $finish;
      end
      if (length[chain] + MARGIN > cycles)
        cycles = length[chain] + MARGIN;
    end
    if ($fscanf(file, "%d\n", unchained) != 1) unchained = -1;
    $fclose(file);
    if (cycles > DEPTH) begin
      $display("SCAN SHIFT FAIL: %0d cycles exceed the record of %0d", cycles, DEPTH);
      $finish;
    end

    // Shift
    // A new bit enters each chain on the falling edge, after the output of
    // the previous rising edge is recorded, so a chain of n stages returns
    // bit t at record t + n.
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      state[chain] = 32'h9e3779b9 * (chain + 1);
    scan_en = 1'b1;
    scan_in = {CHAINS{1'b0}};
    repeat (4) @(negedge clk);
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        seen[chain * DEPTH + cycle] = scan_out[chain];
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        sent[chain * DEPTH + cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
    end

    // Check
    // The measured length is the first delay at which every later output
    // bit equals the input bit that many cycles before, at one polarity.
    failed = 0;
    scanned = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      found = -1;
      polarity = 0;
      for (delay = 0; delay <= cycles - MARGIN && found < 0; delay = delay + 1) begin
        matched = 1;
        for (cycle = delay; cycle < cycles && matched; cycle = cycle + 1)
          if ((seen[chain * DEPTH + cycle] ^ sent[chain * DEPTH + cycle - delay])
              !== (seen[chain * DEPTH + delay] ^ sent[chain * DEPTH]))
            matched = 0;
        if (matched) begin
          found = delay;
          polarity = seen[chain * DEPTH + delay] ^ sent[chain * DEPTH];
        end
      end
      scanned = scanned + (found > 0 ? found : 0);
      if (found == length[chain] && polarity == inverted[chain])
        $display("chain %0d  length %5d  %0s  PASS", chain, length[chain],
                 inverted[chain] ? "inverted" : "direct  ");
      else begin
        failed = 1;
        if (found < 0)
          $display("chain %0d  length %5d  %0s  FAIL (no delay up to %0d matches)", chain,
                   length[chain], inverted[chain] ? "inverted" : "direct  ", cycles - MARGIN);
        else
          $display("chain %0d  length %5d  %0s  FAIL (measured %0d %0s)", chain, length[chain],
                   inverted[chain] ? "inverted" : "direct  ", found, polarity ? "inverted" : "direct");
      end
    end

    // Scan flops off every chain
    if (unchained == 0)
      $display("scan flops on no chain  0  PASS");
    else begin
      failed = 1;
      $display("scan flops on no chain  %0d  FAIL", unchained);
    end
    $display("%0d scan stages shifted in %0d cycles", scanned, cycles);

    if (failed)
      $display("SCAN SHIFT FAIL");
    else
      $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
