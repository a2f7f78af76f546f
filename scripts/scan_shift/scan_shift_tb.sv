// Scan shift through every chain of a netlist, with scan_en and test_mode held high
`timescale 1ns / 1ps

module scan_shift_tb;

  // WIDTH, SHIFTS, PARITY and chain_length() come from the chain file
  `include "shift_setup.svh"

  localparam int WARMUP = 4;

  logic             clk = 1'b0;
  logic [WIDTH-1:0] scan_in;
  wire  [WIDTH-1:0] scan_out;
  logic [WIDTH-1:0] applied[1:SHIFTS];
  logic [WIDTH-1:0] observed[1:SHIFTS];
  int               misses;
  int               failed;
  int               seed;

  // Every other input is tied low
  `include "shift_dut.svh"

  always #5 clk = ~clk;

  // Bits wrong on a chain if it had this many flops and this parity
  function automatic int count_misses(int chain, int length, bit parity);
    int count = 0;
    for (int shift = length; shift <= SHIFTS; shift++)
      if (observed[shift][chain] !== (applied[shift - length + 1][chain] ^ parity)) count++;
    return count;
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    scan_in = '0;
    repeat (WARMUP) @(negedge clk);

    for (int shift = 1; shift <= SHIFTS; shift++) begin
      for (int chain = 0; chain < WIDTH; chain++) scan_in[chain] = 1'($random(seed));
      applied[shift] = scan_in;
      @(posedge clk);
      @(negedge clk);
      observed[shift] = scan_out;
    end

    // After shift k, a chain of n flops shows the bit applied at shift k - n + 1
    failed = 0;
    for (int chain = 0; chain < WIDTH; chain++) begin
      misses = count_misses(chain, chain_length(chain), PARITY[chain]);
      if (misses == 0) begin
        $display("ok   chain %0d: %0d flops, %0s", chain, chain_length(chain),
                 PARITY[chain] ? "inverting" : "not inverting");
      end else begin
        failed++;
        $display("MISS chain %0d: %0d of %0d bits wrong for %0d flops, %0s", chain, misses,
                 SHIFTS - chain_length(chain) + 1, chain_length(chain),
                 PARITY[chain] ? "inverting" : "not inverting");
        for (int length = 1; length <= SHIFTS - 16; length++)
          for (int parity = 0; parity < 2; parity++)
            if (count_misses(chain, length, 1'(parity)) == 0)
              $display("     it shifts as %0d flops, %0s", length, parity ? "inverting" : "not inverting");
      end
    end
    if (failed == 0) $display("SCAN SHIFT PASS: %0d chains", WIDTH);
    else $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, WIDTH);
    $finish;
  end

endmodule
