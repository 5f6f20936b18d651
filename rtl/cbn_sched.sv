// Schedule engine
module cbn_sched #(
  parameter int PORTS = 16
) (
  input  logic                clk_noc,
  input  logic                noc_rst_n,
  input  logic                scan_en,

  input  logic [63:0]         time_now,
  input  logic [20:0]         time_dispatch,
  output cbn_pkg::src_cmd_t   src_cmd [6],
  output cbn_pkg::dst_cmd_t   dst_cmd [6],
  output logic                schedule_running,

  input  logic                apb_req_toggle,
  input  logic [11:2]         apb_addr,
  input  logic [31:0]         apb_wdata,
  input  logic                apb_write,
  output logic                apb_ack_toggle,
  output logic [31:0]         apb_rdata,
  output logic                apb_err,

  input  logic [15:0]         rate_refused,
  input  logic [15:0]         step_refused,
  input  logic [31:0]         tref_rate,
  input  logic                offset_busy,
  input  logic [15:0]         guard_count [6],
  input  logic [2:0]          guard_src [6],
  input  logic [31:0]         guard_time [6],
  input  logic [15:0]         link_drops [2],
  input  logic [15:0]         link_short [2],
  input  logic [31:0]         link_drop_time [2],
  output logic [8:0]          clear_counters
);

  // run control
  logic        run_request;
  logic        loading;
  logic        running_now;
  logic        running_state;
  logic        epoch;
  logic        wrap_now;
  logic        restart;
  logic        stop;
  logic        underrun;
  logic [19:0] cycle_start;
  logic        ahead;

  // banks
  logic [4:0]  bank_k [2];
  logic [8:0]  bank_count [2];
  logic        active_bank;
  logic        swap_pending;
  logic        swap_request;
  logic [4:0]  load_k;

  // check
  logic        check_start;
  logic        check_abort;
  logic        check_clear;
  logic        check_busy;
  logic        check_done;
  logic        check_pass;
  logic [8:0]  check_fail_index;
  logic [3:0]  check_fail_code;
  logic        check_count_write;
  logic [8:0]  check_count;

  // queues
  logic [5:0]  queue_push;
  logic [45:0] queue_entry;
  logic [5:0]  queue_full;
  logic [5:0]  head_valid;
  logic [45:0] head_entry [6];
  logic [5:0]  pop;

  // SRAM port
  logic [1:0]  phase;
  logic        free_slot;
  logic        loader_request;
  logic [8:0]  loader_address;
  logic        check_request;
  logic [7:0]  check_index;
  logic        regs_request;
  logic        regs_write;
  logic [8:0]  regs_address;
  logic        regs_high;
  logic [31:0] regs_wdata;
  logic        loader_grant;
  logic        check_grant;
  logic        regs_grant;
  logic        din_clock;

  logic        sram_men;
  logic        sram_wen;
  logic        sram_ren;
  logic [8:0]  sram_addr;
  logic [31:0] sram_din;
  logic        sram_mask_high;
  logic        sram_mask_low;
  logic [63:0] sram_dout;
  logic [63:0] read_data;

  // Form run_request || running_now with the wrap term last, because wrap_now comes from the time
  // register. A running schedule is always loading, so only a wrap without RUN can stop it.
  assign schedule_running = run_request || (running_state && !wrap_now);

  // Three cycles of every four belong to the loader. The fourth serves APB first and then the check.
  assign free_slot = (phase == 2'd3);
  assign loader_grant = loader_request && !free_slot;
  assign regs_grant = regs_request && free_slot;
  assign check_grant = check_request && free_slot && !regs_request;

  // register SRAM address and control, reset synchronously
  always_ff @(posedge clk_noc) begin
    if (!noc_rst_n) begin
      phase <= '0;
      sram_men <= 1'b0;
      sram_wen <= 1'b0;
      sram_ren <= 1'b0;
      sram_addr <= '0;
      sram_mask_high <= 1'b0;
      sram_mask_low <= 1'b0;
    end else begin
      phase <= phase + 2'd1;
      sram_men <= loader_grant || regs_grant || check_grant;
      sram_wen <= regs_grant && regs_write;
      sram_ren <= loader_grant || check_grant || (regs_grant && !regs_write);
      sram_mask_high <= regs_grant && regs_write && regs_high;
      sram_mask_low <= regs_grant && regs_write && !regs_high;
      if (loader_grant) begin
        sram_addr <= loader_address;
      end else if (regs_grant) begin
        sram_addr <= regs_address;
      end else if (check_grant) begin
        sram_addr <= {!active_bank, check_index};
      end
    end
  end

  // drive the APB word onto both halves
  cbn_clock_gate u_din_gate (
    .clk    (clk_noc),
    .enable (regs_grant && regs_write),
    .scan_en(scan_en),
    .gclk   (din_clock)
  );

  always_ff @(posedge din_clock) begin
    sram_din <= regs_wdata;
  end

  cbn_sram_1p u_table (
    .clk (clk_noc),
    .men (sram_men),
    .wen (sram_wen),
    .ren (sram_ren),
    .addr(sram_addr),
    .din ({sram_din, sram_din}),
    .bm  ({{32{sram_mask_high}}, {32{sram_mask_low}}}),
    .dout(sram_dout)
  );

  // capture SRAM read data with no logic in front
  always_ff @(posedge clk_noc) begin
    read_data <= sram_dout;
  end

  cbn_sched_loader u_loader (
    .clk          (clk_noc),
    .rst_n        (noc_rst_n),
    .scan_en      (scan_en),
    .loading      (loading),
    .run_idle     (!run_request && (!loading || stop)),
    .restart      (restart),
    .stop         (stop),
    .wrap         (wrap_now),
    .epoch        (epoch),
    .cycle_start  (cycle_start),
    .ahead        (ahead),
    .bank_k       (bank_k),
    .bank_count   (bank_count),
    .swap_request (swap_request),
    .active_bank  (active_bank),
    .swap_pending (swap_pending),
    .load_k       (load_k),
    .read_slot    (!free_slot),
    .read_request (loader_request),
    .read_address (loader_address),
    .read_data    (read_data[62:15]),
    .queue_full   (queue_full),
    .queue_push   (queue_push),
    .queue_entry  (queue_entry)
  );

  // one slot queue per output
  for (genvar d = 0; d < 6; d++) begin : g_queue
    cbn_sched_queue #(
      .WIDTH(46),
      .DEPTH(4)
    ) u_queue (
      .clk       (clk_noc),
      .rst_n     (noc_rst_n),
      .scan_en   (scan_en),
      .flush     (stop || underrun),
      .push      (queue_push[d]),
      .push_data (queue_entry),
      .pop       (pop[d]),
      .head_valid(head_valid[d]),
      .head_data (head_entry[d]),
      .full      (queue_full[d])
    );
  end

  cbn_sched_dispatch u_dispatch (
    .clk          (clk_noc),
    .rst_n        (noc_rst_n),
    .time_low     (time_dispatch),
    .run_request  (run_request),
    .active_k     (load_k),
    .ahead        (ahead),
    .loading      (loading),
    .running_now  (running_now),
    .running_state(running_state),
    .epoch        (epoch),
    .wrap_now     (wrap_now),
    .restart      (restart),
    .stop         (stop),
    .underrun     (underrun),
    .cycle_start  (cycle_start),
    .head_valid   (head_valid),
    .head_entry   (head_entry),
    .pop          (pop),
    .src_cmd      (src_cmd),
    .dst_cmd      (dst_cmd)
  );

  cbn_sched_check #(
    .PORTS(PORTS)
  ) u_check (
    .clk         (clk_noc),
    .rst_n       (noc_rst_n),
    .scan_en     (scan_en),
    .start       (check_start),
    .cancel      (check_abort),
    .clear       (check_clear),
    .k           (bank_k[!active_bank]),
    .read_slot   (check_grant),
    .read_request(check_request),
    .read_index  (check_index),
    .read_data   (read_data),
    .busy        (check_busy),
    .done        (check_done),
    .pass        (check_pass),
    .fail_index  (check_fail_index),
    .fail_code   (check_fail_code),
    .count_write (check_count_write),
    .count       (check_count)
  );

  cbn_sched_regs u_regs (
    .clk              (clk_noc),
    .rst_n            (noc_rst_n),
    .scan_en          (scan_en),
    .apb_req_toggle   (apb_req_toggle),
    .apb_addr         (apb_addr),
    .apb_wdata        (apb_wdata),
    .apb_write        (apb_write),
    .apb_ack_toggle   (apb_ack_toggle),
    .apb_rdata        (apb_rdata),
    .apb_err          (apb_err),
    .run_request      (run_request),
    .running          (running_now),
    .active_bank      (active_bank),
    .swap_pending     (swap_pending),
    .swap_request     (swap_request),
    .bank_k           (bank_k),
    .bank_count       (bank_count),
    .check_start      (check_start),
    .check_abort      (check_abort),
    .check_clear      (check_clear),
    .check_busy       (check_busy),
    .check_done       (check_done),
    .check_pass       (check_pass),
    .check_fail_index (check_fail_index),
    .check_fail_code  (check_fail_code),
    .check_count_write(check_count_write),
    .check_count      (check_count),
    .sram_request     (regs_request),
    .sram_write       (regs_write),
    .sram_address     (regs_address),
    .sram_high        (regs_high),
    .sram_wdata       (regs_wdata),
    .sram_grant       (regs_grant),
    .read_data        (read_data),
    .time_now         (time_now),
    .rate_refused     (rate_refused),
    .step_refused     (step_refused),
    .tref_rate        (tref_rate),
    .offset_busy      (offset_busy),
    .guard_count      (guard_count),
    .guard_src        (guard_src),
    .guard_time       (guard_time),
    .link_drops       (link_drops),
    .link_short       (link_short),
    .link_drop_time   (link_drop_time),
    .clear_counters   (clear_counters)
  );

endmodule
