// Scan shift bench
`timescale 1ns/1ps

module rfd_scan_tb;

  parameter CHAINS = 8;
  localparam HALF = 5;

  reg clock = 1'b0;
  reg [CHAINS-1:0] scan_in = 'x;
  wire [CHAINS-1:0] scan_out;

  rfd_scan_dut u_dut (
    .clock(clock),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #HALF clock = ~clock;

  integer cycles;
  integer seed;
  integer cycle;
  integer chain;
  integer length [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer first_mismatch [0:CHAINS-1];
  reg [CHAINS-1:0] sent [];
  reg [CHAINS-1:0] seen [];
  reg [CHAINS-1:0] word;
  reg expected;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("scan: FAIL no +cycles given");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    sent = new[cycles];
    seen = new[cycles];
    $display("scan: %0d chains, %0d cycles, seed %0d", CHAINS, cycles, seed);

    // Shift a random pattern into every chain
    // Inputs change on the falling edge and outputs are read 1 ns later, so a
    // chain of n flops shows at cycle c what went in at cycle c - n. The first
    // rising edge comes before the first input and shifts in X.
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clock);
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        scan_in[chain] = $random(seed);
      sent[cycle] = scan_in;
      #1;
      seen[cycle] = scan_out;
      if (cycle % 500 == 0) begin
        $display("scan: cycle %0d", cycle);
        $fflush;
      end
    end

    // Take each length from the first known output
    // Every flop starts unknown, so a chain's output stays X until the
    // pattern has passed every flop on it.
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length[chain] = -1;
      for (cycle = cycles - 1; cycle >= 0 && length[chain] < 0; cycle = cycle - 1) begin
        word = seen[cycle];
        if (word[chain] === 1'bx || word[chain] === 1'bz)
          length[chain] = cycle + 1;
      end
      if (length[chain] < 0)
        length[chain] = 0;
    end

    // Compare the pattern with the inversion of each hop
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      for (cycle = length[chain]; cycle < cycles; cycle = cycle + 1) begin
        word = sent[cycle - length[chain]];
        expected = word[chain] ^ (length[chain] % 2);
        word = seen[cycle];
        if (word[chain] !== expected) begin
          mismatches[chain] = mismatches[chain] + 1;
          if (first_mismatch[chain] < 0)
            first_mismatch[chain] = cycle;
        end
      end
      if (length[chain] >= cycles)
        $display("scan: chain %0d length none, X through all %0d cycles", chain, cycles);
      else if (mismatches[chain] != 0)
        $display("scan: chain %0d length %0d, %0d of %0d bits wrong from cycle %0d", chain, length[chain],
                 mismatches[chain], cycles - length[chain], first_mismatch[chain]);
      else
        $display("scan: chain %0d length %0d, %0d bits ok", chain, length[chain], cycles - length[chain]);
    end
    $display("scan: done");
    $finish;
  end

endmodule
