// APB access cut by a skewed NoC reset
`timescale 1ns/1ps
module cbn_apb_reset_tb;

  localparam int ORDER_NONE = 0;
  localparam int ORDER_HANDSHAKE = 1;
  localparam int ORDER_READY = 2;
  localparam realtime SKEW = 0.3;
  localparam int PHASES = 7;
  localparam int CASES = 3 * PHASES * 2;
  localparam int ACCESS_LIMIT = 40;
  localparam int ERROR_LIMIT = 4;


  logic pclk = 1'b0;
  logic clk_noc = 1'b0;
  logic presetn = 1'b1;
  logic noc_rst_n = 1'b1;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:2] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        apb_req_toggle;
  logic [11:2] apb_addr;
  logic [31:0] apb_wdata;
  logic        apb_write;
  logic        apb_ack_toggle;
  logic [31:0] apb_rdata;
  logic        apb_err;

  int failures = 0;
  int cases = 0;
  int unknown = 0;
  int edges_since_reset = 0;
  bit hold = 1'b0;
  int performed_writes = 0;
  bit ready_cleared = 1'b0;
  logic held_meta;
  logic held_seen;
  logic held_ready;

  always #10.0 pclk = ~pclk;
  initial begin
    #1.3;
    forever #4.0 clk_noc = ~clk_noc;
  end

  cbn_apb_regs dut (
    .pclk          (pclk),
    .presetn       (presetn),
    .noc_rst_n     (noc_rst_n),
    .scan_en       (1'b0),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .apb_req_toggle(apb_req_toggle),
    .apb_addr      (apb_addr),
    .apb_wdata     (apb_wdata),
    .apb_write     (apb_write),
    .apb_ack_toggle(apb_ack_toggle),
    .apb_rdata     (apb_rdata),
    .apb_err       (apb_err)
  );

  // NoC end: take the request through two stages, perform it and toggle the acknowledge, unless held
  logic [1:0] request_sync;
  always @(posedge clk_noc or negedge noc_rst_n) begin
    if (!noc_rst_n) begin
      request_sync <= '0;
      apb_ack_toggle <= 1'b0;
      apb_rdata <= '0;
      apb_err <= 1'b0;
    end else begin
      request_sync <= {request_sync[0], apb_req_toggle};
      if (request_sync[1] != apb_ack_toggle && !hold) begin
        apb_ack_toggle <= request_sync[1];
        apb_err <= 1'b0;
        apb_rdata <= apb_write ? 32'd0 : {20'hC0DE5, apb_addr, 2'b00};
        if (apb_write) performed_writes <= performed_writes + 1;
      end
    end
  end

  // count pclk edges from the synchronized NoC reset
  always @(posedge pclk) edges_since_reset <= edges_since_reset + 1;
  always @(negedge noc_rst_n) edges_since_reset <= 0;

  // Check the response and the request toggle once both resets are released. The request's address, data
  // and direction are read only after a toggle, so they may be unknown before the first request.
  always @(negedge pclk) begin
    if (presetn === 1'b1 && (^{apb_prdata, apb_pready, apb_pslverr, apb_req_toggle}) === 1'bx)
    begin
      unknown = unknown + 1;
      if (unknown <= 10) begin
        $display("apb_reset: FAIL unknown output at %0.3f ns: pready %b pslverr %b prdata %h request %b %h %h %b",
                 $realtime, apb_pready, apb_pslverr, apb_prdata, apb_req_toggle, apb_addr, apb_wdata, apb_write);
      end
    end
  end

  // Time from the fall of the first reset group to the pclk rising edge that follows it. The first three put
  // the edge between the two groups.
  function automatic realtime lead(input int phase);
    case (phase)
      0: return 0.05;
      1: return 0.15;
      2: return 0.25;
      3: return 0.35;
      4: return 5.0;
      5: return 10.0;
      default: return 19.9;
    endcase
  endfunction

  task automatic fail(input string text);
    failures = failures + 1;
    $display("apb_reset: FAIL %s", text);
  endtask

  // APB transfer; return the response and the pclk edge count since the NoC reset at its end
  task automatic apb_access(input bit write, input logic [11:2] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error, output bit done, output int edges);
    int waits;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1 && waits < ACCESS_LIMIT) begin
      @(negedge pclk);
      waits = waits + 1;
    end
    done = apb_pready === 1'b1;
    read_data = apb_prdata;
    error = apb_pslverr;
    edges = edges_since_reset;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // Served access with the NoC end answering
  task automatic served_access(input bit write, input string when);
    logic [31:0] read_data;
    logic error;
    bit done;
    int edges;
    apb_access(write, 10'h003, 32'h0000_0001, read_data, error, done, edges);
    if (!done || error !== 1'b0 || (!write && read_data !== {20'hC0DE5, 10'h003, 2'b00})) begin
      fail($sformatf("served access %s: ready %b pslverr %b prdata %h", when, done, error, read_data));
    end
  endtask

  // Hold the NoC-ready stages at their values while the reset reaches the other registers
  task automatic hold_ready_group();
    held_meta = dut.u_noc_ready_sync.meta;
    held_seen = dut.u_noc_ready_sync.q;
    held_ready = dut.noc_ready;
    force dut.u_noc_ready_sync.meta = held_meta;
    force dut.u_noc_ready_sync.q = held_seen;
    force dut.noc_ready = held_ready;
  endtask

  // Bring the reset to the NoC-ready stages. noc_ready takes it only where the RTL clears it asynchronously,
  // otherwise it keeps its value until its next pclk edge.
  task automatic reset_ready_group();
    force dut.u_noc_ready_sync.meta = 1'b0;
    force dut.u_noc_ready_sync.q = 1'b0;
    if (ready_cleared) force dut.noc_ready = 1'b0;
  endtask

  task automatic release_ready_group();
    release dut.u_noc_ready_sync.meta;
    release dut.u_noc_ready_sync.q;
    release dut.noc_ready;
  endtask

  // One access held at the NoC end and cut by the NoC reset
  task automatic cut_access(input int order, input int phase, input bit write);
    logic [31:0] read_data;
    logic error;
    bit done;
    int edges;
    int writes_before;
    string name;
    string direction;
    string first;
    direction = write ? "write" : "read";
    if (order == ORDER_HANDSHAKE) first = "NoC ready stages reset last";
    else if (order == ORDER_READY) first = "NoC ready stages reset first";
    else first = "all registers reset together";
    name = $sformatf("%s, %s, %0.2f ns before a pclk edge", direction, first, lead(phase));
    cases = cases + 1;
    hold = 1'b1;
    writes_before = performed_writes;
    fork
      apb_access(write, 10'h000, 32'h0000_0001, read_data, error, done, edges);
      begin

        // wait until the request waits for its acknowledge
        repeat (6) @(posedge pclk);
        if (apb_pready !== 1'b0 || dut.ack_sync === apb_req_toggle || dut.noc_ready !== 1'b1) begin
          fail($sformatf("%s: access not waiting before the reset", name));
        end

        // skew the reset around the next rising pclk edge
        #(20.0 - lead(phase));
        if (order == ORDER_HANDSHAKE) begin
          hold_ready_group();
          noc_rst_n = 1'b0;
          #0.01;
          if (dut.noc_seen !== 1'b1 || dut.noc_ready !== 1'b1) begin
            fail($sformatf("%s: NoC ready stages %b %b not held", name, dut.noc_seen, dut.noc_ready));
          end
          #(SKEW - 0.01);
          reset_ready_group();
          #0.01;
          release_ready_group();
        end else if (order == ORDER_READY) begin
          reset_ready_group();
          #0.01;
          if (dut.noc_seen !== 1'b0) begin
            fail($sformatf("%s: NoC ready synchronizer %b not cleared ahead", name, dut.noc_seen));
          end
          #(SKEW - 0.01);
          noc_rst_n = 1'b0;
          #0.1;
          release_ready_group();
        end else begin
          noc_rst_n = 1'b0;
        end
      end
    join

    // judge the response
    $display("apb_reset: %s: ready %b pslverr %b prdata %h, %0d pclk edges after the reset", name, done, error,
             read_data, edges);
    if (!done) begin
      fail($sformatf("%s: no response within %0d pclk cycles", name, ACCESS_LIMIT));
    end else if (error !== 1'b1) begin
      fail($sformatf("%s: access ended with OKAY (pslverr %b prdata %h) although the NoC end never answered", name,
                     error, read_data));
    end else if (edges > ERROR_LIMIT) begin
      fail($sformatf("%s: pslverr %0d pclk edges after the reset, limit %0d", name, edges, ERROR_LIMIT));
    end
    if (performed_writes != writes_before) fail($sformatf("%s: the NoC end performed the write", name));

    // release and check that accesses are served again
    hold = 1'b0;
    repeat (3) @(posedge pclk);
    #3.7;
    noc_rst_n = 1'b1;
    repeat (8) @(posedge pclk);
    served_access(1'b0, $sformatf("after %s", name));
  endtask

  // Stop a run that hangs
  initial begin
    #100us;
    fail("run did not finish within 100 us");
    $display("apb_reset: %0d cases, %0d failed", cases, failures);
    $finish;
  end

  initial begin
    // assert both resets with a falling edge, so that every asynchronous reset acts
    #1.0;
    noc_rst_n = 1'b0;
    presetn = 1'b0;
    $display("apb_reset: resets asserted");
    repeat (6) @(posedge pclk);
    #2.0;
    noc_rst_n = 1'b1;
    #5.0;
    presetn = 1'b1;
    repeat (8) @(posedge pclk);
    $display("apb_reset: resets released");
    served_access(1'b0, "after the resets");
    served_access(1'b1, "after the resets");

    // find whether the NoC reset clears noc_ready at once or at a pclk edge
    @(negedge pclk);
    #5.0;
    noc_rst_n = 1'b0;
    #0.1;
    ready_cleared = dut.noc_ready === 1'b0;
    $display("apb_reset: noc_ready cleared by the NoC reset at once: %0d", ready_cleared);
    repeat (3) @(posedge pclk);
    #3.7;
    noc_rst_n = 1'b1;
    repeat (8) @(posedge pclk);
    served_access(1'b0, "after the probe reset");

    // sweep the order, the phase and the direction
    for (int order = ORDER_NONE; order <= ORDER_READY; order++) begin
      for (int phase = 0; phase < PHASES; phase++) begin
        cut_access(order, phase, 1'b0);
        cut_access(order, phase, 1'b1);
      end
    end

    if (unknown > 0) fail($sformatf("%0d samples with an unknown output", unknown));
    if (cases != CASES) fail($sformatf("%0d cases run, %0d planned", cases, CASES));
    $display("apb_reset: %0d cases, %0d failed", cases, failures);
    $finish;
  end

endmodule
