// APB slave, pclk end of the register handshake
module cbn_apb_regs (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        noc_rst_n,
  input  logic        scan_en,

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

  logic        noc_seen;
  logic        noc_ready;
  logic [2:0]  settle;
  logic        served;
  logic        ack_sync;
  logic        waiting;
  logic        pending;
  logic        access;
  logic        busy;
  logic        request_load;
  logic        request_clock;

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
    .q    (noc_seen)
  );

  // The NoC reset clears only u_noc_ready_sync. noc_ready has no reset, so the response sees a NoC
  // reset at a pclk edge, one edge before the cleared acknowledge can pass u_ack_sync, and an APB reset
  // cannot hide a NoC reset from the request toggle. The third stage also holds the release back, so
  // that a setup phase in the first pclk cycle after it is refused whatever the phase of the clocks.
  always_ff @(posedge pclk) begin
    noc_ready <= noc_seen;
  end

  // Refuse the accesses set up in the first three pclk cycles after an APB reset, because the NoC end
  // may still owe the response to an access that the reset cut off.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      settle <= '0;
    end else begin
      settle <= {settle[1:0], 1'b1};
    end
  end

  assign served = noc_ready && settle[2];

  cbn_sync #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk  (pclk),
    .rst_n(presetn),
    .d    (apb_ack_toggle),
    .q    (ack_sync)
  );

  // A transfer is taken from its setup phase. One that meets a response still owed to an access from
  // before an APB reset is held until that response has crossed back.
  assign access = (select_q && !enable_q) || pending;
  assign busy = (ack_sync != apb_req_toggle);

  assign request_load = !waiting && access && served && !busy;

  // send the request
  // The toggle has no reset. It is cleared at pclk edges while noc_ready reads 0, so it matches the
  // NoC side's cleared toggles before that side leaves reset, and an APB reset alone never moves it.
  always_ff @(posedge pclk) begin
    if (!noc_ready) begin
      apb_req_toggle <= 1'b0;
    end else if (request_load) begin
      apb_req_toggle <= !apb_req_toggle;
    end
  end

  cbn_clock_gate u_request_gate (
    .clk    (pclk),
    .enable (request_load),
    .scan_en(scan_en),
    .gclk   (request_clock)
  );

  // The NoC side reads the request after its toggle and the response reads apb_write, so no reset
  // touches these registers.
  always_ff @(posedge request_clock) begin
    apb_addr <= addr_q;
    apb_wdata <= wdata_q;
    apb_write <= write_q;
  end

  // Sequence the transfer and respond. In reset the slave answers every access at once with an error.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      waiting <= 1'b0;
      pending <= 1'b0;
      apb_pready <= 1'b1;
      apb_pslverr <= 1'b1;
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
        if (!served) begin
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
