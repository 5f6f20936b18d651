// Interface RX engine
module cbn_if_rx
  import cbn_pkg::*;
#(
  parameter int PORTS = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  dst_word_t              dst_word,
  input  logic [31:0]            time_low,
  input  logic                   host_seen,
  input  logic [PORTS-1:0]       port_on,
  input  logic                   port_full,
  input  logic                   port_almost_full,
  input  logic [PORTS-1:0]       port_last,
  input  logic [PORTS-1:0][8:0]  port_length,
  input  logic [PORTS-1:0][8:0]  port_base,
  input  logic [PORTS-1:0]       port_event,
  input  logic [PORTS-1:0][8:0]  ring_offset,
  output logic [PORTS-1:0]       port_busy,
  output logic                   message_start,
  output logic [PORT_BITS-1:0]   start_port,
  output logic                   receiving,
  output logic [PORT_BITS-1:0]   receive_port,
  output logic                   message_publish,
  output logic [PORT_BITS-1:0]   publish_port,
  output logic [8:0]             publish_offset,
  output logic                   length_error,
  output logic                   overflow,
  output logic                   short_message,
  output logic [PORT_BITS-1:0]   error_port,
  output logic                   b_men,
  output logic                   b_wen,
  output logic [8:0]             b_addr,
  output logic [31:0]            b_din
);

  typedef enum logic [1:0] {
    IDLE,
    WORDS,
    STAMP
  } rx_state_t;

  dst_word_t            word;
  logic                 host_up;
  logic                 early_match;
  logic [8:0]           early_length;
  logic [8:0]           early_base;
  logic                 early_event;
  logic                 next_match;
  logic [8:0]           next_length;
  logic [8:0]           next_base;
  logic                 next_event;
  rx_state_t            state;
  logic                 selected_on;
  logic                 selected_full;
  logic                 selected_almost_full;
  logic                 selected_last;
  logic                 pending;
  logic [8:0]           pending_offset;
  logic [8:0]           selected_length;
  logic [8:0]           selected_base;
  logic [8:0]           selected_offset;
  logic                 offered;
  logic                 length_match;
  logic                 accept;
  logic                 ring_full;
  logic                 complete;
  logic                 keep;
  logic                 message_commit;
  logic [8:0]           message_offset;
  logic [8:0]           message_length;
  logic                 stamp_capture;
  logic [31:0]          stamp;
  logic                 settle;
  logic [PORT_BITS-1:0] settle_port;
  logic [8:0]           settle_offset;
  logic                 message_clock;
  logic                 stamp_clock;
  logic                 publish_clock;
  logic                 settle_clock;

  // register the host-up flag locally
  // Each NoC unit keeps its own copy of the synchronized flag, so no single register drives every decision.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_up <= 1'b0;
    end else begin
      host_up <= host_seen;
    end
  end

  // look up the configuration of the arriving word's port
  // Look up the fields one cycle ahead and register them with the word. The port and length hold through the
  // window, and the host fields of a port are stable from well before it becomes active until after it is off,
  // so they are used only while the port is active. The active flag and the ring state are taken in the
  // decision cycle.
  cbn_if_port_lookup #(
    .PORTS(PORTS)
  ) u_lookup (
    .port_length (port_length),
    .port_base   (port_base),
    .port_event  (port_event),
    .port        (dst_word.port),
    .slot_length (dst_word.length),
    .length      (next_length),
    .base        (next_base),
    .event_port  (next_event),
    .length_match(next_match)
  );

  // destination input register (E0+4)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
      early_match <= 1'b0;
      early_length <= '0;
      early_base <= '0;
      early_event <= 1'b0;
    end else begin
      word <= dst_word;
      early_match <= next_match;
      early_length <= next_length;
      early_base <= next_base;
      early_event <= next_event;
    end
  end

  // look up the window's port
  // The length and flags of a port that is off are held at zero. The entry address is left unmasked to keep
  // the active flag off the address path, and it is written only for an accepted message.
  always_comb begin
    selected_on = 1'b0;
    selected_full = 1'b0;
    selected_almost_full = 1'b0;
    selected_last = 1'b0;
    selected_length = '0;
    selected_base = '0;
    selected_offset = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (word.port == PORT_BITS'(p)) begin
        selected_on = port_on[p];
        selected_full = port_full;
        selected_almost_full = port_almost_full;
        selected_last = port_last[p];
        selected_length = early_length;
        selected_base = early_base;
        selected_offset = early_event ? ring_offset[p] : 9'd0;
      end
    end
    selected_on = selected_on && host_up;
    if (!selected_on) begin
      selected_full = 1'b0;
      selected_almost_full = 1'b0;
      selected_length = '0;
    end
  end

  // take a ring advance that is still on its way to the port flags
  // The next message on an event port can start at the edge that commits the previous one, before the ring
  // pointer and then the registered ring flags follow, so its entry and its full test are taken from the
  // pending advance.
  always_comb begin
    pending = 1'b0;
    pending_offset = publish_offset;
    if (message_publish && publish_port == word.port) begin
      pending = 1'b1;
    end
    if (settle && settle_port == word.port) begin
      pending = 1'b1;
      pending_offset = settle_offset;
    end
    if (selected_last) begin
      pending_offset = '0;
    end
  end

  // decide in the window's first cycle (E0+5)
  assign offered = word.first && word.valid && selected_on;
  assign length_match = early_match;
  assign ring_full = pending ? selected_almost_full : selected_full;
  assign accept = offered && length_match && !ring_full;
  assign message_start = accept;
  assign start_port = word.port;

  // sequence the words and the timestamp
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      receive_port <= '0;
      complete <= 1'b0;
      keep <= 1'b0;
    end else if (word.first) begin
      if (!accept) begin
        state <= IDLE;
      end else if (word.last) begin
        state <= STAMP;
      end else begin
        state <= WORDS;
      end
      receive_port <= word.port;
      complete <= 1'b1;
      keep <= 1'b1;
    end else begin
      keep <= keep && host_up;
      case (state)
        WORDS: begin
          complete <= complete && word.valid;
          if (word.last) begin
            state <= STAMP;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // keep the window's entry and length
  // The port stays on the free clock, where synthesis merges it with the error port of the same next value.
  cbn_clock_gate u_message_gate (
    .clk    (clk),
    .enable (word.first),
    .scan_en(scan_en),
    .gclk   (message_clock)
  );

  always_ff @(posedge message_clock or negedge rst_n) begin
    if (!rst_n) begin
      message_offset <= '0;
      message_length <= '0;
    end else begin
      message_offset <= pending ? pending_offset : selected_offset;
      message_length <= selected_length;
    end
  end

  assign receiving = state != IDLE;

  // decide the commit in the timestamp cycle
  // A host reset during the message leaves it uncommitted and uncounted.
  assign message_commit = (state == STAMP) && complete && keep && host_up;

  // keep the receive time of the first word
  // The stage-5 time register holds the receive time in the cycle after the decision, so the timestamp of a
  // one-word message is taken from that register directly.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp_capture <= 1'b0;
    end else begin
      stamp_capture <= accept;
    end
  end

  cbn_clock_gate u_stamp_gate (
    .clk    (clk),
    .enable (stamp_capture),
    .scan_en(scan_en),
    .gclk   (stamp_clock)
  );

  always_ff @(posedge stamp_clock or negedge rst_n) begin
    if (!rst_n) begin
      stamp <= '0;
    end else begin
      stamp <= time_low;
    end
  end

  // write registers at RX port B (E0+5)
  // These registers drive the SRAM pins, so they are reset synchronously.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_wen <= 1'b0;
      b_addr <= '0;
      b_din <= '0;
    end else begin
      if (word.first) begin
        b_wen <= accept;
        b_addr <= selected_base + (pending ? pending_offset : selected_offset);
      end else begin
        b_wen <= (state == WORDS && word.valid) || state == STAMP;
        b_addr <= b_addr + 9'd1;
      end
      if (state == STAMP && !word.first) begin
        b_din <= stamp_capture ? time_low : stamp;
      end else begin
        b_din <= word.data;
      end
    end
  end

  assign b_men = b_wen;

  // commit with the timestamp write (E0+6+length)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      message_publish <= 1'b0;
      publish_port <= '0;
      settle <= 1'b0;
      settle_port <= '0;
    end else begin
      message_publish <= message_commit;
      publish_port <= receive_port;
      settle <= message_publish;
      settle_port <= publish_port;
    end
  end

  // step the ring entry on a commit, and its copy one cycle later
  cbn_clock_gate u_publish_gate (
    .clk    (clk),
    .enable (message_commit),
    .scan_en(scan_en),
    .gclk   (publish_clock)
  );

  always_ff @(posedge publish_clock or negedge rst_n) begin
    if (!rst_n) begin
      publish_offset <= '0;
    end else begin
      publish_offset <= message_offset + message_length + 9'd1;
    end
  end

  cbn_clock_gate u_settle_gate (
    .clk    (clk),
    .enable (message_publish),
    .scan_en(scan_en),
    .gclk   (settle_clock)
  );

  always_ff @(posedge settle_clock or negedge rst_n) begin
    if (!rst_n) begin
      settle_offset <= '0;
    end else begin
      settle_offset <= publish_offset;
    end
  end

  // report the counted events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length_error <= 1'b0;
      overflow <= 1'b0;
      short_message <= 1'b0;
      error_port <= '0;
    end else begin
      length_error <= offered && !length_match;
      overflow <= offered && length_match && ring_full;
      short_message <= (state == STAMP) && !complete && keep && host_up;
      error_port <= word.first ? word.port : receive_port;
    end
  end

  // mark ports in use from the first window cycle to the timestamp
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_busy[p] = (word.first && word.port == PORT_BITS'(p))
                   || (receiving && receive_port == PORT_BITS'(p));
    end
  end

endmodule
