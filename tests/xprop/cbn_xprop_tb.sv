// Four-state reset check
`timescale 1ns/1ps
module cbn_xprop_tb;

  logic clk_noc = 1'b0;
  logic clk_host = 1'b0;
  logic pclk = 1'b0;
  logic noc_rst_n = 1'b0;
  logic host_rst_n = 1'b0;
  logic presetn = 1'b0;

  logic [3:0]  hsel = '0;
  logic [12:2] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic        hready = 1'b1;
  logic [3:0]  hreadyout;
  logic [3:0]  hresp;
  logic [3:0]  irq;
  logic [31:0] hrdata [4];

  logic [31:0] gw_out_data;
  logic        gw_out_valid;
  logic        gw_out_first;
  logic [4:0]  gw_out_port;
  logic        gw_in_ready;
  logic        gw_req_valid;
  logic [4:0]  gw_req_port;
  logic [11:0] gw_req_length;
  logic [31:0] br_out_data;
  logic        br_out_valid;
  logic        br_out_first;
  logic [4:0]  br_out_port;
  logic        br_in_ready;
  logic        br_req_valid;
  logic [4:0]  br_req_port;
  logic [11:0] br_req_length;
  logic [63:0] tref_time;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [7:0]  scan_out;
  integer      unknown = 0;

  // clocks, asynchronous to each other
  always #4.0 clk_noc = ~clk_noc;
  always #5.1 clk_host = ~clk_host;
  always #10.3 pclk = ~pclk;

  cloudbank_noc dut (
    .clk_noc(clk_noc), .clk_host(clk_host), .pclk(pclk),
    .noc_rst_n(noc_rst_n), .host_rst_n(host_rst_n), .presetn(presetn),
    .host0_hsel(hsel[0]), .host0_haddr(haddr), .host0_htrans(htrans), .host0_hwrite(hwrite), .host0_hsize(hsize),
    .host0_hwdata(hwdata), .host0_hready(hready), .host0_hreadyout(hreadyout[0]), .host0_hresp(hresp[0]),
    .host0_hrdata(hrdata[0]), .host0_irq(irq[0]),
    .host1_hsel(hsel[1]), .host1_haddr(haddr), .host1_htrans(htrans), .host1_hwrite(hwrite), .host1_hsize(hsize),
    .host1_hwdata(hwdata), .host1_hready(hready), .host1_hreadyout(hreadyout[1]), .host1_hresp(hresp[1]),
    .host1_hrdata(hrdata[1]), .host1_irq(irq[1]),
    .host2_hsel(hsel[2]), .host2_haddr(haddr), .host2_htrans(htrans), .host2_hwrite(hwrite), .host2_hsize(hsize),
    .host2_hwdata(hwdata), .host2_hready(hready), .host2_hreadyout(hreadyout[2]), .host2_hresp(hresp[2]),
    .host2_hrdata(hrdata[2]), .host2_irq(irq[2]),
    .host3_hsel(hsel[3]), .host3_haddr(haddr), .host3_htrans(htrans), .host3_hwrite(hwrite), .host3_hsize(hsize),
    .host3_hwdata(hwdata), .host3_hready(hready), .host3_hreadyout(hreadyout[3]), .host3_hresp(hresp[3]),
    .host3_hrdata(hrdata[3]), .host3_irq(irq[3]),
    .gw_out_data(gw_out_data), .gw_out_valid(gw_out_valid), .gw_out_ready(1'b1), .gw_out_first(gw_out_first),
    .gw_out_port(gw_out_port), .gw_in_data(32'd0), .gw_in_valid(1'b0), .gw_in_ready(gw_in_ready),
    .gw_req_valid(gw_req_valid), .gw_req_port(gw_req_port), .gw_req_length(gw_req_length),
    .br_out_data(br_out_data), .br_out_valid(br_out_valid), .br_out_ready(1'b1), .br_out_first(br_out_first),
    .br_out_port(br_out_port), .br_in_data(32'd0), .br_in_valid(1'b0), .br_in_ready(br_in_ready),
    .br_req_valid(br_req_valid), .br_req_port(br_req_port), .br_req_length(br_req_length),
    .tref_valid(1'b0), .tref_op(2'd0), .tref_value(64'd0), .tref_time(tref_time),
    .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_paddr(10'd0), .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(8'd0), .scan_out(scan_out)
  );

  // report an unknown control output
  task automatic expect_known(input string name, input logic [63:0] value);
    if ($isunknown(value)) begin
      $display("XPROP unknown: %s = %b", name, value);
      unknown = unknown + 1;
    end
  endtask

  initial begin
    $display("xprop: reset asserted");
    #200;
    noc_rst_n = 1'b1;
    host_rst_n = 1'b1;
    presetn = 1'b1;
    $display("xprop: reset released");
    #400;

    // sample every control output for 50 NoC cycles
    repeat (50) begin
      @(posedge clk_noc);
      expect_known("hreadyout", hreadyout);
      expect_known("hresp", hresp);
      expect_known("irq", irq);
      expect_known("gw_out_valid", gw_out_valid);
      expect_known("gw_out_first", gw_out_first);
      expect_known("gw_in_ready", gw_in_ready);
      expect_known("gw_req_valid", gw_req_valid);
      expect_known("br_out_valid", br_out_valid);
      expect_known("br_out_first", br_out_first);
      expect_known("br_in_ready", br_in_ready);
      expect_known("br_req_valid", br_req_valid);
      expect_known("apb_pready", apb_pready);
      expect_known("apb_pslverr", apb_pslverr);
      expect_known("scan_out", scan_out);
      expect_known("tref_time", tref_time);
    end

    if (unknown == 0) begin
      $display("xprop: 1 passed, 0 failed");
    end else begin
      $display("xprop: 0 passed, 1 failed (%0d unknown samples)", unknown);
    end
    $finish;
  end

endmodule
