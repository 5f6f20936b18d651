// Schedule engine registers, NoC end of the APB handshake
module cbn_sched_regs (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                apb_req_toggle,
  input  logic [11:2]         apb_addr,
  input  logic [31:0]         apb_wdata,
  input  logic                apb_write,
  output logic                apb_ack_toggle,
  output logic [31:0]         apb_rdata,
  output logic                apb_err,

  output logic                run_request,
  input  logic                running,
  input  logic                active_bank,
  input  logic                swap_pending,
  output logic                swap_request,
  output logic [4:0]          bank_k [2],
  output logic [8:0]          bank_count [2],

  output logic                check_start,
  output logic                check_abort,
  output logic                check_clear,
  input  logic                check_busy,
  input  logic                check_done,
  input  logic                check_pass,
  input  logic [8:0]          check_fail_index,
  input  logic [3:0]          check_fail_code,
  input  logic                check_count_write,
  input  logic [8:0]          check_count,

  output logic                sram_request,
  output logic                sram_write,
  output logic [8:0]          sram_address,
  output logic                sram_high,
  output logic [31:0]         sram_wdata,
  input  logic                sram_grant,
  input  logic [63:0]         read_data,

  input  logic [63:0]         time_now,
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

  // word addresses
  localparam logic [9:0] ADDR_CTRL = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_CMD = 10'h002;
  localparam logic [9:0] ADDR_SHADOW_K = 10'h003;
  localparam logic [9:0] ADDR_CHECK_RESULT = 10'h004;
  localparam logic [9:0] ADDR_TIME_SNAP = 10'h005;
  localparam logic [9:0] ADDR_TIME_LO = 10'h006;
  localparam logic [9:0] ADDR_TIME_HI = 10'h007;
  localparam logic [9:0] ADDR_TREF_REFUSED = 10'h008;
  localparam logic [9:0] ADDR_TREF_RATE = 10'h009;
  localparam logic [9:0] ADDR_TREF_STATUS = 10'h00A;
  localparam logic [9:0] ADDR_GUARD = 10'h010;
  localparam logic [9:0] ADDR_GW_COUNT = 10'h020;
  localparam logic [9:0] ADDR_GW_DROP_TIME = 10'h021;
  localparam logic [9:0] ADDR_BR_COUNT = 10'h022;
  localparam logic [9:0] ADDR_BR_DROP_TIME = 10'h023;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    SRAM_WAIT,
    SRAM_READ,
    RESPOND
  } access_state_t;

  access_state_t state;

  logic        request_sync;
  logic        request_seen;
  logic [9:0]  address;
  logic [31:0] wdata;
  logic        write;
  logic        window;
  logic        start_command;
  logic        swap_command;
  logic        shadow_k_command;

  logic [31:0] read_value;
  logic        write_refused;
  logic        shadow_k_write;
  logic        check_start_write;
  logic        swap_write;
  logic [2:0]  read_flight;

  logic        bank_write;
  logic        bank_clock;
  logic        snap_write;
  logic        snap_clock;
  logic [63:0] time_snap;
  logic [4:0]  shadow_k_value;

  // synchronize the request toggle
  cbn_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (apb_req_toggle),
    .q    (request_sync)
  );

  // Address, data and direction are held by the pclk side until the acknowledge, so they are sampled
  // here once the synchronized toggle has changed. The writes that start the check, swap the banks or
  // set SHADOW_K are decoded from the held inputs at the same edge, to keep the address decode off the
  // paths into the check.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      address <= '0;
      wdata <= '0;
      write <= 1'b0;
      start_command <= 1'b0;
      swap_command <= 1'b0;
      shadow_k_command <= 1'b0;
    end else if ((state == IDLE) && (request_sync != request_seen)) begin
      request_seen <= request_sync;
      address <= apb_addr;
      wdata <= apb_wdata;
      write <= apb_write;
      start_command <= apb_write && (apb_addr == ADDR_CMD) && apb_wdata[0] && !apb_wdata[1];
      swap_command <= apb_write && (apb_addr == ADDR_CMD) && apb_wdata[1] && !apb_wdata[0];
      shadow_k_command <= apb_write && (apb_addr == ADDR_SHADOW_K) && (apb_wdata[4:0] >= 5'd6) && (apb_wdata[4:0] <= 5'd20);
    end
  end

  assign window = address[9];
  assign shadow_k_value = wdata[4:0];

  // judge writes
  always_comb begin
    write_refused = 1'b0;
    if (window) begin
      write_refused = swap_pending;
    end else begin
      case (address)
        ADDR_CTRL: write_refused = 1'b0;
        ADDR_CMD: write_refused = (wdata[0] && (swap_pending || wdata[1])) || (wdata[1] && !(check_done && check_pass));
        ADDR_SHADOW_K: write_refused = swap_pending || (shadow_k_value < 5'd6) || (shadow_k_value > 5'd20);
        ADDR_TIME_SNAP: write_refused = 1'b0;
        ADDR_TREF_REFUSED: write_refused = 1'b0;
        ADDR_GW_COUNT: write_refused = 1'b0;
        ADDR_BR_COUNT: write_refused = 1'b0;
        default: begin
          write_refused = !((address[9:4] == 6'h01) && (address[3:0] < 4'd12) && !address[0]);
        end
      endcase
    end
  end

  // select read data
  always_comb begin
    read_value = '0;
    case (address)
      ADDR_CTRL: read_value[0] = run_request;
      ADDR_STATUS: begin
        read_value[0] = running;
        read_value[1] = active_bank;
        read_value[2] = swap_pending;
        read_value[3] = check_busy;
        read_value[4] = check_done;
        read_value[5] = check_pass;
        read_value[12:8] = bank_k[active_bank];
      end
      ADDR_SHADOW_K: read_value[4:0] = bank_k[!active_bank];
      ADDR_CHECK_RESULT: begin
        read_value[8:0] = check_fail_index;
        read_value[19:16] = check_fail_code;
      end
      ADDR_TIME_LO: read_value = time_snap[31:0];
      ADDR_TIME_HI: read_value = time_snap[63:32];
      ADDR_TREF_REFUSED: read_value = {step_refused, rate_refused};
      ADDR_TREF_RATE: read_value = tref_rate;
      ADDR_TREF_STATUS: read_value[0] = offset_busy;
      ADDR_GW_COUNT: read_value = {link_short[0], link_drops[0]};
      ADDR_GW_DROP_TIME: read_value = link_drop_time[0];
      ADDR_BR_COUNT: read_value = {link_short[1], link_drops[1]};
      ADDR_BR_DROP_TIME: read_value = link_drop_time[1];
      default: begin
        for (int o = 0; o < 6; o++) begin
          if (address == ADDR_GUARD + 10'(2 * o)) begin
            read_value[15:0] = guard_count[o];
            read_value[18:16] = guard_src[o];
          end
          if (address == ADDR_GUARD + 10'(2 * o + 1)) begin
            read_value = guard_time[o];
          end
        end
      end
    endcase
  end

  // register writes that take effect at decode
  // These match the refusal rules of CMD and SHADOW_K above.
  assign shadow_k_write = (state == DECODE) && shadow_k_command && !swap_pending;
  assign check_start_write = (state == DECODE) && start_command && !swap_pending;
  assign swap_write = (state == DECODE) && swap_command && check_done && check_pass;
  assign snap_write = (state == DECODE) && !window && write && (address == ADDR_TIME_SNAP);

  assign check_start = check_start_write;
  assign swap_request = swap_write;
  assign check_clear = swap_write;
  assign check_abort = shadow_k_write || (sram_grant && sram_write);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_request <= 1'b0;
      clear_counters <= '0;
    end else begin
      clear_counters <= '0;
      if ((state == DECODE) && !window && write) begin
        if (address == ADDR_CTRL) begin
          run_request <= wdata[0];
        end
        if (address == ADDR_TREF_REFUSED) begin
          clear_counters[0] <= 1'b1;
        end
        for (int o = 0; o < 6; o++) begin
          if (address == ADDR_GUARD + 10'(2 * o)) begin
            clear_counters[1 + o] <= 1'b1;
          end
        end
        if (address == ADDR_GW_COUNT) begin
          clear_counters[7] <= 1'b1;
        end
        if (address == ADDR_BR_COUNT) begin
          clear_counters[8] <= 1'b1;
        end
      end
    end
  end

  // store per-bank k and table length
  assign bank_write = shadow_k_write || check_count_write;

  cbn_clock_gate u_bank_gate (
    .clk    (clk),
    .enable (bank_write),
    .scan_en(scan_en),
    .gclk   (bank_clock)
  );

  always_ff @(posedge bank_clock or negedge rst_n) begin
    if (!rst_n) begin
      bank_k[0] <= 5'd6;
      bank_k[1] <= 5'd6;
      bank_count[0] <= '0;
      bank_count[1] <= '0;
    end else begin
      if (shadow_k_write) begin
        bank_k[!active_bank] <= shadow_k_value;
      end
      if (check_count_write) begin
        bank_count[!active_bank] <= check_count;
      end
    end
  end

  // capture the time snapshot
  cbn_clock_gate u_snap_gate (
    .clk    (clk),
    .enable (snap_write),
    .scan_en(scan_en),
    .gclk   (snap_clock)
  );

  always_ff @(posedge snap_clock or negedge rst_n) begin
    if (!rst_n) begin
      time_snap <= '0;
    end else begin
      time_snap <= time_now;
    end
  end

  // request an SRAM cycle that the loader leaves free
  assign sram_request = (state == SRAM_WAIT);
  assign sram_write = write;
  assign sram_address = {!active_bank, address[8:1]};
  assign sram_high = address[0];
  assign sram_wdata = wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_flight <= '0;
    end else begin
      read_flight <= {read_flight[1:0], sram_grant && !write};
    end
  end

  // sequence the access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      apb_ack_toggle <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_sync != request_seen) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (write && write_refused) begin
            state <= RESPOND;
          end else if (window) begin
            state <= SRAM_WAIT;
          end else begin
            state <= RESPOND;
          end
        end
        SRAM_WAIT: begin
          if (sram_grant && write) begin
            state <= RESPOND;
          end else if (sram_grant) begin
            state <= SRAM_READ;
          end
        end
        SRAM_READ: begin
          if (read_flight[2]) begin
            state <= RESPOND;
          end
        end
        default: begin
          apb_ack_toggle <= request_seen;
          state <= IDLE;
        end
      endcase
    end
  end

  // hold the response through a NoC reset
  // The pclk side can take an acknowledge at its first edge after this domain enters reset, before it
  // has seen the reset, so the response has no reset and changes only when an access is answered.
  always_ff @(posedge clk) begin
    case (state)
      DECODE: begin
        if (write && write_refused) begin
          apb_rdata <= '0;
          apb_err <= 1'b1;
        end else if (!window) begin
          apb_rdata <= write ? 32'd0 : read_value;
          apb_err <= 1'b0;
        end
      end
      SRAM_WAIT: begin
        if (sram_grant && write) begin
          apb_rdata <= '0;
          apb_err <= 1'b0;
        end
      end
      SRAM_READ: begin
        if (read_flight[2]) begin
          apb_rdata <= sram_high ? read_data[63:32] : read_data[31:0];
          apb_err <= 1'b0;
        end
      end
      default: begin
      end
    endcase
  end

endmodule
