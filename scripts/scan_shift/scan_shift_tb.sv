// Scan shift harness

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int CYCLES = `SCAN_CYCLES;

  logic shift_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  logic [31:0] expected [2*CHAINS];

  scan_dut dut (
    .shift_clk(shift_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift clock, 10 ns
  always #5 shift_clk = ~shift_clk;

  // Count a chain's mismatches
  function automatic int mismatches(int chain, int delay, int parity);
    int count = 0;
    for (int cycle = delay; cycle < CYCLES; cycle++) begin
      if (seen[cycle][chain] !== (sent[cycle - delay][chain] ^ parity[0]))
        count++;
    end
    return count;
  endfunction

  // Find the chain's delay and inversion
  function automatic string observed(int chain);
    for (int delay = 1; delay < CYCLES - 64; delay++) begin
      for (int parity = 0; parity < 2; parity++) begin
        if (mismatches(chain, delay, parity) == 0)
          return $sformatf("it shifts with length %0d, parity %0d", delay, parity);
      end
    end
    return "no length and parity fit its output";
  endfunction

  initial begin
    string expect_file;
    int failures = 0;

    if (!$value$plusargs("expect=%s", expect_file))
      $fatal(1, "scan shift: no +expect file");
    $readmemh(expect_file, expected);
    $display("scan shift: %0d chains, %0d shift cycles", CHAINS, CYCLES);

    // Shift a random pattern
    // Each output is sampled before the edge.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge shift_clk);
      seen[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++)
        sent[cycle][chain] = 1'($urandom());
      scan_in = sent[cycle];
      if (cycle % 2000 == 0 && cycle > 0)
        $display("scan shift: %0d cycles shifted", cycle);
    end

    // Compare with the traced chains
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = int'(expected[2 * chain]);
      automatic int parity = int'(expected[2 * chain + 1]);
      automatic int errors = mismatches(chain, length, parity);
      if (errors == 0) begin
        $display("scan shift: chain %0d length %0d parity %0d, %0d bits compared: PASS",
                 chain, length, parity, CYCLES - length);
      end else begin
        $display("scan shift: chain %0d length %0d parity %0d, %0d of %0d bits wrong, %s: FAIL",
                 chain, length, parity, errors, CYCLES - length, observed(chain));
        failures++;
      end
    end

    if (failures != 0)
      $fatal(1, "scan shift: %0d chains failed", failures);
    $display("scan shift: every chain shifts");
    $finish;
  end

endmodule
