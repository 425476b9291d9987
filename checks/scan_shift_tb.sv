// ----------------------------------------------------------------------------
// scan_shift_tb.sv  shift bench for every scan chain of a netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_setup.svh"

  localparam int FLUSH = DEPTH;
  localparam int TOTAL = FLUSH + DEPTH + 256;

  logic                clk = 1'b0;
  logic [CHAINS-1:0]   scan_in = '0;
  wire  [CHAINS-1:0]   scan_out;

  logic [CHAINS-1:0]   stimulus [TOTAL];
  logic [CHAINS-1:0]   sample   [TOTAL];

  `SCAN_DESIGN

  // 100 MHz shift clock
  always #5 clk = ~clk;

  // Pattern
  // Zeros flush every chain, then each chain gets its own pseudo-random
  // sequence, which starts with a one so that the first change at scan_out
  // gives the length.
  initial begin
    logic [15:0] lfsr [CHAINS];
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'hace1 ^ (16'(chain) * 16'h9e37);
    end
    for (int t = 0; t < TOTAL; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (t < FLUSH) begin
          stimulus[t][chain] = 1'b0;
        end else if (t == FLUSH) begin
          stimulus[t][chain] = 1'b1;
        end else begin
          lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
          stimulus[t][chain] = lfsr[chain][0];
        end
      end
    end
  end

  // Shift
  // scan_out is sampled and scan_in changed at the falling edge, so
  // sample[t] is stimulus[t - length], inverted if the chain inverts.
  initial begin
    int failures;
    failures = 0;
    for (int t = 0; t < TOTAL; t++) begin
      @(negedge clk);
      sample[t] = scan_out;
      scan_in   = stimulus[t];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      logic steady;
      int   length;
      int   mismatches;
      steady = sample[FLUSH][chain];
      length = -1;
      mismatches = 0;
      if (!$isunknown(steady)) begin
        for (int t = FLUSH; t < TOTAL; t++) begin
          if (sample[t][chain] !== steady) begin
            length = t - FLUSH;
            break;
          end
        end
      end
      if (length > 0 && length <= FLUSH) begin
        for (int t = FLUSH; t < TOTAL; t++) begin
          if (sample[t][chain] !== (stimulus[t - length][chain] ^ steady)) begin
            mismatches++;
          end
        end
      end

      if (length > 0 && mismatches == 0 && length == EXPECTED_LENGTH[chain] && steady == EXPECTED_INVERSION[chain]) begin
        $display("scan_shift: PASS chain %0d  length %0d, %s, %0d bits shifted", chain, length,
                 steady ? "inverting" : "non-inverting", TOTAL - FLUSH);
      end else if (length <= 0 || length > FLUSH) begin
        failures++;
        $display("scan_shift: FAIL chain %0d  scan_out stayed at %b and never followed scan_in (netlist length %0d)",
                 chain, steady, EXPECTED_LENGTH[chain]);
      end else begin
        failures++;
        $display("scan_shift: FAIL chain %0d  length %0d (netlist %0d), inversion %b (netlist %0d), %0d of %0d bits wrong",
                 chain, length, EXPECTED_LENGTH[chain], steady, EXPECTED_INVERSION[chain], mismatches, TOTAL - FLUSH);
      end
    end

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("scan_shift: %0d of %0d chains failed", failures, CHAINS);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
