// Scan shift testbench
`timescale 1ns/1ps
module cbn_scan_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN = 512;
  localparam int MINIMUM_MATCH = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  int latency [CHAINS];
  int cycles;
  bit sent [CHAINS][];
  bit seen [CHAINS][];
  logic [31:0] lfsr [CHAINS];

  // The three clocks run in phase in shift, so one generator drives them all
  always #20 clk = ~clk;

  cloudbank_noc dut (
    .clk_noc   (clk),
    .clk_host  (clk),
    .pclk      (clk),
    .noc_rst_n (rst_n),
    .host_rst_n(rst_n),
    .presetn   (rst_n),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Step a 32-bit Galois LFSR
  function automatic logic [31:0] step(logic [31:0] value);
    return {1'b0, value[31:1]} ^ (value[0] ? 32'hA300_0000 : 32'h0);
  endfunction

  // Find the delay at which a chain's output repeats its input, or -1
  function automatic int find_delay(int chain);
    for (int delay = 0; delay <= cycles - MINIMUM_MATCH; delay++) begin
      bit match;
      match = 1'b1;
      for (int cycle = delay; cycle < cycles && match; cycle++) begin
        match = seen[chain][cycle] == sent[chain][cycle - delay];
      end
      if (match) return delay;
    end
    return -1;
  endfunction

  initial begin
    int longest;
    int failures;
    longest = 0;
    failures = 0;

    // Read the expected latencies
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("latency%0d=%%d", chain), latency[chain])) begin
        $fatal(1, "scan sim: FAIL no +latency%0d given", chain);
      end
      if (latency[chain] > longest) longest = latency[chain];
      lfsr[chain] = 32'h1234_5678 + 32'h9E37_79B9 * chain;
    end
    cycles = longest + PATTERN;
    foreach (sent[chain]) begin
      sent[chain] = new[cycles];
      seen[chain] = new[cycles];
    end

    // Reset with scan_mode and scan_en high, then release at a falling edge
    $display("scan sim: reset, then %0d shift cycles (longest latency %0d)", cycles, longest);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Sample each output before driving the next input bit, both at the falling edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = step(lfsr[chain]);
      end
      if (cycle % 500 == 499) $display("scan sim: %0d of %0d cycles shifted", cycle + 1, cycles);
    end

    // Check that every bit leaves its chain after exactly the expected latency
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int first_error;
      errors = 0;
      first_error = -1;
      for (int cycle = latency[chain]; cycle < cycles; cycle++) begin
        if (seen[chain][cycle] != sent[chain][cycle - latency[chain]]) begin
          if (first_error < 0) first_error = cycle;
          errors++;
        end
      end
      if (errors == 0) begin
        $display("scan sim: chain %0d passed, %0d bits out after %0d cycles", chain,
                 cycles - latency[chain], latency[chain]);
      end else begin
        int actual;
        actual = find_delay(chain);
        failures++;
        if (actual >= 0) begin
          $display("scan sim: FAIL chain %0d: bits come out after %0d cycles, the chain file gives %0d",
                   chain, actual, latency[chain]);
        end else begin
          $display("scan sim: FAIL chain %0d: %0d of %0d bits wrong from cycle %0d, no delay reproduces the pattern",
                   chain, errors, cycles - latency[chain], first_error);
        end
      end
    end

    if (failures > 0) $fatal(1, "scan sim: FAIL %0d of %0d chains", failures, CHAINS);
    $display("scan sim: PASS %0d chains", CHAINS);
    $finish;
  end

endmodule
