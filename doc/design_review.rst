Cloudbank-NOC design review
===========================

The plan was reviewed once before design work began. The review worked concrete cases through the plan, recomputed
its budgets and kept only the faults that a failing case could show. Each fault below was fixed in the plan, and
``doc/plan.rst`` is the fixed version. A later change to the architecture gets the same review, and its findings are
added to this table.

Each finding names the testbench run (``+test=...`` of ``cbn_tb``) or the flow report that covers it. The status
column says whether that run has produced a result. It is updated as runs land, and no finding is closed by a run
that has not passed.

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 29 16 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - At +100 ppm the integer time jumps by 2 about once in 10,000 cycles. A jump from I - 6 to I - 4 fired a slot one
       cycle late (latency 7). A jump inside a 30-word slot closed a tick-based guardian window one cycle early, so
       the last word was blocked, and the next slot's first word met the timestamp write at RX port B.
     - serious
     - The dispatcher alone reads the time register and all other readers get it through five stages. A slot
       fires five cycles before E0. All later stages count cycles, and the guardian closes after ``length`` cycles.
       The rate correction is bounded to plus or minus 2^-12, which keeps one guard cycle for the timestamp.
     - ``rate_fast``, ``rate_slow``, ``guardian``, ``time_base``
     - passes (sign-off bench check, commit 8bd10d9)
   * - R2
     - With k = 10, the old bank has a 30-word slot at instant 1014 on destination 1 and the new bank a slot at
       instant 0 on destination 1. Each table passed its check, and both owned output 1 from tick 0 after the
       swap. The same join let a dense tail and a dense head outrun the loader, and k could not change with a table.
     - serious
     - Every entry keeps ``instant + length + 2 <= 2^k``. The loader credit of the check starts full at tick 0
       and must be full again at 2^k, which covers the join with any accepted table. k is stored with each bank and adopted on swap.
     - ``swap`` (tail ending at the boundary, head at instant 0, change of k), ``check_rules`` (entry across the
       boundary rejected)
     - passes (sign-off bench check, commit 8bd10d9)
   * - R3
     - The check had passed entry 10 when a shadow write made entry 10 overlap entry 11, and the check still
       recorded a pass. After an accepted swap, a write could land in the up to 8.4 ms (2^20 ticks) before the loader
       wrapped. Either way an unchecked table went into service.
     - serious
     - A shadow write aborts a running check and clears its result. While a swap is pending, shadow writes and check
       starts are refused with ``pslverr``.
     - ``swap`` (write in mid-check then swap request refused, write while a swap is pending refused and table
       unchanged)
     - passes (sign-off bench check, commit 8bd10d9)
   * - R4
     - Host 0 was reset while word 8 of 16 was on the bus. The destination wrote words 0 to about 10 over the old
       message and still made the NBW counter even. A destination reset left the counter at 0, which is even, so the
       first read after release was accepted.
     - serious
     - The source decides at E0 - 3 and then sends all ``length`` words. The destination commits only after exactly
       ``length`` words. The NBW counter resets to an odd value.
     - ``resets`` (each reset in mid-slot, each accepted NBW read a whole message, first read after release refused
       until a complete message), ``state_ports``
     - passes (sign-off bench check, commit 8bd10d9)
   * - R5
     - The bridge lowered ready for two cycles in mid-slot and the words were lost without a count. A gateway that
       dropped valid in mid-slot produced a message with a hole that the destination committed.
     - serious
     - Slot contract for the links: ready high through the partner's slots, ``length`` words back to back from
       cycle E0. Drops are counted with the time of the last loss, and a short message is left uncommitted.
     - ``links`` (ready low in mid-slot, valid dropped in mid-slot, counters, no short message accepted)
     - passes (sign-off bench check, commit 8bd10d9)
   * - R6
     - With one current-slot register per unit, the command for slot n + 1 arrived at E0 + L - 2, so the last three
       words of each 30-word slot went to the next source and were blocked (5,062 words per 1,000 cycles instead of
       5,625). One-word slots delivered nothing.
     - serious
     - A slot record travels with each word through the slice, the guardian and the destination, and each guardian
       keeps a queue of slots.
     - ``workload`` (throughput figure), ``short_slots`` (back-to-back one-word slots on one output)
     - passes (sign-off bench check, commit 8bd10d9)
   * - R7
     - A send port with message length 8 and a table entry of length 16 made the source read 8 words of its idle
       buffer while the host wrote it. A destination whose length was lowered while the schedule ran overran the
       next port's buffer.
     - serious
     - Source and destination act only when the slot length equals their port's message length, and otherwise the
       slot is idle or left uncommitted and a length error is counted. Configuration is adopted only between slots.
     - ``state_ports``, ``event_rings`` (mismatch at the source and at the destination, neighbouring buffers
       unchanged)
     - passes (sign-off bench check, commit 8bd10d9)
   * - R8
     - With k = 8, 256 entries that needed a read every cycle left no SRAM cycle for APB, so ``pready`` stayed low
       and the APB master hung.
     - moderate
     - The loader reads at most three entries in any four cycles, and the loader rule of the check is written for
       that rate.
     - ``check_rules`` (APB reads and a full check while the densest accepted table runs, bound on the APB wait)
     - passes (sign-off bench check, commit 8bd10d9)
   * - R9
     - With an optional repeater, a short path wrote the first word at E0 + 4 and a long one at E0 + 5.
     - moderate
     - The pipeline has the same stages for all source and destination pairs, with the first word at E0 + 6.
     - ``workload`` (latency measured on every pair)
     - passes (sign-off bench check, commit 8bd10d9)
   * - R10
     - Moving the schedule SRAM to the north row left about 55 um per host pin gap for 88 pins at 0.48 um pitch,
       below the 60 um that the pins of a gap need.
     - moderate
     - The north fallback is dropped. The minimum pin gap is 60 um, derived from the pins, which holds down to
       0.392 mm2 of cells.
     - floorplan check of the flow (gap widths), RTL-freeze outline against the 60 um minimum
     - passes (floorplan check of run p03, commit 5297e39: gaps 467 and 533 um)
   * - R11
     - Hold at ``fast_1p32V_m40C`` has SRAM Liberty only at ``fast_1p32V_m55C``, so the SRAM hold figures had no
       model at the corner that is checked.
     - moderate
     - The fast corner pairs the cells at ``fast_1p32V_m40C`` with the SRAMs at ``fast_1p32V_m55C``, and SRAM hold
       figures there are marked as resting on that model.
     - sign-off corner report, and the note in the plan
     - not yet run (needs the routed layout)
   * - R12
     - ``noc_rst_n`` asserted 0.2 ns before a clock edge reset the flops driving ``B_MEN``, ``B_WEN`` and
       ``B_ADDR`` inside the macro's setup window, which could write a random word.
     - moderate
     - The registers that drive SRAM address and control pins are reset synchronously, so an enable only falls at a
       clock edge. The odd NBW reset value covers the message itself.
     - ``resets`` (no other port's committed message changes across a NoC reset in mid-write)
     - passes (sign-off bench check, commit 8bd10d9)

Second review
-------------

A second review worked six more cases through the plan and the specification once the RTL existed. The rules
settled for them are written into the specification, and the reference model follows them. Each case has a
directed test in the run named below. The status gives the result on the RTL of commit cec2c13, before any fix for
these cases.

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 29 16 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - P1
     - With k = 6 active and a k = 7 table swapped in at time 64, the new table would have taken position 64 as its
       start, and its slots at instants 0, 32 and 64 would have fired within a few cycles on one output.
     - serious
     - A swap takes effect at a multiple of 2^max(k_a, k_s), so the new table starts at its own position 0. The
       specification already had this rule.
     - ``swap`` (k 6 to 7 and k 7 to 9, each requested where the old boundary is not one of the new table, window
       starts of the first new cycle compared with the instants)
     - passes on cec2c13, which already aligned the swap
   * - P2
     - Four offsets of +0.75 tick, each accepted inside a 30-word slot, moved the time by 3 ticks in a few cycles.
       The slot at instant 32 then started 29 cycles after the slot at 0, before its last word had passed.
     - serious
     - While the schedule runs, an accepted offset is spread so that rate and offset together stay within 2^-12
       tick per cycle. An offset that arrives before the last one is spread out is refused and counted.
     - ``time_base`` (the four offsets, the time compared with the model in every cycle, an idle cycle between
       windows on every output and source)
     - fails on cec2c13: the time runs ahead of the model and the slot at 32 has no idle cycle before it
   * - P3
     - A NoC reset returned the buffer select of a send state port to 0 while the host's ``ENABLE`` stayed 1, so the
       next slot sent buffer 0, which held half of a new message, and the destination committed it. SRAM contents
       went out the same way between the enable and the first flip after power-up.
     - serious
     - Each send state port has a message-present flag, set by an adopted flip and cleared while the port is off and
       by a reset of either domain. A slot of a port without it is idle.
     - ``state_ports`` (slots before the first flip), ``resets`` (NoC reset after one message and half of the next)
     - fails on cec2c13: the destination's ``NBW`` reads 4 instead of 1 and the gateway gets words with no slot
   * - P4
     - After a swap the old active bank became the shadow bank with a passed check still recorded, so a repeated
       swap request would have put a bank that was never checked into service.
     - serious
     - The check result is cleared when a swap takes effect. A swap needs a passed check of the current shadow bank
       with no shadow write and no swap since.
     - ``swap`` (check result and a second request after a swap while stopped and while running)
     - passes on cec2c13, which cleared the result when it accepted a swap
   * - P5
     - A host wrote TX word 0x1F0 while a slot sent a message containing word 0x0F0. ``host_rst_n`` fell just before
       a ``clk_host`` edge, and the port A pin registers could take the write enable from before the reset and
       address bit 8 from after it, which overwrote word 0x0F0 of the message in flight.
     - moderate
     - Each domain's reset asserts as well as releases through its two-stage synchronizer, so every register of the
       domain, the SRAM pin registers included, changes only at a clock edge.
     - ``resets`` (every reset pin asserted in mid-cycle; each domain's outputs may change only at a rising edge of
       its own clock, and show their reset values from the third edge after the pin falls)
     - fails on cec2c13: outputs of all three domains change between clock edges when their reset pin falls
   * - P6
     - A short message left the ``NBW`` counter at 5. Had the next message taken it to 6 before its first word, a
       host that read 6 before and after a torn buffer would have accepted it.
     - serious
     - Before the first word the counter is incremented only if it is even, and after the timestamp of a complete
       message it becomes even. The specification already had this rule.
     - ``state_ports`` (the first message after reset, a short and a complete message, with the counter read
       throughout and every value compared with the counter's history)
     - passes on cec2c13, which already kept the parity

All six tests pass on the RTL of commit 0faf2a6, which made the fixes for P2, P3 and P5 and also clears
``CHECK_RESULT`` with the other check bits for P4. The tests of P1, P4 and P6 pass on the earlier RTL because it
already kept those rules. Each of them was seen to fail
once on a copy of the RTL with the rule removed (the swap adopted at any old boundary, the check result kept across a
swap, the counter incremented at every message start). Those copies are not part of the repository.

Review of the reset-count change
--------------------------------

The plan of release 1.1 (the design plan, "Release 1.1: reset-count functional ECO") makes ``NOC_RESETS`` change in
the ``clk_host`` cycle in which ``NOC_UP`` first reads 1 (cycle R) and refuses every ``RING_CMD`` judged there, as a
functional ECO on both released databases. Its review found four faults, and the plan was fixed for each before the
change was made.

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 29 16 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R13
     - The base's own post-route ECO round, run again on the base with the change, repairs setup and hold to
       0.05 ns without pin-swap or buffer-removal limits. The base ended below that on paths the change never
       touches (setup +0.037 ns into the dispatcher, hold +0.040 ns at ``host0_haddr[11]``), so the round would
       resize, swap, remove and add cells there, and the frozen placement and the change's cell goal would fail.
     - serious
     - Each fixed database is extracted and measured first at its revision's limits and margins, on the paths and
       nets that the change touched. A repair runs only where these miss, on the change's nets and cells alone,
       with everything else held and no pin swap or buffer removal.
     - ``make fix-base`` and ``make fix-eco`` (measurement before and after), the frozen check with placement kept
       and the change's own cell goal in ``signoff/cloudbank_noc_fix.toml`` and ``cloudbank_noc_eco_fix.toml``
     - passes: runs ``xb1`` and ``xe1`` measured clean without a repair, 4 cells added and none moved, resized or
       removed, frozen check and goal pass (commit af036d0), and so did release 1.1's build, run ``r03``
       (commit 099bd8e)
   * - R14
     - On a send event port, a NoC release makes ``NOC_UP`` first read 1 in R. A ``RING_CMD`` with the new count
       judged in R was refused by release 1.0.1, because the register still held the old count. Had reads shown
       the new count in R with the old refusal rule, it would be accepted, while "everything else unchanged" asks
       for a refusal, and the frozen bench did not check that case.
     - moderate
     - Every ``RING_CMD`` judged in R is refused, whatever count it carries, and ``NBW`` and ``RING`` reads in R
       return the new count (interface specification, "The rise of ``NOC_UP``").
     - ``resets`` with the bench patch (both counts refused in R, both reads return the new count, all four hosts)
     - passes on the patched RTL (commit 7fd8959)
   * - R15
     - The plan described the defect on a receive ring. There the ring is empty in R, so a release is refused
       already, and a bench change written from that description passes on release 1.0.1. The acceptance is on a
       send ring: ``RING_CMD`` with the old count in R moves the host write pointer from 0 to 1, and the next slot
       sends entry 0, which holds a message from before the reset.
     - moderate
     - The defect is described as a send ring sending a stale entry, and the bench patch tests the send port of
       the NoC-up edge test.
     - ``resets`` with the bench patch, and the Murphi model ``ring_send`` with its planted 1.0.1 fault
     - fails on the frozen RTL (12 errors, all in R), passes on the patched RTL (commit 7fd8959); the model
       catches the planted fault (commit 43e2b73)
   * - R16
     - The plan kept a fallback of adding a register. A new flip-flop adds a ``clk_host`` sink, which the frozen
       ``clock_tree`` item compares, and a new scan flop re-stitches a chain.
     - moderate
     - The fallback is removed. The change reuses the next-state value of ``noc_resets`` and the
       ``noc_down_seen`` register, so it adds no register, clock sink or scan flop.
     - the frozen check with ``clock_tree`` kept, and the scan shift simulation through all eight chains of each
       fixed revision
     - passes: frozen check with ``clock_tree`` kept and 8 of 8 chains shift in runs ``xb1`` and ``xe1``
       (commit af036d0) and in release 1.1's build, run ``r03`` (commit 099bd8e)
   * - R17
     - The outline script sized the core from the synthesized area over 0.52, rounded up to whole rows. The frozen
       netlist needs 304.23 rows, so 305. Clock gating removes the hold multiplexer of each gated flop, and a drop of
       more than about 4,100 um2 gives 304 rows, so the die shrinks by 3.78 um and the LEF outline and edge pins
       move. Keeping the outline by hand would fail the floorplan check, which holds the synthesized area within one
       point of 52%.
     - serious
     - Release 1.1's core (4,611.84 by 1,152.90 um) and die (4,621.44 by 1,168.02 um) are fixed figures of the
       floorplan (``flow/floorplan.mk``). The 52% starting utilization is judged on release 1.1's frozen netlist
       (2,753,088 um2, 51.8%), and the current netlist's share is reported only.
     - the floorplan check against the fixed figures, and the LEF abstract compared with release 1.1's
     - floorplan check passes in runs ``q02``, ``q03`` and ``q05`` (fixed core and die, 51.8% on the frozen
       netlist's area); the LEF failed in ``q03``, whose pin placer moved 511 pins; with the pins put back at
       release 1.1's shapes (``flow/pins_fixed.tcl``), run ``q05``'s LEF abstract and pin order equal release
       1.1's byte for byte
   * - R18
     - Only register clock pins were held to 150 ps. A trunk ``sg13g2_buf_4`` driving 2.3 mm of Metal5 to eight
       leaf buffers ramps at about 0.88 ns at the slow corner. The base signs off at 1.2 ns, but the ECO revision's
       0.8 ns limit then misses on a net that its repair may not touch.
     - serious
     - Every clock net, clock-gate outputs included, stays under 0.72 ns at the slow corner. The clock report
       fails a pin over it after the tree and on the final database.
     - ``scripts/clock_report.tcl`` after the tree and at the base's final database, and the ECO revision's
       sign-off
     - passes after the tree and on the final database of runs ``q03`` and ``q05`` (worst 0.539 and 0.522 ns,
       placement estimate); seen to fail at 0.5 ns on release 1.1's base (worst 0.714 ns there); the ECO
       revision's sign-off is in its own run record
   * - R19
     - The integration notes publish the port timing from the clock pin. Cutting ``clk_noc``'s insertion delay by
       2 ns moves those arcs by about 2 ns at the slow corner and 0.9 ns at the fast corner, so a neighbour that met
       the old arcs fails at chip level, while the block's own port budgets, counted from its own mean arrival,
       still pass.
     - serious
     - Each clock's mean insertion at its port registers stays within 0.1 ns of release 1.1's at the slow corner
       (``clk_noc`` 4.455 ns, ``clk_host`` 3.280 ns, ``pclk`` 1.001 ns by the placement estimate, and 3.516, 2.937
       and 0.749 ns with sign-off's extraction, measured on release 1.1's final base). The
       removed delay goes back as one common delay at the clock's root (``flow/post_cts.tcl``). Every Liberty port
       arc is compared with release 1.1's and the moved arcs are listed in the integration notes.
     - the clock report against release 1.1's figures, and the Liberty arc comparison of the views
     - not met. With sign-off's extraction, ``make clock-report-extracted`` (release 1.1's extracted means 3.516,
       2.937 and 0.749 ns) passes on release 1.1's base and fails on run ``q05`` by +0.292 ns (``clk_noc``) and
       +0.210 ns (``pclk``); ``clk_host`` is within +0.006 ns. By the placement estimate the same run is within
       +0.047 ns. The cause is the tree builder's balance chains between the register tree and the tree of
       clock gates and SRAM clock pins (+0.65 ns on ``clk_noc`` and +0.36 ns on ``pclk`` in run ``q03``'s paths), not yet changed
       (``runs/q05.rst``). Run ``t06`` cut the chains after the tree and predicts the window met, to global
       routing only (``runs/t06.rst``). The Liberty arcs were compared: 2,897 of 3,002 moved at the slow corner, listed by
       interface in the integration notes. The comparison was seen to fail on a 0.155 ns move
   * - R20
     - Every SRAM's memory enable is already raised only for an access, and the macros' Liberty gives no clock
       energy with the enables low, so memory gating predicts 0 mW. Worded as "enabled only in cycles in which the
       data is used", it would drop the enable one cycle early for the AHB read, which captures the macro's held
       output a cycle later.
     - minor
     - No memory gating. The whole saving comes from the clock structure and register clock gating.
     - the power breakdown, which shows the macros' share in both releases
     - macros 10.08 mW in both releases: 150.7 mW in run ``r03`` and 90.5 mW in run ``q05``
   * - R21
     - A placed design has no clock tree, so none of the 75.4 mW clock network exists, and a new gated clock net
       has no toggle rate in release 1.1's activity, so the timer clocks it at the full rate.
     - minor
     - Each measure is judged after the tree, on activity from a new gate-level run of the ``workload`` test on the
       changed netlist.
     - the run record's table of predicted and measured saving per measure
     - clock structure 37 mW predicted, 29.8 mW measured (``runs/q01.rst``); gating 20 mW predicted, 29.5 mW
       measured (``runs/q02.rst``)
