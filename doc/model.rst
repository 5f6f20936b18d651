Protocol models
===============

The receive state port (NBW counter) and the receive event ring carry messages from the ``clk_noc`` domain to the
``clk_host`` domain through the two-port message SRAM, with counters and pointers crossing through synchronizers.
Both protocols are checked with Murphi models (``model/nbw.m`` and ``model/ring.m``) before the RTL relies on them.
You run them with ``make model``. Each model is translated by rumur into ``build/model/``, compiled with
``gcc -O2 -mcx16`` and run on two threads with a time-out of 5 minutes. A counterexample, a crash or a time-out
fails the target.

Both models use a message of two words plus the timestamp and a data domain of two values, the smallest size at
which a torn read can be told from a whole one. An SRAM read of a word in the cycle in which port B writes it is
modelled as an unknown value. Idle fields are undefined so that idle states do not multiply.

NBW state port
--------------

The NoC writer starts a message by making the counter odd (incremented if even, unchanged if odd), writes word 0,
writes word 1 or leaves it out (a short message), writes the timestamp, and then increments the counter to even only
if the message was complete. The host reader reads the counter, the two words, the timestamp and the counter again,
and accepts when both counter words are equal and the count is even. The counter crosses through two host flops, and
a counter read is held for two host cycles, so the value returned was sampled after the read began.

Either reset can occur at any step. A NoC reset sets the counter to 1, and the host holds its synchronized copy at
1 and answers counter reads with an error until the release has crossed. A host reset makes the NoC side hold the
counter at 1 until the host release has crossed, and a message in progress is left uncommitted.

The model checks the following:

* Every accepted read returns one whole message with no unknown word, and that message was committed after the
  last reset of either side and was current at some time during the read.
* No word is written while the counter is even, and no commit happens without a start (explicit error rules).
* The counter is odd for the whole of a message, and the host copy is held at 1 while the NoC is in reset.
* From every reachable state a read can still be accepted once resets stop (rumur ``liveness``).

The counter is modelled modulo 4 and the NoC reset count as one bit. Both wrap, so the model lets at most one
message start and at most one NoC reset occur during one read. The hardware widths give the same rule in general:
a read is reliable only if it spans fewer than 2^(w-1) messages for a counter of w bits, and fewer than 2^e NoC
resets for a reset count of e bits.

Receive event ring
------------------

The ring has two entries and pointers of two bits (one wrap bit). The NoC writer drops and counts a message when
the ring is full, writes the entry at the write pointer, and advances the pointer after the timestamp only for a
complete message. The host reads the ring status (its copy of the write pointer and the reset count), reads the
entry at the read pointer, and pops it with a write that carries the reset count it read. Each pointer crosses in
Gray code and is delivered one bit change at a time after any delay.

A reset of either side sets both pointers and both synchronized copies to 0, and the ring is empty. The pop is
refused when the NoC reset is still seen, when the reset count differs, or when the ring is empty.

The model checks that every accepted entry is whole, committed, and the oldest one not yet delivered (order and no
loss), that no commit is made into a full ring, that the host never reads an entry being written unless a reset
occurred during the read, that the pointers stay at most one ring apart, and that from every state an entry can
still be accepted and the ring can drain (``liveness``).

Results
-------

The figures below were measured on the models of commit dd9a8ff with ``make -f mk/model.mk model`` on two threads.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time
     - Result
   * - ``nbw``
     - 428,304
     - 2,768,155
     - 14 s
     - no error
   * - ``ring``
     - 245,790
     - 1,032,928
     - 6 s
     - no error

An earlier version of ``nbw`` with the counter modulo 8 (three messages per read) still had 11.3 million liveness
constraints open when the 5-minute time-out stopped it, so the counter was cut to modulo 4.

Counterexamples and decisions
-----------------------------

Each planted fault below must give a counterexample. You run them with ``make -f mk/model.mk model-faults``, which
edits a copy of the model in ``build/model/`` and fails if the edit matched nothing or the checker found no error.
All eight were caught on the models of commit dd9a8ff.

.. list-table::
   :header-rows: 1

   * - Fault
     - Counterexample
     - Decision
     - Testbench run
   * - ``nbw_epoch``: reset count left out of the comparison
     - The host reads count 2, the NoC is reset and released (count 1), one complete message commits (count 2), and
       the host reads count 2 again. Words and timestamp come from two different messages.
     - The host domain keeps a NoC reset count, incremented when a NoC reset release has crossed and cleared only
       by a host reset. The counter word read by the host carries it beside the count, and a read is accepted only
       when both parts are equal.
     - ``resets``
   * - ``ring_epoch``: pop without the reset count
     - The host reads entry 0, the NoC is reset and released and commits a new message into entry 0, and the pop
       then removes the new message, which was never read.
     - The read-pointer write carries the reset count read with the ring status and is refused with an AHB error
       if it differs.
     - ``resets``
   * - ``nbw_hold``: counter read without the hold
     - The host reads a stale count 2 while a short message has already started (count 3) and collides with its
       word write, and then accepts.
     - Every counter read is held for the synchronizer latency. Only the second read needs it for safety, but the
       hardware cannot tell the two reads apart.
     - ``state_ports``
   * - ``nbw_odd``: odd count accepted
     - After reset the host reads count 1 twice around a short message and accepts word 0 with a word 1 that
       was never written.
     - A read is accepted only when the count is even.
     - ``state_ports``, ``short_slots``
   * - ``nbw_reset_even``: NoC reset sets the counter to 0
     - The first read after the reset accepts the words left in the buffer.
     - The counter resets to 1.
     - ``resets``
   * - ``nbw_wrap``: two messages during one read
     - The modulo-4 count returns to its first value and a torn read is accepted.
     - The counter width bounds how many messages one read may span.
     - ``state_ports``
   * - ``ring_wrap``: two NoC resets during one read
     - The one-bit reset count returns to its first value and the pop removes a message that was never read.
     - The reset count width bounds how many NoC resets one read may span.
     - ``resets``
   * - ``ring_full``: full test one entry late
     - The writer fills the entry that the host is reading.
     - The ring is full when the write pointer minus the synchronized read pointer equals the depth, with one
       wrap bit on each pointer.
     - ``event_rings``

What the models leave out
-------------------------

The models check one port of one interface. The send direction (send state port buffer flip and send ring) is not
modelled. The cycle timing of the RX engine is not modelled either, because no pipeline model was written. The NBW
model writes the timestamp into the SRAM before the commit. ``rtl/cbn_if_rx.sv`` asserts ``message_commit`` in the
cycle in which the timestamp is loaded into the port B write register, one edge before the SRAM samples it. Only the
two-flop synchronizer latency keeps the host from seeing the even count first, and that was not checked. If the
commit is moved one cycle later, it can meet the next message start on the same port in the same cycle (one guard
cycle), so the counter update must then apply both increments and the ring full test must see the advance. Length
errors, the configuration change of a port and the interrupt are not modelled.
