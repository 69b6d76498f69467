// Scan shift testbench: every chain at once, scan_en and test_mode high
`timescale 1ns/1ps
module scan_shift_tb;

  `include "scan_shift_dut.svh"

  logic [CHAINS-1:0] pattern [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];

  // Does the chain's output equal its input delayed by length flops?
  function automatic int misses(int chain, int length, bit invert);
    int count;
    count = 0;
    for (int t = length - 1; t < CYCLES; t++)
      if (seen[t][chain] !== (pattern[t - length + 1][chain] ^ invert))
        count++;
    return count;
  endfunction

  initial begin
    int intact;
    int found;
    bit found_invert;

    // shift at 100 MHz
    // The pattern enters on the falling edge and scan_out is read just before
    // the next one, so after edge t the last flop of a chain of length L holds
    // the bit that entered before edge t - L + 1.
    set_clocks(1'b0);
    for (int t = 0; t < CYCLES; t++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        pattern[t][chain] = 1'($urandom);
      scan_in = pattern[t];
      #5 set_clocks(1'b1);
      #4 seen[t] = scan_out;
      #1 set_clocks(1'b0);
    end

    // each chain against its traced length and polarity
    intact = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (misses(chain, LENGTH[chain], INVERT[chain]) == 0) begin
        intact++;
        continue;
      end
      found = 0;
      for (int length = 1; length < CYCLES - 64 && found == 0; length++)
        for (int invert = 0; invert < 2 && found == 0; invert++)
          if (misses(chain, length, 1'(invert)) == 0) begin
            found = length;
            found_invert = 1'(invert);
          end
      if (found > 0)
        $error("scan_shift: chain %0d broken: expected %0d flops%s, shifts as %0d flops%s",
               chain, LENGTH[chain], INVERT[chain] ? " inverting" : "", found, found_invert ? " inverting" : "");
      else
        $error("scan_shift: chain %0d broken: expected %0d flops%s, the pattern does not come out at any length (%0d misses)",
               chain, LENGTH[chain], INVERT[chain] ? " inverting" : "", misses(chain, LENGTH[chain], INVERT[chain]));
    end
    $display("scan_shift_tb: %0d chains intact", intact);
    $finish;
  end

endmodule
