// Cloudbank-NOC testbench environment

  // run state
  longint noc_cycle = 0;
  longint host_cycle = 0;
  longint apb_cycle = 0;
  int errors = 0;
  bit noc_reset_seen = 1'b0;
  bit noc_held = 1'b1;
  longint noc_release_cycle = 0;
  longint noc_assert_cycle = -1;
  longint unsigned time_log[longint];

  // reference model
  cbn_dispatcher dispatcher = new();
  cbn_interface ifaces[HOSTS];
  cbn_output_counters counters[NODES];
  bit model_on = 1'b0;
  bit strict_sources[NODES];
  int lost_words = 0;
  longint checked_words = 0;
  int latency[NODES][NODES];

  // expected words at the system outputs
  class cbn_expect;
    longint cycle;
    int unsigned data;
    bit first;
    int port;
    cbn_slot slot;
  endclass
  cbn_expect expect_out[LINKS][$];
  cbn_expect missed_first[LINKS];
  cbn_slot pending_rx[$];

  // system partners as sources: slot requests seen and the words sent
  class cbn_partner_slot;
    longint request_cycle;
    int port;
    int length;
    int serial;
    int sent_words;
    int unsigned words[$];
  endclass
  cbn_partner_slot partner_slots[LINKS][$];
  int partner_serial[LINKS];
  int unsigned partner_drive[LINKS][longint];
  longint window_starts[LINKS][$];
  int window_ports[LINKS][$];
  int current_port[LINKS];
  longint loose_until[LINKS];
  class cbn_guard_event;
    int output_node;
    longint cycle;
  endclass
  cbn_guard_event guard_events[$];
  cbn_slot last_fired;
  longint unsigned slot_words_by_e0[longint];
  int partner_short_after[LINKS];
  bit partner_silent[LINKS];
  bit partner_babble[LINKS];
  int noc_resets = 0;
  int host_errors[HOSTS];
  bit host_busy[HOSTS];

  // time register model, on from a set whose fraction and rate are known
  cbn_time_base time_model;
  bit time_model_on = 1'b0;
  longint last_tref_cycle = -1;

  // end of the last window on every output and at every source, for the guard cycle check
  longint window_end_dst[NODES];
  longint window_end_src[NODES];
  longint first_seen[LINKS][$];

  always @(posedge clk_noc) noc_cycle <= noc_cycle + 1;
  always @(posedge clk_host) host_cycle <= host_cycle + 1;
  always @(posedge pclk) apb_cycle <= apb_cycle + 1;

  // Drivers, pin checks and model upkeep
  // The tasks sit in classes so that Verilator builds each one once; tasks of the module itself are
  // inlined at every call and made one C++ function too large to compile in reasonable time.
  class cbn_tb_env;

    function int link_of(int node);
      return node - NODE_GW;
    endfunction

    // Report a failure; a run with many stops early, because later ones only repeat the cause
    function void fail(string text);
      errors++;
      if (errors <= 40) $display("BENCH FAIL at NoC cycle %0d: %s", noc_cycle, text);
      if (errors == 200) begin
        $display("BENCH FAIL with %0d errors, run stopped", errors);
        $finish;
      end
    endfunction

    task finish_run();
      $display("BENCH %0d words checked at the system outputs, %0d slots fired", checked_words, dispatcher.serial);
      $display("FIGURE cycles %0d", noc_cycle);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL with %0d errors", errors);
      end
      $finish;
    endtask

    // Hold every input idle
    task idle_inputs();
      for (int h = 0; h < HOSTS; h++) begin
        hsel[h] = 1'b0;
        haddr[h] = '0;
        htrans[h] = 2'b00;
        hwrite[h] = 1'b0;
        hsize[h] = 3'b010;
        hwdata[h] = '0;
      end
      for (int l = 0; l < LINKS; l++) begin
        out_ready[l] = 1'b1;
        in_data[l] = '0;
        in_valid[l] = 1'b0;
        partner_silent[l] = 1'b0;
        partner_babble[l] = 1'b0;
        partner_short_after[l] = -1;
        partner_serial[l] = 0;
        current_port[l] = 0;
        loose_until[l] = -1;
      end
      tref_valid = 1'b0;
      tref_op = 2'd0;
      tref_value = '0;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = '0;
      apb_pwdata = '0;
      scan_en = 1'b0;
      scan_mode = 1'b0;
      scan_in = '0;
      foreach (ifaces[h]) ifaces[h] = new(h, PORTS);
      foreach (counters[o]) counters[o] = new();
      foreach (strict_sources[s]) strict_sources[s] = 1'b1;
      foreach (host_errors[h]) host_errors[h] = 0;
      foreach (host_busy[h]) host_busy[h] = 1'b0;
      foreach (latency[s, d]) latency[s][d] = -1;
      clear_windows();
    endtask

    function void clear_windows();
      foreach (window_end_dst[o]) window_end_dst[o] = -1;
      foreach (window_end_src[o]) window_end_src[o] = -1;
    endfunction

    // Assert all three resets, then release them apart
    task reset_all();
      noc_rst_n = 1'b0;
      host_rst_n = 1'b0;
      presetn = 1'b0;
      noc_held = 1'b1;
      noc_reset_seen = 1'b1;
      repeat (20) @(negedge clk_noc);
      noc_rst_n = 1'b1;
      noc_held = 1'b0;
      noc_release_cycle = noc_cycle;
      repeat (3) @(negedge clk_host);
      host_rst_n = 1'b1;
      repeat (2) @(negedge pclk);
      presetn = 1'b1;
      repeat (8) @(negedge pclk);
      $display("BENCH resets released at NoC cycle %0d", noc_cycle);
    endtask

    // Compare INFO of every interface with the port count that the bench assumes
    task check_info();
      int unsigned info;
      for (int h = 0; h < HOSTS; h++) begin
        ahb_read(h, HOST_INFO, info);
        if (info[7:0] != PORTS || info[9:8] != 2'(h)) begin
          fail($sformatf("host %0d INFO %h, expected PORTS %0d and index %0d", h, info, PORTS, h));
        end
      end
      $display("BENCH INFO: %0d message ports on each interface", PORTS);
    endtask

    // Registers of every interface after reset, with the NoC domain up
    task check_reset_registers();
      fork
        check_reset_globals(0);
        check_reset_globals(1);
        check_reset_globals(2);
        check_reset_globals(3);
      join
      check_port_registers();
    endtask

    task check_reset_globals(int h);
      int unsigned expected[int unsigned];
      expected[HOST_CTRL] = 32'h100;
      expected[HOST_IRQ_STATUS] = 0;
      expected[HOST_IRQ_MASK] = 0;
      expected[HOST_TIME_LO] = 0;
      expected[HOST_TIME_HI] = 0;
      expected[HOST_ERR_COUNT] = 0;
      foreach (expected[address]) begin
        int unsigned value;
        ahb_read(h, address, value);
        if (value != expected[address]) begin
          fail($sformatf("host %0d register %h reads %h after reset, expected %h", h, address << 2, value,
                         expected[address]));
        end
      end
    endtask

    // Compare CFG, STATE, NBW, RING and COUNT of every port, and ERR_COUNT, with the model while no slot runs
    task check_port_registers();
      fork
        check_host_registers(0);
        check_host_registers(1);
        check_host_registers(2);
        check_host_registers(3);
      join
    endtask

    task check_host_registers(int h);
      int unsigned value;
      int unsigned expected;
      for (int p = 0; p < PORTS; p++) begin
        cbn_port port;
        port = ifaces[h].ports[p];
        ahb_read(h, host_port(p, PORT_CFG), value);
        expected = port.depth == 0 && !port.enable ? 0 :
                   cfg_word(port.enable, port.dir, port.kind, $clog2(port.depth), port.base, port.length);
        if (value != expected) fail($sformatf("host %0d port %0d CFG %h, expected %h", h, p, value, expected));
        ahb_read(h, host_port(p, PORT_STATE), value);
        expected = {30'd0, 1'(port.tx_active), port.enable};
        if (value != expected) fail($sformatf("host %0d port %0d STATE %h, expected %h", h, p, value, expected));
        ahb_read(h, host_port(p, PORT_NBW), value);
        expected = {12'd0, 4'(noc_resets), 16'(port.nbw)};
        if (value != expected) fail($sformatf("host %0d port %0d NBW %h, expected %h", h, p, value, expected));
        ahb_read(h, host_port(p, PORT_RING), value);
        expected = {12'd0, 4'(noc_resets), 8'(port.write_pointer), 8'(port.read_pointer)};
        if (value != expected) fail($sformatf("host %0d port %0d RING %h, expected %h", h, p, value, expected));
        ahb_read(h, host_port(p, PORT_COUNT), value);
        expected = {8'd0, saturate8(port.overflows), saturate8(port.short_messages), saturate8(port.length_errors)};
        if (value != expected) fail($sformatf("host %0d port %0d COUNT %h, expected %h", h, p, value, expected));
      end
      check_error_count(h);
    endtask

    function bit [7:0] saturate8(int count);
      return count > 255 ? 8'd255 : 8'(count);
    endfunction

    // ERR_COUNT counts every ERROR response; a read leaves it unchanged
    task check_error_count(int h);
      int unsigned value;
      repeat (2) begin
        ahb_read(h, HOST_ERR_COUNT, value);
        if (value != 32'(host_errors[h] > 16'hFFFF ? 16'hFFFF : host_errors[h])) begin
          fail($sformatf("host %0d ERR_COUNT %0d, expected %0d", h, value, host_errors[h]));
        end
      end
    endtask

    // Drive each partner's input pins for the current cycle: slot words first, else babble
    function void drive_links();
      for (int l = 0; l < LINKS; l++) begin
        if (partner_drive[l].exists(noc_cycle)) begin
          in_valid[l] = 1'b1;
          in_data[l] = partner_drive[l][noc_cycle];
          partner_drive[l].delete(noc_cycle);
        end else if (partner_babble[l]) begin
          in_valid[l] = 1'b1;
          in_data[l] = partner_word(NODE_GW + l, 31, 12'hFFF, int'(noc_cycle % 4096));
        end else begin
          in_valid[l] = 1'b0;
          in_data[l] = '0;
        end
      end
    endfunction

    // Clear what the model expects in flight when the NoC logic is reset
    function void model_noc_reset();
      cbn_dispatcher fresh;
      fresh = new();
      dispatcher = fresh;
      model_on = 1'b0;
      foreach (ifaces[h]) foreach (ifaces[h].ports[p]) ifaces[h].ports[p].noc_reset();
      pending_rx.delete();
      guard_events.delete();
      clear_windows();
      time_model_on = 1'b0;
      for (int l = 0; l < LINKS; l++) begin
        expect_out[l].delete();
        window_starts[l].delete();
        window_ports[l].delete();
        partner_slots[l].delete();
        partner_drive[l].delete();
        current_port[l] = 0;
      end
    endfunction

    function void sample_noc();
      longint n;
      cbn_slot fired[$];
      n = noc_cycle;
      time_log[n] = tref_time;

      // links quiet once the synchronized reset has asserted, three edges after the pin at the latest
      if (noc_reset_seen && noc_held && n > noc_assert_cycle + 2) begin
        for (int l = 0; l < LINKS; l++) begin
          if (noc_held && l == 0 && tref_time !== '0) fail("tref_time not 0 in NoC reset");
          if (noc_held && (out_valid[l] !== 1'b0 || in_ready[l] !== 1'b0 || req_valid[l] !== 1'b0 ||
                           out_first[l] !== 1'b0 || out_port[l] !== '0 || out_data[l] !== '0 ||
                           req_port[l] !== '0 || req_length[l] !== '0)) begin
            fail($sformatf("link %0d outputs not low in NoC reset", l));
          end
        end
      end

      if (!noc_held && n > noc_release_cycle + 4) begin
        for (int l = 0; l < LINKS; l++) begin
          if (in_ready[l] !== 1'b1) fail($sformatf("link %0d in_ready low out of reset", l));
          if (req_valid[l] !== 1'b1 && (req_port[l] !== '0 || req_length[l] !== '0)) begin
            fail($sformatf("link %0d request fields not zero without a request", l));
          end
        end
      end
      watch_requests(n);
      if (time_model_on) check_time(n);
      if (model_on) begin
        dispatcher.step(n, tref_time, fired);
        foreach (fired[i]) fire_slot(fired[i], n);
        finish_receives(n);
        finish_guard_events(n);
      end
      check_outputs(n);
    endfunction

    // Compare the readers' time with the model's T(n - 5)
    function void check_time(longint n);
      time_model.advance(n - 5);
      if (time_model.history.exists(n - 5) && tref_time !== time_model.history[n - 5]) begin
        fail($sformatf("tref_time %0d, time model %0d (remaining offset %0d, rate %0d)", tref_time,
                       time_model.history[n - 5], time_model.remaining, time_model.rate));
        time_model_on = 1'b0;
      end
    endfunction

    // Keep at least one idle cycle between two windows on one output or from one source
    function void check_guard(cbn_slot s, longint n, bit multicast);
      entry_t e;
      e = s.entry;
      if (window_end_dst[e.dst] >= 0 && n <= window_end_dst[e.dst]) begin
        fail($sformatf("slot %s at E0 %0d leaves no idle cycle after the window ending in cycle %0d on output %0d",
                       entry_text(e), n, window_end_dst[e.dst] - 1, e.dst));
      end
      if (!multicast && window_end_src[e.src] >= 0 && n <= window_end_src[e.src]) begin
        fail($sformatf("slot %s at E0 %0d leaves no idle cycle after the window ending in cycle %0d at source %0d",
                       entry_text(e), n, window_end_src[e.src] - 1, e.src));
      end
      window_end_dst[e.dst] = n + e.length;
      window_end_src[e.src] = n + e.length;
    endfunction

    // Record every slot request of a system partner; the words follow from E0 on
    function void watch_requests(longint n);
      for (int l = 0; l < LINKS; l++) begin
        if (!noc_held && req_valid[l] === 1'b1) begin
          cbn_partner_slot p;
          p = new();
          p.request_cycle = n;
          p.port = int'(req_port[l]);
          p.length = int'(req_length[l]);
          p.serial = partner_serial[l];
          partner_serial[l]++;
          p.sent_words = partner_silent[l] ? 0 : p.length;
          if (partner_short_after[l] >= 0 && partner_short_after[l] < p.length) p.sent_words = partner_short_after[l];
          for (int w = 0; w < p.sent_words; w++) p.words.push_back(partner_word(NODE_GW + l, p.port, p.serial, w));
          partner_slots[l].push_back(p);
          for (int w = 0; w < p.sent_words; w++) partner_drive[l][n + 3 + w] = p.words[w];
        end
      end
    endfunction

    // Apply one slot of the model at its E0
    function void fire_slot(cbn_slot s, longint n);
      entry_t e;
      bit multicast;
      e = s.entry;
      s.sent = 1'b0;
      multicast = last_fired != null && last_fired.e0 == n && last_fired.entry.instant == e.instant &&
                  last_fired.entry.length == e.length && last_fired.entry.src == e.src &&
                  last_fired.entry.src_port == e.src_port;
      check_guard(s, n, multicast);

      // source words, read once for a multicast
      if (multicast) begin
        s.words = last_fired.words;
        s.sent = last_fired.sent;
      end else if (e.src < NODE_GW) begin
        cbn_port port;
        port = ifaces[e.src].ports[e.src_port];
        if (port.will_send(e.length, ifaces[e.src].host_ready)) begin
          port.take_message(s.words);
          s.sent = 1'b1;
        end
      end else begin
        int l;
        l = link_of(e.src);
        if (partner_slots[l].size() == 0) begin
          fail($sformatf("no request to node %0d for slot %s at E0 %0d", e.src, entry_text(e), n));
        end else begin
          cbn_partner_slot p;
          p = partner_slots[l].pop_front();
          if (p.request_cycle != n - 3 || p.port != e.src_port || p.length != e.length) begin
            fail($sformatf("request to node %0d in cycle %0d port %0d length %0d, expected cycle %0d for %s",
                           e.src, p.request_cycle, p.port, p.length, n - 3, entry_text(e)));
          end
          s.words = p.words;
          s.sent = p.sent_words > 0;
        end
      end
      last_fired = s;

      // a babbling partner loses the word after its window at every destination
      if (e.src >= NODE_GW && partner_babble[link_of(e.src)] && s.sent) begin
        cbn_guard_event g;
        g = new();
        g.output_node = e.dst;
        g.cycle = n + e.length + 3;
        guard_events.push_back(g);
      end

      // window of a link destination
      if (e.dst >= NODE_GW) begin
        window_starts[link_of(e.dst)].push_back(n + LATENCY);
        window_ports[link_of(e.dst)].push_back(e.dst_port);
      end
      if (!strict_sources[e.src]) begin
        if (e.dst >= NODE_GW) loose_until[link_of(e.dst)] = n + LATENCY + e.length;
        return;
      end

      // destination expectations
      if (e.dst >= NODE_GW) begin
        int l;
        l = link_of(e.dst);
        foreach (s.words[w]) begin
          cbn_expect x;
          x = new();
          x.cycle = n + LATENCY + w;
          x.data = s.words[w];
          x.first = (w == 0);
          x.port = e.dst_port;
          x.slot = s;
          expect_out[l].push_back(x);
        end
      end else if (s.sent && ifaces[e.dst].host_ready) begin
        pending_rx.push_back(s);
      end
      if (s.sent) slot_words_by_e0[n] += s.words.size();
    endfunction

    function void finish_guard_events(longint n);
      for (int i = guard_events.size() - 1; i >= 0; i--) begin
        if (guard_events[i].cycle <= n) begin
          int o;
          o = guard_events[i].output_node;
          counters[o].violations++;
          counters[o].last_source = NODE_GW;
          counters[o].last_violation_time = time_log[guard_events[i].cycle];
          guard_events.delete(i);
        end
      end
    endfunction

    // Commit interface receives with the time on the pins in cycle E0 + 6
    function void finish_receives(longint n);
      while (pending_rx.size() > 0 && pending_rx[0].e0 + LATENCY <= n) begin
        cbn_slot s;
        entry_t e;
        s = pending_rx.pop_front();
        e = s.entry;
        ifaces[e.dst].ports[e.dst_port].receive(e.length, s.words, s.words.size() == e.length,
                                                 32'(time_log[s.e0 + LATENCY]), s.e0, e.src);
      end
    endfunction

    // Compare the system outputs with the expected words
    function void check_outputs(longint n);
      for (int l = 0; l < LINKS; l++) begin
        bit expected;
        cbn_expect x;
        expected = expect_out[l].size() > 0 && expect_out[l][0].cycle == n;
        if (expected) x = expect_out[l].pop_front();
        while (expect_out[l].size() > 0 && expect_out[l][0].cycle < n) begin
          cbn_expect late;
          late = expect_out[l].pop_front();
          fail($sformatf("node %0d output missed word of %s E0 %0d", NODE_GW + l, entry_text(late.slot.entry),
                         late.slot.e0));
          lost_words++;
        end
        if (noc_held) continue;

        // first and port follow the windows
        if (out_first[l] === 1'b1) first_seen[l].push_back(n);
        if (window_starts[l].size() > 0 && window_starts[l][0] == n) begin
          void'(window_starts[l].pop_front());
          current_port[l] = window_ports[l].pop_front();
          if (out_first[l] !== 1'b1) fail($sformatf("node %0d out_first low at a window start", NODE_GW + l));
        end else if (out_first[l] !== 1'b0 && model_on) begin
          fail($sformatf("node %0d out_first high outside a window start", NODE_GW + l));
        end
        if (model_on && int'(out_port[l]) != current_port[l]) begin
          fail($sformatf("node %0d out_port %0d, expected %0d", NODE_GW + l, out_port[l], current_port[l]));
        end
        if (out_valid[l] === 1'b0 && out_data[l] !== '0) fail($sformatf("node %0d out_data not zero without valid", NODE_GW + l));

        if (out_valid[l] === 1'b1 && !expected && n < loose_until[l]) begin
          continue;
        end else if (out_valid[l] === 1'b1) begin
          if (!expected) begin
            fail($sformatf("node %0d output word %h with no slot", NODE_GW + l, out_data[l]));
            if (missed_first[l] != null && out_first[l] === 1'b1 && out_data[l] === missed_first[l].data) begin
              note_latency(missed_first[l].slot.entry.src, NODE_GW + l, int'(n - missed_first[l].slot.e0));
              missed_first[l] = null;
            end
          end else if (out_data[l] !== x.data || out_first[l] !== x.first || int'(out_port[l]) != x.port) begin
            fail($sformatf("node %0d output %h first %b port %0d, expected %h first %b port %0d (%s)", NODE_GW + l,
                           out_data[l], out_first[l], out_port[l], x.data, x.first, x.port,
                           entry_text(x.slot.entry)));
          end else begin
            checked_words++;
            if (x.first) note_latency(x.slot.entry.src, NODE_GW + l, int'(n - x.slot.e0));
          end
        end else if (out_valid[l] !== 1'b0) begin
          fail($sformatf("node %0d out_valid unknown", NODE_GW + l));
        end else if (expected) begin
          fail($sformatf("node %0d output missed word %0d of %s E0 %0d", NODE_GW + l, n - x.slot.e0 - LATENCY,
                         entry_text(x.slot.entry), x.slot.e0));
          if (x.first) missed_first[l] = x;
          lost_words++;
        end
      end
    endfunction

    function void note_latency(int src, int dst, int cycles);
      if (cycles > latency[src][dst]) latency[src][dst] = cycles;
    endfunction

    // Cycle whose pins showed a given receive timestamp, searched around E0 + 6
    function int timestamp_latency(longint e0, int unsigned timestamp);
      for (int d = 0; d <= 12; d++) begin
        if (time_log.exists(e0 + LATENCY + d) && 32'(time_log[e0 + LATENCY + d]) == timestamp) return LATENCY + d;
        if (d > 0 && time_log.exists(e0 + LATENCY - d) && 32'(time_log[e0 + LATENCY - d]) == timestamp)
          return LATENCY - d;
      end
      return -1;
    endfunction

    // AHB-Lite transfer of one word; the bus hready is the slave's own hreadyout
    task ahb_access(int h, bit write, int unsigned word_address, int unsigned write_data,
                              output int unsigned read_data, output bit error, input bit [2:0] size = 3'b010);
      int waits;

      // one transfer at a time on each host bus, whichever process asks
      while (host_busy[h]) @(negedge clk_host);
      host_busy[h] = 1'b1;
      @(negedge clk_host);
      hsel[h] = 1'b1;
      htrans[h] = 2'b10;
      haddr[h] = 11'(word_address);
      hwrite[h] = write;
      hsize[h] = size;
      waits = 0;
      while (hreadyout[h] !== 1'b1) begin
        @(negedge clk_host);
        waits++;
        if (waits > AHB_WAIT_LIMIT) break;
      end
      @(negedge clk_host);
      hsel[h] = 1'b0;
      htrans[h] = 2'b00;
      hwrite[h] = 1'b0;
      hsize[h] = 3'b010;
      hwdata[h] = write_data;
      while (hreadyout[h] !== 1'b1 && waits <= AHB_WAIT_LIMIT) begin
        @(negedge clk_host);
        waits++;
      end
      if (waits > AHB_WAIT_LIMIT) begin
        fail($sformatf("host %0d stalled on address %h", h, word_address << 2));
        error = 1'b1;
        read_data = '0;
        host_busy[h] = 1'b0;
        return;
      end
      read_data = hrdata[h];
      error = hresp[h];
      if (error) host_errors[h]++;
      host_busy[h] = 1'b0;
    endtask

    task ahb_write(int h, int unsigned word_address, int unsigned data);
      int unsigned unused;
      bit error;
      ahb_access(h, 1'b1, word_address, data, unused, error);
      if (error) fail($sformatf("host %0d write to %h refused", h, word_address << 2));
    endtask

    task ahb_read(int h, int unsigned word_address, output int unsigned data);
      bit error;
      ahb_access(h, 1'b0, word_address, 0, data, error);
      if (error) fail($sformatf("host %0d read of %h refused", h, word_address << 2));
    endtask

    // APB transfer; a wait beyond the bound is a stall
    task apb_access(bit write, int unsigned word_address, int unsigned write_data,
                              output int unsigned read_data, output bit error, output int waits);
      @(negedge pclk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = 10'(word_address);
      apb_pwdata = write_data;
      @(negedge pclk);
      apb_penable = 1'b1;
      waits = 0;
      while (apb_pready !== 1'b1 && waits <= APB_WAIT_LIMIT) begin
        @(negedge pclk);
        waits++;
      end
      read_data = apb_prdata;
      error = apb_pslverr;
      if (waits > APB_WAIT_LIMIT) begin
        fail($sformatf("APB stalled on address %h", word_address << 2));
        error = 1'b1;
      end
      @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
    endtask

    task apb_write(int unsigned word_address, int unsigned data);
      int unsigned unused;
      bit error;
      int waits;
      apb_access(1'b1, word_address, data, unused, error, waits);
      if (error) fail($sformatf("APB write to %h refused", word_address << 2));
    endtask

    task apb_read(int unsigned word_address, output int unsigned data);
      bit error;
      int waits;
      apb_access(1'b0, word_address, 0, data, error, waits);
      if (error) fail($sformatf("APB read of %h refused", word_address << 2));
    endtask

    // Present one time reference operation for one cycle and tell the time model
    task tref_apply(int op, longint unsigned value);
      @(negedge clk_noc);
      tref_valid = 1'b1;
      tref_op = 2'(op);
      tref_value = value;
      last_tref_cycle = noc_cycle;
      if (time_model_on) begin
        time_model.operation(noc_cycle, op, value, dispatcher.running || dispatcher.start_pending);
      end
      @(negedge clk_noc);
      tref_valid = 1'b0;
    endtask

    task noc_wait(int cycles);
      repeat (cycles) @(negedge clk_noc);
    endtask

    // Wait until the readers' position within a 2^k cycle lies in a range
    task wait_position(int k, int low, int high);
      longint unsigned mask;
      mask = (longint'(1) << k) - 1;
      do @(negedge clk_noc); while (!((tref_time & mask) >= low && (tref_time & mask) <= high));
    endtask

  endclass
