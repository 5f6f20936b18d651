// Schedule loader
module cbn_sched_loader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        loading,
  input  logic        run_idle,
  input  logic        restart,
  input  logic        stop,
  input  logic        wrap,
  input  logic        epoch,
  input  logic [19:0] cycle_start,
  output logic        ahead,

  input  logic [4:0]  bank_k [2],
  input  logic [8:0]  bank_count [2],
  input  logic        swap_request,
  output logic        active_bank,
  output logic        swap_pending,
  output logic [4:0]  load_k,

  input  logic        read_slot,
  output logic        read_request,
  output logic [8:0]  read_address,
  input  logic [62:15] read_data,

  input  logic [5:0]  queue_full,
  output logic [5:0]  queue_push,
  output logic [45:0] queue_entry
);

  localparam int FIFO_DEPTH = 4;

  logic        load_bank;
  logic        adopted;
  logic        landing;
  logic [8:0]  index;
  logic [1:0]  prime;
  logic [8:0]  active_count;
  logic [4:0]  active_k;
  logic [4:0]  shadow_k;
  logic [4:0]  next_k;
  logic        at_end;
  logic        issue;
  logic        table_wrap;
  logic        adopt;
  logic        adopt_ready;
  logic [19:0] following_step;
  logic        discard;

  logic        swap_eligible;
  logic [19:0] following_start;
  logic        aligned;

  logic [2:0]  flight_valid;
  logic [2:0]  flight_tag;
  logic [2:0]  in_flight;

  logic [48:0] fifo [FIFO_DEPTH];
  logic [1:0]  fifo_write;
  logic [1:0]  fifo_read;
  logic [2:0]  fifo_count;
  logic        fifo_push;
  logic        fifo_pop;
  logic [48:0] fifo_head;
  logic [2:0]  head_destination;

  function automatic logic [19:0] span(input logic [4:0] k);
    span = 20'd1 << k;
  endfunction

  function automatic logic [19:0] low_mask(input logic [4:0] k);
    low_mask = ~(20'hFFFFF << k);
  endfunction

  assign active_count = bank_count[load_bank];
  assign active_k = bank_k[load_bank];
  assign shadow_k = bank_k[!load_bank];
  assign load_k = active_k;

  // issue reads, at most FIFO_DEPTH entries in flight or waiting
  assign at_end = (index == active_count);
  assign discard = restart || stop;
  assign in_flight = {2'b00, flight_valid[0]} + {2'b00, flight_valid[1]} + {2'b00, flight_valid[2]};
  assign read_request = loading && (prime == 2'd0) && !at_end && !discard && ((fifo_count + in_flight) < 3'(FIFO_DEPTH));
  assign issue = read_request && read_slot;
  assign read_address = {load_bank, index[7:0]};

  // A restart waits three cycles and then wraps into the first cluster cycle like any other wrap, so that
  // a pending swap is judged against an up-to-date alignment flag.
  assign table_wrap = loading && !ahead && !discard && ((prime == 2'd1) || ((prime == 2'd0) && at_end));
  assign adopt_ready = swap_pending && !adopted && swap_eligible && aligned;
  assign adopt = adopt_ready && table_wrap;
  // A start that RUN at 0 cancels before its first wrap gives no stop, so a pending swap lands whenever the
  // schedule is idle and not only on a stop.
  assign landing = (adopted && wrap && loading) || (swap_pending && run_idle);
  assign next_k = adopt_ready ? shadow_k : active_k;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= '0;
      prime <= '0;
      ahead <= 1'b0;
    end else if (restart) begin
      index <= '0;
      prime <= 2'd3;
      ahead <= 1'b0;
    end else if (stop) begin
      index <= '0;
      prime <= 2'd0;
      ahead <= 1'b0;
    end else if (table_wrap) begin
      index <= '0;
      prime <= 2'd0;
      ahead <= 1'b1;
    end else begin
      if (issue) begin
        index <= index + 9'd1;
      end
      if (prime != 2'd0) begin
        prime <= prime - 2'd1;
      end
      if (wrap && loading) begin
        ahead <= 1'b0;
      end
    end
  end

  // A swap is only eligible after the time has entered the next cluster cycle, because the loader may
  // already hold entries of that cycle from the old table. The loader switches banks when it wraps into
  // the first cycle of the new table, and the visible active bank follows when the time enters that cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_bank <= 1'b0;
      active_bank <= 1'b0;
      adopted <= 1'b0;
      swap_pending <= 1'b0;
      swap_eligible <= 1'b0;
    end else begin
      if (swap_request && run_idle) begin
        load_bank <= !load_bank;
        active_bank <= !active_bank;
      end else if (swap_request) begin
        swap_pending <= 1'b1;
        swap_eligible <= 1'b0;
      end else if (landing) begin
        load_bank <= adopted ? load_bank : !load_bank;
        active_bank <= adopted ? load_bank : !load_bank;
        adopted <= 1'b0;
        swap_pending <= 1'b0;
      end else if (adopt) begin
        load_bank <= !load_bank;
        adopted <= 1'b1;
      end else if (swap_pending && wrap) begin
        swap_eligible <= 1'b1;
      end
    end
  end

  // Track the start of the cluster cycle that the next wrap enters. The sum is formed from registers
  // only, because the wrap that selects it arrives late in the cycle.
  assign following_step = following_start + span((prime == 2'd3) ? active_k : next_k);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      following_start <= '0;
      aligned <= 1'b0;
    end else begin
      if (restart) begin
        following_start <= cycle_start;
      end else if ((prime == 2'd3) || table_wrap) begin
        following_start <= following_step;
      end
      aligned <= ((following_start & low_mask(shadow_k)) == 20'd0);
    end
  end

  // track reads in flight, tagged with the parity of their cluster cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= '0;
      flight_tag <= '0;
    end else if (discard) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[1:0], issue};
      flight_tag <= {flight_tag[1:0], epoch ^ ahead};
    end
  end

  // buffer entries between the read register and the queues
  assign fifo_push = flight_valid[2];
  assign fifo_head = fifo[fifo_read];
  assign head_destination = fifo_head[12:10];
  assign fifo_pop = (fifo_count != 3'd0) && (head_destination <= 3'd5) && !queue_full[head_destination];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
    end else if (discard) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_push) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 2'd1;
      end
      fifo_count <= fifo_count + {2'b00, fifo_push} - {2'b00, fifo_pop};
    end
  end

  // keep tag, instant, length, source, destination and both ports
  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_entry
    logic        entry_load;
    logic        entry_clock;
    logic [48:0] entry_data;

    assign entry_load = fifo_push && (fifo_write == 2'(e));

    cbn_clock_gate u_entry_gate (
      .clk    (clk),
      .enable (entry_load),
      .scan_en(scan_en),
      .gclk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= {flight_tag[2], read_data[62:25], read_data[24:15]};
    end

    assign fifo[e] = entry_data;
  end

  // hand the head to its destination queue
  always_comb begin
    queue_push = '0;
    if (fifo_pop) begin
      queue_push[head_destination] = 1'b1;
    end
  end

  assign queue_entry = {fifo_head[48:13], fifo_head[9:0]};

endmodule
