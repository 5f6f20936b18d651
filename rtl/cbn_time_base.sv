// Global time base
module cbn_time_base #(
  parameter int READERS = 13,
  // quarter of the channel, west to east, that holds each reader (reader 0 rightmost)
  parameter logic [2*READERS-1:0] QUARTER = {2'd0, 2'd3, 2'd0, 2'd3, 2'd0, 2'd3, 2'd2, 2'd1, 2'd0, 2'd3, 2'd2, 2'd1, 2'd0},
  // readers that use the low 32 bits only (guardians and links)
  parameter logic [READERS-1:0] NARROW = 13'b0_1111_1111_0000
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           tref_valid,
  input  logic [1:0]                     tref_op,
  input  logic [63:0]                    tref_value,
  input  logic                           schedule_running,
  input  logic                           clear_counters,
  output logic [63:0]                    time_now,
  output logic [READERS-1:0][63:0]       time_branch,
  output logic [31:0]                    tref_rate,
  output logic [15:0]                    rate_refused,
  output logic [15:0]                    step_refused
);

  localparam logic [1:0] OP_RATE = 2'd0;
  localparam logic [1:0] OP_OFFSET = 2'd1;
  localparam logic [1:0] OP_SET = 2'd2;

  // one tick in fraction units, and the largest rate correction (2^-12 tick)
  localparam logic [32:0] ONE_TICK = 33'h1_0000_0000;
  localparam logic [63:0] RATE_LIMIT = 64'h0000_0000_0010_0000;

  logic        request_valid;
  logic [1:0]  request_op;
  logic [63:0] request_value;

  logic        rate_in_range;
  logic        offset_small;
  logic        rate_accept;
  logic        rate_refuse;
  logic        step_refuse_running;
  logic        step_refuse;
  logic [15:0] step_refused_counted;
  logic [15:0] step_refused_kept;

  logic [32:0] increment;
  logic [95:0] offset_value;
  logic        offset_always;
  logic [63:0] set_value;
  logic        set_request;
  logic        running_judged;
  logic        offset_enable;
  logic        step_load;

  logic [95:0] time_register;
  logic [95:0] increment_operand;
  logic [95:0] step_operand;
  logic [94:0] majority;
  logic [95:0] partial_sum;
  logic [95:0] partial_carry;
  logic [95:0] next_sum;

  logic [63:0] stage_one;
  logic [1:0][63:0] stage_two;
  logic [3:0][63:0] stage_three;

  // register the time reference pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_op <= '0;
      request_value <= '0;
    end else begin
      request_valid <= tref_valid;
      request_op <= tref_op;
      request_value <= tref_value;
    end
  end

  // classify the request
  assign rate_in_range = ($signed(request_value) <= $signed(RATE_LIMIT)) && ($signed(request_value) >= -$signed(RATE_LIMIT));
  assign offset_small = (request_value[63:32] == 32'h0000_0000) || ((request_value[63:32] == 32'hFFFF_FFFF) && (request_value[31:0] != 32'h0000_0000));

  assign rate_accept = request_valid && (request_op == OP_RATE) && rate_in_range;
  assign rate_refuse = request_valid && (request_op == OP_RATE) && !rate_in_range;
  assign step_refuse_running = request_valid && (((request_op == OP_OFFSET) && !offset_small) || (request_op == OP_SET));
  assign step_refuse = schedule_running && step_refuse_running;

  // Register the offset and set operands with the schedule state of the judging cycle, and apply the
  // acceptance in front of the adder. schedule_running comes late from the dispatcher's wrap detection,
  // so it only reaches one flop here and the refusal counters.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      increment <= ONE_TICK;
      offset_value <= '0;
      offset_always <= 1'b0;
      set_value <= '0;
      set_request <= 1'b0;
      running_judged <= 1'b0;
    end else begin
      if (rate_accept) begin
        increment <= ONE_TICK + request_value[32:0];
      end
      offset_value <= (request_valid && (request_op == OP_OFFSET)) ? {{32{request_value[63]}}, request_value} : 96'h0;
      offset_always <= offset_small;
      set_value <= request_value;
      set_request <= request_valid && (request_op == OP_SET);
      running_judged <= schedule_running;
    end
  end

  // accept the step, the offset operand is zero without an offset request
  assign offset_enable = offset_always || !running_judged;
  assign step_load = set_request && !running_judged;

  // add time, increment and step in carry-save form
  assign step_operand = offset_value & {96{offset_enable}};

  assign increment_operand = {63'h0, increment};

  assign partial_sum = time_register ^ increment_operand ^ step_operand;
  assign majority = (time_register[94:0] & increment_operand[94:0]) | (time_register[94:0] & step_operand[94:0]) | (increment_operand[94:0] & step_operand[94:0]);
  assign partial_carry = {majority, 1'b0};

  cbn_prefix_adder #(
    .WIDTH(96)
  ) u_adder (
    .a  (partial_sum),
    .b  (partial_carry),
    .sum(next_sum)
  );

  // time register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_register <= '0;
    end else if (step_load) begin
      time_register <= {set_value, 32'h0000_0000};
    end else begin
      time_register <= next_sum;
    end
  end

  assign time_now = time_register[95:32];

  // The increment is 1.0 plus the rate, so its low word is the rate sign-extended to 32 bits.
  assign tref_rate = increment[31:0];

  // refusal counters, a new refusal wins over a clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_refused <= '0;
    end else if (rate_refuse) begin
      if (clear_counters) begin
        rate_refused <= 16'd1;
      end else if (!(&rate_refused)) begin
        rate_refused <= rate_refused + 1'b1;
      end
    end else if (clear_counters) begin
      rate_refused <= '0;
    end
  end

  // Form both next values of the step counter and let the late schedule_running pick one.
  always_comb begin
    if (clear_counters) begin
      step_refused_counted = 16'd1;
    end else if (!(&step_refused)) begin
      step_refused_counted = step_refused + 1'b1;
    end else begin
      step_refused_counted = step_refused;
    end
  end

  assign step_refused_kept = clear_counters ? 16'd0 : step_refused;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_refused <= '0;
    end else begin
      step_refused <= step_refuse ? step_refused_counted : step_refused_kept;
    end
  end

  // Broadcast stages carry keep, because every copy of a stage has the same input and would otherwise be merged
  // by synthesis into one register, which undoes the tree.

  // broadcast stage 1
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_one <= '0;
    end else begin
      stage_one <= time_register[95:32];
    end
  end

  // broadcast stage 2, one per half
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_two <= '0;
    end else begin
      stage_two[0] <= stage_one;
      stage_two[1] <= stage_one;
    end
  end

  // broadcast stage 3, one per quarter
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_three <= '0;
    end else begin
      stage_three[0] <= stage_two[0];
      stage_three[1] <= stage_two[0];
      stage_three[2] <= stage_two[1];
      stage_three[3] <= stage_two[1];
    end
  end

  // broadcast stage 4, one per reader
  // Guardians and links use the low half only, so their upper half is not registered.
  for (genvar r = 0; r < READERS; r++) begin : g_reader
    localparam int WIDTH = NARROW[r] ? 32 : 64;

    logic [WIDTH-1:0] stage_four;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_four <= '0;
      end else begin
        stage_four <= stage_three[QUARTER[2*r +: 2]][WIDTH-1:0];
      end
    end

    assign time_branch[r] = 64'(stage_four);
  end

endmodule
