// Schedule table check
module cbn_sched_check #(
  parameter int PORTS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic        cancel,
  input  logic        clear,
  input  logic [4:0]  k,

  input  logic        read_slot,
  output logic        read_request,
  output logic [7:0]  read_index,
  input  logic [63:0] read_data,

  output logic        busy,
  output logic        done,
  output logic        pass,
  output logic [8:0]  fail_index,
  output logic [3:0]  fail_code,
  output logic        count_write,
  output logic [8:0]  count
);

  // entry fields
  logic        field_valid;
  logic [20:0] field_instant;
  logic [11:0] field_length;
  logic [2:0]  field_src;
  logic [2:0]  field_dst;
  logic [4:0]  field_src_port;
  logic [4:0]  field_dst_port;
  logic        field_reserved;

  // walk state
  logic [8:0]  issue_index;
  logic [8:0]  entry_index;
  logic        issue;
  logic [2:0]  flight_valid;
  logic        evaluate;
  logic        verdict;
  logic [3:0]  verdict_code;
  logic [20:0] cycle_ticks;

  // history
  logic [20:0] last_instant;
  logic [4:0]  credit;
  logic        credit_full;
  logic [20:0] dst_end [6];
  logic [20:0] src_instant [6];
  logic [11:0] src_length [6];
  logic [4:0]  src_port [6];
  logic [5:0]  src_seen;

  // judged entry, one stage after the read register
  logic        entry_valid;
  logic [20:0] entry_instant;
  logic [11:0] entry_length;
  logic [2:0]  entry_src;
  logic [2:0]  entry_dst;
  logic [4:0]  entry_src_port;
  logic        entry_reserved;
  logic        entry_src_bad_port;
  logic        entry_dst_bad_port;
  logic [20:0] entry_dst_end;
  logic [20:0] entry_prev_instant;
  logic [11:0] entry_prev_length;
  logic [4:0]  entry_prev_port;
  logic        entry_prev_seen;
  logic [3:0]  entry_gain;
  logic [3:0]  entry_tail;

  logic [21:0] field_gap;
  logic [21:0] field_tail;
  logic [5:0]  refill_sum;
  logic [4:0]  refill;
  logic [4:0]  credit_next;
  logic [5:0]  tail_sum;

  logic [20:0] entry_end;
  logic [20:0] entry_src_end;
  logic        multicast;
  logic [11:1] rule;
  logic [3:0]  code;

  // clock gates
  logic        entry_load;
  logic        entry_clock;
  logic        history_start;
  logic        history_step;
  logic        history_load;
  logic        history_clock;

  assign cycle_ticks = 21'd1 << k;

  // unpack the read register
  assign field_valid = read_data[63];
  assign field_instant = {1'b0, read_data[62:43]};
  assign field_length = read_data[42:31];
  assign field_src = read_data[30:28];
  assign field_dst = read_data[27:25];
  assign field_src_port = read_data[24:20];
  assign field_dst_port = read_data[19:15];
  assign field_reserved = (read_data[14:0] != 15'd0);

  // Measure the ticks since the previous entry and up to 2^k, capped at nine. Nine ticks refill the
  // whole credit, so the cap keeps the credit arithmetic at six bits.
  assign field_gap = {1'b0, field_instant} - {1'b0, last_instant};
  assign field_tail = {1'b0, cycle_ticks} - {1'b0, field_instant};

  // read one entry in every free slot, ahead of the judgement
  assign read_request = busy && (issue_index != 9'd256);
  assign issue = read_request && read_slot;
  assign read_index = issue_index[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= '0;
      issue_index <= '0;
    end else if (start || cancel) begin
      flight_valid <= '0;
      issue_index <= '0;
    end else begin
      flight_valid <= {flight_valid[1:0], issue && busy};
      if (issue) begin
        issue_index <= issue_index + 9'd1;
      end
    end
  end

  // capture the entry with its source and destination history
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evaluate <= 1'b0;
      verdict <= 1'b0;
      verdict_code <= '0;
    end else begin
      evaluate <= flight_valid[2] && busy && !start && !cancel;
      verdict <= evaluate && busy && !start && !cancel;
      verdict_code <= code;
    end
  end

  assign entry_load = flight_valid[2];

  cbn_clock_gate u_entry_gate (
    .clk    (clk),
    .enable (entry_load),
    .scan_en(scan_en),
    .gclk   (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    entry_valid <= field_valid;
    entry_instant <= field_instant;
    entry_length <= field_length;
    entry_src <= field_src;
    entry_dst <= field_dst;
    entry_src_port <= field_src_port;
    entry_reserved <= field_reserved;
    entry_src_bad_port <= (field_src <= 3'd3) && (32'(field_src_port) >= 32'(PORTS));
    entry_dst_bad_port <= (field_dst <= 3'd3) && (32'(field_dst_port) >= 32'(PORTS));
    entry_dst_end <= dst_end[(field_dst <= 3'd5) ? field_dst : 3'd0];
    entry_prev_instant <= src_instant[(field_src <= 3'd5) ? field_src : 3'd0];
    entry_prev_length <= src_length[(field_src <= 3'd5) ? field_src : 3'd0];
    entry_prev_port <= src_port[(field_src <= 3'd5) ? field_src : 3'd0];
    entry_prev_seen <= src_seen[(field_src <= 3'd5) ? field_src : 3'd0];
    if (field_gap[21]) begin
      entry_gain <= 4'd0;
    end else if (field_gap >= 22'd9) begin
      entry_gain <= 4'd9;
    end else begin
      entry_gain <= field_gap[3:0];
    end
    if (field_tail[21]) begin
      entry_tail <= 4'd0;
    end else if (field_tail >= 22'd9) begin
      entry_tail <= 4'd9;
    end else begin
      entry_tail <= field_tail[3:0];
    end
  end

  // Judge the entry against every rule, and update the history one cycle later. Entries arrive at
  // most one in four cycles, so the history is current before the next entry is captured.
  assign entry_end = entry_instant + 21'(entry_length) + 21'd2;
  assign entry_src_end = entry_prev_instant + 21'(entry_prev_length) + 21'd2;
  assign multicast = (entry_instant == entry_prev_instant) && (entry_length == entry_prev_length) && (entry_src_port == entry_prev_port);

  assign rule[1] = entry_reserved;
  assign rule[2] = entry_src > 3'd5;
  assign rule[3] = entry_dst > 3'd5;
  assign rule[4] = entry_length == 12'd0;
  assign rule[5] = entry_src_bad_port;
  assign rule[6] = entry_dst_bad_port;
  assign rule[7] = entry_end > cycle_ticks;
  assign rule[8] = (entry_index != 9'd0) && (entry_instant < last_instant);
  assign rule[9] = entry_instant < entry_dst_end;
  assign rule[10] = entry_prev_seen && !multicast && (entry_instant < entry_src_end);
  assign rule[11] = (refill < 5'd3);

  // refill two thirds a tick up to 18, spend three an entry
  assign refill_sum = {1'b0, credit} + {1'b0, entry_gain, 1'b0};
  assign refill = (refill_sum >= 6'd18) ? 5'd18 : refill_sum[4:0];
  assign credit_next = refill - 5'd3;
  assign tail_sum = {1'b0, credit_next} + {1'b0, entry_tail, 1'b0};

  always_comb begin
    code = 4'd0;
    for (int r = 11; r >= 1; r--) begin
      if (rule[r]) begin
        code = 4'(r);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      pass <= 1'b0;
      fail_index <= '0;
      fail_code <= '0;
      count_write <= 1'b0;
      count <= '0;
    end else begin
      count_write <= 1'b0;
      if (cancel) begin
        busy <= 1'b0;
        done <= 1'b0;
        pass <= 1'b0;
        fail_index <= '0;
        fail_code <= '0;
      end else if (clear) begin
        done <= 1'b0;
        pass <= 1'b0;
        fail_index <= '0;
        fail_code <= '0;
      end else if (start) begin
        busy <= 1'b1;
        done <= 1'b0;
        pass <= 1'b0;
        fail_index <= '0;
        fail_code <= '0;
      end else if (verdict && entry_valid && (verdict_code != 4'd0)) begin
        busy <= 1'b0;
        done <= 1'b1;
        fail_index <= entry_index;
        fail_code <= verdict_code;
      end else if ((verdict && !entry_valid) || (busy && (entry_index == 9'd256))) begin
        busy <= 1'b0;
        done <= 1'b1;
        if (!credit_full) begin
          fail_code <= 4'd11;
          fail_index <= entry_index;
        end else begin
          pass <= 1'b1;
          count_write <= 1'b1;
          count <= entry_index;
        end
      end
    end
  end

  // clear the history at a start and step it on a passed entry
  // These are the start and last branches of the verdict sequence above, in the same order of precedence.
  assign history_start = !cancel && !clear && start;
  assign history_step = !cancel && !clear && !start && verdict && entry_valid && (verdict_code == 4'd0)
                      && !(busy && (entry_index == 9'd256));
  assign history_load = history_start || history_step;

  cbn_clock_gate u_history_gate (
    .clk    (clk),
    .enable (history_load),
    .scan_en(scan_en),
    .gclk   (history_clock)
  );

  always_ff @(posedge history_clock or negedge rst_n) begin
    if (!rst_n) begin
      entry_index <= '0;
      src_seen <= '0;
      last_instant <= '0;
    end else if (history_start) begin
      entry_index <= '0;
      src_seen <= '0;
      last_instant <= '0;
    end else begin
      entry_index <= entry_index + 9'd1;
      src_seen[entry_src] <= 1'b1;
      last_instant <= entry_instant;
    end
  end

  // The credit stays on the free clock, because it resets to a value other than zero. A simulator that starts
  // in reset sees no falling reset edge, so only a clock edge loads the reset value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= 5'd18;
      credit_full <= 1'b1;
    end else if (history_start) begin
      credit <= 5'd18;
      credit_full <= 1'b1;
    end else if (history_step) begin
      credit <= credit_next;
      credit_full <= (tail_sum >= 6'd18);
    end
  end

  // destination ends, one clock gate per destination
  for (genvar d = 0; d < 6; d++) begin : g_destination
    logic        end_load;
    logic        end_clock;
    logic [20:0] end_value;

    assign end_load = history_start || (history_step && (entry_dst == 3'(d)));

    cbn_clock_gate u_end_gate (
      .clk    (clk),
      .enable (end_load),
      .scan_en(scan_en),
      .gclk   (end_clock)
    );

    always_ff @(posedge end_clock or negedge rst_n) begin
      if (!rst_n) begin
        end_value <= '0;
      end else if (history_start) begin
        end_value <= '0;
      end else begin
        end_value <= entry_end;
      end
    end

    assign dst_end[d] = end_value;
  end

  // update source history, one clock gate per source
  for (genvar s = 0; s < 6; s++) begin : g_source
    logic        source_load;
    logic        source_clock;
    logic [20:0] source_instant;
    logic [11:0] source_length;
    logic [4:0]  source_port;

    assign source_load = verdict && entry_valid && (verdict_code == 4'd0) && (entry_src == 3'(s));

    cbn_clock_gate u_source_gate (
      .clk    (clk),
      .enable (source_load),
      .scan_en(scan_en),
      .gclk   (source_clock)
    );

    always_ff @(posedge source_clock) begin
      source_instant <= entry_instant;
      source_length <= entry_length;
      source_port <= entry_src_port;
    end

    assign src_instant[s] = source_instant;
    assign src_length[s] = source_length;
    assign src_port[s] = source_port;
  end

endmodule
