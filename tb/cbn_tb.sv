// Cloudbank-NOC testbench
`timescale 1ns / 1ps

module cbn_tb;
  import cbn_model_pkg::*;
  import cbn_tb_map_pkg::*;

  // message ports of the top, compared with INFO at the start of every run
  localparam int PORTS = 8;
  localparam int HOSTS = 4;
  localparam int LINKS = 2;
  localparam int AHB_WAIT_LIMIT = 200;
  localparam int APB_WAIT_LIMIT = 60;
  localparam longint WATCHDOG_CYCLES = 200000;
  localparam longint SATURATION_WATCHDOG_CYCLES = 240000;
  longint watchdog_cycles = WATCHDOG_CYCLES;

  // clocks and resets
  logic clk_noc = 1'b0;
  logic clk_host = 1'b0;
  logic pclk = 1'b0;
  logic noc_rst_n;
  logic host_rst_n;
  logic presetn;

  // host AHB-Lite buses
  logic        hsel[HOSTS];
  logic [12:2] haddr[HOSTS];
  logic [1:0]  htrans[HOSTS];
  logic        hwrite[HOSTS];
  logic [2:0]  hsize[HOSTS];
  logic [31:0] hwdata[HOSTS];
  logic        hreadyout[HOSTS];
  logic        hresp[HOSTS];
  logic [31:0] hrdata[HOSTS];
  logic        irq[HOSTS];

  // system links, 0 gateway and 1 bridge
  logic [31:0] out_data[LINKS];
  logic        out_valid[LINKS];
  logic        out_ready[LINKS];
  logic        out_first[LINKS];
  logic [4:0]  out_port[LINKS];
  logic [31:0] in_data[LINKS];
  logic        in_valid[LINKS];
  logic        in_ready[LINKS];
  logic        req_valid[LINKS];
  logic [4:0]  req_port[LINKS];
  logic [11:0] req_length[LINKS];

  // time reference
  logic        tref_valid;
  logic [1:0]  tref_op;
  logic [63:0] tref_value;
  logic [63:0] tref_time;

  // APB
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:2] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // scan held off
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  // design inputs, written only by the copy processes below
  logic        hsel_pin[HOSTS];
  logic [12:2] haddr_pin[HOSTS];
  logic [1:0]  htrans_pin[HOSTS];
  logic        hwrite_pin[HOSTS];
  logic [2:0]  hsize_pin[HOSTS];
  logic [31:0] hwdata_pin[HOSTS];
  logic        out_ready_pin[LINKS];
  logic [31:0] in_data_pin[LINKS];
  logic        in_valid_pin[LINKS];
  logic        noc_rst_n_pin;
  logic        host_rst_n_pin;
  logic        presetn_pin;
  logic        tref_valid_pin;
  logic [1:0]  tref_op_pin;
  logic [63:0] tref_value_pin;
  logic        apb_psel_pin;
  logic        apb_penable_pin;
  logic        apb_pwrite_pin;
  logic [11:2] apb_paddr_pin;
  logic [31:0] apb_pwdata_pin;
  logic        scan_en_pin;
  logic        scan_mode_pin;
  logic [7:0]  scan_in_pin;

  // Copy every design input in a module process whenever its variable changes
  // The drivers write the variables from class methods. Verilator does not count those writes when it schedules
  // combinational logic, so a netlist gate that reads a pin directly would keep the old value until its next
  // clock edge.
  for (genvar h = 0; h < HOSTS; h++) begin : g_host_pins
    initial forever begin
      hsel_pin[h] = hsel[h];
      haddr_pin[h] = haddr[h];
      htrans_pin[h] = htrans[h];
      hwrite_pin[h] = hwrite[h];
      hsize_pin[h] = hsize[h];
      hwdata_pin[h] = hwdata[h];
      @(hsel[h] or haddr[h] or htrans[h] or hwrite[h] or hsize[h] or hwdata[h]);
    end
  end

  for (genvar l = 0; l < LINKS; l++) begin : g_link_pins
    initial forever begin
      out_ready_pin[l] = out_ready[l];
      in_data_pin[l] = in_data[l];
      in_valid_pin[l] = in_valid[l];
      @(out_ready[l] or in_data[l] or in_valid[l]);
    end
  end

  initial forever begin
    noc_rst_n_pin = noc_rst_n;
    host_rst_n_pin = host_rst_n;
    presetn_pin = presetn;
    tref_valid_pin = tref_valid;
    tref_op_pin = tref_op;
    tref_value_pin = tref_value;
    apb_psel_pin = apb_psel;
    apb_penable_pin = apb_penable;
    apb_pwrite_pin = apb_pwrite;
    apb_paddr_pin = apb_paddr;
    apb_pwdata_pin = apb_pwdata;
    scan_en_pin = scan_en;
    scan_mode_pin = scan_mode;
    scan_in_pin = scan_in;
    @(noc_rst_n or host_rst_n or presetn or tref_valid or tref_op or tref_value or apb_psel or apb_penable or
      apb_pwrite or apb_paddr or apb_pwdata or scan_en or scan_mode or scan_in);
  end

  cloudbank_noc dut (
    .clk_noc        (clk_noc),
    .clk_host       (clk_host),
    .pclk           (pclk),
    .noc_rst_n      (noc_rst_n_pin),
    .host_rst_n     (host_rst_n_pin),
    .presetn        (presetn_pin),
    .host0_hsel     (hsel_pin[0]),
    .host0_haddr    (haddr_pin[0]),
    .host0_htrans   (htrans_pin[0]),
    .host0_hwrite   (hwrite_pin[0]),
    .host0_hsize    (hsize_pin[0]),
    .host0_hwdata   (hwdata_pin[0]),
    .host0_hready   (hreadyout[0]),
    .host0_hreadyout(hreadyout[0]),
    .host0_hresp    (hresp[0]),
    .host0_hrdata   (hrdata[0]),
    .host0_irq      (irq[0]),
    .host1_hsel     (hsel_pin[1]),
    .host1_haddr    (haddr_pin[1]),
    .host1_htrans   (htrans_pin[1]),
    .host1_hwrite   (hwrite_pin[1]),
    .host1_hsize    (hsize_pin[1]),
    .host1_hwdata   (hwdata_pin[1]),
    .host1_hready   (hreadyout[1]),
    .host1_hreadyout(hreadyout[1]),
    .host1_hresp    (hresp[1]),
    .host1_hrdata   (hrdata[1]),
    .host1_irq      (irq[1]),
    .host2_hsel     (hsel_pin[2]),
    .host2_haddr    (haddr_pin[2]),
    .host2_htrans   (htrans_pin[2]),
    .host2_hwrite   (hwrite_pin[2]),
    .host2_hsize    (hsize_pin[2]),
    .host2_hwdata   (hwdata_pin[2]),
    .host2_hready   (hreadyout[2]),
    .host2_hreadyout(hreadyout[2]),
    .host2_hresp    (hresp[2]),
    .host2_hrdata   (hrdata[2]),
    .host2_irq      (irq[2]),
    .host3_hsel     (hsel_pin[3]),
    .host3_haddr    (haddr_pin[3]),
    .host3_htrans   (htrans_pin[3]),
    .host3_hwrite   (hwrite_pin[3]),
    .host3_hsize    (hsize_pin[3]),
    .host3_hwdata   (hwdata_pin[3]),
    .host3_hready   (hreadyout[3]),
    .host3_hreadyout(hreadyout[3]),
    .host3_hresp    (hresp[3]),
    .host3_hrdata   (hrdata[3]),
    .host3_irq      (irq[3]),
    .gw_out_data    (out_data[0]),
    .gw_out_valid   (out_valid[0]),
    .gw_out_ready   (out_ready_pin[0]),
    .gw_out_first   (out_first[0]),
    .gw_out_port    (out_port[0]),
    .gw_in_data     (in_data_pin[0]),
    .gw_in_valid    (in_valid_pin[0]),
    .gw_in_ready    (in_ready[0]),
    .gw_req_valid   (req_valid[0]),
    .gw_req_port    (req_port[0]),
    .gw_req_length  (req_length[0]),
    .br_out_data    (out_data[1]),
    .br_out_valid   (out_valid[1]),
    .br_out_ready   (out_ready_pin[1]),
    .br_out_first   (out_first[1]),
    .br_out_port    (out_port[1]),
    .br_in_data     (in_data_pin[1]),
    .br_in_valid    (in_valid_pin[1]),
    .br_in_ready    (in_ready[1]),
    .br_req_valid   (req_valid[1]),
    .br_req_port    (req_port[1]),
    .br_req_length  (req_length[1]),
    .tref_valid     (tref_valid_pin),
    .tref_op        (tref_op_pin),
    .tref_value     (tref_value_pin),
    .tref_time      (tref_time),
    .apb_psel       (apb_psel_pin),
    .apb_penable    (apb_penable_pin),
    .apb_pwrite     (apb_pwrite_pin),
    .apb_paddr      (apb_paddr_pin),
    .apb_pwdata     (apb_pwdata_pin),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (scan_en_pin),
    .scan_mode      (scan_mode_pin),
    .scan_in        (scan_in_pin),
    .scan_out       (scan_out)
  );

  // clock and reset pin of each domain, for the output timing check below
  cbn_domain_watch noc_watch = new("NoC");
  cbn_domain_watch host_watch = new("host");
  cbn_domain_watch apb_watch = new("APB");

  `include "cbn_tb_env.svh"
  `include "cbn_tb_tests.svh"

  cbn_tb_tests bench = new();

  // Sample the NoC pins in the middle of each cycle
  always @(negedge clk_noc) begin
    bench.sample_noc();
    bench.drive_links();
  end

  // Generate the clocks with start offsets that keep every edge of one clock away from the others
  real noc_period;
  initial begin
    noc_period = 8.0;
    void'($value$plusargs("period_ns=%f", noc_period));
    #0.5;
    forever #(noc_period / 2.0) clk_noc = ~clk_noc;
  end

  initial begin
    #1.3;
    forever #5.0 clk_host = ~clk_host;
  end

  initial begin
    #2.9;
    forever #10.0 pclk = ~pclk;
  end

  // Track each domain's rising edges and reset pin
  always @(posedge clk_noc) noc_watch.clock_edge($realtime);
  always @(posedge clk_host) host_watch.clock_edge($realtime);
  always @(posedge pclk) apb_watch.clock_edge($realtime);
  always @(noc_rst_n) noc_watch.pin_change(noc_rst_n, $realtime);
  always @(host_rst_n) host_watch.pin_change(host_rst_n, $realtime);
  always @(presetn) apb_watch.pin_change(presetn, $realtime);

  // Check that every output changes only at a rising edge of its own clock, also when its reset pin falls
  // in mid-cycle, and shows its reset value from the third edge after the fall
  for (genvar h = 0; h < HOSTS; h++) begin : g_host_watch
    always @(hreadyout[h] or hresp[h] or hrdata[h] or irq[h]) begin
      string problem;
      problem = host_watch.output_change($sformatf("host %0d output", h), $realtime);
      if (problem != "") bench.fail(problem);
    end

    always @(negedge clk_host) begin
      if (host_watch.in_reset() && (hreadyout[h] !== 1'b1 || hresp[h] !== 1'b0 || hrdata[h] !== '0 ||
                                    irq[h] !== 1'b0)) begin
        bench.fail($sformatf("host %0d in reset: hreadyout %b hresp %b hrdata %h irq %b", h, hreadyout[h], hresp[h],
                             hrdata[h], irq[h]));
      end
    end
  end

  for (genvar l = 0; l < LINKS; l++) begin : g_link_watch
    always @(out_data[l] or out_valid[l] or out_first[l] or out_port[l] or in_ready[l] or req_valid[l] or
             req_port[l] or req_length[l]) begin
      string problem;
      problem = noc_watch.output_change($sformatf("link %0d output", l), $realtime);
      if (problem != "") bench.fail(problem);
    end

    always @(negedge clk_noc) begin
      if (noc_watch.in_reset() && (out_data[l] !== '0 || out_valid[l] !== 1'b0 || out_first[l] !== 1'b0 ||
                                   out_port[l] !== '0 || in_ready[l] !== 1'b0 || req_valid[l] !== 1'b0 ||
                                   req_port[l] !== '0 || req_length[l] !== '0)) begin
        bench.fail($sformatf("link %0d outputs not low in NoC reset", l));
      end
    end
  end

  always @(tref_time) begin
    string problem;
    problem = noc_watch.output_change("tref_time", $realtime);
    if (problem != "") bench.fail(problem);
  end

  always @(negedge clk_noc) begin
    if (noc_watch.in_reset() && tref_time !== '0) bench.fail($sformatf("tref_time %0d in NoC reset", tref_time));
  end

  always @(apb_prdata or apb_pready or apb_pslverr) begin
    string problem;
    problem = apb_watch.output_change("APB output", $realtime);
    if (problem != "") bench.fail(problem);
  end

  always @(negedge pclk) begin
    if (apb_watch.in_reset() && (apb_pready !== 1'b1 || apb_pslverr !== 1'b1 || apb_prdata !== '0)) begin
      bench.fail($sformatf("APB in reset: pready %b pslverr %b prdata %h", apb_pready, apb_pslverr, apb_prdata));
    end
  end

  // Stop a hung run
  initial begin
    wait (noc_cycle >= watchdog_cycles);
    bench.fail($sformatf("watchdog at NoC cycle %0d: tref_time %0d, model running %b, start pending %b, swaps %0d",
                         noc_cycle, tref_time, dispatcher.running, dispatcher.start_pending, dispatcher.swaps));
    bench.finish_run();
  end

  // Run the selected test
  initial begin
    string test;
    bench.idle_inputs();
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (test == "guard_saturation") watchdog_cycles = SATURATION_WATCHDOG_CYCLES;
    $display("BENCH run %s, clk_noc period %0.3f ns", test, noc_period);
    bench.reset_all();
    bench.check_info();
    bench.check_reset_registers();
    case (test)
      "workload": bench.test_workload(0);
      "rate_fast": bench.test_workload(1);
      "rate_slow": bench.test_workload(-1);
      "state_ports": bench.test_state_ports();
      "event_rings": bench.test_event_rings();
      "check_rules": bench.test_check_rules();
      "swap": bench.test_swap();
      "guardian": bench.test_guardian();
      "guard_saturation": bench.test_guard_saturation();
      "time_base": bench.test_time_base();
      "resets": bench.test_resets();
      "links": bench.test_links();
      "short_slots": bench.test_short_slots();
      default: bench.fail($sformatf("unknown test %s", test));
    endcase
    bench.check_port_registers();
    bench.finish_run();
  end

endmodule
