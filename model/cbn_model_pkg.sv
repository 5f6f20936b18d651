// Cloudbank-NOC reference model
package cbn_model_pkg;

  localparam int NODES = 6;
  localparam int NODE_GW = 4;
  localparam int NODE_BR = 5;
  localparam int LATENCY = 6;
  localparam int GUARD = 2;
  localparam int TABLE_SIZE = 256;

  // check reason codes, in the order the rules are judged
  localparam int REASON_NONE = 0;
  localparam int REASON_RESERVED = 1;
  localparam int REASON_SOURCE_NODE = 2;
  localparam int REASON_DESTINATION_NODE = 3;
  localparam int REASON_LENGTH = 4;
  localparam int REASON_SOURCE_PORT = 5;
  localparam int REASON_DESTINATION_PORT = 6;
  localparam int REASON_BOUNDARY = 7;
  localparam int REASON_ORDER = 8;
  localparam int REASON_DESTINATION = 9;
  localparam int REASON_SOURCE = 10;
  localparam int REASON_LOADER = 11;

  // loader credit, in thirds of an entry
  localparam int CREDIT_FULL = 18;
  localparam int CREDIT_TICK = 2;
  localparam int CREDIT_ENTRY = 3;

  // port direction and type
  localparam bit DIR_RX = 1'b0;
  localparam bit DIR_TX = 1'b1;
  localparam bit TYPE_STATE = 1'b0;
  localparam bit TYPE_EVENT = 1'b1;

  typedef struct {
    bit valid;
    int instant;
    int length;
    int src;
    int dst;
    int src_port;
    int dst_port;
    int reserved;
  } entry_t;

  typedef int unsigned word_queue_t[$];

  function automatic entry_t make_entry(int instant, int length, int src, int dst, int src_port, int dst_port);
    entry_t e;
    e.valid = 1'b1;
    e.instant = instant;
    e.length = length;
    e.src = src;
    e.dst = dst;
    e.src_port = src_port;
    e.dst_port = dst_port;
    e.reserved = 0;
    return e;
  endfunction

  function automatic logic [63:0] pack_entry(entry_t e);
    logic [63:0] w;
    w = '0;
    w[63] = e.valid;
    w[62:43] = 20'(e.instant);
    w[42:31] = 12'(e.length);
    w[30:28] = 3'(e.src);
    w[27:25] = 3'(e.dst);
    w[24:20] = 5'(e.src_port);
    w[19:15] = 5'(e.dst_port);
    w[14:0] = 15'(e.reserved);
    return w;
  endfunction

  function automatic entry_t unpack_entry(logic [63:0] w);
    entry_t e;
    e.valid = w[63];
    e.instant = int'(w[62:43]);
    e.length = int'(w[42:31]);
    e.src = int'(w[30:28]);
    e.dst = int'(w[27:25]);
    e.src_port = int'(w[24:20]);
    e.dst_port = int'(w[19:15]);
    e.reserved = int'(w[14:0]);
    return e;
  endfunction

  function automatic string entry_text(entry_t e);
    return $sformatf("@%0d len %0d %0d.%0d->%0d.%0d", e.instant, e.length, e.src, e.src_port, e.dst, e.dst_port);
  endfunction

  // Schedule table and its check
  class cbn_table;
    int k;
    entry_t entries[$];
    int reason;
    int index;

    function new(int k);
      this.k = k;
    endfunction

    function void add(int instant, int length, int src, int dst, int src_port, int dst_port);
      entries.push_back(make_entry(instant, length, src, dst, src_port, dst_port));
    endfunction

    function int cycle_ticks();
      return 1 << k;
    endfunction

    // Walk the entries once and keep the first failing entry. The loader credit is kept in
    // thirds of an entry and must be full again at 2^k, which covers the join with any table.
    function bit check(int ports);
      int end_dst[NODES];
      int end_src[NODES];
      int last_src_entry[NODES];
      int credit;
      int last_instant;
      int n;
      reason = REASON_NONE;
      index = 0;
      foreach (end_dst[d]) end_dst[d] = 0;
      foreach (end_src[s]) end_src[s] = 0;
      foreach (last_src_entry[s]) last_src_entry[s] = -1;
      credit = CREDIT_FULL;
      last_instant = 0;
      n = valid_count();
      for (int j = 0; j < n; j++) begin
        entry_t e;
        e = entries[j];
        if (e.reserved != 0) reason = REASON_RESERVED;
        else if (e.src > 5) reason = REASON_SOURCE_NODE;
        else if (e.dst > 5) reason = REASON_DESTINATION_NODE;
        else if (e.length < 1) reason = REASON_LENGTH;
        else if (e.src < 4 && e.src_port >= ports) reason = REASON_SOURCE_PORT;
        else if (e.dst < 4 && e.dst_port >= ports) reason = REASON_DESTINATION_PORT;
        else if (e.instant + e.length + GUARD > (1 << k)) reason = REASON_BOUNDARY;
        else if (j > 0 && e.instant < entries[j-1].instant) reason = REASON_ORDER;
        else if (e.instant < end_dst[e.dst]) reason = REASON_DESTINATION;
        else if (e.instant < end_src[e.src] && !is_multicast(e, last_src_entry[e.src])) reason = REASON_SOURCE;
        else begin
          credit = refill(credit, e.instant - last_instant) - CREDIT_ENTRY;
          if (credit < 0) reason = REASON_LOADER;
        end
        if (reason != REASON_NONE) begin
          index = j;
          return 1'b0;
        end
        last_instant = e.instant;
        end_dst[e.dst] = e.instant + e.length + GUARD;
        end_src[e.src] = e.instant + e.length + GUARD;
        last_src_entry[e.src] = j;
      end

      // full credit again at the cycle boundary
      if (refill(credit, (1 << k) - last_instant) != CREDIT_FULL) begin
        reason = REASON_LOADER;
        index = n;
        return 1'b0;
      end
      return 1'b1;
    endfunction

    function int refill(int credit, int ticks);
      longint sum;
      sum = longint'(credit) + longint'(CREDIT_TICK) * ticks;
      return sum > CREDIT_FULL ? CREDIT_FULL : int'(sum);
    endfunction

    function bit is_multicast(entry_t e, int previous);
      entry_t p;
      if (previous < 0) return 1'b0;
      p = entries[previous];
      return p.instant == e.instant && p.length == e.length && p.src == e.src && p.src_port == e.src_port;
    endfunction

    function int valid_count();
      foreach (entries[j]) if (!entries[j].valid) return j;
      return entries.size();
    endfunction
  endclass

  // Slot fired by the dispatcher, as seen by every reader
  class cbn_slot;
    entry_t entry;
    longint e0;
    longint unsigned time_e0;
    int serial;
    bit sent;
    int unsigned words[$];

    function new(entry_t entry, longint e0, longint unsigned time_e0, int serial);
      this.entry = entry;
      this.e0 = e0;
      this.time_e0 = time_e0;
      this.serial = serial;
    endfunction
  endclass

  // Dispatcher in absolute reader time: an entry at instant i of the cluster cycle that starts
  // at base B fires in the first cycle with R >= B + i. Rate correction can skip or repeat a
  // tick, so the comparison is never an equality.
  class cbn_dispatcher;
    cbn_table active;
    cbn_table pending;
    bit running;
    bit start_pending;
    bit stop_pending;
    bit swap_pending;
    longint unsigned start_time;
    longint unsigned stop_time;
    longint unsigned swap_time;
    longint unsigned base;
    int next_entry;
    int serial;
    int swaps;
    int cluster_cycles;
    longint last_wrap_cycle;

    // check status of the shadow bank
    bit check_done;
    bit check_pass;
    int check_reason;
    int check_index;

    function new();
      running = 1'b0;
      start_pending = 1'b0;
      stop_pending = 1'b0;
      swap_pending = 1'b0;
      serial = 0;
      swaps = 0;
      cluster_cycles = 0;
      last_wrap_cycle = -1;
      clear_check();
    endfunction

    function void clear_check();
      check_done = 1'b0;
      check_pass = 1'b0;
      check_reason = REASON_NONE;
      check_index = 0;
    endfunction

    // A check of the shadow bank ran to its end
    function void check_finished(cbn_table t, int ports);
      check_pass = t.check(ports);
      check_done = 1'b1;
      check_reason = t.reason;
      check_index = t.index;
    endfunction

    // A swap needs a passed check of the current shadow bank with no shadow write and no swap since
    function bit swap_allowed();
      return check_done && check_pass;
    endfunction

    // The other bank comes into service and its check result no longer applies
    function void take_swap();
      active = pending;
      swap_pending = 1'b0;
      swaps++;
      clear_check();
    endfunction

    function longint unsigned cycle_of(longint unsigned t, int k);
      return t >> k;
    endfunction

    // RUN written to 1 with the time register at t
    function void start(longint unsigned t);
      start_time = (cycle_of(t, active.k) + 2) << active.k;
      start_pending = 1'b1;
    endfunction

    // RUN written to 0 with the time register at t
    function void stop(longint unsigned t);
      stop_time = (cycle_of(t, active.k) + 1) << active.k;
      stop_pending = 1'b1;
    endfunction

    // Swap accepted with the time register at t
    function void request_swap(cbn_table t_new, longint unsigned t);
      int kmax;
      longint unsigned earliest;
      pending = t_new;
      check_done = 1'b0;
      check_pass = 1'b0;
      if (!running && !start_pending) begin
        take_swap();
        return;
      end
      kmax = active.k > t_new.k ? active.k : t_new.k;
      earliest = (cycle_of(t, active.k) + 2) << active.k;
      swap_time = ((earliest + (longint'(1) << kmax) - 1) >> kmax) << kmax;
      swap_pending = 1'b1;
    endfunction

    // Step one NoC cycle with the readers' time and return the slots whose E0 it is.
    function void step(longint cycle, longint unsigned reader_time, ref cbn_slot fired[$]);
      fired.delete();
      if (start_pending && reader_time >= start_time) begin
        start_pending = 1'b0;
        running = 1'b1;
        base = start_time;
        next_entry = 0;
        last_wrap_cycle = cycle;
        cluster_cycles++;
      end
      if (!running) return;
      if (stop_pending && reader_time >= stop_time) begin
        stop_pending = 1'b0;
        running = 1'b0;
        if (swap_pending) take_swap();
        return;
      end
      if (swap_pending && reader_time >= swap_time) begin
        take_swap();
        base = swap_time;
        next_entry = 0;
        last_wrap_cycle = cycle;
        cluster_cycles++;
      end
      while (reader_time >= base + (longint'(1) << active.k)) begin
        base += longint'(1) << active.k;
        next_entry = 0;
        last_wrap_cycle = cycle;
        cluster_cycles++;
      end
      while (next_entry < active.valid_count() && reader_time >= base + active.entries[next_entry].instant) begin
        cbn_slot s;
        s = new(active.entries[next_entry], cycle, reader_time, serial);
        serial++;
        fired.push_back(s);
        next_entry++;
      end
    endfunction
  endclass

  // Time register of 64 integer and 32 fraction bits. An operation on the pins in cycle n is judged in
  // cycle n + 1 and acts on the update at the edge ending n + 2. While the schedule runs, an accepted
  // offset is spread so that rate and offset together stay within 2^-12 tick per cycle of 1.0, and an
  // offset that arrives before the last one is spread out is refused. While it is stopped, an offset is
  // added whole together with any remainder.
  class cbn_time_base;
    localparam longint STEP_LIMIT = 64'sd1 << 20;
    localparam longint OFFSET_LIMIT = 64'sd1 << 32;

    logic [95:0] time_register;
    longint cycle;
    longint rate;
    longint remaining;
    int refused_rates;
    int refused_steps;
    longint unsigned history[longint];

    // operations waiting for their judging cycle, and judged ones waiting for their update
    longint op_cycle[$];
    int op_kind[$];
    longint unsigned op_value[$];
    bit op_running[$];
    longint act_cycle[$];
    int act_kind[$];
    longint unsigned act_value[$];
    bit act_running[$];

    // Begin with T(first_cycle) = ticks, fraction zero and the given rate
    function new(longint first_cycle, longint unsigned ticks, longint rate);
      time_register = {ticks, 32'd0};
      cycle = first_cycle;
      this.rate = rate;
      remaining = 0;
      refused_rates = 0;
      refused_steps = 0;
      history[cycle] = ticks;
    endfunction

    function void operation(longint n, int kind, longint unsigned value, bit schedule_running);
      op_cycle.push_back(n);
      op_kind.push_back(kind);
      op_value.push_back(value);
      op_running.push_back(schedule_running);
    endfunction

    function void clear_counters();
      refused_rates = 0;
      refused_steps = 0;
    endfunction

    function longint magnitude(longint value);
      return value < 0 ? -value : value;
    endfunction

    // Judge an operation in cycle n + 1 with the remainder of that cycle
    function bit accepted(int kind, longint unsigned value, bit schedule_running);
      longint signed_value;
      signed_value = longint'(value);
      case (kind)
        0: begin
          if (signed_value >= -STEP_LIMIT && signed_value <= STEP_LIMIT) return 1'b1;
          refused_rates++;
          return 1'b0;
        end
        1: begin
          if (!schedule_running) return 1'b1;
          if (remaining == 0 && signed_value > -OFFSET_LIMIT && signed_value < OFFSET_LIMIT) return 1'b1;
          refused_steps++;
          return 1'b0;
        end
        2: begin
          if (!schedule_running) return 1'b1;
          refused_steps++;
          return 1'b0;
        end
        default: return 1'b0;
      endcase
    endfunction

    // Advance the register to T(target)
    function void advance(longint target);
      while (cycle < target) begin
        longint addend;
        longint step;
        bit set_done;

        // judge the operation given in the cycle before
        while (op_cycle.size() > 0 && op_cycle[0] < cycle) begin
          if (op_cycle[0] == cycle - 1 && accepted(op_kind[0], op_value[0], op_running[0])) begin
            act_cycle.push_back(op_cycle[0]);
            act_kind.push_back(op_kind[0]);
            act_value.push_back(op_value[0]);
            act_running.push_back(op_running[0]);
          end
          void'(op_cycle.pop_front());
          void'(op_kind.pop_front());
          void'(op_value.pop_front());
          void'(op_running.pop_front());
        end

        // apply an accepted operation at the edge ending n + 2
        addend = 0;
        set_done = 1'b0;
        while (act_cycle.size() > 0 && act_cycle[0] <= cycle - 2) begin
          if (act_cycle[0] == cycle - 2) begin
            case (act_kind[0])
              0: rate = longint'(act_value[0]);
              1: begin
                if (act_running[0]) begin
                  remaining = longint'(act_value[0]);
                end else begin
                  addend = longint'(act_value[0]) + remaining;
                  remaining = 0;
                end
              end
              2: begin
                time_register = {act_value[0], 32'd0};
                remaining = 0;
                set_done = 1'b1;
              end
              default: ;
            endcase
          end
          void'(act_cycle.pop_front());
          void'(act_kind.pop_front());
          void'(act_value.pop_front());
          void'(act_running.pop_front());
        end

        // spread the remainder within the room the rate leaves
        step = magnitude(remaining);
        if (step > STEP_LIMIT - magnitude(rate)) step = STEP_LIMIT - magnitude(rate);
        if (remaining < 0) step = -step;
        remaining -= step;
        if (!set_done) time_register = time_register + 96'(longint'(64'h1_0000_0000) + rate + step) + {{32{addend[63]}}, addend};
        cycle++;
        history[cycle] = time_register[95:32];
      end
    endfunction
  endclass

  // Clock and reset pin of one domain, seen from the ports. Every output of a domain comes from a register, and
  // the reset reaches those registers through a synchronizer on both edges, so an output moves only at a rising
  // edge of its own clock and has its reset value from the third rising edge after the pin falls.
  class cbn_domain_watch;
    string name;
    realtime last_edge;
    bit pin_low;
    int edges_low;
    int mid_cycle_falls;
    int reset_changes;

    function new(string name);
      this.name = name;
      last_edge = -1.0;
      pin_low = 1'b1;
      edges_low = 0;
      mid_cycle_falls = 0;
      reset_changes = 0;
    endfunction

    function void clock_edge(realtime now);
      last_edge = now;
      if (pin_low) edges_low++;
    endfunction

    function void pin_change(bit value, realtime now);
      if (!value && !pin_low) begin
        edges_low = 0;
        if (now != last_edge) mid_cycle_falls++;
      end
      pin_low = !value;
    endfunction

    // Judge a change of an output and return what is wrong with it
    function string output_change(string output_name, realtime now);
      if (last_edge < 0.0) return "";
      if (pin_low && edges_low <= 3) reset_changes++;
      if (now != last_edge) begin
        return $sformatf("%s changed at %0.3f ns, between rising edges of the %s clock (last at %0.3f ns)%s",
                         output_name, now, name, last_edge,
                         pin_low ? $sformatf(", reset pin low since %0d edges", edges_low) : "");
      end
      return "";
    endfunction

    // The outputs must show their reset values
    function bit in_reset();
      return pin_low && edges_low >= 3;
    endfunction
  endclass

  // Message port of one interface
  class cbn_port;
    bit enable;
    bit dir;
    bit kind;
    int base;
    int length;
    int depth;

    // send state port
    int unsigned tx_buffer[2][$];
    int tx_active;
    bit message_present;

    // ring of either direction
    word_queue_t ring[int];
    int unsigned ring_time[$];
    int unsigned ring_stamp[int];
    int write_pointer;
    int read_pointer;

    // receive state port
    int unsigned rx_message[$];
    int unsigned rx_time;
    int unsigned nbw;
    longint nbw_since[$];
    int unsigned nbw_values[$];
    int unsigned committed[$][$];
    int unsigned committed_time[$];
    longint committed_e0[$];
    int committed_source[$];
    int messages;

    int length_errors;
    int short_messages;
    int overflows;

    function new();
      enable = 1'b0;
      tx_active = 0;
      message_present = 1'b0;
      write_pointer = 0;
      read_pointer = 0;
      nbw = 1;
      messages = 0;
      length_errors = 0;
      short_messages = 0;
      overflows = 0;
    endfunction

    // NoC reset: the configuration stays, the crossing state returns to its reset value
    function void noc_reset();
      tx_active = 0;
      message_present = 1'b0;
      write_pointer = 0;
      read_pointer = 0;
      nbw = 1;
      nbw_since.delete();
      nbw_values.delete();
    endfunction

    function void configure(bit dir, bit kind, int base, int length, int depth);
      this.dir = dir;
      this.kind = kind;
      this.base = base;
      this.length = length;
      this.depth = depth;
      this.enable = 1'b1;
      message_present = 1'b0;
    endfunction

    // Flip adopted by the NoC side: the idle buffer holds a whole message from now on
    function void flip();
      tx_active ^= 1;
      message_present = enable;
    endfunction

    function int footprint();
      if (kind == TYPE_STATE) return dir == DIR_TX ? 2 * length : length + 1;
      return dir == DIR_TX ? depth * length : depth * (length + 1);
    endfunction

    function int ring_count();
      return write_pointer - read_pointer;
    endfunction

    // Source decision at E0-3, with the host domain out of reset
    function bit will_send(int slot_length, bit host_ready);
      if (!enable || dir != DIR_TX || !host_ready) return 1'b0;
      if (length != slot_length) begin
        length_errors++;
        return 1'b0;
      end
      if (kind == TYPE_EVENT && ring_count() == 0) return 1'b0;
      if (kind == TYPE_STATE && !message_present) return 1'b0;
      return 1'b1;
    endfunction

    // Words sent in a slot, and the ring pop that goes with them
    function void take_message(ref int unsigned words[$]);
      words.delete();
      if (kind == TYPE_STATE) begin
        foreach (tx_buffer[tx_active][w]) words.push_back(tx_buffer[tx_active][w]);
      end else begin
        int entry;
        entry = read_pointer % depth;
        foreach (ring[entry][w]) words.push_back(ring[entry][w]);
        read_pointer++;
      end
    endfunction

    // Destination commit after the window and the timestamp
    function void receive(int slot_length, int unsigned words[$], bit complete, int unsigned timestamp,
                          longint e0, int source);
      if (!enable || dir != DIR_RX) return;
      if (words.size() == 0) return;
      if (slot_length != length) begin
        length_errors++;
        return;
      end
      if (kind == TYPE_STATE) begin
        rx_message = words;
        rx_time = timestamp;
        if (nbw % 2 == 0) nbw++;
        note_nbw(e0 + LATENCY, nbw);
        if (complete) begin
          nbw++;
          note_nbw(e0 + LATENCY + slot_length + 1, nbw);
          messages++;
          committed.push_back(words);
          committed_time.push_back(timestamp);
          committed_e0.push_back(e0);
          committed_source.push_back(source);
        end else begin
          short_messages++;
        end
      end else begin
        if (ring_count() >= depth) begin
          overflows++;
          return;
        end
        if (complete) begin
          ring[write_pointer % depth] = words;
          ring_stamp[write_pointer % depth] = timestamp;
          ring_time.push_back(timestamp);
          write_pointer++;
          messages++;
        end else begin
          short_messages++;
        end
      end
    endfunction

    // NBW counter by the first NoC cycle that holds each value
    function void note_nbw(longint cycle, int unsigned value);
      nbw_since.push_back(cycle);
      nbw_values.push_back(value);
    endfunction

    function int unsigned nbw_at(longint cycle);
      for (int i = nbw_since.size() - 1; i >= 0; i--) begin
        if (nbw_since[i] <= cycle) return nbw_values[i];
      end
      return 1;
    endfunction

    // An accepted NBW read must be one of the committed messages; return its position.
    function int find_words(int unsigned words[$]);
      for (int m = committed.size() - 1; m >= 0; m--) begin
        if (committed[m] == words) return m;
      end
      return -1;
    endfunction

    function int find_committed(int unsigned words[$], int unsigned timestamp);
      for (int m = committed.size() - 1; m >= 0; m--) begin
        if (committed_time[m] == timestamp && committed[m] == words) return m;
      end
      return -1;
    endfunction
  endclass

  // One communication interface
  class cbn_interface;
    int index;
    cbn_port ports[];
    bit host_ready;

    function new(int index, int port_count);
      this.index = index;
      ports = new[port_count];
      foreach (ports[p]) ports[p] = new();
      host_ready = 1'b1;
    endfunction
  endclass

  // Guardian and link counters of one output
  class cbn_output_counters;
    int violations;
    int last_source;
    longint unsigned last_violation_time;
    int drops;
    longint unsigned last_drop_time;

    function new();
      violations = 0;
      last_source = 0;
      drops = 0;
    endfunction
  endclass

  // Test word of a system partner: source node, port, slot serial and word index
  function automatic int unsigned partner_word(int node, int port, int serial, int word);
    return {4'(node), 4'(port), 12'(serial), 12'(word)};
  endfunction

  // Test word of an interface send port
  function automatic int unsigned host_word(int node, int port, int version, int word);
    return {4'hA, 4'(node), 4'(port), 8'(version), 12'(word)};
  endfunction

endpackage
