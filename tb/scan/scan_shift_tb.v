// Shifts random bits through every scan chain of the netlist and compares what comes out of each.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam CHAINS = 16;
  localparam MAX_CYCLES = 4000;

  reg clk = 1'b0;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;
  reg [CHAINS-1:0] sent [0:MAX_CYCLES-1];
  reg [CHAINS-1:0] received [0:MAX_CYCLES-1];
  integer cycles;
  integer seed;
  integer cycle;
  integer chain;
  integer length;
  integer found;
  integer mismatches;
  integer first_miss;
  integer expected_length [0:CHAINS-1];
  reg expected_invert [0:CHAINS-1];
  integer failures;
  reg match;

  // SHIFT MODE
  // Both clock ports run together at 100 MHz, scan_en is held high and both
  // resets stay released.
  always #5 clk = ~clk;

  kayes_topn dut (
    .core_clk       (clk),
    .cfg_clk        (clk),
    .core_rst_n     (1'b1),
    .cfg_rst_n      (1'b1),
    .rows_tdata     (512'd0),
    .rows_tkeep     (64'd0),
    .rows_tlast     (1'b0),
    .rows_tvalid    (1'b0),
    .rows_tready    (),
    .results_tdata  (),
    .results_tlast  (),
    .results_tvalid (),
    .results_tready (1'b0),
    .csr_awaddr     (8'd0),
    .csr_awvalid    (1'b0),
    .csr_awready    (),
    .csr_wdata      (32'd0),
    .csr_wstrb      (4'd0),
    .csr_wvalid     (1'b0),
    .csr_wready     (),
    .csr_bresp      (),
    .csr_bvalid     (),
    .csr_bready     (1'b0),
    .csr_araddr     (8'd0),
    .csr_arvalid    (1'b0),
    .csr_arready    (),
    .csr_rdata      (),
    .csr_rresp      (),
    .csr_rvalid     (),
    .csr_rready     (1'b0),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = MAX_CYCLES;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (cycles > MAX_CYCLES)
      cycles = MAX_CYCLES;

    // EXPECTED CHAINS
    `include "chains.vh"

    // SHIFT
    // A new bit enters each chain at every falling edge, and the chain ends
    // are sampled at the same edge, half a period after they last changed.
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      received[cycle] = scan_out;
      scan_in = $random(seed);
      sent[cycle] = scan_in;
    end

    // CHAINS
    // A chain of L stages returns the bit sent L cycles earlier, inverted as
    // its wiring says. Every bit after the first L must match, X never
    // matching. On a miss, the length that would match is looked for.
    failures = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length = expected_length[chain];
      mismatches = 0;
      first_miss = -1;
      for (cycle = length; cycle < cycles; cycle = cycle + 1)
        if (received[cycle][chain] !== (sent[cycle - length][chain] ^ expected_invert[chain])) begin
          mismatches = mismatches + 1;
          if (first_miss < 0)
            first_miss = cycle;
        end
      if (length < 1 || cycles - length < length)
        mismatches = mismatches + 1;
      if (mismatches == 0)
        $display("SCAN chain %0d: %0d stages shifted, content as expected", chain, length);
      else begin
        failures = failures + 1;
        found = 0;
        for (length = 1; length < cycles / 2 && found == 0; length = length + 1) begin
          match = 1'b1;
          for (cycle = length; cycle < cycles && match; cycle = cycle + 1)
            if (received[cycle][chain] !== (sent[cycle - length][chain] ^ expected_invert[chain]))
              match = 1'b0;
          if (match)
            found = length;
        end
        $display("SCAN chain %0d: %0d of %0d bits wrong from cycle %0d (expected %0d stages, the pattern fits %0d)",
                 chain, mismatches, cycles - expected_length[chain], first_miss, expected_length[chain], found);
      end
    end

    // VERDICT
    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL %0d chains", failures);
    $finish;
  end

endmodule
