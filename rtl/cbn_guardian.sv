// Output guardian
module cbn_guardian (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  cbn_pkg::dst_cmd_t     dst_cmd,
  output logic                  owner_active,
  output logic [2:0]            owner,
  input  cbn_pkg::bus_word_t    slice_word,
  input  logic [31:0]           time_branch,
  input  logic                  clear_counters,
  output cbn_pkg::dst_word_t    dst_word,
  output logic [15:0]           violations,
  output logic [2:0]            violation_src,
  output logic [31:0]           violation_time
);

  import cbn_pkg::*;

  // Slots on one output can start two cycles apart while earlier slots are still in flight, so every command
  // travels down its own delay line from E0-4 to E0.
  localparam int DELAY = 5;

  dst_cmd_t                 command_line [DELAY];
  dst_cmd_t                 command;

  logic [LENGTH_BITS-1:0]   owner_remaining;
  logic                     owner_first;
  logic [PORT_BITS-1:0]     owner_port;
  logic [LENGTH_BITS-1:0]   owner_length;

  logic                     window_open;
  logic                     window_first;
  logic                     window_last;
  logic [NODE_BITS-1:0]     window_src;

  logic [31:0]              time_copy;
  logic                     word_passes;
  logic                     word_blocked;

  logic                     owner_clock;
  logic                     record_load;
  logic                     record_clock;

  // command delay line, E0-4 to E0
  // A stage can change only while it or the stage before it holds a valid command. The dispatcher changes
  // a command's fields only together with its valid bit, so an empty stage already holds its input.
  for (genvar i = 0; i < DELAY; i++) begin : g_stage
    dst_cmd_t stage_input;
    dst_cmd_t stage;
    logic     stage_load;
    logic     stage_clock;

    if (i == 0) begin : g_first
      assign stage_input = dst_cmd;
    end else begin : g_next
      assign stage_input = command_line[i-1];
    end

    assign stage_load = stage_input.valid || stage.valid;

    cbn_clock_gate u_stage_gate (
      .clk    (clk),
      .enable (stage_load),
      .scan_en(scan_en),
      .gclk   (stage_clock)
    );

    always_ff @(posedge stage_clock or negedge rst_n) begin
      if (!rst_n) begin
        stage <= '0;
      end else begin
        stage <= stage_input;
      end
    end

    assign command_line[i] = stage;
  end

  assign command = command_line[DELAY-1];

  // slice select from E0+2, for the window and one cycle after it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner_active <= 1'b0;
      owner_remaining <= '0;
      owner_first <= 1'b0;
    end else if (command.valid) begin
      owner_active <= 1'b1;
      owner_remaining <= command.length;
      owner_first <= 1'b1;
    end else if (owner_active) begin
      owner_active <= (owner_remaining != 0);
      owner_remaining <= owner_remaining - 1'b1;
      owner_first <= 1'b0;
    end
  end

  // keep the slot's owner, port and length
  cbn_clock_gate u_owner_gate (
    .clk    (clk),
    .enable (command.valid),
    .scan_en(scan_en),
    .gclk   (owner_clock)
  );

  always_ff @(posedge owner_clock or negedge rst_n) begin
    if (!rst_n) begin
      owner <= '0;
      owner_port <= '0;
      owner_length <= '0;
    end else begin
      owner <= command.src;
      owner_port <= command.port;
      owner_length <= command.length;
    end
  end

  // window, one cycle behind the select
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open <= 1'b0;
      window_first <= 1'b0;
      window_last <= 1'b0;
      window_src <= '0;
    end else begin
      window_open <= owner_active && (owner_remaining != 0);
      window_first <= owner_active && owner_first;
      window_last <= owner_active && (owner_remaining == 1);
      window_src <= owner;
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

  // pass inside the window, block the owner in the cycle after it
  assign word_passes = slice_word.valid && window_open;
  assign word_blocked = slice_word.valid && !window_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dst_word <= '0;
    end else begin
      dst_word.valid <= word_passes;
      dst_word.data <= slice_word.data;
      dst_word.first <= window_first;
      dst_word.last <= window_last;
      if (window_first) begin
        dst_word.port <= owner_port;
        dst_word.length <= owner_length;
      end
    end
  end

  // violation count and record, a new event wins over a clear
  assign record_load = word_blocked || clear_counters;

  cbn_clock_gate u_record_gate (
    .clk    (clk),
    .enable (record_load),
    .scan_en(scan_en),
    .gclk   (record_clock)
  );

  always_ff @(posedge record_clock or negedge rst_n) begin
    if (!rst_n) begin
      violations <= '0;
      violation_src <= '0;
      violation_time <= '0;
    end else if (word_blocked) begin
      if (clear_counters) begin
        violations <= 16'd1;
      end else if (!(&violations)) begin
        violations <= violations + 1'b1;
      end
      violation_src <= window_src;
      violation_time <= time_copy;
    end else begin
      violations <= '0;
      violation_src <= '0;
      violation_time <= '0;
    end
  end

endmodule
