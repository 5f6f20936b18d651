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
     - passes (floorplan check of run p03: gaps 467 and 533 um)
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
