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
  input  logic                           scan_en,
  input  logic                           tref_valid,
  input  logic [1:0]                     tref_op,
  input  logic [63:0]                    tref_value,
  input  logic                           schedule_running,
  input  logic                           clear_counters,
  output logic [63:0]                    time_now,
  output logic [20:0]                    time_dispatch,
  output logic [READERS-1:0][63:0]       time_branch,
  output logic [31:0]                    tref_rate,
  output logic                           offset_busy,
  output logic [15:0]                    rate_refused,
  output logic [15:0]                    step_refused
);

  localparam logic [1:0] OP_RATE = 2'd0;
  localparam logic [1:0] OP_OFFSET = 2'd1;
  localparam logic [1:0] OP_SET = 2'd2;

  // one tick in fraction units, and the largest rate correction (2^-12 tick)
  localparam logic [32:0] ONE_TICK = 33'h1_0000_0000;
  localparam logic [63:0] RATE_LIMIT = 64'h0000_0000_0010_0000;
  localparam logic [21:0] STEP_BOUND = 22'h10_0000;

  logic        request_valid;
  logic [1:0]  request_op;
  logic [63:0] request_value;

  logic        rate_in_range;
  logic        offset_small;
  logic        offset_request;
  logic        rate_accept;
  logic        rate_refuse;
  logic        step_refuse_running;
  logic        step_refuse;
  logic [15:0] step_refused_counted;
  logic [15:0] step_refused_kept;

  logic [32:0] increment;
  logic [63:0] whole_value;
  logic [63:0] offset_value;
  logic [63:0] set_value;
  logic        whole_pending;
  logic        whole_select;
  logic        set_request;
  logic        running_judged;
  logic        step_load;

  // spread offset
  logic [20:0] rate_room;
  logic [20:0] step_room;
  logic [20:0] room_next;
  logic        spread_clear;
  logic        spread_source;
  logic        spread_drop;
  logic [32:0] spread_rest;
  logic [21:0] spread_code;
  logic        spread_carry;
  logic        spread_pending;
  logic [32:0] source;
  logic        source_negative;
  logic        rate_flip;
  logic [33:0] beyond_held;
  logic [33:0] beyond_rate;
  logic [33:0] beyond;
  logic        over;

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

  logic        refused_load;
  logic        refused_clock;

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
  assign offset_request = request_valid && (request_op == OP_OFFSET);

  assign rate_accept = request_valid && (request_op == OP_RATE) && rate_in_range;
  assign rate_refuse = request_valid && (request_op == OP_RATE) && !rate_in_range;

  // A spread step is due in this update or a later one. While the schedule runs, an offset that meets one
  // is refused, like a large offset or a set.
  assign offset_busy = spread_pending && !whole_select && !step_load;
  assign step_refuse_running = request_valid && (((request_op == OP_OFFSET) && (!offset_small || offset_busy)) || (request_op == OP_SET));
  assign step_refuse = schedule_running && step_refuse_running;

  // a whole offset takes the remainder of an earlier one with it
  assign whole_value = request_value + 64'(signed'(spread_rest));

  // Register the offset and set operands with the schedule state of the judging cycle, and choose between
  // them in front of the adder. schedule_running comes late from the dispatcher's wrap detection, so it
  // only reaches one flop here and the refusal counters.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      increment <= ONE_TICK;
      offset_value <= '0;
      set_value <= '0;
      whole_pending <= 1'b0;
      set_request <= 1'b0;
      running_judged <= 1'b0;
    end else begin
      if (rate_accept) begin
        increment <= ONE_TICK + request_value[32:0];
      end
      offset_value <= spread_clear ? request_value : whole_value;
      set_value <= request_value;
      whole_pending <= offset_request;
      set_request <= request_valid && (request_op == OP_SET);
      running_judged <= schedule_running;
    end
  end

  // a stopped schedule takes an offset whole, a running one the spread steps below
  assign whole_select = whole_pending && !running_judged;
  assign step_load = set_request && !running_judged;
  assign spread_clear = step_load || whole_select;

  // room left for a step beside the rate, 2^20 less the rate's magnitude
  assign rate_room = request_value[63] ? 21'(STEP_BOUND + request_value[21:0]) : 21'(STEP_BOUND - request_value[21:0]);
  assign room_next = rate_accept ? rate_room : step_room;

  // Spread a small offset from the judging cycle on, as if the schedule ran. If it turns out to be stopped,
  // the adder takes the whole offset instead of the first step and the spread is cleared. An offset never
  // meets a rate change in one cycle, so its first step uses the room held now. The size test comes last and
  // only drops the spread of a large offset.
  assign spread_source = offset_request && !offset_busy;
  assign spread_drop = spread_source ? !offset_small : spread_clear;
  assign source = spread_source ? request_value[32:0] : spread_rest;
  assign source_negative = source[32];

  // Measure the remainder against the room held, and against the room of a new rate, which is formed from
  // the rate itself to keep its subtraction off this path
  assign rate_flip = spread_rest[32] ^ request_value[63];
  assign beyond_held = source_negative ? {source[32], source} + {13'd0, step_room} : {source[32], source} - {13'd0, step_room};
  assign beyond_rate = {spread_rest[32], spread_rest} + (spread_rest[32] ? 34'h0_0010_0000 : -34'h0_0010_0000)
                     + (34'(signed'(request_value[21:0])) ^ {34{rate_flip}}) + 34'(rate_flip);
  assign beyond = rate_accept ? beyond_rate : beyond_held;

  // Take the room when the remainder reaches it, else the whole remainder. A negative step is kept in
  // ones' complement and completed by the adder's free carry input, to keep a negation off this path.
  assign over = source_negative ? beyond[33] : !beyond[33];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_room <= STEP_BOUND[20:0];
      spread_rest <= '0;
      spread_code <= '0;
      spread_carry <= 1'b0;
      spread_pending <= 1'b0;
    end else begin
      step_room <= room_next;
      if (spread_drop) begin
        spread_rest <= '0;
        spread_code <= '0;
        spread_carry <= 1'b0;
        spread_pending <= 1'b0;
      end else if (over) begin
        spread_rest <= beyond[32:0];
        spread_code <= {1'b0, room_next} ^ {22{source_negative}};
        spread_carry <= source_negative;
        spread_pending <= source != 33'd0;
      end else begin
        spread_rest <= '0;
        spread_code <= source[21:0];
        spread_carry <= 1'b0;
        spread_pending <= source != 33'd0;
      end
    end
  end

  // add time, increment and step in carry-save form
  assign step_operand = whole_select ? {{32{offset_value[63]}}, offset_value} : {{74{spread_code[21]}}, spread_code};

  assign increment_operand = {63'h0, increment};

  assign partial_sum = time_register ^ increment_operand ^ step_operand;
  assign majority = (time_register[94:0] & increment_operand[94:0]) | (time_register[94:0] & step_operand[94:0]) | (increment_operand[94:0] & step_operand[94:0]);
  assign partial_carry = {majority, spread_carry && !whole_select};

  cbn_prefix_adder #(
    .WIDTH(96)
  ) u_adder (
    .a  (partial_sum),
    .b  (partial_carry),
    .sum(next_sum)
  );

  // time register
  (* keep *)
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

  // The dispatcher compares the time's low bits every cycle, and with the time register shared by the adder,
  // the loader and the broadcast tree it was placed a millimetre away (worst func path of run f03, +0.009 ns).
  // This copy takes the same next value, so it always equals time_register[52:32]. Both registers carry keep,
  // which stops synthesis from merging them.

  // dispatcher copy
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_dispatch <= '0;
    end else if (step_load) begin
      time_dispatch <= set_value[20:0];
    end else begin
      time_dispatch <= next_sum[52:32];
    end
  end

  // The increment is 1.0 plus the rate, so its low word is the rate sign-extended to 32 bits.
  assign tref_rate = increment[31:0];

  // refusal counters, a new refusal wins over a clear
  assign refused_load = rate_refuse || clear_counters;

  cbn_clock_gate u_refused_gate (
    .clk    (clk),
    .enable (refused_load),
    .scan_en(scan_en),
    .gclk   (refused_clock)
  );

  always_ff @(posedge refused_clock or negedge rst_n) begin
    if (!rst_n) begin
      rate_refused <= '0;
    end else if (rate_refuse) begin
      if (clear_counters) begin
        rate_refused <= 16'd1;
      end else if (!(&rate_refused)) begin
        rate_refused <= rate_refused + 1'b1;
      end
    end else begin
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
