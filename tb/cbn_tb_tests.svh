// Cloudbank-NOC testbench runs

  bit readers_stop = 1'b0;
  int refused_reads = 0;
  int accepted_reads = 0;

  localparam int WORKLOAD_K = 10;
  localparam int WORKLOAD_PERIOD = 32;
  localparam int WORKLOAD_LENGTH = WORKLOAD_PERIOD - GUARD;
  localparam int WORKLOAD_IDEAL = 5625;

  // accesses around the rise of NOC_UP (resets run)
  localparam int EDGE_CTRL = 0;
  localparam int EDGE_RING = 1;
  localparam int EDGE_CMD_NEW = 2;
  localparam int EDGE_CMD_OLD = 3;
  localparam int EDGE_NBW = 4;
  localparam int EDGE_PORT = 5;
  int unsigned edge_value[HOSTS];
  bit edge_error[HOSTS];

  // guardian count saturation (guard_saturation run)
  localparam int GUARD_MAX = 16'hFFFF;

  class cbn_tb_tests extends cbn_tb_env;

    // Port set-up

    task configure_port(int h, int p, bit dir, bit kind, int depth_log2, int base, int length);
      ahb_write(h, host_port(p, PORT_CFG), cfg_word(1'b1, dir, kind, depth_log2, base, length));
      ifaces[h].ports[p].configure(dir, kind, base, length, 1 << depth_log2);
    endtask

    task wait_port_active(int h, int p, bit active = 1'b1);
      int unsigned state;
      int tries;
      tries = 0;
      do begin
        ahb_read(h, host_port(p, PORT_STATE), state);
        tries++;
      end while (state[STATE_ACTIVE] != active && tries < 20);
      if (state[STATE_ACTIVE] != active) fail($sformatf("host %0d port %0d ACTIVE stays %b", h, p, state[STATE_ACTIVE]));
    endtask

    // Switch a port off and wait until the NoC side has dropped it; the other CFG fields stay
    task disable_port(int h, int p);
      ahb_write(h, host_port(p, PORT_CFG), 0);
      ifaces[h].ports[p].enable = 1'b0;
      ifaces[h].ports[p].message_present = 1'b0;
      wait_port_active(h, p, 1'b0);
    endtask

    task write_tx_buffer(int h, int p, int buffer, int version);
      cbn_port port;
      port = ifaces[h].ports[p];
      port.tx_buffer[buffer].delete();
      for (int w = 0; w < port.length; w++) begin
        int unsigned word;
        word = host_word(h, p, version, w);
        ahb_write(h, host_tx(port.base + buffer * port.length + w), word);
        port.tx_buffer[buffer].push_back(word);
      end
    endtask

    task write_idle_buffer(int h, int p, int version);
      write_tx_buffer(h, p, ifaces[h].ports[p].tx_active ^ 1, version);
    endtask

    // Request a flip. The model takes it at the write, so call this only where no slot of the port starts soon.
    task request_flip(int h, int p);
      ahb_write(h, host_port(p, PORT_FLIP), 1);
      ifaces[h].ports[p].flip();
    endtask

    task wait_flip_done(int h, int p);
      int unsigned state;
      int tries;
      tries = 0;
      do begin
        ahb_read(h, host_port(p, PORT_STATE), state);
        tries++;
      end while (state[STATE_FLIP_PENDING] && tries < 40);
      if (state[STATE_FLIP_PENDING] || state[STATE_IN_USE] != ifaces[h].ports[p].tx_active[0]) begin
        fail($sformatf("host %0d port %0d flip not done, STATE %b", h, p, state[2:0]));
      end
    endtask

    // Bring the message already written into the idle buffer into use on an active port
    task flip_in(int h, int p);
      wait_port_active(h, p);
      request_flip(h, p);
      wait_flip_done(h, p);
    endtask

    task flip_message(int h, int p, int version);
      wait_port_active(h, p);
      write_idle_buffer(h, p, version);
      request_flip(h, p);
      wait_flip_done(h, p);
    endtask

    // Read a receive state port by the NBW protocol
    task nbw_read(int h, int p, output bit accepted, output int unsigned words[$],
                            output int unsigned timestamp);
      int unsigned first;
      int unsigned second;
      int unsigned word;
      cbn_port port;
      port = ifaces[h].ports[p];
      words.delete();
      ahb_read(h, host_port(p, PORT_NBW), first);
      for (int w = 0; w < port.length; w++) begin
        ahb_read(h, host_rx(port.base + w), word);
        words.push_back(word);
      end
      ahb_read(h, host_rx(port.base + port.length), timestamp);
      ahb_read(h, host_port(p, PORT_NBW), second);
      accepted = !first[0] && first[19:0] == second[19:0];
      if (accepted) accepted_reads++;
      else refused_reads++;
    endtask

    // Retry an NBW read until it is accepted, as a host would
    task nbw_read_retry(int h, int p, int tries, output bit accepted, output int unsigned words[$],
                                  output int unsigned timestamp);
      for (int i = 0; i < tries; i++) begin
        nbw_read(h, p, accepted, words, timestamp);
        if (accepted) break;
      end
    endtask

    // Check an accepted read against the committed messages and take its latency
    task judge_read(int h, int p, int unsigned words[$], int unsigned timestamp);
      cbn_port port;
      int m;
      port = ifaces[h].ports[p];
      m = port.find_committed(words, timestamp);
      if (m < 0) begin
        fail($sformatf("host %0d port %0d accepted a message that was never committed (word 0 %h, time %h)", h, p,
                       words.size() > 0 ? words[0] : 0, timestamp));

        // take the latency from the timestamp of a committed message with the same words
        m = port.find_words(words);
        if (m >= 0) note_latency(port.committed_source[m], h, timestamp_latency(port.committed_e0[m], timestamp));
      end else begin
        note_latency(port.committed_source[m], h, timestamp_latency(port.committed_e0[m], timestamp));
      end
    endtask

    task nbw_reader(int h, int first_port, int last_port);
      bit accepted;
      int unsigned words[$];
      int unsigned timestamp;
      while (!readers_stop) begin
        for (int p = first_port; p <= last_port && !readers_stop; p++) begin
          nbw_read(h, p, accepted, words, timestamp);
          if (accepted) judge_read(h, p, words, timestamp);
        end
      end
    endtask

    // Check the final state of a receive state port once the schedule has stopped
    task final_state_port(int h, int p);
      bit accepted;
      int unsigned words[$];
      int unsigned timestamp;
      int unsigned counter;
      cbn_port port;
      port = ifaces[h].ports[p];
      ahb_read(h, host_port(p, PORT_NBW), counter);
      if (counter[15:0] != 16'(port.nbw)) begin
        fail($sformatf("host %0d port %0d NBW %0d, model %0d", h, p, counter[15:0], port.nbw));
      end
      if (port.messages == 0) return;
      nbw_read_retry(h, p, 4, accepted, words, timestamp);
      if (!accepted) begin
        fail($sformatf("host %0d port %0d final read refused", h, p));
      end else if (words != port.committed[$] || timestamp != port.committed_time[$]) begin
        fail($sformatf("host %0d port %0d final message differs from the last committed", h, p));
      end else begin
        judge_read(h, p, words, timestamp);
      end
    endtask

    // Schedule helpers

    // Last position of a cluster cycle at which an APB write still lands in the same cycle
    function int quiet_end(int k);
      return k > 6 ? (1 << k) - 60 : (1 << k) - 34;
    endfunction

    task load_shadow(cbn_table t);
      int n;
      dispatcher.clear_check();
      apb_write(APB_SHADOW_K, t.k);
      n = t.entries.size();
      for (int e = 0; e < n; e++) begin
        logic [63:0] word;
        word = pack_entry(t.entries[e]);
        apb_write(apb_shadow_lo(e), word[31:0]);
        apb_write(apb_shadow_hi(e), word[63:32]);
      end
      if (n < TABLE_SIZE) begin
        apb_write(apb_shadow_lo(n), 0);
        apb_write(apb_shadow_hi(n), 0);
      end
    endtask

    task run_check(int entries, output bit pass, output int reason, output int index);
      int unsigned status;
      int unsigned result;
      int polls;
      apb_write(APB_CMD, CMD_CHECK_START);
      polls = 0;
      do begin
        apb_read(APB_STATUS, status);
        polls++;
      end while (!status[STATUS_CHECK_DONE] && polls < 40 + entries);
      if (!status[STATUS_CHECK_DONE]) fail("check never finished");
      apb_read(APB_CHECK_RESULT, result);
      pass = status[STATUS_CHECK_PASS];
      reason = int'(result[19:16]);
      index = int'(result[8:0]);
    endtask

    // Check the shadow table and compare the verdict with the model
    task check_table(cbn_table t, string name);
      bit pass;
      int reason;
      int index;
      bit model_pass;
      model_pass = t.check(PORTS);
      run_check(t.entries.size(), pass, reason, index);
      dispatcher.check_finished(t, PORTS);
      $display("BENCH check %s: pass %b reason %0d index %0d (model %b %0d %0d)", name, pass, reason, index,
               model_pass, t.reason, t.index);
      if (pass != model_pass || (!pass && (reason != t.reason || index != t.index)) || (pass && (reason != 0 || index != 0))) begin
        fail($sformatf("check of %s: pass %b reason %0d index %0d, expected %b %0d %0d", name, pass, reason, index,
                       model_pass, t.reason, t.index));
      end
    endtask

    // Request a swap away from a cluster boundary and tell the model
    task swap_table(cbn_table t);
      if (dispatcher.running || dispatcher.start_pending) begin
        wait_position(dispatcher.active.k, 8, quiet_end(dispatcher.active.k));
      end
      request_swap_now(t);
    endtask

    task request_swap_now(cbn_table t);
      int unsigned unused;
      bit error;
      int waits;
      bit allowed;
      allowed = dispatcher.swap_allowed();
      apb_access(1'b1, APB_CMD, CMD_SWAP_REQUEST, unused, error, waits);
      if (error && allowed) fail("swap request refused after a passed check of the shadow bank");
      if (!error && !allowed) fail("swap request accepted without a passed check of the shadow bank");
      if (!error) dispatcher.request_swap(t, tref_time);
    endtask

    task wait_swap_done(int limit_cycles);
      int unsigned status;
      longint deadline;
      deadline = noc_cycle + limit_cycles;
      do begin
        apb_read(APB_STATUS, status);
      end while (status[STATUS_SWAP_PENDING] && noc_cycle < deadline);
      if (status[STATUS_SWAP_PENDING]) fail("swap still pending");
    endtask

    task install_table(cbn_table t, string name);
      load_shadow(t);
      check_table(t, name);
      swap_table(t);
      wait_swap_done(64);
    endtask

    task start_schedule();
      wait_position(dispatcher.active.k, 8, quiet_end(dispatcher.active.k));
      apb_write(APB_CTRL, 1);
      dispatcher.start(tref_time);
      model_on = 1'b1;
      $display("BENCH schedule start requested at NoC cycle %0d, time %0d, first cluster cycle at %0d", noc_cycle,
               tref_time, dispatcher.start_time);
    endtask

    task stop_schedule();
      int unsigned status;
      wait_position(dispatcher.active.k, 8, quiet_end(dispatcher.active.k));
      apb_write(APB_CTRL, 0);
      dispatcher.stop(tref_time);
      while (dispatcher.running || dispatcher.stop_pending) @(negedge clk_noc);
      noc_wait(80);
      apb_read(APB_STATUS, status);
      if (status[STATUS_RUNNING]) fail("schedule still running after stop");
    endtask

    task wait_cluster_cycles(int count);
      int target;
      target = dispatcher.cluster_cycles + count;
      while (!(dispatcher.cluster_cycles >= target)) @(negedge clk_noc);
    endtask

    function void check_latency_pairs(bit all_pairs, bit figure);
      int worst;
      int missing;
      worst = -1;
      missing = 0;
      for (int s = 0; s < NODES; s++) begin
        for (int d = 0; d < NODES; d++) begin
          if (latency[s][d] < 0) begin
            missing++;
            if (all_pairs) fail($sformatf("no latency seen from node %0d to node %0d", s, d));
          end else begin
            if (latency[s][d] > worst) worst = latency[s][d];
            if (latency[s][d] != LATENCY) fail($sformatf("latency %0d from node %0d to node %0d", latency[s][d], s, d));
          end
        end
      end
      if (figure) $display("FIGURE slot_latency_cycles %0d", worst);
      $display("BENCH worst latency %0d cycles, measured on %0d of 36 pairs", worst, 36 - missing);
    endfunction

    task read_counter(int unsigned address, output int unsigned value);
      apb_read(address, value);
    endtask

    // Densest legal table: every output starts a 30-word slot every 32 ticks, all six aligned.
    // Each instant rotates the sources by one offset. A receive port takes eight slots in a row and
    // is then quiet, so NBW reads get through, and its last slot in each table has an offset of its
    // own, so the accepted reads of both tables reach every pair.
    function cbn_table workload_table(bit crossed);
      cbn_table t;
      t = new(WORKLOAD_K);
      for (int m = 0; m < (1 << WORKLOAD_K) / WORKLOAD_PERIOD; m++) begin
        int offset;
        offset = m % 8 == 7 ? (m / 8 + (crossed ? 4 : 0)) % NODES : m % NODES;
        for (int dst = 0; dst < NODES; dst++) begin
          int src;
          src = (dst + offset) % NODES;
          t.add(WORKLOAD_PERIOD * m, WORKLOAD_LENGTH, src, dst, src < NODE_GW ? m % 4 : m % 32,
                dst < NODE_GW ? 4 + m / 8 : m % 32);
        end
      end
      return t;
    endfunction

    // Send state ports 0 to 3 and receive state ports 4 to 7
    task setup_workload_host(int h);
      for (int p = 0; p < 4; p++) begin
        ifaces[h].ports[p].base = 2 * WORKLOAD_LENGTH * p;
        ifaces[h].ports[p].length = WORKLOAD_LENGTH;
        write_tx_buffer(h, p, 1, 0);
        configure_port(h, p, DIR_TX, TYPE_STATE, 0, 2 * WORKLOAD_LENGTH * p, WORKLOAD_LENGTH);
      end
      for (int p = 4; p < 8; p++) begin
        configure_port(h, p, DIR_RX, TYPE_STATE, 0, 256 + (WORKLOAD_LENGTH + 1) * (p - 4), WORKLOAD_LENGTH);
      end
      wait_port_active(h, 7);
      for (int p = 0; p < 4; p++) flip_in(h, p);
    endtask

    // Runs

    task test_workload(int rate_sign);
      cbn_table first_table;
      cbn_table second_table;
      longint window_start;
      longint window_end;
      longint words;
      int window_cycles;
      first_table = workload_table(1'b0);
      second_table = workload_table(1'b1);
      if (!first_table.check(PORTS) || !second_table.check(PORTS)) fail("workload table breaks a check rule");
      $display("BENCH workload table: %0d entries, k %0d", first_table.entries.size(), first_table.k);

      fork
        setup_workload_host(0);
        setup_workload_host(1);
        setup_workload_host(2);
        setup_workload_host(3);
      join

      // apply the largest rate correction
      if (rate_sign != 0) begin
        int unsigned rate;
        tref_apply(TREF_RATE, rate_sign > 0 ? 64'(1 << 20) : -64'(1 << 20));
        noc_wait(10);
        apb_read(APB_TREF_RATE, rate);
        if (int'(rate) != rate_sign * (1 << 20)) fail($sformatf("TREF_RATE %h after the rate operation", rate));
      end

      install_table(first_table, "workload first");
      start_schedule();
      $display("BENCH schedule started at NoC cycle %0d", noc_cycle);
      fork
        nbw_reader(0, 4, 7);
        nbw_reader(1, 4, 7);
        nbw_reader(2, 4, 7);
        nbw_reader(3, 4, 7);
      join_none

      // measure whole cluster cycles from the first one on
      while (!(dispatcher.running)) @(negedge clk_noc);
      window_start = dispatcher.last_wrap_cycle;
      load_shadow(second_table);
      check_table(second_table, "workload second");
      swap_table(second_table);
      while (!(dispatcher.swaps == 2)) @(negedge clk_noc);
      $display("BENCH second table in service at NoC cycle %0d", noc_cycle);
      wait_cluster_cycles(3);
      window_end = dispatcher.last_wrap_cycle;
      stop_schedule();
      readers_stop = 1'b1;
      noc_wait(600);

      // final state of every receive port
      fork
        for (int p = 4; p < 8; p++) final_state_port(0, p);
        for (int p = 4; p < 8; p++) final_state_port(1, p);
        for (int p = 4; p < 8; p++) final_state_port(2, p);
        for (int p = 4; p < 8; p++) final_state_port(3, p);
      join
      check_guardians_clear();

      words = 0;
      foreach (slot_words_by_e0[e0]) if (e0 >= window_start && e0 < window_end) words += slot_words_by_e0[e0];
      window_cycles = int'(window_end - window_start);
      $display("BENCH %0d words in %0d cycles, %0d NBW reads accepted, %0d refused", words, window_cycles,
               accepted_reads, refused_reads);
      if (lost_words != 0) fail($sformatf("%0d words lost", lost_words));
      if (rate_sign == 0) begin
        $display("FIGURE xbar_words_per_kcycle %0d", (words * 1000) / window_cycles);
        if (words * 1000 != longint'(WORKLOAD_IDEAL) * window_cycles) begin
          fail($sformatf("%0d words in %0d cycles, the table carries %0d per 1000 cycles", words, window_cycles,
                         WORKLOAD_IDEAL));
        end
      end
      check_latency_pairs(1'b1, rate_sign == 0);
    endtask

    task check_guardians_clear();
      for (int o = 0; o < NODES; o++) begin
        int unsigned count;
        apb_read(apb_guard_count(o), count);
        if (count[15:0] != 16'(counters[o].violations)) begin
          fail($sformatf("guardian %0d counted %0d, expected %0d", o, count[15:0], counters[o].violations));
        end
      end
    endtask

    // State ports, NBW and flip
    task test_state_ports();
      cbn_table t;
      bit accepted;
      int unsigned words[$];
      int unsigned timestamp;
      int unsigned value;
      int unsigned region_before[$];
      int unsigned region_after[$];
      int unsigned source_count;
      int unsigned destination_count;
      bit error;

      t = new(8);
      t.add(0, 8, 0, 1, 0, 0);
      t.add(20, 6, NODE_GW, 1, 3, 1);
      t.add(40, 5, 0, NODE_GW, 1, 2);
      t.add(60, 8, NODE_GW, 1, 4, 2);

      // every port of every interface through enable, flips and disable, then the interrupt
      fork
        sweep_ports(0);
        sweep_ports(1);
        sweep_ports(2);
        sweep_ports(3);
      join
      check_port_registers();
      fork
        check_flip_interrupt(0);
        check_flip_interrupt(1);
        check_flip_interrupt(2);
        check_flip_interrupt(3);
      join

      // nothing accepted region_before the first message
      configure_port(1, 0, DIR_RX, TYPE_STATE, 0, 0, 8);
      configure_port(1, 1, DIR_RX, TYPE_STATE, 0, 9, 8);
      configure_port(1, 2, DIR_RX, TYPE_STATE, 0, 18, 8);
      nbw_read(1, 0, accepted, words, timestamp);
      if (accepted) fail("NBW read accepted before any message");
      ahb_read(1, host_port(0, PORT_NBW), value);
      if (value[15:0] != 1) fail($sformatf("NBW after reset %0d", value[15:0]));

      // snapshot port 1's region, which no slot may write
      for (int w = 0; w < 9; w++) begin
        ahb_read(1, host_rx(9 + w), value);
        region_before.push_back(value);
      end

      ifaces[0].ports[0].base = 0;
      ifaces[0].ports[0].length = 8;
      write_tx_buffer(0, 0, 0, 0);
      configure_port(0, 0, DIR_TX, TYPE_STATE, 0, 0, 8);
      ifaces[0].ports[1].base = 16;
      ifaces[0].ports[1].length = 8;
      write_tx_buffer(0, 1, 0, 0);
      configure_port(0, 1, DIR_TX, TYPE_STATE, 0, 16, 8);
      wait_port_active(0, 1);
      wait_port_active(1, 2);
      install_table(t, "state ports");
      start_schedule();
      while (!(dispatcher.running)) @(negedge clk_noc);
      wait_cluster_cycles(2);

      // nothing sent from a send state port before its first flip
      ahb_read(1, host_port(0, PORT_NBW), value);
      $display("BENCH NBW %0d at interface 1 port 0 after two slots from a port never flipped", value[15:0]);
      if (value[15:0] != 16'(ifaces[1].ports[0].nbw) || ifaces[1].ports[0].messages != 0) begin
        fail($sformatf("interface 1 port 0 NBW %0d before the first flip at its source, expected 1", value[15:0]));
      end
      write_idle_buffer(0, 0, 1);
      write_idle_buffer(0, 1, 1);
      wait_position(8, 100, 150);
      request_flip(0, 0);
      request_flip(0, 1);
      wait_flip_done(0, 0);
      wait_flip_done(0, 1);
      wait_cluster_cycles(2);

      // first complete message accepted
      nbw_read_retry(1, 0, 4, accepted, words, timestamp);
      if (!accepted) fail("NBW read refused after complete messages");
      else judge_read(1, 0, words, timestamp);

      // refused writes: the buffer in use and a byte transfer
      ahb_access(0, 1'b1, host_tx(ifaces[0].ports[0].tx_active * 8), 32'h1234_5678, value, error);
      if (!error) fail("write to the send buffer in use was accepted");
      ahb_access(0, 1'b0, HOST_INFO, 0, value, error, 3'b000);
      if (!error) fail("byte transfer accepted");

      // flips racing the reader
      readers_stop = 1'b0;
      refused_reads = 0;
      fork
        nbw_reader(1, 0, 0);
      join_none
      for (int version = 2; version <= 7; version++) begin
        write_idle_buffer(0, 0, version);
        wait_position(8, 100, 180);
        request_flip(0, 0);
        ahb_access(0, 1'b1, host_tx(ifaces[0].ports[0].tx_active * 8), 32'h0BAD_0000, value, error);
        if (!error) fail("buffer write accepted while FLIP_PENDING");
        wait_flip_done(0, 0);
        wait_cluster_cycles(1);
      end
      wait_cluster_cycles(1);
      readers_stop = 1'b1;
      noc_wait(400);
      if (refused_reads == 0) fail("no racing read was refused");

      // rewrite CFG of a source and a destination port while they are off, through their slots
      wait_position(8, 100, 150);
      fork
        disable_port(0, 1);
        disable_port(1, 1);
      join
      ahb_read(0, host_port(1, PORT_COUNT), source_count);
      ahb_read(1, host_port(1, PORT_COUNT), destination_count);
      fork
        churn_off_port(0, 1, 600);
        churn_off_port(1, 1, 600);
      join
      ahb_read(0, host_port(1, PORT_COUNT), value);
      if (value != source_count) fail($sformatf("source port off counted: COUNT %h, before %h", value, source_count));
      ahb_read(1, host_port(1, PORT_COUNT), value);
      if (value != destination_count) begin
        fail($sformatf("destination port off counted: COUNT %h, before %h", value, destination_count));
      end
      ahb_read(1, host_port(1, PORT_NBW), value);
      if (value[15:0] != 1) fail($sformatf("destination port off: NBW %0d", value[15:0]));

      // switch both on again with their own CFG, which the next slots use
      wait_position(8, 100, 150);
      fork
        configure_port(0, 1, DIR_TX, TYPE_STATE, 0, 16, 8);
        configure_port(1, 1, DIR_RX, TYPE_STATE, 0, 9, 8);
      join
      fork
        wait_port_active(0, 1);
        wait_port_active(1, 1);
      join
      wait_cluster_cycles(2);
      stop_schedule();

      // length errors at the destination and at the source, and untouched neighbours
      ahb_read(1, host_port(1, PORT_COUNT), value);
      if (value[7:0] != 8'(ifaces[1].ports[1].length_errors)) begin
        fail($sformatf("destination length errors %0d, model %0d", value[7:0], ifaces[1].ports[1].length_errors));
      end
      ahb_read(0, host_port(1, PORT_COUNT), value);
      if (value[7:0] != 8'(ifaces[0].ports[1].length_errors)) begin
        fail($sformatf("source length errors %0d, model %0d", value[7:0], ifaces[0].ports[1].length_errors));
      end
      ahb_read(1, host_port(1, PORT_NBW), value);
      if (value[15:0] != 1) fail($sformatf("mismatched port NBW %0d", value[15:0]));
      for (int w = 0; w < 9; w++) begin
        ahb_read(1, host_rx(9 + w), value);
        region_after.push_back(value);
      end
      if (region_before != region_after) fail("length-mismatched slot changed its port's buffer");
      final_state_port(1, 0);
      final_state_port(1, 2);
      $display("BENCH %0d NBW reads accepted, %0d refused", accepted_reads, refused_reads);
      test_nbw_parity();
    endtask

    // Rewrite the CFG of a port that is off in back-to-back writes for the given number of NoC cycles. The
    // fields run through both directions and types, every depth, the lengths of the port's slots and bases
    // inside its neighbours' regions.
    task churn_off_port(int h, int p, int cycles);
      longint last_cycle;
      int writes;
      last_cycle = noc_cycle + cycles;
      writes = 0;
      while (noc_cycle < last_cycle) begin
        ahb_write(h, host_port(p, PORT_CFG), cfg_word(1'b0, writes[0], writes[1], writes % 8, (writes * 9) % 48,
                                                      1 + writes % 9));
        writes++;
      end
      $display("BENCH host %0d port %0d CFG rewritten %0d times while off", h, p, writes);
    endtask

    // Take each port of one interface through the send state protocol without slots: the buffer in use refused,
    // the idle one written, two flips, and off again. Then as a receive port and as a send event port, whose
    // regions never block a TX buffer write.
    task sweep_ports(int h);
      int unsigned unused;
      bit error;
      for (int p = 0; p < PORTS; p++) begin
        cbn_port port;
        int base;
        port = ifaces[h].ports[p];
        base = 384 + 4 * p;
        port.base = base;
        port.length = 2;
        configure_port(h, p, DIR_TX, TYPE_STATE, 0, base, 2);
        wait_port_active(h, p);
        for (int round = 0; round < 3; round++) begin
          int in_use;
          in_use = port.tx_active;
          ahb_access(h, 1'b1, host_tx(base + 2 * in_use + round % 2), 32'h0BAD_0000, unused, error);
          if (!error) fail($sformatf("host %0d port %0d write to buffer %0d in use accepted", h, p, in_use));
          ahb_access(h, 1'b1, host_tx(base + 2 * (1 - in_use) + round % 2), host_word(h, p, round, 0), unused, error);
          if (error) fail($sformatf("host %0d port %0d write to the idle buffer %0d refused", h, p, 1 - in_use));
          if (round < 2) begin
            request_flip(h, p);
            wait_flip_done(h, p);
          end
        end
        disable_port(h, p);
        ahb_write(h, host_tx(base), host_word(h, p, 3, 0));

        configure_port(h, p, DIR_RX, TYPE_STATE, 0, base, 2);
        wait_port_active(h, p);
        ahb_write(h, host_tx(base + 1), host_word(h, p, 4, 0));
        disable_port(h, p);
        configure_port(h, p, DIR_TX, TYPE_EVENT, 1, base, 2);
        wait_port_active(h, p);
        ahb_write(h, host_tx(base + 3), host_word(h, p, 5, 0));
        disable_port(h, p);
      end
    endtask

    // FLIP_DONE is the only status bit after the sweep; it raises irq only when unmasked and enabled
    task check_flip_interrupt(int h);
      int unsigned value;
      ahb_read(h, HOST_IRQ_STATUS, value);
      if (value != 32'h0800_0000) fail($sformatf("host %0d IRQ_STATUS %h after flips alone", h, value));
      ahb_write(h, HOST_IRQ_MASK, 32'h0800_0000);
      repeat (3) @(negedge clk_host);
      if (irq[h] !== 1'b0) fail($sformatf("host %0d irq high with IRQ_EN 0", h));
      ahb_write(h, HOST_CTRL, 32'h1);
      repeat (3) @(negedge clk_host);
      if (irq[h] !== 1'b1) fail($sformatf("host %0d irq low with FLIP_DONE set and unmasked", h));
      ahb_read(h, HOST_CTRL, value);
      if (value != 32'h101) fail($sformatf("host %0d CTRL %h", h, value));
      ahb_write(h, HOST_IRQ_MASK, 32'h1000_0000);
      repeat (3) @(negedge clk_host);
      if (irq[h] !== 1'b0) fail($sformatf("host %0d irq high with FLIP_DONE masked", h));
      ahb_write(h, HOST_IRQ_MASK, 32'h0800_0000);
      ahb_write(h, HOST_IRQ_STATUS, 32'h0800_0000);
      repeat (3) @(negedge clk_host);
      if (irq[h] !== 1'b0) fail($sformatf("host %0d irq high after FLIP_DONE was cleared", h));
      ahb_read(h, HOST_IRQ_STATUS, value);
      if (value != 0) fail($sformatf("host %0d IRQ_STATUS %h after the clear", h, value));
      ahb_write(h, HOST_CTRL, 0);
      ahb_write(h, HOST_IRQ_MASK, 0);
    endtask

    // NBW counter odd through every write and even after every commit: the first message after reset, a
    // short message and a complete one, with the host reading the counter all the time
    task test_nbw_parity();
      localparam int SYNC_CYCLES = 8;
      localparam int LENGTH = 64;
      cbn_table t;
      cbn_port port;
      longint read_first[$];
      longint read_last[$];
      int unsigned read_value[$];
      longint starts[$];
      int during[3];
      int after_commit;

      configure_port(1, 3, DIR_RX, TYPE_STATE, 0, 100, LENGTH);
      wait_port_active(1, 3);
      port = ifaces[1].ports[3];
      t = new(8);
      t.add(0, LENGTH, NODE_GW, 1, 5, 3);
      install_table(t, "NBW parity");

      // poll the counter while the gateway sends complete, short, complete
      readers_stop = 1'b0;
      fork
        while (!readers_stop) begin
          longint first;
          int unsigned value;
          first = noc_cycle;
          ahb_read(1, host_port(3, PORT_NBW), value);
          read_first.push_back(first);
          read_last.push_back(noc_cycle);
          read_value.push_back(value);
        end
        begin
          start_schedule();
          while (!(dispatcher.running)) @(negedge clk_noc);
          partner_short_after[0] = 20;
          wait_cluster_cycles(1);
          partner_short_after[0] = -1;
          wait_cluster_cycles(1);
          wait_position(8, 120, 130);
          stop_schedule();
          readers_stop = 1'b1;
        end
      join

      // every read shows a value the counter held while the read was under way
      for (int i = 0; i < port.nbw_since.size(); i++) begin
        if (port.nbw_values[i] % 2 == 1) starts.push_back(port.nbw_since[i]);
      end
      if (starts.size() != 3 || port.messages != 2 || port.short_messages != 1) begin
        fail($sformatf("parity run: %0d messages started, %0d committed, %0d short, expected 3, 2, 1", starts.size(),
                       port.messages, port.short_messages));
      end
      foreach (during[m]) during[m] = 0;
      after_commit = 0;
      foreach (read_value[r]) begin
        bit matched;
        matched = 1'b0;
        for (longint c = read_first[r] - SYNC_CYCLES; c <= read_last[r]; c++) begin
          if (16'(port.nbw_at(c)) == read_value[r][15:0]) matched = 1'b1;
        end
        if (!matched) begin
          fail($sformatf("NBW read %0d in NoC cycles %0d to %0d, the counter held %0d to %0d", read_value[r][15:0],
                         read_first[r], read_last[r], port.nbw_at(read_first[r] - SYNC_CYCLES),
                         port.nbw_at(read_last[r])));
        end
        foreach (starts[m]) begin
          if (m < 3 && read_first[r] - SYNC_CYCLES >= starts[m] && read_last[r] <= starts[m] + LENGTH) begin
            during[m]++;
            if (read_value[r][0] != 1'b1) fail($sformatf("NBW %0d read during the write of message %0d", read_value[r][15:0], m));
          end
        end
        if (read_value[r][15:0] == 16'(port.nbw) && read_value[r][0] == 1'b0) after_commit++;
      end
      $display("BENCH NBW parity: %0d counter reads, %0d %0d %0d inside the three writes, %0d after the last commit",
               read_value.size(), during[0], during[1], during[2], after_commit);
      foreach (during[m]) if (during[m] < 2) fail($sformatf("only %0d counter reads inside the write of message %0d", during[m], m));
      if (after_commit == 0) fail("no counter read after the last commit");
      final_state_port(1, 3);
    endtask

    // Event rings

    // Advance the host's own ring pointer, returning the NoC reset count read from RING
    task ring_command(int h, int p, output bit error);
      int unsigned ring;
      int unsigned unused;
      ahb_read(h, host_port(p, PORT_RING), ring);
      ahb_access(h, 1'b1, host_port(p, PORT_RING_CMD), 32'h1 | (ring & 32'h000F_0000), unused, error);
    endtask

    task write_tx_ring(int h, int p, int version);
      cbn_port port;
      int entry;
      int unsigned words[$];
      bit error;
      port = ifaces[h].ports[p];
      entry = port.write_pointer % port.depth;
      for (int w = 0; w < port.length; w++) begin
        words.push_back(host_word(h, p, version, w));
        ahb_write(h, host_tx(port.base + entry * port.length + w), words[w]);
      end
      wait_position(8, 100, 200);
      ring_command(h, p, error);
      if (error) fail($sformatf("host %0d port %0d commit refused", h, p));
      port.ring[entry] = words;
      port.write_pointer++;
    endtask

    task read_rx_ring(int h, int p);
      cbn_port port;
      int entry;
      int unsigned word;
      bit error;
      port = ifaces[h].ports[p];
      entry = port.read_pointer % port.depth;
      for (int w = 0; w < port.length; w++) begin
        ahb_read(h, host_rx(port.base + entry * (port.length + 1) + w), word);
        if (word != port.ring[entry][w]) fail($sformatf("ring entry %0d word %0d %h, expected %h", entry, w, word,
                                                        port.ring[entry][w]));
      end
      ahb_read(h, host_rx(port.base + entry * (port.length + 1) + port.length), word);
      if (word != port.ring_stamp[entry]) fail($sformatf("ring entry %0d timestamp %h, expected %h", entry, word,
                                                         port.ring_stamp[entry]));
      wait_position(8, 100, 200);
      ring_command(h, p, error);
      if (error) fail($sformatf("host %0d port %0d release refused", h, p));
      port.read_pointer++;
    endtask

    task check_ring_pointers(int h, int p);
      int unsigned ring;
      cbn_port port;
      port = ifaces[h].ports[p];
      wait_position(8, 100, 200);
      ahb_read(h, host_port(p, PORT_RING), ring);
      if (ring[7:0] != 8'(port.read_pointer) || ring[15:8] != 8'(port.write_pointer)) begin
        fail($sformatf("host %0d port %0d RING read %0d write %0d, model %0d %0d", h, p, ring[7:0], ring[15:8],
                       port.read_pointer, port.write_pointer));
      end
    endtask

    // Clear a nonzero ERR_COUNT with a write
    task clear_error_count(int h);
      int unsigned value;
      if (host_errors[h] == 0) fail($sformatf("host %0d has no ERROR response to clear", h));
      check_error_count(h);
      ahb_write(h, HOST_ERR_COUNT, 32'h0);
      host_errors[h] = 0;
      ahb_read(h, HOST_ERR_COUNT, value);
      $display("BENCH host %0d ERR_COUNT %0d after a write", h, value);
      if (value != 0) fail($sformatf("host %0d ERR_COUNT %0d after a write, expected 0", h, value));
    endtask

    task test_event_rings();
      cbn_table t;
      int unsigned value;
      bit error;
      t = new(8);
      t.add(0, 4, 2, 3, 0, 0);
      t.add(40, 3, NODE_BR, 3, 1, 1);
      foreach (ring_pairs[i]) begin
        t.add(210 + 10 * i, 3, ring_pairs[i][0], ring_pairs[i][2], ring_pairs[i][1], ring_pairs[i][3]);
      end

      ifaces[2].ports[0].length = 4;
      configure_port(2, 0, DIR_TX, TYPE_EVENT, 2, 0, 4);
      configure_port(3, 0, DIR_RX, TYPE_EVENT, 2, 0, 4);
      configure_port(3, 1, DIR_RX, TYPE_EVENT, 1, 20, 3);
      configure_ring_pairs();
      wait_port_active(3, 1);

      // empty receive ring refuses a release
      ring_command(3, 0, error);
      if (!error) fail("release of an empty receive ring accepted");

      // clear the count of that refusal
      clear_error_count(3);

      install_table(t, "event rings");
      start_schedule();
      while (!(dispatcher.running)) @(negedge clk_noc);
      pairs_done = 0;
      foreach (ring_pairs[i]) begin
        automatic int pair = i;
        fork
          ring_pair_messages(pair, 1, 3);
        join_none
      end

      // empty send ring sends nothing
      wait_cluster_cycles(2);
      check_ring_pointers(3, 0);
      if (ifaces[3].ports[0].write_pointer != 0) fail("model received from an empty ring");

      // a commit with a wrong NoC reset count is refused
      ahb_access(2, 1'b1, host_port(0, PORT_RING_CMD), 32'h0005_0001, value, error);
      if (!error) fail("RING_CMD with a wrong NOC_RESETS accepted");
      check_ring_pointers(2, 0);

      // three messages through
      for (int v = 1; v <= 3; v++) write_tx_ring(2, 0, v);
      wait_cluster_cycles(5);
      check_ring_pointers(2, 0);
      check_ring_pointers(3, 0);

      // fill the receive ring and overflow it twice
      for (int v = 4; v <= 6; v++) write_tx_ring(2, 0, v);
      wait_cluster_cycles(5);
      check_ring_pointers(3, 0);
      ahb_read(3, host_port(0, PORT_COUNT), value);
      if (value[23:16] != 8'(ifaces[3].ports[0].overflows) || ifaces[3].ports[0].overflows != 2) begin
        fail($sformatf("overflows %0d, model %0d", value[23:16], ifaces[3].ports[0].overflows));
      end

      // full send ring refuses a commit
      for (int v = 7; v <= 10; v++) write_tx_ring(2, 0, v);
      ring_command(2, 0, error);
      if (error == 1'b0 && ifaces[2].ports[0].ring_count() >= 4) fail("commit to a full send ring accepted");

      // drain and refill
      for (int e = 0; e < 4; e++) read_rx_ring(3, 0);
      check_ring_pointers(3, 0);
      wait_cluster_cycles(6);
      while (ifaces[3].ports[0].ring_count() > 0) read_rx_ring(3, 0);
      repeat (2) read_rx_ring(3, 1);
      check_ring_pointers(2, 0);
      check_ring_pointers(3, 0);
      check_ring_pointers(3, 1);
      while (pairs_done < 4) @(negedge clk_noc);
      stop_schedule();

      // off and on again with both pointers past the ring size: the next entry follows from the pointer
      for (int i = 0; i < 4; i++) begin
        disable_port(ring_pairs[i][0], ring_pairs[i][1]);
        disable_port(ring_pairs[i][2], ring_pairs[i][3]);
      end
      configure_ring_pairs();
      for (int i = 0; i < 4; i++) wait_port_active(ring_pairs[i][2], ring_pairs[i][3]);
      start_schedule();
      while (!(dispatcher.running)) @(negedge clk_noc);
      pairs_done = 0;
      foreach (ring_pairs[i]) begin
        automatic int pair = i;
        fork
          ring_pair_messages(pair, 4, 1);
        join_none
      end
      while (pairs_done < 4) @(negedge clk_noc);
      stop_schedule();
      test_full_ring_enable();
    endtask

    // A full receive ring switched off and on again, with the enable swept across the cluster cycle
    // Interface 0 port 1 takes a 4-word slot from the gateway at instant 10 of a k 6 cycle. Each pass writes ENABLE
    // some clk_host cycles after a boundary and judges the three slots that follow. A pass lasts four cluster
    // cycles, 2,048 ns, which moves the clk_host edges by 2 ns against the boundary, so five passes at one
    // clk_host offset try every NoC edge near it. The offsets around the slot get five passes, the rest one.
    localparam int RING_SWEEP_CYCLES = 4;
    localparam int RING_FINE_FIRST = 0;
    localparam int RING_FINE_LAST = 11;

    task test_full_ring_enable();
      cbn_table t;
      int unsigned ring;
      t = new(6);
      t.add(10, 4, NODE_GW, 0, 0, 1);

      // empty the ring pair port before it takes another DEPTH
      disable_port(0, 1);
      empty_receive_ring(0, 1);
      configure_port(0, 1, DIR_RX, TYPE_EVENT, 0, 40, 4);
      wait_port_active(0, 1);
      install_table(t, "full ring");
      start_schedule();
      while (!dispatcher.running) @(negedge clk_noc);
      full_ring_sweep(0);

      // each pass leaves the port off, so the ring can be emptied for the next DEPTH
      empty_receive_ring(0, 1);
      configure_port(0, 1, DIR_RX, TYPE_EVENT, 2, 40, 4);
      full_ring_sweep(2);
      stop_schedule();

      // leave the port off and empty, with the model following the registers
      empty_receive_ring(0, 1);
      clear_counts(0);
      ahb_read(0, host_port(1, PORT_RING), ring);
      ifaces[0].ports[1].read_pointer = int'(ring[7:0]);
      ifaces[0].ports[1].write_pointer = int'(ring[15:8]);
      partner_slots[0].delete();
    endtask

    // Release every message of a receive ring and bring the model's pointers to the registers
    task empty_receive_ring(int h, int p);
      int unsigned ring;
      bit error;
      ahb_read(h, host_port(p, PORT_RING), ring);
      while (ring[15:8] != ring[7:0]) begin
        ring_command(h, p, error);
        if (error) begin
          fail($sformatf("host %0d port %0d release refused with RING %h", h, p, ring));
          break;
        end
        ahb_read(h, host_port(p, PORT_RING), ring);
      end
      ifaces[h].ports[p].read_pointer = int'(ring[7:0]);
      ifaces[h].ports[p].write_pointer = int'(ring[15:8]);
    endtask

    // Every entry of a receive ring with its timestamp
    task read_ring_entries(int h, int p, output int unsigned contents[$]);
      int unsigned entry[$];
      cbn_port port;
      port = ifaces[h].ports[p];
      contents.delete();
      for (int e = 0; e < port.depth; e++) begin
        read_region(h, port.base + e * (port.length + 1), port.length + 1, entry);
        foreach (entry[w]) contents.push_back(entry[w]);
      end
    endtask

    task full_ring_sweep(int depth_log2);
      int unsigned ring;
      int unsigned full_ring;
      int unsigned kept[$];
      int unsigned now[$];
      bit error;
      longint unsigned boundary;
      int passes;
      int failed_passes;
      int depth;
      depth = 1 << depth_log2;

      // fill the ring from the slots, then switch the port off
      wait_port_active(0, 1);
      do begin
        wait_cluster_cycles(1);
        ahb_read(0, host_port(1, PORT_RING), ring);
      end while (8'(ring[15:8] - ring[7:0]) < depth);
      disable_port(0, 1);
      ahb_read(0, host_port(1, PORT_RING), full_ring);
      if (8'(full_ring[15:8] - full_ring[7:0]) != depth) begin
        fail($sformatf("RING %h after filling a ring of %0d entries", full_ring, depth));
      end
      ahb_write(0, host_port(1, PORT_COUNT), 0);
      read_ring_entries(0, 1, kept);
      $display("BENCH full ring of %0d entries, RING %h, enable swept from NoC cycle %0d", depth, full_ring, noc_cycle);

      passes = 0;
      failed_passes = 0;
      boundary = ((tref_time >> 6) + 2) << 6;
      for (int offset = 0; offset < 52; offset++) begin
        int repeats;
        repeats = offset >= RING_FINE_FIRST && offset <= RING_FINE_LAST ? 5 : 1;
        for (int r = 0; r < repeats; r++) begin
          bit wrote;
          full_ring_pass(depth_log2, boundary, offset, full_ring, wrote);
          passes++;
          if (wrote) begin
            failed_passes++;
            read_ring_entries(0, 1, now);
            if (now != kept) fail($sformatf("an unread entry of the full ring of %0d entries was overwritten", depth));

            // release the extra messages so that the ring is exactly full again
            ahb_read(0, host_port(1, PORT_RING), ring);
            while (8'(ring[15:8] - ring[7:0]) > depth) begin
              ring_command(0, 1, error);
              if (error) break;
              ahb_read(0, host_port(1, PORT_RING), ring);
            end
            full_ring = ring;
            read_ring_entries(0, 1, kept);
            while (boundary < tref_time + 64) boundary += RING_SWEEP_CYCLES << 6;
          end
          boundary += RING_SWEEP_CYCLES << 6;
        end
      end

      // the unread entries are as they were
      read_ring_entries(0, 1, now);
      foreach (kept[i]) begin
        if (now[i] != kept[i]) begin
          fail($sformatf("full ring of %0d entries: word %0d of the region %h, was %h", depth, i, now[i], kept[i]));
          break;
        end
      end
      $display("BENCH full ring of %0d entries: %0d of %0d enables let a slot write the ring", depth, failed_passes,
               passes);
    endtask

    // Write ENABLE some clk_host cycles after the boundary and switch the port off again before the fourth slot
    task full_ring_pass(int depth_log2, inout longint unsigned boundary, input int offset,
                        input int unsigned full_ring, output bit wrote);
      int unsigned ring;
      int unsigned count;
      int unsigned unused;
      bit error;
      longint boundary_cycle;
      longint enable_start;
      longint enable_done;
      longint disable_start;
      longint disable_done;
      realtime boundary_edge;
      realtime enable_edge;
      int least;
      int most;
      string pass;
      wrote = 1'b0;
      if (tref_time >= boundary) begin
        fail($sformatf("full ring sweep behind its cluster cycles at time %0d", tref_time));
        boundary = ((tref_time >> 6) + 1) << 6;
      end
      do @(negedge clk_noc); while (tref_time < boundary);
      boundary_cycle = noc_cycle;
      boundary_edge = $realtime;

      // enable, then off again after the third slot
      repeat (offset + 1) @(negedge clk_host);
      enable_start = noc_cycle;
      enable_edge = $realtime + 10.0;
      ahb_access(0, 1'b1, host_port(1, PORT_CFG), cfg_word(1'b1, DIR_RX, TYPE_EVENT, depth_log2, 40, 4), unused, error);
      enable_done = noc_cycle;
      ifaces[0].ports[1].enable = 1'b1;
      if (error) fail("CFG write with ENABLE refused on a port that is off");
      do @(negedge clk_noc); while (tref_time < boundary + 2 * 64 + 30);
      disable_start = noc_cycle;
      disable_port(0, 1);
      disable_done = noc_cycle;
      ahb_read(0, host_port(1, PORT_COUNT), count);
      ahb_read(0, host_port(1, PORT_RING), ring);

      // each slot that found the port active counts an overflow, and only those
      least = 0;
      most = 0;
      for (int m = 0; m < 4; m++) begin
        longint decision;
        decision = boundary_cycle + 64 * m + 10 - 3;
        if (decision > enable_done + 40 && decision < disable_start) least++;
        if (decision > enable_start && decision < disable_done) most++;
      end
      pass = $sformatf("ENABLE written %0.1f ns after the boundary, DEPTH %0d", enable_edge - boundary_edge,
                       depth_log2);
      if (ring[15:0] != full_ring[15:0]) begin
        fail($sformatf("full ring took a message, %s: RING %h, was %h", pass, ring, full_ring));
        wrote = 1'b1;
      end
      if (count[23:16] < least || count[23:16] > most) begin
        fail($sformatf("%0d overflows counted for %0d to %0d slots on an active port, %s", count[23:16], least, most,
                       pass));
      end
      ahb_write(0, host_port(1, PORT_COUNT), 0);
    endtask

    // One more send ring and receive ring on each interface, one slot each late in the cycle:
    // {source, port, destination, port}
    int ring_pairs[4][4] = '{'{0, 5, 1, 6}, '{1, 2, 2, 7}, '{3, 4, 0, 1}, '{2, 6, 3, 3}};
    int pairs_done;

    task configure_ring_pairs();
      foreach (ring_pairs[i]) begin
        configure_port(ring_pairs[i][0], ring_pairs[i][1], DIR_TX, TYPE_EVENT, 1, 100, 3);
        configure_port(ring_pairs[i][2], ring_pairs[i][3], DIR_RX, TYPE_EVENT, 1, 200, 3);
      end
    endtask

    // Send messages one at a time through a pair and release each at the receiver
    task ring_pair_messages(int pair, int first_version, int count);
      int source;
      int source_port;
      int destination;
      int destination_port;
      cbn_port receiver;
      source = ring_pairs[pair][0];
      source_port = ring_pairs[pair][1];
      destination = ring_pairs[pair][2];
      destination_port = ring_pairs[pair][3];
      receiver = ifaces[destination].ports[destination_port];
      for (int v = first_version; v < first_version + count; v++) begin
        int target;
        longint deadline;
        target = receiver.write_pointer + 1;
        write_tx_ring(source, source_port, v);
        deadline = noc_cycle + 1200;
        while (receiver.write_pointer < target && noc_cycle < deadline) @(negedge clk_noc);
        if (receiver.write_pointer < target) begin
          fail($sformatf("ring message %0d from host %0d port %0d never reached host %0d port %0d", v, source,
                         source_port, destination, destination_port));
        end
        noc_wait(20);
        read_rx_ring(destination, destination_port);
      end
      check_ring_pointers(source, source_port);
      check_ring_pointers(destination, destination_port);
      pairs_done++;
    endtask

    // Check rules
    function cbn_table rules_base();
      cbn_table t;
      t = new(8);
      t.add(0, 10, 0, 1, 0, 0);
      t.add(0, 10, 0, 2, 0, 0);
      t.add(4, 8, NODE_GW, 3, 1, 1);
      t.add(20, 10, 1, NODE_BR, 2, 3);
      t.add(40, 6, 2, 0, 1, 2);
      t.add(100, 20, NODE_BR, NODE_GW, 5, 6);
      t.add(200, 20, 3, 2, 4, 4);
      return t;
    endfunction

    // Six aligned one-tick slots at 0, at a second and at a third instant
    function cbn_table credit_table(int second, int third);
      cbn_table t;
      int instants[3];
      instants = '{0, second, third};
      t = new(6);
      foreach (instants[g]) begin
        for (int dst = 0; dst < NODES; dst++) t.add(instants[g], 1, (dst + g) % NODES, dst, 0, 0);
      end
      return t;
    endfunction

    // Six aligned slots every nine ticks keep the loader credit at zero after each group
    function cbn_table densest_table();
      cbn_table t;
      t = new(8);
      for (int m = 0; 9 * m + 9 <= 256; m++) begin
        for (int dst = 0; dst < NODES; dst++) begin
          int src;
          src = (dst + m) % NODES;
          t.add(9 * m, 1, src, dst, src < NODE_GW ? m % PORTS : m % 32,
                dst < NODE_GW ? m % PORTS : m % 32);
        end
      end
      return t;
    endfunction

    // Five sources with port 3 at instant 0, then two entries of source 0 at one instant: a multicast, or, with
    // different source ports, an overlap at the source
    function cbn_table multicast_table(bit other_port);
      cbn_table t;
      t = new(8);
      t.add(0, 4, 1, 0, 3, 0);
      t.add(0, 4, 2, 3, 3, 0);
      t.add(0, 4, 3, 2, 3, 0);
      t.add(0, 4, NODE_GW, NODE_BR, 3, 0);
      t.add(0, 4, NODE_BR, NODE_GW, 3, 0);
      t.add(12, 4, 0, 0, 1, 1);
      t.add(12, 4, 0, 1, other_port ? 3 : 1, 1);
      return t;
    endfunction

    task expect_apb_error(bit write, int unsigned address, int unsigned data, string what);
      int unsigned unused;
      bit error;
      int waits;
      apb_access(write, address, data, unused, error, waits);
      if (!error) fail($sformatf("%s accepted", what));
    endtask

    task test_check_rules();
      cbn_table t;
      cbn_table dense;
      int unsigned status;
      int unsigned value;
      bit error;
      int waits;
      int worst_wait;

      // one table per rule
      t = rules_base();
      load_shadow(t);
      check_table(t, "base");
      for (int rule = 1; rule <= 10; rule++) begin
        t = rules_base();
        case (rule)
          1: t.entries[3].reserved = 1;
          2: t.entries[4].src = 6;
          3: t.entries[4].dst = 7;
          4: t.entries[2].length = 0;
          5: t.entries[3].src_port = PORTS;
          6: t.entries[4].dst_port = PORTS + 3;
          7: t.entries[6].length = 55;
          8: t.entries[4].instant = 15;
          9: t.entries[2].dst = 1;
          10: t.entries[2].src = 0;
        endcase
        load_shadow(t);
        check_table(t, $sformatf("rule %0d", rule));
        if (t.reason != rule) fail($sformatf("rule %0d table fails with model reason %0d", rule, t.reason));
      end

      // loader credit at its edge, inside the table and at the final credit test
      t = credit_table(9, 55);
      load_shadow(t);
      check_table(t, "loader credit at the bound");
      t = credit_table(8, 55);
      load_shadow(t);
      check_table(t, "loader credit one tick tighter");
      if (t.reason != REASON_LOADER || t.index != 2 * NODES - 1) begin
        fail("credit table one tick tighter misjudged by the model");
      end
      t = credit_table(9, 56);
      load_shadow(t);
      check_table(t, "final credit one tick short");
      if (t.reason != REASON_LOADER || t.index != 3 * NODES) fail("final credit table misjudged by the model");
      t = credit_table(9, 55);
      t.entries.insert(NODES, make_entry(3, 1, 0, 1, 1, 1));
      load_shadow(t);
      check_table(t, "loader credit one entry over");

      // an entry crossing the boundary
      t = rules_base();
      t.entries[6].instant = 230;
      t.entries[6].length = 25;
      load_shadow(t);
      check_table(t, "crossing the boundary");

      // shadow write during a check, then a swap request
      dense = densest_table();
      load_shadow(dense);
      apb_write(APB_CMD, CMD_CHECK_START);
      apb_write(apb_shadow_hi(100), pack_entry(dense.entries[100]) >> 32);
      apb_read(APB_STATUS, status);
      if (status[STATUS_CHECK_DONE] || status[STATUS_CHECK_BUSY]) fail($sformatf("check survived a shadow write, STATUS %h", status));
      expect_apb_error(1'b1, APB_CMD, CMD_SWAP_REQUEST, "swap after an aborted check");

      // run the densest table, then check another under it
      check_table(dense, "densest");
      swap_table(dense);
      wait_swap_done(64);
      start_schedule();
      while (!(dispatcher.running)) @(negedge clk_noc);
      for (int round = 0; round < 4; round++) begin
        t = multicast_table(round % 2);
        load_shadow(t);
        check_table(t, round % 2 ? "same instant, other source port" : "multicast");
        noc_wait(7 * round + 3);
      end
      t = rules_base();
      t.k = 12;
      load_shadow(t);
      worst_wait = 0;
      for (int e = 0; e < t.entries.size(); e++) begin
        apb_access(1'b0, apb_shadow_hi(e), 0, value, error, waits);
        if (waits > worst_wait) worst_wait = waits;
        if (error || value != 32'(pack_entry(t.entries[e]) >> 32)) begin
          fail($sformatf("shadow entry %0d read back %h", e, value));
        end
      end
      check_table(t, "under the densest table");

      // swap pending: writes and check starts refused, table unchanged
      swap_table(t);
      apb_read(APB_STATUS, status);
      if (!status[STATUS_SWAP_PENDING]) fail("swap not pending");
      expect_apb_error(1'b1, apb_shadow_lo(2), 32'hFFFF_FFFF, "shadow write while a swap is pending");
      expect_apb_error(1'b1, APB_SHADOW_K, 9, "SHADOW_K write while a swap is pending");
      expect_apb_error(1'b1, APB_CMD, CMD_CHECK_START, "check start while a swap is pending");
      apb_access(1'b0, apb_shadow_lo(2), 0, value, error, waits);
      if (value != 32'(pack_entry(t.entries[2]))) fail("shadow entry changed while a swap was pending");
      for (int i = 0; i < 40; i++) begin
        apb_access(1'b0, APB_STATUS, 0, value, error, waits);
        if (waits > worst_wait) worst_wait = waits;
      end
      $display("BENCH worst APB wait under the densest table: %0d pclk cycles", worst_wait);
      if (worst_wait > 10) fail($sformatf("APB waited %0d cycles, bound 10", worst_wait));

      // refused register writes
      expect_apb_error(1'b1, APB_STATUS, 0, "write to STATUS");
      expect_apb_error(1'b1, 'h3F0 >> 2, 0, "write to an unlisted register");
      while (!(dispatcher.swaps == 2)) @(negedge clk_noc);
      stop_schedule();
      expect_apb_error(1'b1, APB_SHADOW_K, 5, "SHADOW_K of 5");
      expect_apb_error(1'b1, APB_SHADOW_K, 21, "SHADOW_K of 21");
    endtask

    // Swap at the boundary and a swap that changes k
    task test_swap();
      cbn_table tail;
      cbn_table head;
      cbn_table wide;
      int unsigned status;

      tail = new(8);
      tail.add(10, 20, NODE_BR, NODE_GW, 1, 1);
      tail.add(234, 20, NODE_GW, NODE_BR, 2, 2);
      head = new(8);
      head.add(0, 20, NODE_GW, NODE_BR, 3, 3);
      head.add(100, 12, NODE_BR, NODE_GW, 4, 4);
      wide = new(10);
      wide.add(0, 16, NODE_GW, NODE_BR, 5, 5);
      wide.add(600, 30, NODE_BR, NODE_GW, 6, 6);
      wide.add(1000, 22, NODE_GW, NODE_BR, 7, 7);

      install_table(tail, "tail");
      start_schedule();
      while (!(dispatcher.running)) @(negedge clk_noc);
      wait_cluster_cycles(1);
      load_shadow(head);
      check_table(head, "head");
      swap_table(head);
      while (!(dispatcher.swaps == 2)) @(negedge clk_noc);
      apb_read(APB_STATUS, status);
      if (status[STATUS_ACTIVE_BANK] != 1'b0 || status[12:8] != 8) fail($sformatf("STATUS %h after the first swap", status));
      wait_cluster_cycles(1);

      load_shadow(wide);
      check_table(wide, "k 10");
      swap_table(wide);
      while (!(dispatcher.swaps == 3)) @(negedge clk_noc);
      noc_wait(20);
      apb_read(APB_STATUS, status);
      if (status[12:8] != 10) fail($sformatf("ACTIVE_K %0d after the k swap", status[12:8]));
      apb_read(APB_SHADOW_K, status);
      if (status[4:0] != 8) fail($sformatf("SHADOW_K %0d after the k swap", status[4:0]));
      wait_cluster_cycles(2);
      stop_schedule();
      test_longer_cycles();
      test_cancelled_start();
    endtask

    // Request a swap where the old table's boundary after the next is not a boundary of the longer cycle
    task swap_off_boundary(cbn_table t);
      int active_k;
      int longer_k;
      active_k = dispatcher.active.k;
      longer_k = active_k > t.k ? active_k : t.k;
      forever begin
        wait_position(active_k, 8, quiet_end(active_k));
        if (((((tref_time >> active_k) + 2) << active_k) & ((64'd1 << longer_k) - 1)) != 0) break;
        noc_wait(1 << active_k);
      end
      request_swap_now(t);
      $display("BENCH swap from k %0d to k %0d requested at time %0d, takes effect at %0d", active_k, t.k, tref_time,
               dispatcher.swap_time);
    endtask

    // Window starts on a link output in the first cluster cycle of a table, against the table's instants
    task check_first_cycle(int l, cbn_table t, longint start);
      longint seen[$];
      foreach (first_seen[l][i]) begin
        if (first_seen[l][i] >= start && first_seen[l][i] < start + (longint'(1) << t.k)) seen.push_back(first_seen[l][i]);
      end
      if (seen.size() != t.entries.size()) begin
        fail($sformatf("%0d windows on node %0d in the first cycle of the k %0d table, expected %0d", seen.size(),
                       NODE_GW + l, t.k, t.entries.size()));
      end else begin
        foreach (seen[i]) begin
          if (seen[i] != start + LATENCY + t.entries[i].instant) begin
            fail($sformatf("window %0d on node %0d at cycle %0d, expected %0d (instant %0d after the swap)", i,
                           NODE_GW + l, seen[i], start + LATENCY + t.entries[i].instant, t.entries[i].instant));
          end
        end
      end
    endtask

    task check_result_cleared(string when);
      int unsigned status;
      int unsigned result;
      apb_read(APB_STATUS, status);
      apb_read(APB_CHECK_RESULT, result);
      $display("BENCH STATUS %h CHECK_RESULT %h %s", status, result, when);
      if (status[STATUS_CHECK_DONE] != dispatcher.check_done || status[STATUS_CHECK_PASS] != dispatcher.check_pass ||
          result[19:16] != 4'(dispatcher.check_reason) || result[8:0] != 9'(dispatcher.check_index)) begin
        fail($sformatf("check result kept %s: STATUS %h, CHECK_RESULT %h", when, status, result));
      end
      if (dispatcher.swap_allowed()) fail($sformatf("model allows a second swap %s", when));
      expect_apb_error(1'b1, APB_CMD, CMD_SWAP_REQUEST, $sformatf("second swap request %s", when));
    endtask

    task test_longer_cycles();
      cbn_table six;
      cbn_table seven;
      cbn_table nine;
      int unsigned status;
      longint start;

      six = new(6);
      six.add(0, 20, NODE_GW, NODE_BR, 1, 1);
      seven = new(7);
      seven.add(0, 30, NODE_BR, NODE_GW, 2, 2);
      seven.add(32, 30, NODE_BR, NODE_GW, 3, 3);
      seven.add(64, 30, NODE_BR, NODE_GW, 4, 4);
      nine = new(9);
      nine.add(0, 30, NODE_GW, NODE_BR, 5, 5);
      nine.add(128, 30, NODE_GW, NODE_BR, 6, 6);
      nine.add(256, 30, NODE_GW, NODE_BR, 7, 7);

      install_table(six, "k 6");
      check_result_cleared("after a swap while stopped");
      start_schedule();
      while (!(dispatcher.running)) @(negedge clk_noc);
      wait_cluster_cycles(1);

      // k 6 to 7 with the old boundary at an odd multiple of 64
      load_shadow(seven);
      check_table(seven, "k 7");
      swap_off_boundary(seven);
      while (!(dispatcher.swaps == 5)) @(negedge clk_noc);
      start = dispatcher.last_wrap_cycle;
      wait_cluster_cycles(1);
      noc_wait(LATENCY + 2);
      check_first_cycle(0, seven, start);
      apb_read(APB_STATUS, status);
      if (status[12:8] != 7) fail($sformatf("ACTIVE_K %0d after the swap to k 7", status[12:8]));
      check_result_cleared("after a swap while running");

      // k 7 to 9 with the old boundary off a multiple of 512
      load_shadow(nine);
      check_table(nine, "k 9");
      swap_off_boundary(nine);
      while (!(dispatcher.swaps == 6)) @(negedge clk_noc);
      start = dispatcher.last_wrap_cycle;
      wait_cluster_cycles(1);
      noc_wait(LATENCY + 2);
      check_first_cycle(1, nine, start);
      stop_schedule();

      // the bank left behind is accepted again only after its own check
      check_table(seven, "k 7 bank left in the shadow");
      swap_table(seven);
      apb_read(APB_STATUS, status);
      if (status[12:8] != 7) fail($sformatf("ACTIVE_K %0d after the swap back to k 7", status[12:8]));
    endtask

    // Swaps accepted while a start is pending, with the start cancelled before or after the next boundary
    // Both tables hold one slot between ports that are off, so a schedule that runs moves nothing.
    task test_cancelled_start();
      cbn_table six;
      cbn_table seven;
      int unsigned status;
      bit swapped;
      int positions[2] = '{8, 100};
      six = new(6);
      six.add(0, 4, 0, 1, 7, 7);
      seven = new(7);
      seven.add(0, 4, 2, 3, 7, 7);
      install_table(six, "k 6 of ports that are off");

      // start, swap and cancel from every fourth position of the k 6 cycle
      for (int position = 0; position < 64; position += 4) begin
        load_shadow(seven);
        check_table(seven, "k 7 of ports that are off");
        cancelled_start_swap(position, six, seven, swapped);
        if (!swapped) return;
        check_table(six, "k 6 left in the shadow");
        request_swap_now(six);
        apb_read(APB_STATUS, status);
        if (status[12:8] != 6 || status[STATUS_SWAP_PENDING]) fail($sformatf("STATUS %h after the swap back", status));
      end

      // a swap accepted while running lands at a stop before its S
      load_shadow(seven);
      check_table(seven, "k 7 for a swap that meets a stop");
      start_schedule();
      while (!dispatcher.running) @(negedge clk_noc);
      wait_cluster_cycles(1);
      swap_table(seven);
      apb_write(APB_CTRL, 0);
      dispatcher.stop(tref_time);
      while (dispatcher.running || dispatcher.stop_pending) @(negedge clk_noc);
      noc_wait(40);
      apb_read(APB_STATUS, status);
      $display("BENCH STATUS %h after a stop that met a pending swap", status);
      if (status[STATUS_RUNNING] || status[STATUS_SWAP_PENDING] || status[12:8] != 7) begin
        fail($sformatf("STATUS %h after a stop before the swap's S, expected the swap to k 7 done", status));
      end

      // then a start is cancelled again, before and after the next k 7 boundary
      foreach (positions[i]) begin
        check_table(six, "k 6 left in the shadow");
        cancelled_start_swap(positions[i], seven, six, swapped);
        if (!swapped) return;
        check_table(seven, "k 7 left in the shadow");
        request_swap_now(seven);
      end
    endtask

    // Write RUN 1, a swap request and RUN 0 back to back from a position of the cluster cycle. The swap must take
    // effect within three cycles of the longer table after the cancel, and the schedule must stay stopped. A swap
    // still pending at that bound is pushed through by a start and a stop, so that the sweep can go on.
    task cancelled_start_swap(int position, cbn_table from, cbn_table to, output bit swapped);
      int unsigned status;
      int unsigned previous;
      int unsigned unused;
      bit start_error;
      bit swap_error;
      bit cancel_error;
      int waits;
      longint unsigned start_time;
      longint unsigned cancel_time;
      longint cancel_cycle;
      int bound;
      string writes;
      swapped = 1'b0;
      bound = 3 << (from.k > to.k ? from.k : to.k);
      apb_read(APB_STATUS, previous);
      if (previous[STATUS_RUNNING] || previous[STATUS_SWAP_PENDING] || previous[12:8] != from.k) begin
        fail($sformatf("STATUS %h before a cancelled start, expected stopped with k %0d", previous, from.k));
        return;
      end

      // the three writes, back to back
      wait_position(from.k, position, position);
      apb_access(1'b1, APB_CTRL, 1, unused, start_error, waits);
      start_time = tref_time;
      apb_access(1'b1, APB_CMD, CMD_SWAP_REQUEST, unused, swap_error, waits);
      apb_access(1'b1, APB_CTRL, 0, unused, cancel_error, waits);
      cancel_time = tref_time;
      cancel_cycle = noc_cycle;
      writes = $sformatf("RUN 1 acknowledged at position %0d and RUN 0 at position %0d of the k %0d cycle",
                         start_time % (64'd1 << from.k), cancel_time % (64'd1 << from.k), from.k);
      if (start_error || swap_error || cancel_error) begin
        fail($sformatf("%s: refused writes, RUN 1 %b, swap %b, RUN 0 %b", writes, start_error, swap_error,
                       cancel_error));
        return;
      end

      // the swap takes effect while the schedule stays stopped
      do apb_read(APB_STATUS, status); while (status[STATUS_SWAP_PENDING] && noc_cycle < cancel_cycle + bound);
      $display("BENCH swap with a cancelled start, %s: STATUS %h after %0d cycles", writes, status,
               noc_cycle - cancel_cycle);
      if (status[STATUS_SWAP_PENDING]) begin
        fail($sformatf("swap still pending %0d NoC cycles after the start was cancelled, %s: STATUS %h",
                       noc_cycle - cancel_cycle, writes, status));
        expect_apb_error(1'b1, APB_SHADOW_K, to.k, "SHADOW_K write while the swap is pending");
        push_stuck_swap();
        apb_read(APB_STATUS, status);
        if (status[STATUS_SWAP_PENDING] || status[12:8] != to.k) return;
      end
      if (status[STATUS_RUNNING] || status[STATUS_ACTIVE_BANK] == previous[STATUS_ACTIVE_BANK] ||
          status[12:8] != to.k) begin
        fail($sformatf("STATUS %h after the swap with a cancelled start, %s: expected stopped, bank %0d, k %0d",
                       status, writes, !previous[STATUS_ACTIVE_BANK], to.k));
        return;
      end
      noc_wait(400);
      apb_read(APB_STATUS, unused);
      if (unused != status) fail($sformatf("STATUS %h 400 cycles after %h, %s", unused, status, writes));
      apb_read(APB_SHADOW_K, unused);
      if (unused[4:0] != from.k) fail($sformatf("SHADOW_K %0d after the swap, expected %0d", unused[4:0], from.k));
      dispatcher.pending = to;
      dispatcher.take_swap();
      swapped = 1'b1;
    endtask

    // Start and stop the schedule so that a stuck swap takes effect at the start
    task push_stuck_swap();
      int unsigned status;
      longint deadline;
      apb_write(APB_CTRL, 1);
      deadline = noc_cycle + 2000;
      do apb_read(APB_STATUS, status); while (!status[STATUS_RUNNING] && noc_cycle < deadline);
      apb_write(APB_CTRL, 0);
      do apb_read(APB_STATUS, status); while (status[STATUS_RUNNING] && noc_cycle < deadline);
      if (status[STATUS_RUNNING]) fail("schedule does not stop after the push of a stuck swap");
    endtask

    // Babbling gateway
    task test_guardian();
      cbn_table t;
      int unsigned count;
      int unsigned stamp;
      int babbled;
      t = new(8);
      t.add(0, 8, NODE_GW, NODE_BR, 1, 1);
      t.add(20, 8, 0, NODE_BR, 0, 2);
      t.add(60, 6, NODE_GW, 1, 2, 0);
      t.add(60, 6, NODE_GW, NODE_BR, 2, 3);
      t.add(60, 6, NODE_GW, 0, 2, 7);
      ifaces[0].ports[0].base = 0;
      ifaces[0].ports[0].length = 8;
      write_tx_buffer(0, 0, 1, 0);
      configure_port(0, 0, DIR_TX, TYPE_STATE, 0, 0, 8);
      configure_port(1, 0, DIR_RX, TYPE_STATE, 0, 0, 6);
      wait_port_active(1, 0);
      flip_in(0, 0);
      install_table(t, "guardian");
      start_schedule();
      while (!(dispatcher.running)) @(negedge clk_noc);
      wait_cluster_cycles(1);

      // babble for three cluster cycles
      wait_position(8, 100, 140);
      partner_babble[0] = 1'b1;
      wait_cluster_cycles(3);
      wait_position(8, 100, 140);
      partner_babble[0] = 1'b0;
      noc_wait(40);
      babbled = 0;
      for (int o = 0; o < NODES; o++) babbled += counters[o].violations;
      if (babbled == 0) fail("no babbling word reached a guardian in the model");
      if (counters[0].violations == 0) fail("no babbling word reached guardian 0 in the model");
      for (int o = 0; o < NODES; o++) begin
        apb_read(apb_guard_count(o), count);
        if (count[15:0] != 16'(counters[o].violations) || (counters[o].violations > 0 && count[18:16] != NODE_GW)) begin
          fail($sformatf("guardian %0d count %0d source %0d, model %0d", o, count[15:0], count[18:16],
                         counters[o].violations));
        end
        if (counters[o].violations > 0) begin
          apb_read(apb_guard_time(o), stamp);
          if (stamp != 32'(counters[o].last_violation_time)) begin
            fail($sformatf("guardian %0d time %h, model %h", o, stamp, 32'(counters[o].last_violation_time)));
          end
        end
      end

      // clear, then normal traffic counts nothing
      apb_write(apb_guard_count(NODE_BR), 0);
      counters[NODE_BR].violations = 0;
      wait_cluster_cycles(2);
      apb_read(apb_guard_count(NODE_BR), count);
      if (count[15:0] != 0) fail("guardian counted without a babbling source");
      stop_schedule();
      final_state_port(1, 0);
    endtask

    // Babbling gateway until GUARD_COUNT saturates (the extra bench's guard_saturation run)
    // One-word slots from the gateway to interface 1 (port 7, off) and the bridge every three ticks, as dense as the
    // destination rule and the loader credit allow (170 entries at k = 8), so each of the two guardians blocks one
    // word per slot. 65,535 blocked words take about 197,000 cycles. Every read is held to the model's count,
    // saturated at 65,535, between the start and the end of the read.
    task test_guard_saturation();
      cbn_table t;
      int unsigned value;
      longint saturated_at;
      t = new(8);
      for (int i = 0; i + 1 + GUARD <= t.cycle_ticks(); i += 1 + GUARD) begin
        t.add(i, 1, NODE_GW, 1, 0, 7);
        t.add(i, 1, NODE_GW, NODE_BR, 0, 4);
      end
      install_table(t, "guardian saturation");
      partner_babble[0] = 1'b1;
      start_schedule();
      while (!(dispatcher.running)) @(negedge clk_noc);

      // follow both counts up to saturation, then past it
      saturated_at = -1;
      while (counters[1].violations < GUARD_MAX + 600 || counters[NODE_BR].violations < GUARD_MAX + 600) begin
        noc_wait(counters[1].violations < GUARD_MAX - 4000 ? 8000 : 400);
        check_guard_count(1, "while babbling");
        check_guard_count(NODE_BR, "while babbling");
        if (saturated_at < 0 && counters[1].violations >= GUARD_MAX) begin
          saturated_at = noc_cycle;
          $display("BENCH guardian 1 model count reached %0d at NoC cycle %0d", GUARD_MAX, noc_cycle);
        end
      end

      // it stays saturated while the babbling goes on
      for (int r = 0; r < 4; r++) begin
        noc_wait(500);
        for (int o = 1; o <= NODE_BR; o += NODE_BR - 1) begin
          apb_read(apb_guard_count(o), value);
          $display("BENCH guardian %0d count %0d after %0d blocked words", o, value[15:0], counters[o].violations);
          if (value[15:0] != GUARD_MAX || value[18:16] != NODE_GW) begin
            fail($sformatf("guardian %0d count %0d source %0d after %0d blocked words, expected %0d from node %0d", o,
                           value[15:0], value[18:16], counters[o].violations, GUARD_MAX, NODE_GW));
          end
        end
      end
      stop_schedule();
      partner_babble[0] = 1'b0;
      noc_wait(40);

      // exact counts and times after the stop, then a clear
      for (int o = 0; o < NODES; o++) begin
        int expected;
        expected = counters[o].violations > GUARD_MAX ? GUARD_MAX : counters[o].violations;
        apb_read(apb_guard_count(o), value);
        if (value[15:0] != 16'(expected)) begin
          fail($sformatf("guardian %0d count %0d after the stop, expected %0d (%0d blocked words)", o, value[15:0],
                         expected, counters[o].violations));
        end
        if (counters[o].violations > 0) begin
          apb_read(apb_guard_time(o), value);
          if (value != 32'(counters[o].last_violation_time)) begin
            fail($sformatf("guardian %0d time %h, model %h", o, value, 32'(counters[o].last_violation_time)));
          end
        end
      end
      $display("BENCH %0d and %0d words blocked at guardians 1 and %0d", counters[1].violations,
               counters[NODE_BR].violations, NODE_BR);
      if (counters[1].violations < GUARD_MAX + 600) fail("guardian 1 not driven past saturation");
      for (int o = 1; o <= NODE_BR; o += NODE_BR - 1) begin
        apb_write(apb_guard_count(o), 0);
        counters[o].violations = 0;
        apb_read(apb_guard_count(o), value);
        if (value[15:0] != 0) fail($sformatf("guardian %0d count %0d after a clear", o, value[15:0]));
      end
    endtask

    // Read GUARD_COUNT[o] while words are blocked: between the model's saturated counts before and after the read
    task check_guard_count(int o, string when);
      int unsigned value;
      int low;
      int high;
      low = counters[o].violations > GUARD_MAX ? GUARD_MAX : counters[o].violations;
      apb_read(apb_guard_count(o), value);
      high = counters[o].violations > GUARD_MAX ? GUARD_MAX : counters[o].violations;
      if (int'(value[15:0]) < low || int'(value[15:0]) > high || (low > 0 && value[18:16] != NODE_GW)) begin
        fail($sformatf("guardian %0d count %0d source %0d %s, expected %0d to %0d (%0d blocked words)", o, value[15:0],
                       value[18:16], when, low, high, counters[o].violations));
      end
    endtask

    // Time base
    task time_delta(int cycles, output longint unsigned delta);
      longint unsigned first;
      @(negedge clk_noc);
      first = tref_time;
      noc_wait(cycles);
      delta = tref_time - first;
    endtask

    task test_time_base();
      cbn_table t;
      longint unsigned delta;
      longint unsigned time_before;
      int unsigned refused;
      int unsigned rate;
      int unsigned low;
      int unsigned high;
      longint cycle0;
      longint unsigned snap_times[2] = '{64'h5555_5555_5555_0000, 64'hAAAA_AAAA_AAAA_0000};

      // nominal rate, then the largest rate
      time_delta(1000, delta);
      if (delta != 1000) fail($sformatf("nominal time advanced %0d in 1000 cycles", delta));
      tref_apply(TREF_RATE, 64'(1 << 20));
      noc_wait(10);
      time_delta(8192, delta);
      if (delta != 8194) fail($sformatf("time advanced %0d in 8192 cycles at +2^-12", delta));
      tref_apply(TREF_RATE, -64'(1 << 20));
      noc_wait(10);
      time_delta(8192, delta);
      if (delta != 8190) fail($sformatf("time advanced %0d in 8192 cycles at -2^-12", delta));
      apb_read(APB_TREF_RATE, rate);
      if (rate != 32'hFFF0_0000) fail($sformatf("TREF_RATE %h", rate));

      // out-of-range rate refused and counted
      tref_apply(TREF_RATE, 64'((1 << 20) + 1));
      tref_apply(TREF_RATE, -64'((1 << 20) + 1));
      noc_wait(10);
      apb_read(APB_TREF_RATE, rate);
      if (rate != 32'hFFF0_0000) fail($sformatf("TREF_RATE %h after refused rates", rate));
      apb_read(APB_TREF_REFUSED, refused);
      if (refused[15:0] != 2) fail($sformatf("refused rates %0d", refused[15:0]));
      tref_apply(TREF_RATE, 0);

      // snapshots at two times whose upper bits are complements, on every interface and on APB
      foreach (snap_times[i]) begin
        tref_apply(TREF_SET, snap_times[i]);
        noc_wait(10);
        for (int h = 0; h <= HOSTS; h++) snapshot_check(h);
      end

      // set and offset while stopped, with the exact pipeline delay; the time model runs from the set on
      tref_apply(TREF_SET, 64'h0000_0123_4567_0000);
      cycle0 = last_tref_cycle;
      time_model = new(cycle0 + 3, 64'h0000_0123_4567_0000, 0);
      time_model_on = 1'b1;
      noc_wait(10);
      if (time_log[cycle0 + 8] != 64'h0000_0123_4567_0000) fail($sformatf("set shows %h in cycle n+8", time_log[cycle0 + 8]));
      if (time_log[cycle0 + 7] == 64'h0000_0123_4567_0000) fail("set shown before cycle n+8");
      if (time_log[cycle0 + 9] != 64'h0000_0123_4567_0001) fail("time does not count on after a set");
      tref_apply(TREF_OFFSET, 64'(1000) << 32);
      cycle0 = last_tref_cycle;
      noc_wait(10);
      if (time_log[cycle0 + 8] - time_log[cycle0 + 7] != 1001) fail($sformatf("offset of 1000 ticks stepped %0d",
                                                                            time_log[cycle0 + 8] - time_log[cycle0 + 7]));

      // snapshots
      time_before = tref_time;
      apb_write(APB_TIME_SNAP, 1);
      apb_read(APB_TIME_LO, low);
      apb_read(APB_TIME_HI, high);
      if ({high, low} < time_before || {high, low} > tref_time) fail($sformatf("APB snapshot %h outside %h..%h", {high, low}, time_before, tref_time));
      time_before = tref_time;
      ahb_write(2, HOST_TIME_SNAP, 1);
      ahb_read(2, HOST_TIME_LO, low);
      ahb_read(2, HOST_TIME_HI, high);
      if ({high, low} < time_before || {high, low} > tref_time) fail($sformatf("host snapshot %h outside %h..%h", {high, low}, time_before, tref_time));

      // steps refused while the schedule runs, a sub-tick offset accepted
      t = new(8);
      t.add(0, 8, NODE_GW, NODE_BR, 1, 1);
      install_table(t, "time base");
      start_schedule();
      while (!(dispatcher.running)) @(negedge clk_noc);
      time_before = tref_time;
      cycle0 = noc_cycle;
      tref_apply(TREF_OFFSET, 64'(1) << 32);
      tref_apply(TREF_SET, 64'h10);
      tref_apply(TREF_OFFSET, -64'(1) << 32);
      tref_apply(TREF_OFFSET, 64'h8000_0000);
      noc_wait(20);
      if (tref_time - time_before != noc_cycle - cycle0) fail($sformatf("time moved %0d in 24 cycles with steps refused", tref_time - time_before));
      apb_read(APB_TREF_REFUSED, refused);
      if (refused[31:16] != 3 || time_model.refused_steps != 3) begin
        fail($sformatf("refused steps %0d, model %0d", refused[31:16], time_model.refused_steps));
      end
      wait_cluster_cycles(2);
      apb_write(APB_TREF_REFUSED, 0);
      time_model.clear_counters();
      apb_read(APB_TREF_REFUSED, refused);
      if (refused != 0) fail("TREF_REFUSED not cleared");

      // the half tick may still be spreading when the schedule stops, which the model leaves open
      time_model_on = 1'b0;
      stop_schedule();
      test_offset_spreading();
    endtask

    // Take a time snapshot on one host, or on APB for HOSTS, and hold it to the pins around it
    task snapshot_check(int h);
      longint unsigned earliest;
      longint unsigned snapshot;
      earliest = tref_time;
      if (h == HOSTS) apb_snapshot(snapshot);
      else host_snapshot(h, snapshot);
      if (snapshot < earliest || snapshot > tref_time) begin
        fail($sformatf("%s snapshot %h outside %h..%h", h == HOSTS ? "APB" : $sformatf("host %0d", h), snapshot,
                       earliest, tref_time));
      end
    endtask

    task host_snapshot(int h, output longint unsigned snapshot);
      int unsigned low;
      int unsigned high;
      ahb_write(h, HOST_TIME_SNAP, 1);
      ahb_read(h, HOST_TIME_LO, low);
      ahb_read(h, HOST_TIME_HI, high);
      snapshot = {high, low};
    endtask

    task apb_snapshot(output longint unsigned snapshot);
      int unsigned low;
      int unsigned high;
      apb_write(APB_TIME_SNAP, 1);
      apb_read(APB_TIME_LO, low);
      apb_read(APB_TIME_HI, high);
      snapshot = {high, low};
    endtask

    // Four offsets of 0.75 tick inside a 30-word slot: the first is spread over the cycles that follow and
    // the other three are refused, so one idle cycle stays between the slots at 0 and 32
    task test_offset_spreading();
      cbn_table t;
      int unsigned refused;
      int unsigned status;
      configure_port(0, 0, DIR_RX, TYPE_STATE, 0, 0, 30);
      configure_port(0, 1, DIR_RX, TYPE_STATE, 0, 40, 30);
      wait_port_active(0, 1);
      tref_apply(TREF_SET, 64'h4000);
      time_model = new(last_tref_cycle + 3, 64'h4000, 0);
      time_model_on = 1'b1;
      apb_write(APB_TREF_REFUSED, 0);
      t = new(6);
      t.add(0, 30, NODE_GW, 0, 1, 0);
      t.add(0, 30, NODE_GW, NODE_BR, 1, 1);
      t.add(32, 30, NODE_BR, 0, 2, 1);
      t.add(32, 30, NODE_GW, NODE_BR, 3, 2);
      install_table(t, "offset spreading");
      start_schedule();
      while (!(dispatcher.running)) @(negedge clk_noc);
      wait_cluster_cycles(1);
      wait_position(6, 2, 2);
      $display("BENCH four offsets of 0.75 tick from NoC cycle %0d", noc_cycle);
      repeat (4) tref_apply(TREF_OFFSET, 64'hC000_0000);
      noc_wait(12);
      apb_read(APB_TREF_REFUSED, refused);
      $display("BENCH TREF_REFUSED %h after the four offsets, model %0d", refused, time_model.refused_steps);
      if (refused[31:16] != 16'(time_model.refused_steps) || time_model.refused_steps != 3) begin
        fail($sformatf("refused offsets %0d, model %0d, expected 3", refused[31:16], time_model.refused_steps));
      end
      apb_read(APB_TREF_STATUS, status);
      if (status[TREF_STATUS_OFFSET_BUSY] != 1'b1) fail($sformatf("OFFSET_BUSY low while an offset is spread, TREF_STATUS %h", status));
      while (time_model_on && time_model.remaining != 0) @(negedge clk_noc);
      $display("BENCH offset spread out by NoC cycle %0d", noc_cycle);
      noc_wait(16);
      apb_read(APB_TREF_STATUS, status);
      if (status[TREF_STATUS_OFFSET_BUSY] != 1'b0) fail($sformatf("OFFSET_BUSY high after the offset was spread, TREF_STATUS %h", status));

      // a rate of 2^-13 leaves half the room for a negative offset
      tref_apply(TREF_RATE, 64'(1 << 19));
      noc_wait(10);
      tref_apply(TREF_OFFSET, -64'h4000_0000);
      noc_wait(10);
      tref_apply(TREF_OFFSET, 64'h100);
      while (time_model_on && time_model.remaining != 0) @(negedge clk_noc);
      noc_wait(16);
      tref_apply(TREF_OFFSET, 64'h100);
      noc_wait(16);
      apb_read(APB_TREF_REFUSED, refused);
      if (refused[31:16] != 16'(time_model.refused_steps) || time_model.refused_steps != 4) begin
        fail($sformatf("refused offsets %0d, model %0d, expected 4", refused[31:16], time_model.refused_steps));
      end
      tref_apply(TREF_RATE, 0);
      wait_cluster_cycles(2);
      stop_schedule();
      time_model_on = 1'b0;
    endtask

    // Resets of one domain

    // Port registers of one interface during a NoC reset: COUNT refused, the others read their reset values
    task noc_down_accesses(int h);
      int unsigned value;
      bit error;
      for (int p = 0; p < PORTS; p += 3) begin
        ahb_access(h, 1'b0, host_port(p, PORT_COUNT), 0, value, error);
        if (!error) fail($sformatf("host %0d port %0d COUNT read accepted during NoC reset", h, p));
        ahb_access(h, 1'b1, host_port(p, PORT_COUNT), 0, value, error);
        if (!error) fail($sformatf("host %0d port %0d COUNT write accepted during NoC reset", h, p));
        ahb_read(h, host_port(p, PORT_STATE), value);
        if (value != 0) fail($sformatf("host %0d port %0d STATE %h during NoC reset", h, p, value));
        ahb_read(h, host_port(p, PORT_NBW), value);
        if (value[15:0] != 1) fail($sformatf("host %0d port %0d NBW %h during NoC reset", h, p, value));
        ahb_read(h, host_port(p, PORT_RING), value);
        if (value[15:0] != 0) fail($sformatf("host %0d port %0d RING %h during NoC reset", h, p, value));
      end
    endtask

    // Pulse presetn, then set up one APB read in the given pclk cycle after the rise. The rise comes at a falling
    // pclk edge, or with late set 0.1 ns after a rising edge, which the synchronizer takes as it takes a rise just
    // before that edge when its first stage resolves late. Cycles are counted from that rising edge.
    task apb_reset_access(int cycle, bit refused, bit late = 1'b0);
      int unsigned value;
      bit error;
      int waits;
      string rise;
      @(negedge pclk);
      presetn = 1'b0;
      repeat (6) @(negedge pclk);
      if (late) begin
        @(posedge pclk);
        #0.1;
      end
      presetn = 1'b1;
      repeat (cycle - 1) @(negedge pclk);
      apb_access(1'b0, APB_STATUS, 0, value, error, waits);
      rise = late ? "late " : "";
      $display("BENCH APB read set up in pclk cycle %0d after a %spresetn rise: pslverr %b", cycle, rise, error);
      if (error != refused) fail($sformatf("APB read set up in pclk cycle %0d after a %spresetn rise: pslverr %b",
                                           cycle, rise, error));
    endtask

    // Access APB and a host in the first cycle after a release; both must finish without a stall
    task first_cycle_accesses(string name, bit apb_refused, bit host_refused, int unsigned host_address,
                                        bit host_write);
      int unsigned value;
      bit apb_error;
      bit host_error;
      int waits;
      fork
        apb_access(1'b0, APB_STATUS, 0, value, apb_error, waits);
        ahb_access(0, host_write, host_address, 1, value, host_error);
      join
      $display("BENCH first accesses after %s release: pslverr %b, hresp %b", name, apb_error, host_error);
      if (apb_error != apb_refused) fail($sformatf("APB access after %s release: pslverr %b", name, apb_error));
      if (host_error != host_refused) fail($sformatf("host access after %s release: hresp %b", name, host_error));
    endtask

    task setup_reset_ports(int version);
      ifaces[0].ports[0].base = 0;
      ifaces[0].ports[0].length = 16;
      write_tx_buffer(0, 0, 1, version);
      ifaces[3].ports[0].base = 0;
      ifaces[3].ports[0].length = 10;
      write_tx_buffer(3, 0, 1, version);
      ifaces[1].ports[1].base = 100;
      ifaces[1].ports[1].length = 12;
      write_tx_buffer(1, 1, 1, version);
      if (dispatcher.running) wait_position(8, 130, 150);
      configure_port(0, 0, DIR_TX, TYPE_STATE, 0, 0, 16);
      configure_port(1, 0, DIR_RX, TYPE_STATE, 0, 0, 16);
      configure_port(1, 2, DIR_RX, TYPE_STATE, 0, 40, 16);
      configure_port(2, 0, DIR_RX, TYPE_STATE, 0, 0, 16);
      configure_port(3, 0, DIR_TX, TYPE_STATE, 0, 0, 10);
      configure_port(1, 1, DIR_TX, TYPE_STATE, 0, 100, 12);
      configure_port(2, 3, DIR_TX, TYPE_EVENT, 1, 200, 4);
      wait_port_active(1, 1);
      wait_port_active(0, 0);
      wait_port_active(3, 0);

      // flip the send buffers in where no slot of these ports is near
      if (dispatcher.running) wait_position(8, 130, 150);
      request_flip(0, 0);
      request_flip(3, 0);
      request_flip(1, 1);
      wait_flip_done(0, 0);
      wait_flip_done(3, 0);
      wait_flip_done(1, 1);
    endtask

    task read_region(int h, int base, int words, output int unsigned region[$]);
      int unsigned value;
      region.delete();
      for (int w = 0; w < words; w++) begin
        ahb_read(h, host_rx(base + w), value);
        region.push_back(value);
      end
    endtask

    task test_resets();
      cbn_table t;
      bit accepted;
      int unsigned words[$];
      int unsigned timestamp;
      int unsigned value;
      int unsigned kept_1[$];
      int unsigned kept_2[$];
      int unsigned now[$];
      int unsigned stale_ring;
      int unsigned first;
      int unsigned second;
      bit error;
      int waits;

      t = new(8);
      t.add(0, 16, 0, 1, 0, 0);
      t.add(40, 10, 3, NODE_BR, 0, 1);
      t.add(80, 12, 1, NODE_GW, 1, 2);
      t.add(100, 16, NODE_GW, 1, 1, 2);
      t.add(100, 16, NODE_GW, 2, 1, 0);
      setup_reset_ports(0);
      check_noc_resets("after power-up");
      install_table(t, "resets");
      start_schedule();
      while (!dispatcher.running) @(negedge clk_noc);
      wait_cluster_cycles(2);
      readers_stop = 1'b0;
      fork
        nbw_reader(1, 0, 0);
      join_none

      // APB reset alone in mid-traffic: the schedule runs on and the model keeps checking
      $display("BENCH presetn alone at NoC cycle %0d", noc_cycle);
      wait_position(8, 120, 130);
      presetn = 1'b0;
      repeat (4) @(negedge pclk);
      if (apb_pready !== 1'b1 || apb_pslverr !== 1'b1 || apb_prdata !== '0) begin
        fail($sformatf("APB in its own reset: pready %b pslverr %b prdata %h", apb_pready, apb_pslverr, apb_prdata));
      end
      fork
        begin
          int unsigned unused;
          bit error;
          int waits;
          apb_access(1'b0, APB_STATUS, 0, unused, error, waits);
          if (!error) fail("APB access accepted during its own reset");
        end
      join
      repeat (8) @(negedge pclk);
      presetn = 1'b1;
      first_cycle_accesses("presetn", 1'b1, 1'b0, HOST_INFO, 1'b0);

      // setup phases in the second and third pclk cycles after the rise are refused, the fourth is served
      apb_reset_access(2, 1'b1);
      apb_reset_access(3, 1'b1);
      apb_reset_access(4, 1'b0);

      // a rise taken one edge late moves the first served cycle to the fifth
      apb_reset_access(3, 1'b1, 1'b1);
      apb_reset_access(4, 1'b1, 1'b1);
      apb_reset_access(5, 1'b0, 1'b1);
      wait_cluster_cycles(2);
      apb_read(APB_STATUS, value);
      if (!value[STATUS_RUNNING]) fail("schedule stopped by the APB reset");

      // host reset alone, in mid-slot from interface 0: nothing torn is accepted afterwards
      // Interface 1 raises its interrupt for the messages of port 0 first, so that the reset moves irq.
      readers_stop = 1'b1;
      ahb_write(1, HOST_IRQ_MASK, 32'h1);
      ahb_write(1, HOST_CTRL, 32'h1);
      noc_wait(300);
      if (irq[1] !== 1'b1) fail("interface 1 irq low after messages on port 0 with RX[0] unmasked");
      $display("BENCH host_rst_n alone at NoC cycle %0d", noc_cycle);
      for (int s = 0; s < HOSTS; s++) strict_sources[s] = 1'b0;
      wait_position(8, 10, 10);
      host_rst_n = 1'b0;
      noc_resets = 0;
      foreach (host_errors[h]) host_errors[h] = 0;
      for (int h = 0; h < HOSTS; h++) begin
        ifaces[h] = new(h, PORTS);
        ifaces[h].host_ready = 1'b0;
      end
      repeat (16) @(negedge clk_host);
      host_rst_n = 1'b1;

      // a write in the first cycle after release meets the slave in reset and is ignored with OKAY
      begin
        int unsigned unused;
        int unsigned mask;
        ahb_access(0, 1'b1, HOST_IRQ_MASK, 32'h1, unused, error);
        if (error) fail("host write in the first cycle after host reset got ERROR");
        ahb_read(0, HOST_IRQ_MASK, mask);
        if (mask != 0) fail($sformatf("host write in the first cycle after host reset took effect, IRQ_MASK %h", mask));
      end
      ahb_read(1, host_port(0, PORT_NBW), value);
      if (value[15:0] != 1) fail($sformatf("NBW %0d after host reset", value[15:0]));
      nbw_read(1, 0, accepted, words, timestamp);
      if (accepted) fail("NBW read accepted after host reset before a new message");
      for (int h = 0; h < HOSTS; h++) ifaces[h].host_ready = 1'b1;
      setup_reset_ports(1);
      wait_cluster_cycles(1);
      for (int s = 0; s < HOSTS; s++) strict_sources[s] = 1'b1;
      wait_cluster_cycles(2);
      nbw_read_retry(1, 0, 4, accepted, words, timestamp);
      if (!accepted) fail("no message accepted after host reset");
      else if (words[0] != host_word(0, 0, 1, 0)) fail($sformatf("message after host reset starts %h", words[0]));

      // NoC reset alone in the write of a message to interface 1: the other ports keep theirs
      wait_position(8, 125, 130);
      fork
        nbw_read(1, 2, accepted, words, timestamp);
        read_region(2, 0, 17, kept_2);
      join
      if (!accepted) fail("interface 1 port 2 not readable before the NoC reset");
      kept_1 = words;
      kept_1.push_back(timestamp);
      ahb_read(2, host_port(3, PORT_RING), stale_ring);
      wait_position(8, 14, 14);
      $display("BENCH noc_rst_n alone at NoC cycle %0d", noc_cycle);
      noc_rst_n = 1'b0;
      noc_held = 1'b1;
      noc_assert_cycle = noc_cycle;
      model_noc_reset();
      fork
        begin
          apb_access(1'b0, APB_STATUS, 0, value, error, waits);
          if (!error) fail("APB access accepted during NoC reset");
        end
        begin
          ahb_access(3, 1'b1, HOST_TIME_SNAP, 1, value, error);
          if (!error) fail("time snapshot accepted during NoC reset");
        end
      join
      read_region(1, 40, 17, now);
      if (now != kept_1) fail("interface 1 port 2 message changed across the NoC reset");
      read_region(2, 0, 17, now);
      if (now != kept_2) fail("interface 2 port 0 message changed across the NoC reset");
      ahb_read(1, host_port(0, PORT_NBW), value);
      if (value[15:0] != 1) fail($sformatf("NBW %0d during NoC reset", value[15:0]));
      if (value[19:16] != 4'(noc_resets)) begin
        fail($sformatf("NOC_RESETS %0d during NoC reset, before the release", value[19:16]));
      end
      ahb_read(1, HOST_CTRL, value);
      if (value[8]) fail("NOC_UP reads 1 during NoC reset");
      fork
        noc_down_accesses(0);
        noc_down_accesses(1);
        noc_down_accesses(2);
        noc_down_accesses(3);
      join
      noc_wait(20);
      @(negedge pclk);
      noc_rst_n = 1'b1;
      noc_held = 1'b0;
      noc_release_cycle = noc_cycle;
      noc_resets++;
      first_cycle_accesses("noc_rst_n", 1'b1, 1'b1, HOST_TIME_SNAP, 1'b1);
      noc_wait(20);
      ahb_read(1, host_port(0, PORT_NBW), value);
      if (value[15:0] != 1) fail($sformatf("NBW %0d after NoC reset", value[15:0]));
      apb_read(APB_STATUS, value);
      if (value[STATUS_RUNNING]) fail("schedule runs after NoC reset");
      check_noc_resets("after the first NoC reset");

      // a ring command that carries the count from before the reset is refused
      ahb_access(2, 1'b1, host_port(3, PORT_RING_CMD), 32'h1 | (stale_ring & 32'h000F_0000), value, error);
      if (!error) fail("RING_CMD with the NOC_RESETS of before the NoC reset accepted");
      ring_command(2, 3, error);
      if (error) fail("RING_CMD with the current NOC_RESETS refused");
      else ifaces[2].ports[3].write_pointer++;
      check_ring_pointers(2, 3);

      // an NBW read spanning a NoC reset and one new message is refused although the counts match
      flip_message(0, 0, 2);
      single_message();
      ahb_read(1, host_port(0, PORT_NBW), first);
      read_region(1, 0, 17, now);
      pulse_noc_reset();
      flip_message(0, 0, 3);
      single_message();
      ahb_read(1, host_port(0, PORT_NBW), second);
      $display("BENCH NBW %h before and %h after a NoC reset", first, second);
      if (first[15:0] != 2 || second[15:0] != 2) begin
        fail($sformatf("NBW %h and %h, expected count 2 twice", first, second));
      end
      if (first[19:16] != 4'(noc_resets - 1) || second[19:16] != 4'(noc_resets)) begin
        fail($sformatf("NBW %h and %h, expected NOC_RESETS %0d and %0d", first, second, noc_resets - 1, noc_resets));
      end
      if (first[19:0] == second[19:0]) fail("NBW read across a NoC reset would be accepted");

      // enter NoC resets at each of the five phases of clk_noc against clk_host
      for (int phase = 0; phase < 5; phase++) begin
        ahb_write(1, HOST_IRQ_STATUS, 32'h1000_0000);
        do @(negedge clk_noc); while (noc_cycle % 5 != phase);
        pulse_noc_reset();
        ahb_read(1, HOST_IRQ_STATUS, value);
        if (!value[28]) fail($sformatf("NOC_RESET not set by a NoC reset at phase %0d, IRQ_STATUS %h", phase, value));
        check_noc_resets($sformatf("after a NoC reset at phase %0d", phase));
      end
      noc_wait(300);
      test_no_message_after_reset();
      test_noc_up_edge();

      // every reset pin fell in mid-cycle while some output of its domain was away from its reset value
      $display("BENCH reset pins fallen in mid-cycle: NoC %0d, host %0d, APB %0d, outputs moved into reset %0d %0d %0d",
               noc_watch.mid_cycle_falls, host_watch.mid_cycle_falls, apb_watch.mid_cycle_falls,
               noc_watch.reset_changes, host_watch.reset_changes, apb_watch.reset_changes);
      if (noc_watch.mid_cycle_falls < 4 || host_watch.mid_cycle_falls < 1 || apb_watch.mid_cycle_falls < 1) begin
        fail("too few reset pins fallen in mid-cycle");
      end
      if (noc_watch.reset_changes == 0 || host_watch.reset_changes == 0 || apb_watch.reset_changes == 0) begin
        fail("no output moved into reset after a mid-cycle fall of its reset pin");
      end
      test_host_reset_in_slot(TYPE_EVENT);
      test_host_reset_in_slot(TYPE_STATE);
    endtask

    // Gateway output cycles, kept while capture_on is set
    bit capture_on;
    longint capture_cycle[$];
    bit capture_first[$];
    bit capture_valid[$];
    int unsigned capture_data[$];

    task capture_gateway();
      while (capture_on) begin
        @(negedge clk_noc);
        capture_cycle.push_back(noc_cycle);
        capture_first.push_back(out_first[0] === 1'b1);
        capture_valid.push_back(out_valid[0] === 1'b1);
        capture_data.push_back(out_data[0]);
      end
    endtask

    // Describe the window of a slot from interface 0 port 0 that opens at a captured cycle. Every valid word must
    // be word i of one message at window offset i. Returns the version of that message, 0 for an idle window, or -1
    // for a window that mixes messages or carries a foreign word.
    function int judge_window(int first_index, int length, output int words, output string text);
      int version;
      int runs;
      int run_version;
      int run_start;
      version = 0;
      words = 0;
      runs = 0;
      run_version = -1;
      text = "";
      for (int i = 0; i < length && first_index + i < capture_cycle.size(); i++) begin
        int unsigned data;
        if (!capture_valid[first_index + i]) continue;
        data = capture_data[first_index + i];
        words++;
        if (data[31:20] != 12'hA00 || data[11:0] != 12'(i)) begin
          text = {text, $sformatf(" foreign word %h at offset %0d", data, i)};
          version = -1;
          continue;
        end
        if (int'(data[19:12]) != run_version) begin
          if (run_version >= 0) text = {text, $sformatf(" words %0d to %0d of version %0d,", run_start, i - 1, run_version)};
          run_version = int'(data[19:12]);
          run_start = i;
          runs++;
        end
        if (version == 0) version = run_version;
        else if (version != run_version) version = -1;
      end
      if (run_version >= 0) text = {text, $sformatf(" words %0d to %0d of version %0d", run_start, length - 1, run_version)};
      if (runs > 1) version = -1;
      text = $sformatf("%0d valid words:%s", words, text);
      return version;
    endfunction

    // A slot decided before a host reset, with the host writing a new message into the same words after the release
    // The slot may send its message whole or be cut short, and a refused write is allowed, but no window may carry
    // words of two messages. The next slot after the port is enabled again must send the new message whole.
    task test_host_reset_in_slot(bit kind);
      cbn_table t;
      int length;
      int first_word;
      int old_version;
      int new_version;
      int unsigned value;
      int unsigned new_words[$];
      int refused[$];
      bit error;
      longint window_start;
      int window_index;
      int version;
      int words;
      string text;
      string name;
      bit whole;

      name = kind == TYPE_EVENT ? "send event port" : "send state port";
      length = kind == TYPE_EVENT ? 400 : 250;
      first_word = kind == TYPE_EVENT ? 0 : length;
      old_version = kind == TYPE_EVENT ? 8'h31 : 8'h41;
      new_version = old_version + 1;
      t = new(9);
      t.add(0, length, 0, NODE_GW, 0, 3);

      // message A in the port, then the schedule
      disable_port(0, 0);
      ifaces[0].ports[0].base = 0;
      ifaces[0].ports[0].length = length;
      if (kind == TYPE_EVENT) begin
        configure_port(0, 0, DIR_TX, TYPE_EVENT, 0, 0, length);
        write_tx_ring(0, 0, old_version);
      end else begin
        write_tx_buffer(0, 0, 1, old_version);
        configure_port(0, 0, DIR_TX, TYPE_STATE, 0, 0, length);
        flip_in(0, 0);
      end
      install_table(t, {name, " slot to the gateway"});
      strict_sources[0] = 1'b0;
      capture_cycle.delete();
      capture_first.delete();
      capture_valid.delete();
      capture_data.delete();
      capture_on = 1'b1;
      fork
        capture_gateway();
      join_none
      start_schedule();

      // host reset 1 ns into the second word of the slot
      do @(negedge clk_noc); while (!(out_first[0] === 1'b1 && out_valid[0] === 1'b1));
      window_start = noc_cycle;
      @(posedge clk_noc);
      #1;
      $display("BENCH host_rst_n in the slot of a %s at NoC cycle %0d", name, noc_cycle);
      host_rst_n = 1'b0;
      noc_resets = 0;
      foreach (host_errors[h]) host_errors[h] = 0;
      for (int h = 0; h < HOSTS; h++) begin
        ifaces[h] = new(h, PORTS);
        ifaces[h].host_ready = 1'b0;
      end
      #110;
      host_rst_n = 1'b1;
      repeat (3) @(negedge clk_host);
      for (int h = 0; h < HOSTS; h++) ifaces[h].host_ready = 1'b1;

      // message B into the same words, last word first
      if (kind == TYPE_EVENT) begin
        ahb_read(0, host_port(0, PORT_RING), value);
        if (value != 0) fail($sformatf("RING %h after the host reset", value));
      end else begin
        ahb_read(0, host_port(0, PORT_STATE), value);
        if (value != 0) fail($sformatf("STATE %h after the host reset", value));
      end
      for (int w = 0; w < length; w++) new_words.push_back(host_word(0, 0, new_version, w));
      for (int w = length - 1; w >= 0; w--) begin
        ahb_access(0, 1'b1, host_tx(first_word + w), new_words[w], value, error);
        if (error) refused.push_front(w);
      end

      // the slot's window: message A whole, cut short or idle
      while (noc_cycle < window_start + length + 20) @(negedge clk_noc);
      window_index = -1;
      foreach (capture_cycle[i]) if (capture_cycle[i] == window_start) window_index = i;
      version = judge_window(window_index, length, words, text);
      $display("BENCH %s slot across a host reset: %s; %0d writes of the next message refused", name, text,
               refused.size());
      if (version != 0 && version != old_version) begin
        fail($sformatf("%s slot across a host reset mixed two messages: %s", name, text));
      end

      // the refused words now, then the port on again with message B
      foreach (refused[i]) ahb_write(0, host_tx(first_word + refused[i]), new_words[refused[i]]);
      ifaces[0].ports[0].base = 0;
      ifaces[0].ports[0].length = length;
      if (kind == TYPE_EVENT) begin
        configure_port(0, 0, DIR_TX, TYPE_EVENT, 0, 0, length);
        wait_port_active(0, 0);
        ring_command(0, 0, error);
        if (error) fail("commit of the next message refused");
        ifaces[0].ports[0].ring[0] = new_words;
        ifaces[0].ports[0].write_pointer++;
      end else begin
        configure_port(0, 0, DIR_TX, TYPE_STATE, 0, 0, length);
        ifaces[0].ports[0].tx_buffer[1] = new_words;
        flip_in(0, 0);
      end
      window_index = capture_cycle.size();
      wait_cluster_cycles(2);
      stop_schedule();
      capture_on = 1'b0;

      // every later window carries one message, and one carries message B whole
      whole = 1'b0;
      for (int i = window_index; i < capture_cycle.size(); i++) begin
        if (!capture_first[i]) continue;
        version = judge_window(i, length, words, text);
        if (version < 0 || (version != 0 && version != new_version)) begin
          fail($sformatf("%s slot after the host reset: %s", name, text));
        end
        if (version == new_version && words == length) whole = 1'b1;
      end
      if (!whole) fail($sformatf("%s sent no whole message after it was enabled again", name));
      strict_sources[0] = 1'b1;
      disable_port(0, 0);
    endtask

    // NOC_RESETS in the clk_host cycles around the rise of NOC_UP
    // Each NoC reset below is released at the same phase of both clocks (4 clk_host cycles are 5 clk_noc cycles
    // at the 8 ns period), so NOC_UP rises in the same cycle after each release. One access follows each release,
    // on all four hosts at once, decoded in a chosen clk_host cycle after it. CTRL reads find the rise cycle, the
    // first whose read shows NOC_UP at 1. NOC_RESETS holds the old count before the rise cycle and the new one from
    // it on. A RING_CMD judged in the rise cycle is refused with either count.
    task test_noc_up_edge();
      int up_at[HOSTS];
      int first_up;
      int last_up;
      string line;
      for (int h = 0; h < HOSTS; h++) begin
        ifaces[h].ports[EDGE_PORT].base = 300;
        configure_port(h, EDGE_PORT, DIR_TX, TYPE_EVENT, 2, 300, 2);
      end
      for (int h = 0; h < HOSTS; h++) wait_port_active(h, EDGE_PORT);

      // the rise: CTRL read in cycle d after the release, until every host has read NOC_UP twice
      foreach (up_at[h]) up_at[h] = -1;
      for (int d = 0; d <= 12; d++) begin
        bit all_up;
        noc_edge_access(EDGE_CTRL, d);
        all_up = 1'b1;
        line = "";
        for (int h = 0; h < HOSTS; h++) begin
          bit up;
          up = edge_value[h][8];
          line = {line, $sformatf(" %b", up)};
          if (edge_error[h]) fail($sformatf("host %0d CTRL read %0d cycles after a NoC release refused", h, d));
          if (up && up_at[h] < 0) up_at[h] = d;
          if (!up && up_at[h] >= 0) fail($sformatf("host %0d NOC_UP 0 in cycle %0d after a NoC release, 1 in %0d", h, d,
                                                   up_at[h]));
          if (up_at[h] < 0 || d == up_at[h]) all_up = 1'b0;
        end
        $display("BENCH NOC_UP in cycle %0d after a NoC release:%s", d, line);
        if (all_up) break;
      end
      first_up = 100;
      last_up = -1;
      foreach (up_at[h]) begin
        if (up_at[h] < 0) fail($sformatf("host %0d NOC_UP still 0 12 cycles after a NoC release", h));
        if (up_at[h] < first_up) first_up = up_at[h];
        if (up_at[h] > last_up) last_up = up_at[h];
      end
      if (last_up < 0) return;

      // RING read decoded in cycle d, which is also the cycle whose count it returns
      for (int d = (first_up > 0 ? first_up - 1 : 0); d <= last_up + 2; d++) begin
        noc_edge_access(EDGE_RING, d);
        check_edge_count("RING", d, d, up_at, first_up);
      end

      // NBW read decoded in cycle d, whose count is taken two cycles later
      for (int d = (first_up > 1 ? first_up - 3 : -1); d <= last_up; d++) begin
        noc_edge_access(EDGE_NBW, d);
        check_edge_count("NBW", d, d + 2, up_at, first_up);
      end

      // RING_CMD with the new count, then with the count of before the reset, judged in cycle d + 1
      for (int d = (first_up > 1 ? first_up - 2 : 0); d <= last_up + 1; d++) begin
        noc_edge_access(EDGE_CMD_NEW, d);
        line = "";
        for (int h = 0; h < HOSTS; h++) begin
          line = {line, $sformatf(" %b", edge_error[h])};
          if (d + 1 < up_at[h] && !edge_error[h]) begin
            fail($sformatf("host %0d RING_CMD judged in cycle %0d after a NoC release accepted, NOC_UP rises in %0d", h,
                           d + 1, up_at[h]));
          end
          if (d + 1 == up_at[h] && !edge_error[h]) begin
            fail($sformatf("host %0d RING_CMD with the new NOC_RESETS %0d judged in the rise cycle %0d of NOC_UP accepted",
                           h, noc_resets & 15, d + 1));
          end
          if (d + 1 > up_at[h] && edge_error[h]) begin
            fail($sformatf("host %0d RING_CMD with the new NOC_RESETS %0d judged in cycle %0d refused, NOC_UP rose in %0d",
                           h, noc_resets & 15, d + 1, up_at[h]));
          end
        end
        $display("BENCH RING_CMD with the new NOC_RESETS judged in cycle %0d after a NoC release, refused:%s", d + 1,
                 line);
      end
      for (int d = (first_up > 1 ? first_up - 2 : 0); d <= last_up + 1; d++) begin
        noc_edge_access(EDGE_CMD_OLD, d);
        line = "";
        for (int h = 0; h < HOSTS; h++) begin
          line = {line, $sformatf(" %b", edge_error[h])};
          if (d + 1 == up_at[h] && !edge_error[h]) begin
            fail($sformatf("host %0d RING_CMD with the old NOC_RESETS %0d judged in the rise cycle %0d of NOC_UP accepted",
                           h, (noc_resets - 1) & 15, d + 1));
          end else if (!edge_error[h]) begin
            fail($sformatf("host %0d RING_CMD with the old NOC_RESETS %0d judged in cycle %0d accepted, NOC_UP rises in %0d",
                           h, (noc_resets - 1) & 15, d + 1, up_at[h]));
          end
        end
        $display("BENCH RING_CMD with the old NOC_RESETS judged in cycle %0d after a NoC release, refused:%s", d + 1,
                 line);
      end

      // a last reset clears the rings that took a command, and the ports go off again
      pulse_noc_reset();
      check_noc_resets("after the NOC_UP edge accesses");
      for (int h = 0; h < HOSTS; h++) disable_port(h, EDGE_PORT);
    endtask

    // Compare the NOC_RESETS of the last edge reads with the count expected in the cycle that the read takes
    function void check_edge_count(string name, int d, int taken, int up_at[HOSTS], int first_up);
      string line;
      line = "";
      for (int h = 0; h < HOSTS; h++) begin
        int count;
        int expected;
        count = int'(edge_value[h][19:16]);
        expected = taken < up_at[h] ? (noc_resets - 1) & 15 : noc_resets & 15;
        line = {line, $sformatf(" %0d", count)};
        if (edge_error[h]) fail($sformatf("host %0d %s read %0d cycles after a NoC release refused", h, name, d));
        if (count != expected) begin
          fail($sformatf("host %0d NOC_RESETS %0d in %s taken in cycle %0d after a NoC release, NOC_UP rises in %0d: expected %0d",
                         h, count, name, taken, up_at[h], expected));
        end
      end
      $display("BENCH NOC_RESETS in %s taken in cycle %0d after NoC release %0d (NOC_UP from cycle %0d):%s", name, taken,
               noc_resets, first_up, line);
    endfunction

    // Pulse the NoC reset, release it at a fixed phase of both clocks and make one access on every host, decoded in
    // clk_host cycle d after the release (cycle 0 begins 15 ns after the rise of noc_rst_n)
    // The release and the access start from the same clk_host edge, so that d = -1 puts the address phase in the
    // cycle of the rise. The bench count goes up before both, because a RING_CMD reads it as its data.
    task noc_edge_access(int kind, int d);
      noc_wait(30);
      noc_rst_n = 1'b0;
      noc_held = 1'b1;
      noc_assert_cycle = noc_cycle;
      model_noc_reset();
      noc_wait(20);
      do @(negedge clk_host); while (host_cycle % 4 != 2);
      noc_resets++;
      fork
        begin
          @(negedge clk_host);
          noc_rst_n = 1'b1;
          noc_held = 1'b0;
          noc_release_cycle = noc_cycle;
        end
        begin
          repeat (d + 1) @(negedge clk_host);
          fork
            edge_access(0, kind);
            edge_access(1, kind);
            edge_access(2, kind);
            edge_access(3, kind);
          join
        end
      join
    endtask

    task edge_access(int h, int kind);
      int unsigned value;
      bit error;
      case (kind)
        EDGE_CTRL: ahb_access(h, 1'b0, HOST_CTRL, 0, value, error);
        EDGE_RING: ahb_access(h, 1'b0, host_port(EDGE_PORT, PORT_RING), 0, value, error);
        EDGE_NBW: ahb_access(h, 1'b0, host_port(EDGE_PORT, PORT_NBW), 0, value, error);
        EDGE_CMD_NEW: ahb_access(h, 1'b1, host_port(EDGE_PORT, PORT_RING_CMD), {12'd0, 4'(noc_resets), 16'd1}, value,
                                 error);
        default: ahb_access(h, 1'b1, host_port(EDGE_PORT, PORT_RING_CMD), {12'd0, 4'(noc_resets - 1), 16'd1}, value,
                            error);
      endcase
      edge_value[h] = value;
      edge_error[h] = error;
    endtask

    // A NoC reset between a sent message and a half-written one leaves nothing to send until the next flip
    task test_no_message_after_reset();
      cbn_table t;
      int messages_before;
      int unsigned value;
      bit accepted;
      int unsigned words[$];
      int unsigned timestamp;

      // message 4 sent from buffer 1, then half of message 5 in buffer 0
      pulse_noc_reset();
      flip_message(0, 0, 4);
      single_message();
      if (ifaces[0].ports[0].tx_active != 1) fail("message 4 not in buffer 1");
      for (int w = 0; w < 8; w++) ahb_write(0, host_tx(w), host_word(0, 0, 5, w));
      pulse_noc_reset();

      // two cluster cycles of slots from the port to interface 1 and the gateway
      t = new(8);
      t.add(0, 16, 0, 1, 0, 0);
      t.add(0, 16, 0, NODE_GW, 0, 3);
      install_table(t, "no message after a NoC reset");
      messages_before = ifaces[1].ports[0].messages;
      start_schedule();
      while (!(dispatcher.running)) @(negedge clk_noc);
      wait_cluster_cycles(2);
      ahb_read(1, host_port(0, PORT_NBW), value);
      $display("BENCH NBW %0d at interface 1 port 0 after two slots from a port with no whole message", value[15:0]);
      if (value[15:0] != 1 || ifaces[1].ports[0].messages != messages_before) begin
        fail($sformatf("interface 1 port 0 NBW %0d after slots from a send state port without a message, expected 1",
                       value[15:0]));
      end

      // the next flip sends whole messages again
      write_idle_buffer(0, 0, 6);
      wait_position(8, 100, 150);
      request_flip(0, 0);
      wait_flip_done(0, 0);
      wait_cluster_cycles(2);
      nbw_read_retry(1, 0, 4, accepted, words, timestamp);
      if (!accepted) fail("no message accepted after the flip that followed the NoC reset");
      else if (words[0] != host_word(0, 0, 6, 0)) fail($sformatf("message after the flip starts %h", words[0]));
      else judge_read(1, 0, words, timestamp);
      stop_schedule();
    endtask

    // Compare NOC_RESETS in NBW and RING with the releases since the last host reset
    task check_noc_resets(string when);
      int unsigned nbw;
      int unsigned ring;
      ahb_read(1, host_port(0, PORT_NBW), nbw);
      ahb_read(2, host_port(3, PORT_RING), ring);
      if (nbw[19:16] != 4'(noc_resets) || ring[19:16] != 4'(noc_resets)) begin
        fail($sformatf("NOC_RESETS %0d in NBW and %0d in RING %s, expected %0d", nbw[19:16], ring[19:16], when,
                       noc_resets));
      end
    endtask

    // Assert the NoC reset alone for 20 cycles and wait until APB is served again
    task pulse_noc_reset();
      $display("BENCH noc_rst_n pulse at NoC cycle %0d", noc_cycle);
      noc_rst_n = 1'b0;
      noc_held = 1'b1;
      noc_assert_cycle = noc_cycle;
      model_noc_reset();
      noc_wait(20);
      @(negedge pclk);
      noc_rst_n = 1'b1;
      noc_held = 1'b0;
      noc_release_cycle = noc_cycle;
      noc_resets++;
      noc_wait(40);
    endtask

    // Run a one-slot table until interface 1 port 0 has committed exactly one message, then stop
    task single_message();
      cbn_table t;
      int messages_before;
      t = new(8);
      t.add(0, 16, 0, 1, 0, 0);
      install_table(t, "one message");
      messages_before = ifaces[1].ports[0].messages;
      start_schedule();
      while (ifaces[1].ports[0].messages == messages_before) @(negedge clk_noc);
      stop_schedule();
      if (ifaces[1].ports[0].messages != messages_before + 1) begin
        fail("more than one message before the stop");
      end
    endtask

    // Length errors on every port of every interface, then COUNT cleared port by port
    task test_port_counts();
      cbn_table t;
      t = new(7);
      for (int m = 0; m < 2 * PORTS; m++) begin
        t.add(4 * m, 2, NODE_GW, m / PORTS, 0, m % PORTS);
        t.add(4 * m, 2, NODE_BR, 2 + m / PORTS, 0, m % PORTS);
      end
      for (int h = 0; h < HOSTS; h++) begin
        for (int p = 0; p < PORTS; p++) configure_port(h, p, DIR_RX, TYPE_STATE, 0, 2 * p, 1);
      end
      for (int h = 0; h < HOSTS; h++) wait_port_active(h, PORTS - 1);
      install_table(t, "a slot to every port");
      start_schedule();
      while (!(dispatcher.running)) @(negedge clk_noc);
      wait_cluster_cycles(2);
      stop_schedule();
      check_port_registers();
      for (int h = 0; h < HOSTS; h++) begin
        for (int p = 0; p < PORTS; p++) begin
          if (ifaces[h].ports[p].length_errors == 0) fail($sformatf("host %0d port %0d counted no length error", h, p));
        end
      end

      // clear every port, then switch them all off
      fork
        clear_counts(0);
        clear_counts(1);
        clear_counts(2);
        clear_counts(3);
      join
      check_port_registers();
      for (int h = 0; h < HOSTS; h++) begin
        for (int p = 0; p < PORTS; p++) disable_port(h, p);
      end
    endtask

    task clear_counts(int h);
      for (int p = 0; p < PORTS; p++) begin
        ahb_write(h, host_port(p, PORT_COUNT), 0);
        ifaces[h].ports[p].length_errors = 0;
        ifaces[h].ports[p].short_messages = 0;
        ifaces[h].ports[p].overflows = 0;
      end
    endtask

    // Link contract breaches
    task test_links();
      cbn_table t;
      int unsigned value;
      int unsigned stamp;
      bit accepted;
      int unsigned words[$];
      int unsigned timestamp;
      longint drop_cycle;
      test_port_counts();
      t = new(8);
      t.add(0, 16, 0, NODE_GW, 0, 3);
      t.add(30, 12, NODE_GW, 1, 2, 0);
      ifaces[0].ports[0].base = 0;
      ifaces[0].ports[0].length = 16;
      write_tx_buffer(0, 0, 1, 0);
      configure_port(0, 0, DIR_TX, TYPE_STATE, 0, 0, 16);
      configure_port(1, 0, DIR_RX, TYPE_STATE, 0, 0, 12);
      wait_port_active(1, 0);
      flip_in(0, 0);
      install_table(t, "links");
      start_schedule();
      while (!(dispatcher.running)) @(negedge clk_noc);
      wait_cluster_cycles(1);

      // ready low for three words in mid-slot
      wait_position(8, 11, 11);
      out_ready[0] = 1'b0;
      noc_wait(3);
      drop_cycle = noc_cycle - 1;
      out_ready[0] = 1'b1;
      noc_wait(100);
      apb_read(APB_GW_COUNT, value);
      apb_read(APB_GW_DROP_TIME, stamp);
      if (value[15:0] != 3) fail($sformatf("gateway drops %0d, expected 3", value[15:0]));
      if (stamp != 32'(time_log[drop_cycle])) fail($sformatf("drop time %h, expected %h", stamp, 32'(time_log[drop_cycle])));

      // gateway drops valid after 5 of 12 words
      wait_cluster_cycles(1);
      nbw_read_retry(1, 0, 4, accepted, words, timestamp);
      if (!accepted) fail("no complete gateway message before the short one");
      wait_position(8, 200, 210);
      partner_short_after[0] = 5;
      wait_cluster_cycles(1);
      wait_position(8, 200, 210);
      partner_short_after[0] = -1;
      nbw_read(1, 0, accepted, words, timestamp);
      if (accepted) fail("short message accepted");
      ahb_read(1, host_port(0, PORT_COUNT), value);
      if (value[15:8] != 1) fail($sformatf("short messages at interface 1: %0d", value[15:8]));
      apb_read(APB_GW_COUNT, value);
      if (value[31:16] != 1) fail($sformatf("short messages from the gateway: %0d", value[31:16]));
      wait_cluster_cycles(2);
      apb_write(APB_GW_COUNT, 0);
      apb_read(APB_GW_COUNT, value);
      if (value != 0) fail("GW_COUNT not cleared");
      stop_schedule();
      final_state_port(1, 0);
    endtask

    // Back-to-back one-word slots
    task test_short_slots();
      cbn_table t;
      int bridge_sources[3] = '{NODE_GW, 0, 1};
      int late_sources[2] = '{2, NODE_BR};
      t = new(7);
      for (int m = 0; m < 42; m++) begin
        t.add(3 * m, 1, bridge_sources[m % 3], NODE_BR, bridge_sources[m % 3] < 4 ? 0 : m % 32, m % 32);
        t.add(3 * m + 1, 1, late_sources[m % 2], 3, late_sources[m % 2] < 4 ? 0 : m % 32, 0);
      end
      for (int h = 0; h < 3; h++) begin
        ifaces[h].ports[0].base = 0;
        ifaces[h].ports[0].length = 1;
        write_tx_buffer(h, 0, 1, 0);
        configure_port(h, 0, DIR_TX, TYPE_STATE, 0, 0, 1);
      end
      configure_port(3, 0, DIR_RX, TYPE_STATE, 0, 0, 1);
      wait_port_active(3, 0);
      for (int h = 0; h < 3; h++) flip_in(h, 0);
      install_table(t, "one-word slots");
      start_schedule();
      while (!(dispatcher.running)) @(negedge clk_noc);
      wait_cluster_cycles(4);
      stop_schedule();
      final_state_port(3, 0);
      if (ifaces[3].ports[0].messages < 80) fail($sformatf("only %0d one-word messages", ifaces[3].ports[0].messages));
      if (lost_words != 0) fail($sformatf("%0d words lost", lost_words));
      check_latency_pairs(1'b0, 1'b0);

      // every port of every interface sends and receives, as a state port and as an event ring
      for (int h = 0; h < HOSTS; h++) disable_port(h, 0);
      for (int direction = 0; direction < 2; direction++) begin
        port_matrix(1'b0, direction);
        port_matrix(1'b1, direction);
      end
    endtask

    // One-word slots from each port of interfaces 0 and 1 to the same port of interfaces 2 and 3, or back
    task port_matrix(bit event_ports, int direction);
      cbn_table t;
      t = new(8);
      for (int p = 0; p < PORTS; p++) begin
        for (int i = 0; i < 2; i++) t.add(3 * p, 1, 2 * direction + i, 2 - 2 * direction + i, p, p);
      end
      fork
        matrix_setup(0, direction == 0, event_ports);
        matrix_setup(1, direction == 0, event_ports);
        matrix_setup(2, direction == 1, event_ports);
        matrix_setup(3, direction == 1, event_ports);
      join
      install_table(t, {event_ports ? "event" : "state", " ports, ", direction ? "back" : "across"});
      start_schedule();
      while (!(dispatcher.running)) @(negedge clk_noc);
      wait_cluster_cycles(2);
      stop_schedule();
      fork
        matrix_finish(0, direction == 0, event_ports);
        matrix_finish(1, direction == 0, event_ports);
        matrix_finish(2, direction == 1, event_ports);
        matrix_finish(3, direction == 1, event_ports);
      join
      check_port_registers();
      for (int h = 0; h < HOSTS; h++) begin
        for (int p = 0; p < PORTS; p++) disable_port(h, p);
      end
    endtask

    int matrix_messages[HOSTS][PORTS];

    // Configure every port of one interface, and give each sender a message or a committed ring entry
    task matrix_setup(int h, bit sender, bit event_ports);
      for (int p = 0; p < PORTS; p++) begin
        matrix_messages[h][p] = ifaces[h].ports[p].messages;
        if (sender && !event_ports) begin
          ifaces[h].ports[p].base = 2 * p;
          ifaces[h].ports[p].length = 1;
          write_tx_buffer(h, p, 1 - ifaces[h].ports[p].tx_active, 20);
        end
        configure_port(h, p, sender ? DIR_TX : DIR_RX, event_ports ? TYPE_EVENT : TYPE_STATE, event_ports ? 1 : 0,
                       event_ports && !sender ? 4 * p : 2 * p, 1);
      end
      wait_port_active(h, PORTS - 1);
      for (int p = 0; p < PORTS; p++) begin
        if (sender && event_ports) write_tx_ring(h, p, 21);
        if (sender && !event_ports) flip_in(h, p);
      end
    endtask

    // Read what every receiver got
    task matrix_finish(int h, bit sender, bit event_ports);
      for (int p = 0; p < PORTS; p++) begin
        if (!sender && !event_ports) final_state_port(h, p);
        if (!sender && event_ports) read_rx_ring(h, p);
        if (!sender && ifaces[h].ports[p].messages == matrix_messages[h][p]) begin
          fail($sformatf("host %0d port %0d received nothing", h, p));
        end
      end
    endtask

  endclass
