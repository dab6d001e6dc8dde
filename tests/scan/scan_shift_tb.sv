// Shifts a pseudo-random pattern through every scan chain and compares each output.
`timescale 1ns/1ps
module scan_shift_tb #(
  parameter real HALF_PERIOD = 5.0
);

  `include "scan_chains.svh"

  home_agent dut (.*);

  bit          history [CHAINS][DEPTH];
  int          errors  [CHAINS];
  int          checked [CHAINS];
  logic [31:0] lfsr    [CHAINS];
  int          failed;
  bit          expected;

  // CLOCKS
  // Both clocks shift at the same period and phase, because no chain mixes them.
  initial begin
    uclk = 1'b0;
    rclk = 1'b0;
    forever begin
      #(HALF_PERIOD);
      uclk = ~uclk;
      rclk = ~rclk;
    end
  end

  // SHIFT AND COMPARE
  // Inputs change and outputs are sampled at the falling edge, half a period
  // away from the capturing edge.
  initial begin
    scan_en = 1'b1;
    urst_n  = 1'b1;
    rrst_n  = 1'b1;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain]    = 32'h1234_5678 ^ (32'(chain + 1) * 32'h9e37_79b9);
      errors[chain]  = 0;
      checked[chain] = 0;
    end

    for (int cycle = 0; cycle < DEPTH; cycle++) begin
      @(negedge uclk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (LENGTH[chain] > 0 && cycle >= LENGTH[chain]) begin
          expected = history[chain][cycle - LENGTH[chain]] ^ INVERTED[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0) begin
              $display("chain %0d: first mismatch at shift %0d, scan_out %b, expected %b",
                       chain, cycle, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
        history[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = (lfsr[chain] >> 1) ^ (lfsr[chain][0] ? 32'h8020_0003 : 32'h0);
      end
    end

    // REPORT
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0 || checked[chain] < LENGTH[chain] || LENGTH[chain] == 0) begin
        failed++;
      end
      $display("chain %2d %s: length %5d, inverted %0d, %5d bits checked, %5d errors%s",
               chain, RCLK_CHAIN[chain] ? "rclk" : "uclk", LENGTH[chain], INVERTED[chain],
               checked[chain], errors[chain],
               (errors[chain] != 0 || LENGTH[chain] == 0) ? "  FAIL" : "");
    end
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) begin
      $fatal(1, "scan shift failed on %0d chains", failed);
    end
    $finish;
  end

endmodule
