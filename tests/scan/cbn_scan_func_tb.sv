// Scan inputs in func
`timescale 1ns/1ps
module cbn_scan_func_tb;
  localparam int CHAINS = 8;
  localparam int FUNC_CYCLES = 256;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en_random = 1'b0;
  logic scan_en_quiet = 1'b0;
  logic [CHAINS-1:0] scan_in_random = '0;
  logic [CHAINS-1:0] scan_in_quiet = '0;
  logic [CHAINS-1:0] scan_out_random;
  logic [CHAINS-1:0] scan_out_quiet;
  int shift_cycles;
  bit control;
  int differences [CHAINS];
  int first_difference [CHAINS];
  logic [31:0] lfsr;

  // One generator drives the three clocks
  always #20 clk = ~clk;

  cloudbank_noc random_copy (
    .clk_noc   (clk),
    .clk_host  (clk),
    .pclk      (clk),
    .noc_rst_n (rst_n),
    .host_rst_n(rst_n),
    .presetn   (rst_n),
    .scan_en   (scan_en_random),
    .scan_mode (scan_mode),
    .scan_in   (scan_in_random),
    .scan_out  (scan_out_random)
  );

  cloudbank_noc quiet_copy (
    .clk_noc   (clk),
    .clk_host  (clk),
    .pclk      (clk),
    .noc_rst_n (rst_n),
    .host_rst_n(rst_n),
    .presetn   (rst_n),
    .scan_en   (scan_en_quiet),
    .scan_mode (scan_mode),
    .scan_in   (scan_in_quiet),
    .scan_out  (scan_out_quiet)
  );

  // Step a 32-bit Galois LFSR
  function automatic logic [31:0] step(logic [31:0] value);
    return {1'b0, value[31:1]} ^ (value[0] ? 32'hA300_0000 : 32'h0);
  endfunction

  // Compare the two copies' scan outputs at a falling edge
  task automatic compare(int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (scan_out_random[chain] !== scan_out_quiet[chain]) begin
        if (differences[chain] == 0) first_difference[chain] = cycle;
        differences[chain]++;
      end
    end
  endtask

  // Run func with random scan_in on one copy, then shift both out; +control sets scan_en in that copy
  initial begin
    int failures;
    failures = 0;
    if (!$value$plusargs("shift_cycles=%d", shift_cycles) || shift_cycles < 1) begin
      $fatal(1, "scan func: FAIL no +shift_cycles given");
    end
    control = $test$plusargs("control");
    lfsr = 32'hC0FF_EE01;
    foreach (differences[chain]) begin
      differences[chain] = 0;
      first_difference[chain] = -1;
    end

    // Reset in func, then release at a falling edge
    $display("scan func: %0d functional cycles, then %0d shift cycles%s", FUNC_CYCLES, shift_cycles,
             control ? " (control: scan_en at 1 in the random copy)" : "");
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    if (control) scan_en_random = 1'b1;

    // Functional cycles: random scan inputs on one copy only
    for (int cycle = 0; cycle < FUNC_CYCLES; cycle++) begin
      @(negedge clk);
      compare(cycle);
      scan_in_random = lfsr[CHAINS-1:0];
      lfsr = step(lfsr);
    end

    // Shift both copies' state out, with 0 shifted in on both
    @(negedge clk);
    compare(FUNC_CYCLES);
    scan_in_random = '0;
    scan_mode = 1'b1;
    scan_en_random = 1'b1;
    scan_en_quiet = 1'b1;
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      @(negedge clk);
      compare(FUNC_CYCLES + 1 + cycle);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (differences[chain] == 0) begin
        $display("scan func: chain %0d equal in both copies over %0d cycles", chain, FUNC_CYCLES + 1 + shift_cycles);
      end else begin
        failures++;
        $display("scan func: FAIL chain %0d: %0d cycles differ, first at cycle %0d", chain, differences[chain],
                 first_difference[chain]);
      end
    end
    if (failures > 0) begin
      $display("scan func: FAIL %0d of %0d chains differ", failures, CHAINS);
    end else begin
      $display("scan func: PASS %0d chains", CHAINS);
    end
    $finish;
  end
endmodule
