// Cloudbank-NOC top
module cloudbank_noc #(
  parameter int PORTS = 8
) (
  input  logic         clk_noc,
  input  logic         clk_host,
  input  logic         pclk,
  input  logic         noc_rst_n,
  input  logic         host_rst_n,
  input  logic         presetn,
  input  logic         host0_hsel,
  input  logic [12:2]  host0_haddr,
  input  logic [1:0]   host0_htrans,
  input  logic         host0_hwrite,
  input  logic [2:0]   host0_hsize,
  input  logic [31:0]  host0_hwdata,
  input  logic         host0_hready,
  output logic         host0_hreadyout,
  output logic         host0_hresp,
  output logic [31:0]  host0_hrdata,
  output logic         host0_irq,
  input  logic         host1_hsel,
  input  logic [12:2]  host1_haddr,
  input  logic [1:0]   host1_htrans,
  input  logic         host1_hwrite,
  input  logic [2:0]   host1_hsize,
  input  logic [31:0]  host1_hwdata,
  input  logic         host1_hready,
  output logic         host1_hreadyout,
  output logic         host1_hresp,
  output logic [31:0]  host1_hrdata,
  output logic         host1_irq,
  input  logic         host2_hsel,
  input  logic [12:2]  host2_haddr,
  input  logic [1:0]   host2_htrans,
  input  logic         host2_hwrite,
  input  logic [2:0]   host2_hsize,
  input  logic [31:0]  host2_hwdata,
  input  logic         host2_hready,
  output logic         host2_hreadyout,
  output logic         host2_hresp,
  output logic [31:0]  host2_hrdata,
  output logic         host2_irq,
  input  logic         host3_hsel,
  input  logic [12:2]  host3_haddr,
  input  logic [1:0]   host3_htrans,
  input  logic         host3_hwrite,
  input  logic [2:0]   host3_hsize,
  input  logic [31:0]  host3_hwdata,
  input  logic         host3_hready,
  output logic         host3_hreadyout,
  output logic         host3_hresp,
  output logic [31:0]  host3_hrdata,
  output logic         host3_irq,
  output logic [31:0]  gw_out_data,
  output logic         gw_out_valid,
  input  logic         gw_out_ready,
  output logic         gw_out_first,
  output logic [4:0]   gw_out_port,
  input  logic [31:0]  gw_in_data,
  input  logic         gw_in_valid,
  output logic         gw_in_ready,
  output logic         gw_req_valid,
  output logic [4:0]   gw_req_port,
  output logic [11:0]  gw_req_length,
  output logic [31:0]  br_out_data,
  output logic         br_out_valid,
  input  logic         br_out_ready,
  output logic         br_out_first,
  output logic [4:0]   br_out_port,
  input  logic [31:0]  br_in_data,
  input  logic         br_in_valid,
  output logic         br_in_ready,
  output logic         br_req_valid,
  output logic [4:0]   br_req_port,
  output logic [11:0]  br_req_length,
  input  logic         tref_valid,
  input  logic [1:0]   tref_op,
  input  logic [63:0]  tref_value,
  output logic [63:0]  tref_time,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:2]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  import cbn_pkg::*;

  // time readers
  localparam int READERS = 13;
  localparam int READER_GUARDIAN = 4;
  localparam int READER_GATEWAY = 10;
  localparam int READER_BRIDGE = 11;
  localparam int READER_TREF = 12;

  logic noc_reset_n;
  logic host_reset_n;
  logic apb_reset_n;

  logic [63:0]              time_now;
  logic [20:0]              time_dispatch;
  logic [READERS-1:0][63:0] time_branch;
  logic [31:0]              tref_rate;
  logic                     offset_busy;
  logic [15:0]              rate_refused;
  logic [15:0]              step_refused;
  logic                     schedule_running;
  logic [8:0]               clear_counters;

  src_cmd_t                 src_cmd [NODES];
  dst_cmd_t                 dst_cmd [NODES];
  dst_cmd_t [NODES-1:0]     dst_cmd_packed;
  bus_word_t [NODES-1:0]    src_bus;
  dst_word_t [NODES-1:0]    dst_word;

  logic                     apb_req_toggle;
  logic [11:2]              apb_addr;
  logic [31:0]              apb_wdata;
  logic                     apb_write;
  logic                     apb_ack_toggle;
  logic [31:0]              apb_rdata;
  logic                     apb_err;

  logic [NODES-1:0][15:0]   violations;
  logic [NODES-1:0][2:0]    violation_src;
  logic [NODES-1:0][31:0]   violation_time;
  logic [NODES-1:0][31:0]   guard_branch;
  logic [15:0]              guard_count [NODES];
  logic [2:0]               guard_src [NODES];
  logic [31:0]              guard_time [NODES];
  logic [15:0]              link_drops [2];
  logic [15:0]              link_short [2];
  logic [31:0]              link_drop_time [2];

  logic [3:0]               host_hsel;
  logic [3:0][12:2]         host_haddr;
  logic [3:0][1:0]          host_htrans;
  logic [3:0]               host_hwrite;
  logic [3:0][2:0]          host_hsize;
  logic [3:0][31:0]         host_hwdata;
  logic [3:0]               host_hready;
  logic [3:0]               host_hreadyout;
  logic [3:0]               host_hresp;
  logic [3:0][31:0]         host_hrdata;
  logic [3:0]               host_irq;

  // reset synchronizers
  cbn_reset_sync u_noc_reset (
    .clk       (clk_noc),
    .rst_n     (noc_rst_n),
    .scan_mode (scan_mode),
    .rst_sync_n(noc_reset_n)
  );

  cbn_reset_sync u_host_reset (
    .clk       (clk_host),
    .rst_n     (host_rst_n),
    .scan_mode (scan_mode),
    .rst_sync_n(host_reset_n)
  );

  cbn_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n     (presetn),
    .scan_mode (scan_mode),
    .rst_sync_n(apb_reset_n)
  );

  // time base
  cbn_time_base #(
    .READERS(READERS)
  ) u_time_base (
    .clk             (clk_noc),
    .rst_n           (noc_reset_n),
    .scan_en         (scan_en),
    .tref_valid      (tref_valid),
    .tref_op         (tref_op),
    .tref_value      (tref_value),
    .schedule_running(schedule_running),
    .clear_counters  (clear_counters[0]),
    .time_now        (time_now),
    .time_dispatch   (time_dispatch),
    .time_branch     (time_branch),
    .tref_rate       (tref_rate),
    .offset_busy     (offset_busy),
    .rate_refused    (rate_refused),
    .step_refused    (step_refused)
  );

  // time output, stage 5
  always_ff @(posedge clk_noc or negedge noc_reset_n) begin
    if (!noc_reset_n) begin
      tref_time <= '0;
    end else begin
      tref_time <= time_branch[READER_TREF];
    end
  end

  // schedule engine
  cbn_sched #(
    .PORTS(PORTS)
  ) u_sched (
    .clk_noc         (clk_noc),
    .noc_rst_n       (noc_reset_n),
    .scan_en         (scan_en),
    .time_now        (time_now),
    .time_dispatch   (time_dispatch),
    .src_cmd         (src_cmd),
    .dst_cmd         (dst_cmd),
    .schedule_running(schedule_running),
    .apb_req_toggle  (apb_req_toggle),
    .apb_addr        (apb_addr),
    .apb_wdata       (apb_wdata),
    .apb_write       (apb_write),
    .apb_ack_toggle  (apb_ack_toggle),
    .apb_rdata       (apb_rdata),
    .apb_err         (apb_err),
    .rate_refused    (rate_refused),
    .step_refused    (step_refused),
    .tref_rate       (tref_rate),
    .offset_busy     (offset_busy),
    .guard_count     (guard_count),
    .guard_src       (guard_src),
    .guard_time      (guard_time),
    .link_drops      (link_drops),
    .link_short      (link_short),
    .link_drop_time  (link_drop_time),
    .clear_counters  (clear_counters)
  );

  // APB slave
  cbn_apb_regs u_apb_regs (
    .pclk          (pclk),
    .presetn       (apb_reset_n),
    .noc_rst_n     (noc_reset_n),
    .scan_en       (scan_en),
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

  // host ports in core order
  assign host_hsel = {host3_hsel, host2_hsel, host1_hsel, host0_hsel};
  assign host_haddr = {host3_haddr, host2_haddr, host1_haddr, host0_haddr};
  assign host_htrans = {host3_htrans, host2_htrans, host1_htrans, host0_htrans};
  assign host_hwrite = {host3_hwrite, host2_hwrite, host1_hwrite, host0_hwrite};
  assign host_hsize = {host3_hsize, host2_hsize, host1_hsize, host0_hsize};
  assign host_hwdata = {host3_hwdata, host2_hwdata, host1_hwdata, host0_hwdata};
  assign host_hready = {host3_hready, host2_hready, host1_hready, host0_hready};

  assign host0_hreadyout = host_hreadyout[0];
  assign host0_hresp = host_hresp[0];
  assign host0_hrdata = host_hrdata[0];
  assign host0_irq = host_irq[0];
  assign host1_hreadyout = host_hreadyout[1];
  assign host1_hresp = host_hresp[1];
  assign host1_hrdata = host_hrdata[1];
  assign host1_irq = host_irq[1];
  assign host2_hreadyout = host_hreadyout[2];
  assign host2_hresp = host_hresp[2];
  assign host2_hrdata = host_hrdata[2];
  assign host2_irq = host_irq[2];
  assign host3_hreadyout = host_hreadyout[3];
  assign host3_hresp = host_hresp[3];
  assign host3_hrdata = host_hrdata[3];
  assign host3_irq = host_irq[3];

  // communication interfaces
  for (genvar i = 0; i < 4; i++) begin : g_comm_if
    cbn_comm_if #(
      .PORTS(PORTS),
      .INDEX(i)
    ) u_comm_if (
      .clk_host   (clk_host),
      .host_rst_n (host_reset_n),
      .clk_noc    (clk_noc),
      .noc_rst_n  (noc_reset_n),
      .scan_en    (scan_en),
      .hsel       (host_hsel[i]),
      .haddr      (host_haddr[i]),
      .htrans     (host_htrans[i]),
      .hwrite     (host_hwrite[i]),
      .hsize      (host_hsize[i]),
      .hwdata     (host_hwdata[i]),
      .hready     (host_hready[i]),
      .hreadyout  (host_hreadyout[i]),
      .hresp      (host_hresp[i]),
      .hrdata     (host_hrdata[i]),
      .irq        (host_irq[i]),
      .src_cmd    (src_cmd[i]),
      .src_bus    (src_bus[i]),
      .dst_word   (dst_word[i]),
      .time_branch(time_branch[i])
    );
  end

  // crossbar and guardians
  for (genvar o = 0; o < NODES; o++) begin : g_output
    assign dst_cmd_packed[o] = dst_cmd[o];
    assign guard_branch[o] = time_branch[READER_GUARDIAN+o][31:0];
    assign guard_count[o] = violations[o];
    assign guard_src[o] = violation_src[o];
    assign guard_time[o] = violation_time[o];
  end

  cbn_xbar u_xbar (
    .clk           (clk_noc),
    .rst_n         (noc_reset_n),
    .scan_en       (scan_en),
    .dst_cmd       (dst_cmd_packed),
    .src_bus       (src_bus),
    .time_branch   (guard_branch),
    .clear_counters(clear_counters[6:1]),
    .dst_word      (dst_word),
    .violations    (violations),
    .violation_src (violation_src),
    .violation_time(violation_time)
  );

  // gateway link
  cbn_sys_link u_gateway_link (
    .clk           (clk_noc),
    .rst_n         (noc_reset_n),
    .scan_en       (scan_en),
    .src_cmd       (src_cmd[NODE_GW]),
    .req_valid     (gw_req_valid),
    .req_port      (gw_req_port),
    .req_length    (gw_req_length),
    .in_data       (gw_in_data),
    .in_valid      (gw_in_valid),
    .in_ready      (gw_in_ready),
    .src_bus       (src_bus[NODE_GW]),
    .dst_word      (dst_word[NODE_GW]),
    .out_data      (gw_out_data),
    .out_valid     (gw_out_valid),
    .out_first     (gw_out_first),
    .out_port      (gw_out_port),
    .out_ready     (gw_out_ready),
    .time_branch   (time_branch[READER_GATEWAY][31:0]),
    .clear_counters(clear_counters[7]),
    .drops         (link_drops[0]),
    .short_messages(link_short[0]),
    .drop_time     (link_drop_time[0])
  );

  // bridge link
  cbn_sys_link u_bridge_link (
    .clk           (clk_noc),
    .rst_n         (noc_reset_n),
    .scan_en       (scan_en),
    .src_cmd       (src_cmd[NODE_BR]),
    .req_valid     (br_req_valid),
    .req_port      (br_req_port),
    .req_length    (br_req_length),
    .in_data       (br_in_data),
    .in_valid      (br_in_valid),
    .in_ready      (br_in_ready),
    .src_bus       (src_bus[NODE_BR]),
    .dst_word      (dst_word[NODE_BR]),
    .out_data      (br_out_data),
    .out_valid     (br_out_valid),
    .out_first     (br_out_first),
    .out_port      (br_out_port),
    .out_ready     (br_out_ready),
    .time_branch   (time_branch[READER_BRIDGE][31:0]),
    .clear_counters(clear_counters[8]),
    .drops         (link_drops[1]),
    .short_messages(link_short[1]),
    .drop_time     (link_drop_time[1])
  );

  // scan chains are inserted after synthesis
  assign scan_out = '0;

endmodule
