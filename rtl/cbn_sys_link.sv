// System link adapter
module cbn_sys_link (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  cbn_pkg::src_cmd_t       src_cmd,
  output logic                    req_valid,
  output logic [4:0]              req_port,
  output logic [11:0]             req_length,
  input  logic [31:0]             in_data,
  input  logic                    in_valid,
  output logic                    in_ready,
  output cbn_pkg::bus_word_t      src_bus,
  // last and length are not carried to the pins
  /* verilator lint_off UNUSEDSIGNAL */
  input  cbn_pkg::dst_word_t      dst_word,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]             out_data,
  output logic                    out_valid,
  output logic                    out_first,
  output logic [4:0]              out_port,
  input  logic                    out_ready,
  input  logic [31:0]             time_branch,
  input  logic                    clear_counters,
  output logic [15:0]             drops,
  output logic [15:0]             short_messages,
  output logic [31:0]             drop_time
);

  import cbn_pkg::*;

  // source slots, E0-3 to E0-1
  localparam int DELAY = 3;

  logic                    slot_valid [DELAY];
  logic [LENGTH_BITS-1:0]  slot_length [DELAY];

  logic                    receive_active;
  logic                    receive_first;
  logic                    receive_started;
  logic                    receive_gap;
  logic [LENGTH_BITS-1:0]  receive_remaining;
  logic                    short_seen;

  logic                    stage_valid;
  logic [31:0]             stage_data;
  logic                    stage_first;
  logic [PORT_BITS-1:0]    stage_port;

  logic                    ready_pin;
  logic                    valid_pin;
  logic [31:0]             time_copy;
  logic [31:0]             time_pin;
  logic                    word_dropped;

  logic                    request_load;
  logic                    request_clock;
  logic                    drop_load;
  logic                    drop_clock;
  logic                    short_load;
  logic                    short_clock;

  // slot request to the partner, E0-4
  // The request fields are zero without a valid command, so they change only around one.
  assign request_load = src_cmd.valid || req_valid;

  cbn_clock_gate u_request_gate (
    .clk    (clk),
    .enable (request_load),
    .scan_en(scan_en),
    .gclk   (request_clock)
  );

  always_ff @(posedge request_clock or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_port <= '0;
      req_length <= '0;
    end else begin
      req_valid <= src_cmd.valid;
      req_port <= src_cmd.valid ? src_cmd.port : 5'h00;
      req_length <= src_cmd.valid ? src_cmd.length : 12'h000;
    end
  end

  // carry the request to E0
  // A stage changes only while it or the stage before it holds a slot, as the length is zero around one.
  for (genvar i = 0; i < DELAY; i++) begin : g_slot
    logic                   input_valid;
    logic [LENGTH_BITS-1:0] input_length;
    logic                   carried_valid;
    logic [LENGTH_BITS-1:0] carried_length;
    logic                   carried_load;
    logic                   carried_clock;

    if (i == 0) begin : g_first
      assign input_valid = req_valid;
      assign input_length = req_length;
    end else begin : g_next
      assign input_valid = slot_valid[i-1];
      assign input_length = slot_length[i-1];
    end

    assign carried_load = input_valid || carried_valid;

    cbn_clock_gate u_slot_gate (
      .clk    (clk),
      .enable (carried_load),
      .scan_en(scan_en),
      .gclk   (carried_clock)
    );

    always_ff @(posedge carried_clock or negedge rst_n) begin
      if (!rst_n) begin
        carried_valid <= 1'b0;
        carried_length <= '0;
      end else begin
        carried_valid <= input_valid;
        carried_length <= input_length;
      end
    end

    assign slot_valid[i] = carried_valid;
    assign slot_length[i] = carried_length;
  end

  // link input register, E0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      src_bus <= '0;
      in_ready <= 1'b0;
    end else begin
      src_bus.valid <= in_valid;
      src_bus.data <= in_data;
      in_ready <= 1'b1;
    end
  end

  // follow the slot on the source bus from word 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receive_active <= 1'b0;
      receive_first <= 1'b0;
      receive_started <= 1'b0;
      receive_gap <= 1'b0;
      receive_remaining <= '0;
    end else if (slot_valid[DELAY-1]) begin
      receive_active <= 1'b1;
      receive_first <= 1'b1;
      receive_started <= 1'b0;
      receive_gap <= 1'b0;
      receive_remaining <= slot_length[DELAY-1];
    end else if (receive_active) begin
      receive_active <= (receive_remaining != 1);
      receive_first <= 1'b0;
      receive_remaining <= receive_remaining - 1'b1;
      if (receive_first) begin
        receive_started <= src_bus.valid;
      end else if (!src_bus.valid) begin
        receive_gap <= 1'b1;
      end
    end
  end

  // count a slot once, at its first missing word after a valid word 0
  assign short_seen = receive_active && !receive_first && receive_started && !receive_gap && !src_bus.valid;

  // destination input register, E0+4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_data <= '0;
      stage_first <= 1'b0;
      stage_port <= '0;
    end else begin
      stage_valid <= dst_word.valid;
      stage_data <= dst_word.valid ? dst_word.data : 32'h0000_0000;
      stage_first <= dst_word.first;
      stage_port <= dst_word.port;
    end
  end

  // output register at the pins, E0+5
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_port <= '0;
    end else begin
      out_data <= stage_data;
      out_valid <= stage_valid;
      out_first <= stage_first;
      out_port <= stage_port;
    end
  end

  // own time copy, stage 5
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_copy <= '0;
    end else begin
      time_copy <= time_branch;
    end
  end

  // register ready with the valid and time of the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_pin <= 1'b0;
      valid_pin <= 1'b0;
      time_pin <= '0;
    end else begin
      ready_pin <= out_ready;
      valid_pin <= out_valid;
      time_pin <= time_copy;
    end
  end

  assign word_dropped = valid_pin && !ready_pin;

  // drop and short message counters, a new event wins over a clear
  assign drop_load = word_dropped || clear_counters;

  cbn_clock_gate u_drop_gate (
    .clk    (clk),
    .enable (drop_load),
    .scan_en(scan_en),
    .gclk   (drop_clock)
  );

  always_ff @(posedge drop_clock or negedge rst_n) begin
    if (!rst_n) begin
      drops <= '0;
      drop_time <= '0;
    end else if (word_dropped) begin
      if (clear_counters) begin
        drops <= 16'd1;
      end else if (!(&drops)) begin
        drops <= drops + 1'b1;
      end
      drop_time <= time_pin;
    end else begin
      drops <= '0;
      drop_time <= '0;
    end
  end

  assign short_load = short_seen || clear_counters;

  cbn_clock_gate u_short_gate (
    .clk    (clk),
    .enable (short_load),
    .scan_en(scan_en),
    .gclk   (short_clock)
  );

  always_ff @(posedge short_clock or negedge rst_n) begin
    if (!rst_n) begin
      short_messages <= '0;
    end else if (short_seen) begin
      if (clear_counters) begin
        short_messages <= 16'd1;
      end else if (!(&short_messages)) begin
        short_messages <= short_messages + 1'b1;
      end
    end else begin
      short_messages <= '0;
    end
  end

endmodule
