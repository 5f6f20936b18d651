// Schedule dispatcher
module cbn_sched_dispatch (
  input  logic                clk,
  input  logic                rst_n,

  input  logic [20:0]         time_low,
  input  logic                run_request,
  input  logic [4:0]          active_k,
  input  logic                ahead,

  output logic                loading,
  output logic                running_now,
  output logic                running_state,
  output logic                epoch,
  output logic                wrap_now,
  output logic                restart,
  output logic                stop,
  output logic                underrun,
  output logic [19:0]         cycle_start,

  input  logic [5:0]          head_valid,
  input  logic [45:0]         head_entry [6],
  output logic [5:0]          pop,

  output cbn_pkg::src_cmd_t   src_cmd [6],
  output cbn_pkg::dst_cmd_t   dst_cmd [6]
);

  import cbn_pkg::*;

  logic [19:0] cur_mask;
  logic [19:0] idle_mask;
  logic [20:0] mask_wide;
  logic [20:6] wrap_bit;
  logic [20:6] time_prev;
  logic        running;
  logic        epoch_now;
  logic        wrap;
  logic        stop_at_wrap;
  logic        cancel;
  logic        arm;
  logic [5:0]  fire_ready;
  logic [5:0]  same_epoch;
  logic [5:0]  reached;
  logic [19:0] position;

  logic [5:0]             fire;
  logic                   head_tag [6];
  logic [19:0]            head_instant [6];
  logic [LENGTH_BITS-1:0] head_length [6];
  logic [NODE_BITS-1:0]   head_src [6];
  logic [PORT_BITS-1:0]   head_src_port [6];
  logic [PORT_BITS-1:0]   head_dst_port [6];

  logic [5:0]             popped;
  logic [5:0]             src_fire;
  logic [PORT_BITS-1:0]   src_port [6];
  logic [LENGTH_BITS-1:0] src_length [6];

  logic [5:0]             dst_valid;
  logic [NODE_BITS-1:0]   dst_src [6];
  logic [PORT_BITS-1:0]   dst_port [6];
  logic [LENGTH_BITS-1:0] dst_length [6];
  logic [5:0]             src_valid;
  logic [PORT_BITS-1:0]   src_port_q [6];
  logic [LENGTH_BITS-1:0] src_length_q [6];

  function automatic logic [19:0] low_mask(input logic [4:0] k);
    low_mask = ~(20'hFFFFF << k);
  endfunction

  // Follow the active bank while stopped. A swap while stopped needs RUN at 0, so the registered copy
  // is always current by the time a start can be armed.
  assign idle_mask = low_mask(active_k);
  assign mask_wide = {1'b0, cur_mask};

  always_comb begin
    for (int i = 6; i <= 20; i++) begin
      wrap_bit[i] = mask_wide[i - 1] && !mask_wide[i];
    end
  end

  // Bit k of the time toggles exactly once per cluster cycle, since the time moves by at most two ticks per
  // cycle. Both copies of the bit are selected with the same k, so a change of k at the wrap is seen cleanly.
  assign wrap_now = |((time_low[20:6] ^ time_prev) & wrap_bit);
  assign epoch_now = epoch ^ wrap_now;
  assign position = time_low[19:0] & cur_mask;
  assign cycle_start = time_low[19:0] & ~cur_mask;

  // start and stop at the wrap, cancel a start that has not begun
  assign wrap = wrap_now && loading;
  assign stop_at_wrap = wrap && !run_request;
  assign cancel = loading && !running && !run_request;
  assign stop = stop_at_wrap || cancel;
  assign arm = wrap_now && !loading && run_request;
  assign underrun = wrap && running && run_request && !ahead;
  assign restart = arm || underrun;

  // RUNNING changes in the cycle of the boundary itself, as the time base must see it
  assign running_now = running ? !stop_at_wrap : (wrap && run_request);
  assign running_state = running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_prev <= '0;
      epoch <= 1'b0;
      loading <= 1'b0;
      running <= 1'b0;
      cur_mask <= 20'h0003F;
    end else begin
      time_prev <= time_low[20:6];
      epoch <= epoch_now;
      if (stop) begin
        loading <= 1'b0;
        running <= 1'b0;
      end else if (arm) begin
        loading <= 1'b1;
      end else if (wrap) begin
        running <= 1'b1;
      end
      if (!loading || wrap) begin
        cur_mask <= idle_mask;
      end
    end
  end

  // unpack queue heads
  for (genvar d = 0; d < 6; d++) begin : g_head
    assign head_tag[d] = head_entry[d][45];
    assign head_instant[d] = head_entry[d][44:25];
    assign head_length[d] = head_entry[d][24:13];
    assign head_src[d] = head_entry[d][12:10];
    assign head_src_port[d] = head_entry[d][9:5];
    assign head_dst_port[d] = head_entry[d][4:0];
  end

  // Fire every head whose instant the position has reached or passed. The terms that do not depend on
  // the time are formed first and wrap_now selects between them last, because it comes from the time
  // register. At a wrap the epoch flips, and firing stops unless the run continues.
  always_comb begin
    for (int d = 0; d < 6; d++) begin
      fire_ready[d] = loading && head_valid[d] && !popped[d];
      same_epoch[d] = (head_tag[d] == epoch);
      reached[d] = (position >= head_instant[d]);
      fire[d] = fire_ready[d] && reached[d] && (wrap_now ? (run_request && !same_epoch[d]) : same_epoch[d]);
    end
  end

  // Pop the queue one cycle after the firing, to keep the queues off the compare path. The head is held
  // back in that cycle, and the next entry on an output is at least two cycles later anyway.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      popped <= '0;
    end else begin
      popped <= fire;
    end
  end

  assign pop = popped;

  // Merge the entries of a multicast into one source command. An accepted table never fires two
  // different entries of one source in the same cycle, so the fields are combined by OR.
  always_comb begin
    for (int s = 0; s < 6; s++) begin
      src_fire[s] = 1'b0;
      src_port[s] = '0;
      src_length[s] = '0;
      for (int d = 0; d < 6; d++) begin
        if (fire[d] && (head_src[d] == 3'(s))) begin
          src_fire[s] = 1'b1;
          src_port[s] = src_port[s] | head_src_port[d];
          src_length[s] = src_length[s] | head_length[d];
        end
      end
    end
  end

  // register the commands at E0-5
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dst_valid <= '0;
      src_valid <= '0;
      for (int d = 0; d < 6; d++) begin
        dst_src[d] <= '0;
        dst_port[d] <= '0;
        dst_length[d] <= '0;
        src_port_q[d] <= '0;
        src_length_q[d] <= '0;
      end
    end else begin
      dst_valid <= fire;
      src_valid <= src_fire;
      for (int d = 0; d < 6; d++) begin
        if (fire[d]) begin
          dst_src[d] <= head_src[d];
          dst_port[d] <= head_dst_port[d];
          dst_length[d] <= head_length[d];
        end
        if (src_fire[d]) begin
          src_port_q[d] <= src_port[d];
          src_length_q[d] <= src_length[d];
        end
      end
    end
  end

  always_comb begin
    for (int d = 0; d < 6; d++) begin
      dst_cmd[d] = {dst_valid[d], dst_src[d], dst_port[d], dst_length[d]};
      src_cmd[d] = {src_valid[d], src_port_q[d], src_length_q[d]};
    end
  end

endmodule
