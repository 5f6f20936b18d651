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

    function new();
      running = 1'b0;
      start_pending = 1'b0;
      stop_pending = 1'b0;
      swap_pending = 1'b0;
      serial = 0;
      swaps = 0;
      cluster_cycles = 0;
      last_wrap_cycle = -1;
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
      if (!running && !start_pending) begin
        active = t_new;
        swaps++;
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
        if (swap_pending) begin
          active = pending;
          swap_pending = 1'b0;
          swaps++;
        end
        return;
      end
      if (swap_pending && reader_time >= swap_time) begin
        active = pending;
        swap_pending = 1'b0;
        swaps++;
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
      write_pointer = 0;
      read_pointer = 0;
      nbw = 1;
    endfunction

    function void configure(bit dir, bit kind, int base, int length, int depth);
      this.dir = dir;
      this.kind = kind;
      this.base = base;
      this.length = length;
      this.depth = depth;
      this.enable = 1'b1;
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
        if (complete) begin
          nbw++;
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
