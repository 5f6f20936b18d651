// Interface port state, NoC side
module cbn_if_noc_ports
  import cbn_pkg::*;
#(
  parameter int PORTS = 16
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          host_seen,
  input  logic [PORTS-1:0]              host_enable,
  input  logic [PORTS-1:0]              host_send,
  input  logic [PORTS-1:0]              host_event,
  input  logic [PORTS-1:0][2:0]         host_depth,
  input  logic [PORTS-1:0][8:0]         host_base,
  input  logic [PORTS-1:0][8:0]         host_length,
  input  logic [PORTS-1:0][7:0]         host_pointer,
  input  logic [PORTS-1:0]              host_flip,
  input  logic [PORT_BITS-1:0]          nbw_port,
  output logic [PORTS-1:0]              active,
  output logic [PORTS-1:0]              select,
  output logic [PORTS-1:0][7:0]         pointer,
  output logic [PORTS-1:0]              received,
  output logic [15:0]                   nbw_selected,
  output logic [PORTS-1:0]              tx_on,
  output logic [PORTS-1:0]              tx_loaded,
  output logic [PORTS-1:0]              rx_on,
  input  logic [PORT_BITS-1:0]          flag_port,
  output logic                          rx_full,
  output logic                          rx_almost_full,
  output logic [PORTS-1:0]              last_entry,
  output logic [PORTS-1:0][8:0]         port_length,
  output logic [PORTS-1:0][8:0]         port_base,
  output logic [PORTS-1:0][8:0]         ring_offset,
  input  logic [PORTS-1:0]              tx_busy,
  input  logic [PORTS-1:0]              rx_busy,
  input  logic                          tx_advance,
  input  logic [PORT_BITS-1:0]          tx_port,
  input  logic [8:0]                    tx_next_offset,
  input  logic                          tx_length_error,
  input  logic [PORT_BITS-1:0]          tx_error_port,
  input  logic                          rx_start,
  input  logic [PORT_BITS-1:0]          rx_start_port,
  input  logic                          rx_receiving,
  input  logic [PORT_BITS-1:0]          rx_receive_port,
  input  logic                          rx_publish,
  input  logic [PORT_BITS-1:0]          rx_publish_port,
  input  logic [8:0]                    rx_next_offset,
  input  logic                          rx_length_error,
  input  logic                          rx_overflow,
  input  logic                          rx_short,
  input  logic [PORT_BITS-1:0]          rx_error_port,
  output logic [2:0]                    length_events,
  output logic [2:0]                    short_events,
  output logic [2:0]                    overflow_events,
  input  logic                          hs_request,
  input  logic                          hs_time,
  input  logic [PORT_BITS-1:0]          hs_port,
  input  logic                          hs_clear,
  output logic                          hs_acknowledge,
  output logic [63:0]                   hs_data,
  input  logic [63:0]                   time_now
);

  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    logic [7:0] binary;
    binary = gray;
    binary = binary ^ (binary >> 1);
    binary = binary ^ (binary >> 2);
    binary = binary ^ (binary >> 4);
    return binary;
  endfunction

  function automatic logic [7:0] binary_to_gray(input logic [7:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // bit above the lowest set bit, or the top bit when that is the lowest
  function automatic logic [15:0] gray_odd_step(input logic [15:0] gray);
    logic [15:0] step;
    logic        found;
    step = '0;
    found = 1'b0;
    for (int i = 0; i < 15; i++) begin
      if (!found && gray[i]) begin
        step[i+1] = 1'b1;
        found = 1'b1;
      end
    end
    if (!found) begin
      step[15] = 1'b1;
    end
    return step;
  endfunction

  function automatic logic [2:0] gray_step3(input logic [2:0] gray);
    logic [2:0] binary;
    binary[2] = gray[2];
    binary[1] = gray[2] ^ gray[1];
    binary[0] = gray[2] ^ gray[1] ^ gray[0];
    binary = binary + 3'd1;
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [7:0] saturate(input logic [7:0] count);
    return count == 8'hFF ? count : count + 8'd1;
  endfunction

  logic                     host_up;
  logic [PORTS-1:0]         enable_sync;
  logic [PORTS-1:0]         flip_sync;
  logic [PORTS-1:0][7:0]    host_pointer_sync;
  logic [PORTS-1:0]         present;
  logic [PORTS-1:0]         active_next;
  logic [PORTS-1:0]         dropping;
  logic                     request_sync;
  logic                     serve;
  logic [PORTS-1:0]         ring_last;
  logic [7:0]               flag_pointer;
  logic [7:0]               flag_host_pointer;
  logic [2:0]               flag_depth;
  logic                     flag_event;
  logic                     flag_active;
  logic [7:0]               flag_count;
  logic                     flag_full;
  logic                     flag_almost_full;
  logic [PORTS-1:0][15:0]   nbw;
  logic [PORTS-1:0]         nbw_odd;
  logic [PORTS-1:0][7:0]    length_count;
  logic [PORTS-1:0][7:0]    short_count;
  logic [PORTS-1:0][7:0]    overflow_count;
  logic [PORTS-1:0]         change;
  logic [15:0]              commit_step;
  logic                     adopt_pick;
  logic [PORT_BITS-1:0]     adopt_candidate;
  logic                     adopt_apply;
  logic                     adopt_load;
  logic [PORT_BITS-1:0]     adopt_port;
  logic [6:0]               adopt_entry;
  logic [9:0]               adopt_stride;
  logic [8:0]               adopt_offset;
  logic                     candidate_enable;
  logic                     candidate_send;
  logic [2:0]               candidate_depth;
  logic [8:0]               candidate_length;
  logic [7:0]               candidate_pointer;
  logic [6:0]               candidate_binary;
  logic [7:0]               tx_pointer_next;
  logic [7:0]               rx_pointer_next;
  logic [16:0]              nbw_commit;
  logic                     commit_newer;
  logic [7:0]               tx_count_next;
  logic [7:0]               rx_count_next;
  logic [7:0]               rx_count_selected;

  // register the host-up flag locally
  // Each NoC unit keeps its own copy of the synchronized flag, so no single register drives every decision.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_up <= 1'b0;
    end else begin
      host_up <= host_seen;
    end
  end

  // synchronize host values
  cbn_sync #(
    .WIDTH(PORTS)
  ) u_enable_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (host_enable),
    .q    (enable_sync)
  );

  cbn_sync #(
    .WIDTH(PORTS)
  ) u_flip_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (host_flip),
    .q    (flip_sync)
  );

  cbn_sync #(
    .WIDTH(PORTS * 8)
  ) u_pointer_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (host_pointer),
    .q    (host_pointer_sync)
  );

  cbn_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (hs_request),
    .q    (request_sync)
  );

  // pick a port whose active flag must follow its enable
  // The host changes the configuration fields only while both the enable and the active flag read 0, so the
  // fields are stable whenever the active flag is set and serve as the NoC copy.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      change[p] = host_up && (enable_sync[p] != active[p]) && !tx_busy[p] && !rx_busy[p];
    end
  end

  always_comb begin
    adopt_pick = 1'b0;
    adopt_candidate = '0;
    for (int p = PORTS - 1; p >= 0; p--) begin
      if (change[p]) begin
        adopt_pick = 1'b1;
        adopt_candidate = PORT_BITS'(p);
      end
    end
  end

  always_comb begin
    candidate_enable = 1'b0;
    candidate_send = 1'b0;
    candidate_depth = '0;
    candidate_length = '0;
    candidate_pointer = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (adopt_candidate == PORT_BITS'(p)) begin
        candidate_enable = enable_sync[p];
        candidate_send = host_send[p];
        candidate_depth = host_depth[p];
        candidate_length = host_length[p];
        candidate_pointer = pointer[p];
      end
    end
  end

  assign candidate_binary = 7'(gray_to_binary(candidate_pointer));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adopt_apply <= 1'b0;
      adopt_load <= 1'b0;
      adopt_port <= '0;
      adopt_entry <= '0;
      adopt_stride <= '0;
    end else begin
      adopt_apply <= adopt_pick && !adopt_apply;
      if (adopt_pick && !adopt_apply) begin
        adopt_port <= adopt_candidate;
        adopt_load <= candidate_enable;
        adopt_entry <= candidate_binary[6:0] & ~(7'h7F << candidate_depth);
        adopt_stride <= {1'b0, candidate_length} + {9'd0, !candidate_send};
      end
    end
  end

  // place the current ring entry for the adopted configuration
  assign adopt_offset = 9'(adopt_entry * adopt_stride);

  // follow the adopted enable
  // A port that is turned off at the end of a cycle counts as off for the slot that decides in that cycle, so
  // a slot never uses a port that goes inactive before its last buffer access.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      active_next[p] = active[p];
      dropping[p] = 1'b0;
      if (adopt_apply && adopt_port == PORT_BITS'(p)) begin
        active_next[p] = adopt_load;
        dropping[p] = !adopt_load;
      end
    end
  end

  // active flags, buffer select and message present
  // All three are crossing state, held at their reset value until the host reset release has crossed. A send
  // state port holds a whole message only from its first flip after it was enabled, so the flag is set by an
  // adopted flip and held clear while the port is disabled.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= '0;
      select <= '0;
      present <= '0;
    end else if (!host_up) begin
      active <= '0;
      select <= '0;
      present <= '0;
    end else begin
      active <= active_next;
      for (int p = 0; p < PORTS; p++) begin
        if (flip_sync[p] != select[p] && !tx_busy[p]) begin
          select[p] <= flip_sync[p];
          present[p] <= 1'b1;
        end
        if (!enable_sync[p]) begin
          present[p] <= 1'b0;
        end
      end
    end
  end

  // step the advancing ring pointers
  assign tx_pointer_next = binary_to_gray(gray_to_binary(pointer[tx_port]) + 8'd1);
  assign rx_pointer_next = binary_to_gray(gray_to_binary(pointer[rx_publish_port]) + 8'd1);

  // step the committing counter
  assign commit_step = gray_odd_step(nbw[rx_publish_port]);
  assign commit_newer = (rx_start && rx_start_port == rx_publish_port)
                      || (rx_receiving && rx_receive_port == rx_publish_port);
  assign nbw_commit = {commit_newer, nbw[rx_publish_port] ^ commit_step ^ {15'd0, commit_newer}};

  // step the counted errors
  // The TX side counts only length errors and the RX side one kind per cycle, on ports of opposite direction.
  assign tx_count_next = saturate(length_count[tx_error_port]);
  always_comb begin
    if (rx_short) begin
      rx_count_selected = short_count[rx_error_port];
    end else if (rx_overflow) begin
      rx_count_selected = overflow_count[rx_error_port];
    end else begin
      rx_count_selected = length_count[rx_error_port];
    end
  end
  assign rx_count_next = saturate(rx_count_selected);

  // per-port banks, clock gated
  // Ring state, NBW counter and error counters are crossing or host-visible state, so each bank is also
  // loaded with its reset value while the host domain is down.
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic        ring_enable;
    logic        ring_clock;
    logic [16:0] ring_next;
    logic        nbw_enable;
    logic        nbw_clock;
    logic [16:0] nbw_next;
    logic        count_enable;
    logic        count_clock;
    logic [23:0] count_next;
    logic        tx_step;
    logic        rx_step;
    logic        adopt;
    logic        start;
    logic        commit;
    logic        clear;
    logic        length_hit;
    logic        tx_hit;
    logic        short_hit;
    logic        overflow_hit;
    logic [16:0] ring_bank;
    logic [16:0] nbw_bank;
    logic [23:0] count_bank;

    // ring pointer and entry offset
    assign tx_step = tx_advance && tx_port == PORT_BITS'(p) && host_event[p];
    assign rx_step = rx_publish && rx_publish_port == PORT_BITS'(p) && host_event[p];
    assign adopt = adopt_apply && adopt_load && adopt_port == PORT_BITS'(p);
    assign ring_enable = !host_up || tx_step || rx_step || adopt;

    always_comb begin
      if (!host_up) begin
        ring_next = '0;
      end else if (adopt) begin
        ring_next = {pointer[p], adopt_offset};
      end else if (last_entry[p]) begin
        ring_next = {tx_step ? tx_pointer_next : rx_pointer_next, 9'd0};
      end else begin
        ring_next = {tx_step ? tx_pointer_next : rx_pointer_next, tx_step ? tx_next_offset : rx_next_offset};
      end
    end

    cbn_clock_gate u_ring_gate (
      .clk    (clk),
      .enable (ring_enable),
      .scan_en(scan_en),
      .gclk   (ring_clock)
    );

    always_ff @(posedge ring_clock or negedge rst_n) begin
      if (!rst_n) begin
        ring_bank <= '0;
      end else begin
        ring_bank <= ring_next;
      end
    end

    assign pointer[p] = ring_bank[16:9];
    assign ring_offset[p] = ring_bank[8:0];

    // NBW counter in Gray code
    // A commit that meets the start of the next message on its port adds two, so the counter stays odd while
    // the buffer is overwritten.
    assign start = rx_start && rx_start_port == PORT_BITS'(p) && !host_event[p] && !nbw_odd[p];
    assign commit = rx_publish && rx_publish_port == PORT_BITS'(p) && !host_event[p];
    assign nbw_enable = !host_up || start || commit;

    always_comb begin
      if (!host_up) begin
        nbw_next = {1'b1, 16'd1};
      end else if (commit) begin
        nbw_next = nbw_commit;
      end else begin
        nbw_next = {1'b1, nbw[p] ^ 16'd1};
      end
    end

    cbn_clock_gate u_nbw_gate (
      .clk    (clk),
      .enable (nbw_enable),
      .scan_en(scan_en),
      .gclk   (nbw_clock)
    );

    always_ff @(posedge nbw_clock or negedge rst_n) begin
      if (!rst_n) begin
        nbw_bank <= {1'b1, 16'd1};
      end else begin
        nbw_bank <= nbw_next;
      end
    end

    assign nbw_odd[p] = nbw_bank[16];
    assign nbw[p] = nbw_bank[15:0];

    // error counters
    assign clear = serve && !hs_time && hs_clear && hs_port == PORT_BITS'(p);
    assign tx_hit = tx_length_error && tx_error_port == PORT_BITS'(p);
    assign length_hit = tx_hit || (rx_length_error && rx_error_port == PORT_BITS'(p));
    assign short_hit = rx_short && rx_error_port == PORT_BITS'(p);
    assign overflow_hit = rx_overflow && rx_error_port == PORT_BITS'(p);
    assign count_enable = !host_up || clear || length_hit || short_hit || overflow_hit;

    always_comb begin
      count_next = {overflow_count[p], short_count[p], length_count[p]};
      if (!host_up || clear) begin
        count_next = '0;
      end
      if (length_hit) begin
        count_next[7:0] = !host_up ? 8'd0 : clear ? 8'd1 : tx_hit ? tx_count_next : rx_count_next;
      end
      if (short_hit) begin
        count_next[15:8] = !host_up ? 8'd0 : clear ? 8'd1 : rx_count_next;
      end
      if (overflow_hit) begin
        count_next[23:16] = !host_up ? 8'd0 : clear ? 8'd1 : rx_count_next;
      end
    end

    cbn_clock_gate u_count_gate (
      .clk    (clk),
      .enable (count_enable),
      .scan_en(scan_en),
      .gclk   (count_clock)
    );

    always_ff @(posedge count_clock or negedge rst_n) begin
      if (!rst_n) begin
        count_bank <= '0;
      end else begin
        count_bank <= count_next;
      end
    end

    assign overflow_count[p] = count_bank[23:16];
    assign short_count[p] = count_bank[15:8];
    assign length_count[p] = count_bank[7:0];
  end

  // toggle on every commit that the host interrupt reports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      received <= '0;
    end else if (!host_up) begin
      received <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (rx_publish && rx_publish_port == PORT_BITS'(p) && (host_event[p] || !commit_newer)) begin
          received[p] <= !received[p];
        end
      end
    end
  end

  // derive ring status and slot parameters
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      ring_last[p] = &(7'(gray_to_binary(pointer[p])) | (7'h7F << host_depth[p]));
      tx_on[p] = active[p] && !dropping[p] && host_send[p];
      rx_on[p] = active[p] && !dropping[p] && !host_send[p];
      tx_loaded[p] = host_event[p] ? (pointer[p] != host_pointer_sync[p]) : present[p];
      port_length[p] = host_length[p];
      port_base[p] = host_base[p];
    end
  end

  // select the ring of the arriving word
  always_comb begin
    flag_pointer = '0;
    flag_host_pointer = '0;
    flag_depth = '0;
    flag_event = 1'b0;
    flag_active = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      if (flag_port == PORT_BITS'(p)) begin
        flag_pointer = pointer[p];
        flag_host_pointer = host_pointer_sync[p];
        flag_depth = host_depth[p];
        flag_event = host_event[p];
        flag_active = active_next[p];
      end
    end
  end

  assign flag_count = gray_to_binary(flag_pointer) - gray_to_binary(flag_host_pointer);

  // judge the ring of the arriving word
  // A count at or above the ring size counts as full, so a ring that holds too many entries after a change
  // of DEPTH is never written further.
  assign flag_full = |(flag_count & (8'hFF << flag_depth));
  assign flag_almost_full = flag_full || &(flag_count | (8'hFF << flag_depth));

  // register the ring flags
  // The configuration fields cross from the host domain, so the flags of a port that is not active in the
  // next cycle are held at zero. A port made active at this edge gets its flags at once, because its first
  // slot can decide in the next cycle. The flags are judged for the port of the word that enters the
  // destination input register, so they lag the ring pointer by one cycle. The RX engine covers its own
  // advance for the cycles until the flags follow, and a host pointer that moved on only frees entries, so
  // the lag is safe.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_full <= 1'b0;
      rx_almost_full <= 1'b0;
      last_entry <= '0;
    end else begin
      rx_full <= flag_active && flag_event && flag_full;
      rx_almost_full <= flag_active && flag_event && flag_almost_full;
      last_entry <= ring_last & active_next;
    end
  end

  // select the counter that the host reads
  // The select comes from the registered host address and settles a full host cycle before the synchronizer
  // samples, and each counter changes one bit at a time, so the sampled value is always a whole count.
  always_comb begin
    nbw_selected = 16'd1;
    for (int p = 0; p < PORTS; p++) begin
      if (nbw_port == PORT_BITS'(p)) begin
        nbw_selected = nbw[p];
      end
    end
  end

  // count errors per port
  assign serve = host_up && (request_sync != hs_acknowledge);

  // advance event counts for the host interrupts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length_events <= '0;
      short_events <= '0;
      overflow_events <= '0;
    end else if (!host_up) begin
      length_events <= '0;
      short_events <= '0;
      overflow_events <= '0;
    end else begin
      if (tx_length_error || rx_length_error) begin
        length_events <= gray_step3(length_events);
      end
      if (rx_short) begin
        short_events <= gray_step3(short_events);
      end
      if (rx_overflow) begin
        overflow_events <= gray_step3(overflow_events);
      end
    end
  end

  // serve the host handshake
  // The host holds the request fields stable until the acknowledge returns.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hs_acknowledge <= 1'b0;
    end else if (!host_up) begin
      hs_acknowledge <= 1'b0;
    end else if (serve) begin
      hs_acknowledge <= request_sync;
    end
  end

  // keep the answer through a NoC reset
  // The host may take the answer at its first edge after the NoC enters reset, before it has seen the
  // reset, so this register has no reset and changes only when a request is served.
  always_ff @(posedge clk) begin
    if (serve) begin
      if (hs_time) begin
        hs_data <= time_now;
      end else begin
        hs_data <= '0;
        for (int p = 0; p < PORTS; p++) begin
          if (hs_port == PORT_BITS'(p)) begin
            hs_data[23:0] <= {overflow_count[p], short_count[p], length_count[p]};
          end
        end
      end
    end
  end

endmodule
