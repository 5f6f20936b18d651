// APB slave, pclk end of the register handshake
module cbn_apb_regs (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        noc_rst_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:2] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        apb_req_toggle,
  output logic [11:2] apb_addr,
  output logic [31:0] apb_wdata,
  output logic        apb_write,
  input  logic        apb_ack_toggle,
  input  logic [31:0] apb_rdata,
  input  logic        apb_err
);

  logic        select_q;
  logic        enable_q;
  logic        write_q;
  logic [11:2] addr_q;
  logic [31:0] wdata_q;

  logic        noc_ready;
  logic        ack_sync;
  logic        waiting;
  logic        pending;
  logic        access;
  logic        busy;

  // register the APB inputs
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      select_q <= 1'b0;
      enable_q <= 1'b0;
      write_q <= 1'b0;
      addr_q <= '0;
      wdata_q <= '0;
    end else begin
      select_q <= apb_psel;
      enable_q <= apb_penable;
      write_q <= apb_pwrite;
      addr_q <= apb_paddr;
      wdata_q <= apb_pwdata;
    end
  end

  // synchronize NoC reset state and acknowledge
  cbn_sync #(
    .WIDTH(1)
  ) u_noc_ready_sync (
    .clk  (pclk),
    .rst_n(noc_rst_n),
    .d    (1'b1),
    .q    (noc_ready)
  );

  cbn_sync #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk  (pclk),
    .rst_n(noc_rst_n),
    .d    (apb_ack_toggle),
    .q    (ack_sync)
  );

  // A transfer is taken from its setup phase. One that meets a response still owed to an access from
  // before an APB reset is held until that response has crossed back.
  assign access = (select_q && !enable_q) || pending;
  assign busy = (ack_sync != apb_req_toggle);

  // The request side is reset with the NoC domain, not by presetn, so that an APB reset alone never
  // toggles the request. While the NoC is in reset the toggle cannot change, so its release is quiet.
  always_ff @(posedge pclk or negedge noc_rst_n) begin
    if (!noc_rst_n) begin
      apb_req_toggle <= 1'b0;
      apb_addr <= '0;
      apb_wdata <= '0;
      apb_write <= 1'b0;
    end else if (!waiting && access && noc_ready && !busy) begin
      apb_req_toggle <= !apb_req_toggle;
      apb_addr <= addr_q;
      apb_wdata <= wdata_q;
      apb_write <= write_q;
    end
  end

  // sequence the transfer and respond
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      waiting <= 1'b0;
      pending <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      if (waiting) begin
        if (!noc_ready) begin
          waiting <= 1'b0;
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
        end else if (!busy) begin
          waiting <= 1'b0;
          apb_pready <= 1'b1;
          apb_pslverr <= apb_err;
          if (!apb_err && !apb_write) begin
            apb_prdata <= apb_rdata;
          end
        end
      end else if (access) begin
        if (!noc_ready) begin
          pending <= 1'b0;
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
        end else if (busy) begin
          pending <= 1'b1;
        end else begin
          pending <= 1'b0;
          waiting <= 1'b1;
        end
      end
    end
  end

endmodule
