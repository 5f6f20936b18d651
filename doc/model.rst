Protocol models
===============

The receive state port (NBW counter) and the receive event ring carry messages from the ``clk_noc`` domain to the
``clk_host`` domain through the two-port message SRAM, with counters and pointers crossing through synchronizers.
The send event ring carries them the other way through the TX buffer. The three protocols are checked with Murphi
models (``model/nbw.m``, ``model/ring.m`` and ``model/ring_send.m``) before the RTL relies on them.
You run them with ``make model``. Each model is translated by rumur into ``build/model/``, compiled with
``gcc -O2 -mcx16`` and run on two threads with a time-out of 5 minutes. A counterexample, a crash or a time-out
fails the target.

The receive models use a message of two words plus the timestamp and a data domain of two values, the smallest size
at which a torn read can be told from a whole one. An SRAM read of a word in the cycle in which port B writes it is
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

Send event ring
---------------

The send ring model covers one send event port across NoC and host resets. The ring has two entries of one word,
pointers of two bits and a one-bit NoC reset count. The host reads ``RING`` (its own write pointer, its copy of the
NoC read pointer and ``NOC_RESETS``), writes a message into the entry at its write pointer when the ring is not
full, and commits it with a ``RING_CMD`` write that carries the count it read. Each of these accesses takes one
host cycle. The NoC side decides a slot when its read pointer differs from its copy of the host write pointer,
reads the entry in a later step and then advances the read pointer. The pointers cross in Gray code as in the
receive ring.

A NoC reset clears both pointers and both copies and drops ``NOC_UP``, and the TX buffer keeps its contents. The
host holds its write pointer at 0 while ``NOC_UP`` is 0. The rise of ``NOC_UP`` is a step of its own, and the count
register takes the new count only at the end of the next host cycle, which is either a host access or an idle
cycle. So the host can see ``NOC_UP`` at 1 while the register still holds the old count, as in releases 1.0 and
1.0.1. The model then behaves as release 1.1: a ``RING`` read in the rise cycle returns the register's next value,
and every ``RING_CMD`` judged in the rise cycle is refused. A host reset clears the host side and makes the NoC side
hold its read pointer at 0. The NoC side sees the host reset in the step in which it occurs, and a slot in
progress ends there. It sends nothing more and leaves the read pointer at 0.

The checker keeps the messages committed since the last reset of either domain in a queue. The model checks the
following:

* Every slot sends the oldest committed message that was not yet sent, so no entry written before a NoC reset is
  sent after it, no message is lost and the order is kept.
* No commit is accepted into a full ring, and the host never writes an entry that a slot is reading (explicit
  error rules).
* These checks hold for every slot, including one that overlaps a host reset. After the release both pointers are
  0 and a TX buffer write to an event port is never refused, so the host can write any entry at once, and the model
  shows that no slot is then still reading it.
* The pointers stay at most one ring apart.
* From every reachable state a commit can still be accepted, a message sent and the ring drained (``liveness``).

Neither of the older models lets the host see ``NOC_UP`` and ``NOC_RESETS`` change separately. ``ring.m`` clears
its NoC reset flag and increments the count in one rule (``NoC release crosses``), and ``nbw.m`` does both at the
same host clock edge. A pop judged in the rise cycle therefore always met the new count, and the receive ring is
empty in that cycle anyway. This, and the lack of a send ring model, is why the models missed the defect of
releases 1.0 and 1.0.1. Note also that ``ring.m`` counts the rise of ``NOC_UP`` that follows a host reset, which
the hardware does not.

Results
-------

The figures below were measured with ``make -f mk/model.mk model`` on two threads, on the models of commit dd9a8ff
for ``nbw`` and ``ring`` and on the ``ring_send`` of commit 6fbbc21, in which a host reset ends the slot in progress. The
two older models give the same numbers of states and rules fired at later commits.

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
   * - ``ring_send``
     - 3,512
     - 12,461
     - 0.02 s
     - no error

An earlier version of ``nbw`` with the counter modulo 8 (three messages per read) still had 11.3 million liveness
constraints open when the 5-minute time-out stopped it, so the counter was cut to modulo 4.

Counterexamples and decisions
-----------------------------

Each planted fault below must give a counterexample. You run them with ``make -f mk/model.mk model-faults``, which
edits a copy of the model in ``build/model/`` and fails if the edit matched nothing or the checker found no error.
The first eight were caught on the models of commit dd9a8ff, the first ten on those of commit 43e2b73, and all
eleven on those of commit 6fbbc21.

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
   * - ``ring_send_late_count``: ``NOC_RESETS`` changes one host cycle after ``NOC_UP``, and a ``RING_CMD`` in the
       rise cycle is judged on the old count (releases 1.0 and 1.0.1)
     - The host commits a message into entry 0, reads ``RING`` (write pointer 1, count 0) and writes entry 1. A
       NoC reset clears the pointers, and the commit with count 0 is accepted in the rise cycle, so the NoC side
       sends entry 0, which still holds the message from before the reset.
     - ``NOC_UP`` and ``NOC_RESETS`` change in the same host cycle, and every ``RING_CMD`` judged in the rise
       cycle is refused (``eco/fix/reset_count.patch``, release 1.1).
     - ``resets`` with ``eco/fix/bench_reset_count.patch``
   * - ``ring_send_rise``: reads in the rise cycle return the new count, but a ``RING_CMD`` judged there is not
       refused
     - The same sequence as above. The commit is compared with the count register, which still holds the old
       count in the rise cycle, so it is accepted.
     - The refusal in the rise cycle is needed because the comparison uses the register, not the value that reads
       return.
     - ``resets`` with ``eco/fix/bench_reset_count.patch``
   * - ``ring_send_no_cut``: a slot in progress goes on after a host reset
     - A slot is decided for entry 0, the host is reset and released, and the host reads ``RING`` (both pointers 0)
       and writes entry 0 while the slot is still reading it.
     - A slot stops reading the TX buffer at the first ``clk_noc`` edge at which ``host_up`` is low, drops the word
       read at that edge and leaves the ring where the reset put it (``rtl/cbn_if_tx.sv``).
     - none

What the models leave out
-------------------------

The models check one port of one interface. The send state port flip is not modelled. The cycle timing of the RX
engine is not modelled either, because no pipeline model was written. The NBW model writes the timestamp into the
SRAM before the commit. ``rtl/cbn_if_rx.sv`` asserts ``message_commit`` in the cycle in which the timestamp is
loaded into the port B write register, one edge before the SRAM samples it. Only the two-flop synchronizer latency
keeps the host from seeing the even count first, and that was not checked. If the commit is moved one cycle later,
it can meet the next message start on the same port in the same cycle (one guard cycle), so the counter update must
then apply both increments and the ring full test must see the advance. Length errors, the configuration change of
a port and the interrupt are not modelled.

The send ring model has entries of one word, so it cannot show a torn send within an entry. It lets at most one
change of the one-bit count fall within one command, and it leaves out slot timing and the port's enable. A slot
that a host reset ends sends nothing in the model, while the hardware sends the words read before the reset, so
the short slot that its destinations receive is not modelled.
