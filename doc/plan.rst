Cloudbank-NOC design plan
=========================

Cloudbank-NOC is the whole on-chip network of a four-core automotive controller. It moves messages between four
host communication interfaces, the Ethernet gateway and the memory-subsystem bridge through a 6x6 registered
crossbar. Every transfer happens in a slot that a checked schedule gives to one source and one destination at an
instant of the global time. Nothing inside the network arbitrates or applies back pressure, and the latency of a
message is fixed by the schedule and by the pipeline below. The scheme follows the time-triggered network-on-chip of
*A Cross-Domain Multiprocessor System-on-a-Chip for Embedded Real-Time Systems* (Section III-B and Section VI-A),
and the observation in *Dynamic Process Relocation in Multiprocessor Systems: Mixed-Criticality Aware
Implementation* (Appendix B) that a time-triggered network makes packet latency independent of other traffic.

The block is implemented flat in IHP SG13G2 as one level, ``cloudbank_noc``, which is the top module and the name of
its sign-off configuration. It is flat because the crossbar, the time broadcast and the slot commands cross all
interfaces, and because the hold and transition ECO is simplest on one database. You find what is seen at the pins
and registers in the *Cloudbank-NOC interface specification* (``doc/interface.rst``). This plan gives the structure
behind it, the rules that make it safe, and the physical design with its budgets.

Units
-----

Module names start with ``cbn_``. SRAMs, clock gates, synchronizers and reset synchronizers are instantiated through
wrappers (``cbn_sram_2p``, ``cbn_sram_1p``, ``cbn_clock_gate``, ``cbn_sync``, ``cbn_reset_sync``).

.. list-table::
   :header-rows: 1
   :widths: 16 7 11 20 46

   * - Unit
     - Copies
     - Clock
     - Memory
     - Function
   * - ``cbn_comm_if``
     - 4
     - host, NoC
     - TX and RX buffer, 2P 512x32 each
     - AHB-Lite slave, ``PORTS`` message ports (8, legal 8 to 24), state ports, event rings, TX and RX engines
   * - ``cbn_time_base``
     - 1
     - NoC
     - none
     - 96-bit time, rate and offset correction, broadcast
   * - ``cbn_sched``
     - 1
     - NoC
     - schedule table, 1P 512x64
     - shadow load and read-back, check, swap, loader, slot queues, dispatcher, NoC end of the APB handshake
   * - ``cbn_xbar``
     - 1
     - NoC
     - none
     - repeater registers, six output slices (6:1 word multiplexer and register), six guardians
   * - ``cbn_guardian``
     - 6
     - NoC
     - none
     - passes words only inside the owner's window, counts violations
   * - ``cbn_sys_link``
     - 2
     - NoC
     - none
     - gateway and bridge links with their slot requests
   * - ``cbn_apb_regs``
     - 1
     - APB
     - none
     - APB slave, request and acknowledge handshake

The macros are ``RM_IHPSG13_2P_512x32_c2_bm_bist`` (eight) and ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (one). Port A of
each message SRAM is on ``clk_host`` and port B on ``clk_noc``, and message words cross between the domains inside the
memory. The memory has no collision handling, and the protocols below make sure that a port never reads a word that
the other port writes in the same cycle. The counters and pointers that order those accesses cross through
synchronizers. ``A_DLY`` and ``B_DLY`` are tied to 1 and the BIST pins are held inactive, as the macro datasheet
requires.

Clocks, resets and modes
------------------------

==============  ===========  ==============================================  =============================================
Clock           Period       Pin                                             Contents
==============  ===========  ==============================================  =============================================
``clk_noc``     8.000 ns     south edge, in the gateway pin gap              time base, schedule, crossbar, guardians,
                                                                             links, port B of all SRAMs
``clk_host``    10.000 ns    north edge, between host ports 1 and 2          AHB-Lite slaves, port A of the message SRAMs
``pclk``        20.000 ns    west edge, with the APB pins                    APB slave
==============  ===========  ==============================================  =============================================

``clk_noc`` is the byte clock of the gigabit Ethernet MAC, which lets slot instants and Ethernet timestamps count the
same 8 ns tick. The three clocks are asynchronous to each other. Each has an active-low reset (``noc_rst_n``,
``host_rst_n``, ``presetn``) that passes a two-stage reset synchronizer when it is asserted as well as when it is
released. In scan mode the synchronizers are bypassed to give the tester direct control of the resets.

The block has two modes. ``func`` times the three clocks at the periods above. ``shift`` times scan shift at 25 MHz
(40 ns on all three clock pins, from the tester) with ``scan_mode`` and ``scan_en`` held at 1. Setup is checked at
``slow_1p08V_125C`` and hold at ``slow_1p08V_125C`` and ``fast_1p32V_m40C``, with 5% OCV. The SRAMs have no view at
the cells' fast corner, and that corner pairs the cells at ``fast_1p32V_m40C`` with the SRAMs at ``fast_1p32V_m55C``.
SRAM hold figures at the fast corner rest on that model and are reported as such. Setup uncertainty is 3% of each
period (0.24, 0.30, 0.60 and 1.20 ns). Hold uncertainty is 40 ps in the base revision and 60 ps in the ECO revision.

Slot transfer
-------------

A schedule entry names a slot instant within the cluster cycle, a length in words, a source node and source port, and
a destination node and destination port. Nodes 0 to 3 are the interfaces, 4 the gateway and 5 the bridge. The cluster
cycle is 2^k ticks, with k from 6 to 20 stored beside each bank, and the position within it is the low k bits of the
time. This is the cyclic time of *A Cross-Domain Multiprocessor System-on-a-Chip for Embedded Real-Time Systems*
(Section IV-A), with cycles that are powers of two of the tick. The entry format is given in the interface
specification.

Cycle ``n`` is the ``clk_noc`` period that begins at rising edge ``n``. A register "at E0 + k" is loaded at the edge
that ends cycle E0 + k and holds its value during cycle E0 + k + 1. ``T(n)`` is the integer part of the time register
during cycle ``n``. Every reader of the time (interfaces, guardians, links and ``tref_time``) holds
``R(n) = T(n - 5)``, five register stages after the time register. E0 of a slot is the first cycle in which the low k
bits of ``R(n)`` reach or pass its instant. The dispatcher alone compares the time register itself, in cycle E0 - 5,
and a slot fires five cycles before E0 at any rate. From the firing on, all stages count cycles, not ticks.
The stages are the same for all source and destination pairs:

========  ==========================================================================================================
Edge      Register loaded at the edge that ends the cycle
========  ==========================================================================================================
E0 - 5    dispatcher command register
E0 - 4    command at the source, the crossbar slice and the guardian, and the ``*_req_*`` output registers of a
          link source (so ``*_req_valid`` is high on the pin in cycle E0 - 3)
E0 - 3    source send decision, TX port B address and enable registers
E0 - 2    TX SRAM read (clock to data 6.6 to 6.9 ns at the slow corner)
E0 - 1    read register at the SRAM pins, with no logic in between
E0        source link register, which drives the source bus (a link source captures its ``*_in_*`` pins here)
E0 + 1    repeater register of the channel half
E0 + 2    crossbar slice register (6:1 multiplexer)
E0 + 3    guardian output register
E0 + 4    destination input register
E0 + 5    RX port B write registers, or the system output register
E0 + 6    RX SRAM writes the first word, or the first word is on the system output pins during cycle E0 + 6
========  ==========================================================================================================

The slot latency is therefore 6 cycles from E0 to the first word at the destination on all pairs, the limit that
customer schedules are built on. A slot moves ``length`` words, one per cycle, and word ``w`` follows the same
stages ``w`` cycles later. A slot record (owner, destination port, first and last word) travels with each word
through the slice, the guardian and the destination. The command for the next slot can therefore arrive while the
current one is still in the pipeline. A link partner that is the source sees its request in cycle E0 - 3 and drives
the first word in cycle E0.

Each guardian keeps a queue of slots from the dispatcher (owner, first cycle, length). It opens the window at the
first cycle and closes it after ``length`` cycles. A word from the owner inside the window passes, and any other word
that reaches the output stage is blocked and counted with its source and time. A sender with nothing to send drives
no valid words, and its slot passes idle. This is the communication interface acting as the guardian of a component
in *A Cross-Domain Multiprocessor System-on-a-Chip for Embedded Real-Time Systems* (Section III-B), placed at the
crossbar outputs so that a fault in a source cannot reach a destination outside its slot.

The destination needs one cycle after a message, to write the 32-bit receive timestamp. The timestamp is
``R(n)[31:0]`` in cycle E0 + 6, the same value that all readers hold. The host extends it with the high half of the
current time, which is unambiguous for 2^32 ticks of 8 ns (34.4 s).

Schedule check and loader
-------------------------

The table is written into the shadow bank over APB, checked in one pass, and swapped in at a cluster-cycle boundary.
This follows the generation, verification and adoption of a resource allocation in *A Cross-Domain Multiprocessor
System-on-a-Chip for Embedded Real-Time Systems* (Section IV-C), and the active and shadow configuration with a
common switching instant of the same paper (Section VI-A). The check rejects a table at its first failing entry,
with a reason code given in the interface specification. For entries ``j = 0 .. n-1`` with instant ``i_j`` and
length ``l_j`` the rules are:

1. Reserved bits are zero, source and destination are at most 5, the length is at least 1, and an interface's port
   number is below ``PORTS``.
2. ``i_j + l_j + 2 <= 2^k``. A slot and its two guard ticks stay inside the cluster cycle.
3. Entries are sorted, ``i_j >= i_(j-1)``.
4. On each destination ``d``, ``i_j >= end_d``, where ``end_d`` is ``i + l + 2`` of the previous entry on ``d``.
5. On each source ``s``, ``i_j >= end_s`` in the same way, unless entry ``j`` repeats the previous entry on ``s`` in
   instant, length, source and source port. That repeat is how a message is multicast.
6. The loader credit, counted in thirds of an entry, starts at 18 at tick 0, gains 2 a tick up to 18 and loses 3 an
   entry. It never goes below 0, and it is full again at 2^k.

A shadow write aborts a running check and clears its result. A swap is accepted only after a passed check with no
write and no swap since, and while it is pending, shadow writes and check starts are refused. The new bank takes over
with its k at a cluster-cycle boundary, and the first entry of the next cycle already comes from it.

Loader density
~~~~~~~~~~~~~~

The schedule SRAM is single-ported and gives one read per cycle. The loader reads the active bank in order into a
queue of four slots for each output, and it is limited to three reads in any four cycles. APB and the check always
get at least one SRAM cycle in four, whatever table runs. The loader runs ahead of the dispatcher as far as the
queues allow, and during cluster cycle ``c`` it may already read the head of cycle ``c + 1``.

Rule 6 is a token bucket. A window of ``d`` ticks may hold at most ``6 + 2d/3`` entries. The refill of two entries
in three ticks stays below the loader's three reads in four cycles even at the largest rate correction, because
3/4 x (1 - 2^-12) is more than 2/3. The depth of six entries lets every output start a slot at the same instant,
which the throughput workload needs: its six aligned 30-word slots every 32 ticks use six entries of credit and get
them back after nine ticks.

A stall behind a full queue does not break the bound. The loader stalls only when the next entry belongs to an
output whose queue holds four pending slots. By rule 4 those slots are at least three ticks apart, so the stalled
entry and everything after it lie at least 12 ticks beyond the slot whose firing frees the queue. In a window of
``d`` ticks after that, the loader needs at most 4/3 x (6 + 2d/3) = 8 + 8d/9 cycles for the entries that the
window may hold, and it has at least ``d + 12 - 3`` cycles (three cycles from a read to the queue head), which is
more for every ``d``.

The join of two tables is covered without knowing the next table. Each accepted table starts from a full credit at
tick 0 and leaves a full credit at 2^k, so the joined sequence passes the same bucket. When a swap changes k, the
join lies at the old table's 2^k, which is the value that its check used.

Guard ticks under rate correction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While the schedule runs, the rate correction and the step of a spread offset together are bounded to plus or minus
2^-12 tick per cycle, and a larger rate is refused and counted. The fraction then gains at most 1 in 4,096 cycles,
and the integer time skips or repeats at most one tick in any 4,096 cycles. Take a slot of length ``l`` at instant
``i`` and the next slot on the same output or source at ``i + l + 2`` or later. The next E0 comes when ``R`` has
advanced ``l + 2`` ticks past ``i`` (or ``l + 1`` ticks if the first E0 already came on a skipped tick, in which case
no other skip can follow within 4,095 cycles). Because the length field has 12 bits, ``l + 1 <= 4,096``, so at most
one skip falls in that span and advancing ``l + 2`` ticks takes at least ``l + 1`` cycles. The current slot occupies
``l`` cycles, which leaves at least one guard cycle, and one is what the destination needs for the timestamp. A
repeated tick only lengthens the gap. The rate bound, the 12-bit length and the two guard ticks are chosen together.
If you change one of them, you must redo this derivation.

Communication interface
-----------------------

Each interface holds ``PORTS`` message ports in the address range of its TX and RX buffers, in the way that the
channels of *Dynamic Process Relocation in Multiprocessor Systems: Mixed-Criticality Aware Implementation* (Section
3.3.3) each own a memory range for their inbox and outbox. The port types are those of *A Cross-Domain Multiprocessor
System-on-a-Chip for Embedded Real-Time Systems* (Section IV-B and Section VI-D): a state port keeps the latest
message and its receive timestamp, and an event port keeps a ring of messages with their timestamps. Consistent state
reads use the non-blocking-write (NBW) counters of the same section, and a send state port has two buffers so that
the host writes one while the NoC side sends the other.

The NoC side increments a receive state port's NBW counter before the first word and after the timestamp, and the
counter resets to an odd value, and no read is accepted before the first complete message. The host reads the counter,
the message and the counter again, and accepts the read when both counts are equal and even. The counter reaches the
host through a synchronizer, so a counter read is held with wait states for the synchronizer latency. Event ring
pointers cross in Gray code. A full receive ring drops the new message and counts an overflow, and an empty send ring
sends nothing.

A source sends only if its port is enabled, its message length equals the slot length, its host domain is out of
reset, and the ring is not empty for an event port or a message is present for a state port. The message-present flag
is set by a flip and cleared by disabling the port or by a reset of either domain, so a buffer that holds no whole
message is never sent. The decision is taken at E0 - 3, and once started the source sends all ``length`` words,
because the TX engine and port B are in the NoC domain. A destination commits a message only after ``length`` words
and only if the length equals the message length of its port. Otherwise it leaves the counter odd or the ring
unchanged and counts the error. Neither side reads or writes outside the buffer of its port. Port configuration is
changed only while a port is disabled, and the NoC side adopts it between slots.

Resets of one domain
--------------------

Each side learns the other's reset through a synchronizer. While a peer is in reset, and until its release has
crossed, the crossing state of that pair (pointers, counters, buffer select) is held at its reset value, slots from
or to that interface move no words, and accesses that need the other side end with an error (``hresp`` or
``pslverr``) and not with a stall. No port accepts a transfer while the logic behind it is in reset. Because each
reset also asserts through its synchronizer, every register of a domain sees its reset change only at a clock edge.
The registers that drive SRAM address, enable and data pins are reset synchronously besides, so neither they nor the
logic in front of them change inside the macro's setup window, and an SRAM never samples a mixture of old and reset
values. An APB reset alone leaves the running schedule untouched, because the schedule state lives in the NoC domain.

Time base
---------

The time register has 96 bits, 64 integer bits of 8 ns ticks and 32 fraction bits. Each cycle it adds an increment of
1.0 tick plus a signed rate correction, and an offset operand: an offset added whole while the schedule is stopped,
or one step of an offset that is spread while it runs. The update is one three-operand addition. The time reference
port sets the rate, adds an offset or sets the time, with the acceptance rules of the interface specification. Steps
of one tick or more, and set, are accepted only while the schedule is stopped, because a step would skip or repeat
slots. A smaller offset is spread while the schedule runs, in steps that keep rate and step together within 2^-12
tick per cycle, because repeated offsets added at once would use up the guard ticks.

The update is a loop of one cycle that cannot be pipelined, since every cycle's value depends on the last. A row of
carry-save adders reduces the three operands to two, and a 96-bit parallel-prefix adder adds them in
``ceil(log2 96) = 7`` levels. The adder and the time register are placed as one compact group above the schedule
SRAM. The time register drives only the adder, the dispatcher comparators and the first broadcast stage, to keep its
load small.

The integer time reaches its 13 readers (four interfaces, six guardians, two links and ``tref_time``) through a tree
of five register stages. Stage 1 sits beside the time base, stage 2 has one copy per half of the channel, stage 3 one
per quarter, stage 4 one per reader, and stage 5 is inside each reader. All paths from the time register to a reader
have five registers, all on ``clk_noc``. Each reader therefore holds ``T(n - 5)`` in cycle ``n``, the same
value in the same cycle, whatever the wire lengths, as long as each stage meets setup and hold. This is stronger than
the reasonableness condition of *A Cross-Domain Multiprocessor System-on-a-Chip for Embedded Real-Time Systems*
(Section IV-A), under which any two readers may differ by one tick. The host and APB read the time through a snapshot
handshake. The dispatcher alone reads the time register directly, which is why firing leads E0 by five cycles.

Floorplan
---------

The outline is four times as wide as it is tall. The core area is the synthesized cell area plus the macro area, over
the starting utilization of 0.52. The macro area is:

.. code-block:: text

   2P 512x32:  685.49 um x 219.77 um = 150,650 um2, eight of them = 1,205,201 um2
   1P 512x64:  784.48 um x 191.34 um = 150,102 um2
   macros                           = 1,355,304 um2, about 1.355 mm2

With an estimated 0.55 mm2 of cells the core is (0.55 + 1.355) / 0.52 = 3.664 mm2. A 4:1 rectangle of that area is
``H = sqrt(3.664 / 4) = 0.957 mm`` high and 3.828 mm wide, so the core is about 3,830 um by 960 um. The cell area is
an estimate from the plan. The outline fixed at RTL freeze follows below under `RTL freeze`_.

The macros stand in two rows along the long edges, flush with the core edge, each turned so that its pin edge faces
the logic channel between the rows. The signal pins of both macros lie along one long edge, so the north row is
placed in R0 and the south row in MX. The north row holds the four TX buffers, each at the west end of its
interface's quarter, with the host port pins in the gap east of it. The south row holds, from west to east, RX
buffer 0, the gateway pin gap, RX buffer 1, the schedule SRAM, RX buffer 2, the bridge pin gap and RX buffer 3.
Adjacent macros are at least 10 um apart.

For the 0.55 mm2 estimate the positions are about as follows (x from the west core edge):

====================  ======  ===================  ============================================
Macro or gap          Row     x (um)               Width (um)
====================  ======  ===================  ============================================
TX buffer ``q``       north   957 x q              685.49, host ``q`` gap of 271.6 east of it
RX buffer 0           south   0                    685.49
gateway pin gap       south   685.5                140.9
RX buffer 1           south   826.4                685.49
schedule SRAM         south   1,521.9              784.48
RX buffer 2           south   2,316.4              685.49
bridge pin gap        south   3,001.9              140.9
RX buffer 3           south   3,142.8              685.49
====================  ======  ===================  ============================================

The south row holds 4 x 685.49 + 784.48 = 3,526.44 um of macros and two 10 um spacings (RX 1 to the schedule SRAM and
the schedule SRAM to RX 2), 3,546.44 um in all. On a 3,828.3 um core that leaves 281.9 um, or 140.9 um for each pin
gap. The gateway gap carries 94 pins (92 link pins, ``clk_noc`` and ``noc_rst_n``) and the bridge gap 92. The pins
sit on the two vertical layers, Metal2 and Metal4, 47 on each, on every second 0.48 um track, which takes
47 x 0.96 = 45.1 um. With 7.5 um of clearance to the macro on each side, the minimum gap is 60 um. The gaps stay at
60 um or more while

.. code-block:: text

   W >= 3,546.44 + 2 x 60 = 3,666.44 um,  H = W / 4 = 916.6 um,  core >= 3.3607 mm2
   cells >= 0.52 x 3.3607 - 1.3553 = 0.392 mm2

so the floorplan holds down to about 0.39 mm2 of cells (58.8 um per gap at exactly 0.39 mm2). The floorplan check
reports the gap widths, and the outline fixed at RTL freeze is checked against the 60 um minimum. Pin gaps carry
routing only, under hard placement blockages. Each north quarter leaves 957.1 - 685.49 = 271.6 um for its 86 host
pins, and the gap of host 1 also takes ``clk_host`` and ``host_rst_n``.

The channel between the rows is 957.1 - 2 x 219.77 = 517.5 um high, about 500 um after the 10 um macro halos, and
28.4 um more above the shorter schedule SRAM. It holds all standard cells. At 0.55 mm2 they fill about 28% of the
channel, which leaves room for the repeaters of the long buses and for hold buffers. Each interface lies between its
TX and RX buffer. The schedule engine, the time base and the NoC end of the APB handshake sit above the schedule SRAM
at the centre. The APB slave and the time-reference input registers sit at the west end, and the gateway and bridge
link registers above their pin gaps. Each crossbar output slice and its guardian are placed beside their destination.
Each source bus runs the length of the channel on Metal3 and Metal5, cut by one repeater register for each half.

The longest bus runs from interface 0 to the bridge. Interface 0's source link register sits next to its read
register at the pin edge of TX buffer 0, near x = 343 um, and the bridge link registers are above the bridge gap,
near x = 3,072 um, on the other side of the channel. That is 2,729 um along and about 500 um across, about 3.2 mm in
all, split into two cycles by the repeater register.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``0faf2a6``. After freeze an RTL change needs a reason from a report, a review or a
failing test, named in its commit. The frozen netlist (run ``f01``, synthesized at commit ``cb6b9d9``) sets the
outline:

=========================================  ==========================================================
Figure                                     Frozen netlist
=========================================  ==========================================================
Synthesized cells                          87,358 (nine macros and 131 clock gates among them)
Synthesized standard-cell area             1,395,392 um2
Synthesized area with the macros           2,750,696 um2
Core at 52% and 4:1                        4,611.84 x 1,152.90 um (5.317 mm2, 51.7% utilization)
Die, with 4.8 and 7.56 um margins          4,621.44 x 1,168.02 um
Host pin gaps (north)                      467.47 um each
Gateway and bridge pin gaps (south)        532.70 um each
Channel between the macro rows             713.36 um high
=========================================  ==========================================================

The cells are 2.5 times the 0.55 mm2 of the estimate above, so the outline is 20% wider and taller than the
estimate's, and every pin gap is far above the 60 um minimum.

Power grid
----------

Signals and supplies use Metal1 to TopMetal1. TopMetal2 belongs to the chip grid and carries nothing of the block.
The grid has Metal1 rails along the standard-cell rows and vertical TopMetal1 straps across the whole core, which are
also the block's supply pins. Over each SRAM row, horizontal Metal5 straps cross the macros' vertical Metal4 supply
stripes (``VDD!``, ``VDDARRAY!``, ``VSS!``) and connect up to the TopMetal1 straps. Strap widths and pitches are set
in the grid script and checked by the static drop analysis.

The static drop budget is 3% of the supply per rail, measured from the block's TopMetal1 pins, taken as ideal, to
the cell and macro supply pins. The drop of the chip grid from the pads to those pins adds to it, and the chip level
keeps a share of the total for itself, apart from the block's 3%.

Clock trees
-----------

Each clock tree starts at its pin and runs along the channel. ``clk_noc`` enters in the gateway gap and reaches the
whole channel and the port B or only clock pin of all nine macros. ``clk_host`` enters between host ports 1 and 2 and
serves the four interfaces and port A of the eight message SRAMs. ``pclk`` stays at the west end. The port B clock
pins are balanced so that the read register at the SRAM pins is clocked no earlier than the SRAM. The read path has
about 0.5 ns left for skew (see below), and a capture clock later than the launch adds to that margin. It also eases
hold at the SRAM inputs, which need up to about 1.0 ns at the slow corner and about 0.4 ns in the fast model.

Clock gating
------------

Most of the block's workload power goes into clocking registers that keep their value. A free-running flop draws
about 4 uW in the workload, nearly all of it in its clock pin, and the clock tree that drives it draws about as much
again. The RTL therefore puts every register group that loads rarely behind a clock gate, ``cbn_clock_gate``, which
instantiates ``sg13g2_slgcp_1``. A gated flop and the tree below its gate toggle only in the cycles in which the gate
is open.

Rules for a gate
~~~~~~~~~~~~~~~~

The gate's enable is the register's own load condition. It is the OR of every condition under which the RTL may give
the register a new value, so the register holds the same value in every cycle as it would without the gate. Where a
value can change only together with a valid bit, as in a command that moves down a delay line, the enable is the
valid bit of the register and of its input. The code beside each gate says why its enable covers every change.

``scan_en`` drives the gate's test enable. In shift every gate passes the clock, and every flop behind a gate stays in
its scan chain.

Registers that share one load condition share one gate. A gate pays for itself at about 8 flops. One gate with its
clock buffer costs about 2 to 4 uW, and a gated flop saves about 3.5 uW times one less its load rate.

Asynchronous resets stay as they are. Gate only registers that reset to zero. A simulator that starts in reset sees
no falling edge of the reset, so a register behind a closed gate keeps its initial zero there and never loads another
reset value. The credit of the schedule check and the rate registers of the time base stay on the free clock for
this reason. The bank gate of ``cbn_sched_regs`` predates this rule, and in a Verilator run its ``bank_k`` reads 0
instead of 6 until the first write of ``SHADOW_K``. A register with a synchronous reset needs the reset in its
enable, because the reset is one of its loads.

Take the enable from registers through short logic. The gate is clocked earlier than its flops by the tree below it,
and the enable must meet the gate's setup there. An enable through long logic or through an SRAM output does not
belong on a gate.

Registers that are never gated
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Registers
     - Reason
   * - synchronizer stages (``cbn_sync``)
     - Each stage must sample in every cycle, so that a value settles through both stages at the latency that the
       crossing protocols count on.
   * - reset synchronizers (``cbn_reset_sync``)
     - Their two stages must be clocked in every cycle, so that the domain sees an assertion and a release of its
       reset two edges after the pin.
   * - destination registers of a clock-domain crossing, such as ``time_snapshot`` and ``hrdata`` in ``cbn_if_ahb``,
       ``hs_data`` in ``cbn_if_noc_ports``, the held APB request in ``cbn_sched_regs``, ``apb_prdata`` and the
       looked-up port fields in the TX and RX engines
     - The crossing check and the written reasons of the sign-off configuration describe them as sampling on the
       free clock of their domain, and they stay that way.
   * - registers that load in every cycle, such as the time broadcast stages, the crossbar words and the pin
       registers
     - Their gate would be open in every cycle and only add its own power.
   * - the dispatcher's command fields (``dst_length``, ``src_length_q`` and the ports beside them)
     - They load on a firing, which comes from the compare with the time register on the block's worst setup path.

Gated register groups
~~~~~~~~~~~~~~~~~~~~~

The table lists every gate of the RTL, 281 in all, with 7,231 of the 15,357 elaborated flops behind them. A row
stands for all copies of a gate, and the flop count is the sum over the copies. The load rate is the share of the
clock's cycles after reset in which any flop behind the gate changes, and the enable rate the share in which the gate
is open. Both come from the bench's ``workload`` run, in which the schedule runs for about half of the cycles.

.. list-table::
   :header-rows: 1
   :widths: 14 24 6 6 8 26 8 8

   * - Unit
     - Register group
     - Gates
     - Flops
     - Clock
     - Enable
     - Load rate
     - Enable rate
   * - ``cbn_if_host_ports``
     - ``g_config[p].fields``
     - 32
     - 736
     - ``clk_host``
     - ``config_load[p]``, an accepted full configuration write to port ``p``
     - 0.00%
     - 0.00%
   * - ``cbn_if_host_ports``
     - ``host_pointer``
     - 4
     - 256
     - ``clk_host``
     - ``!noc_up || apply_ring``
     - 0.00%
     - 0.01%
   * - ``cbn_if_noc_ports``
     - ``g_port[p].ring_bank``
     - 32
     - 544
     - ``clk_noc``
     - ``!host_up || tx_step || rx_step || adopt``
     - 0.00%
     - 0.02%
   * - ``cbn_if_noc_ports``
     - ``g_port[p].nbw_bank``
     - 32
     - 544
     - ``clk_noc``
     - ``!host_up || start || commit``
     - 0.00% to 0.80%
     - 0.02% to 0.82%
   * - ``cbn_if_noc_ports``
     - ``g_port[p].count_bank``
     - 32
     - 768
     - ``clk_noc``
     - ``!host_up || clear || length_hit || short_hit || overflow_hit``
     - 0.00%
     - 0.02%
   * - ``cbn_if_ahb``
     - ``wdata_q``
     - 4
     - 128
     - ``clk_host``
     - ``decode``
     - 0.58%
     - 11.16%
   * - ``cbn_if_ahb``
     - ``tx_read``
     - 4
     - 128
     - ``clk_host``
     - ``phase == WAIT2 && wait_kind == READ_TX``
     - 0.00%
     - 0.00%
   * - ``cbn_if_ahb``
     - ``rx_read``
     - 4
     - 128
     - ``clk_host``
     - ``phase == WAIT2 && wait_kind == READ_RX``
     - 8.48%
     - 9.53%
   * - ``cbn_if_ahb``
     - ``tx_addr``, ``rx_addr``
     - 4
     - 72
     - ``clk_host``
     - ``!rst_n || buffer_read || buffer_write``
     - 10.03%
     - 10.03%
   * - ``cbn_if_ahb``
     - ``irq_mask``
     - 4
     - 116
     - ``clk_host``
     - ``apply_global && apply_register == 3'h3``
     - 0.00%
     - 0.00%
   * - ``cbn_if_ahb``
     - ``irq_status``
     - 4
     - 116
     - ``clk_host``
     - ``|irq_set || (apply_global && apply_register == 3'h2)``
     - 0.02%
     - 2.04%
   * - ``cbn_if_ahb``
     - ``error_count``
     - 4
     - 64
     - ``clk_host``
     - ``error_counted || (apply_global && apply_register == 3'h7)``
     - 0.00%
     - 0.00%
   * - ``cbn_if_tx``
     - ``command``
     - 4
     - 72
     - ``clk_noc``
     - ``src_cmd.valid || command.valid``
     - 3.23%
     - 3.23%
   * - ``cbn_if_rx``
     - ``message_offset``, ``message_length``
     - 4
     - 72
     - ``clk_noc``
     - ``word.first``
     - 0.00%
     - 1.62%
   * - ``cbn_if_rx``
     - ``stamp``
     - 4
     - 128
     - ``clk_noc``
     - ``stamp_capture``
     - 1.62%
     - 1.62%
   * - ``cbn_if_rx``
     - ``publish_offset``
     - 4
     - 36
     - ``clk_noc``
     - ``message_commit``
     - 0.00%
     - 1.62%
   * - ``cbn_if_rx``
     - ``settle_offset``
     - 4
     - 36
     - ``clk_noc``
     - ``message_publish``
     - 0.00%
     - 1.62%
   * - ``cbn_time_base``
     - ``rate_refused``
     - 1
     - 16
     - ``clk_noc``
     - ``rate_refuse || clear_counters``
     - 0.00%
     - 0.00%
   * - ``cbn_sched``
     - ``sram_din``
     - 1
     - 32
     - ``clk_noc``
     - ``regs_grant && regs_write``
     - 2.59%
     - 2.60%
   * - ``cbn_sched_regs``
     - ``bank_k``, ``bank_count``
     - 1
     - 28
     - ``clk_noc``
     - ``shadow_k_write || check_count_write``
     - 0.01%
     - 0.01%
   * - ``cbn_sched_regs``
     - ``time_snap``
     - 1
     - 64
     - ``clk_noc``
     - ``snap_write``
     - 0.00%
     - 0.00%
   * - ``cbn_sched_loader``
     - ``g_entry[e].entry_data``, the entries of ``fifo``
     - 4
     - 196
     - ``clk_noc``
     - ``fifo_push && fifo_write == e``
     - 2.45%
     - 2.45%
   * - ``cbn_sched_queue``
     - ``g_slot[i].slot_data``, the entries of ``data``
     - 24
     - 1,104
     - ``clk_noc``
     - ``write_slot[i] || (pop && i < DEPTH - 1)``
     - 1.62%
     - 1.62%
   * - ``cbn_sched_check``
     - ``entry_valid`` to ``entry_tail``, the judged entry
     - 1
     - 116
     - ``clk_noc``
     - ``flight_valid[2]``
     - 1.30%
     - 1.31%
   * - ``cbn_sched_check``
     - ``entry_index``, ``src_seen``, ``last_instant``
     - 1
     - 36
     - ``clk_noc``
     - ``history_start || history_step``
     - 1.30%
     - 1.30%
   * - ``cbn_sched_check``
     - ``g_destination[d].end_value``, the entries of ``dst_end``
     - 6
     - 126
     - ``clk_noc``
     - ``history_start || (history_step && entry_dst == d)``
     - 0.22%
     - 0.22%
   * - ``cbn_sched_check``
     - ``g_source[s]``, the entries of ``src_instant``, ``src_length`` and ``src_port``
     - 6
     - 228
     - ``clk_noc``
     - ``verdict && entry_valid && verdict_code == 0 && entry_src == s``
     - 0.22%
     - 0.22%
   * - ``cbn_guardian``
     - ``g_stage[i].stage``, the stages of ``command_line``
     - 30
     - 630
     - ``clk_noc``
     - ``stage_input.valid || stage.valid``
     - 3.23%
     - 3.23%
   * - ``cbn_guardian``
     - ``owner``, ``owner_port``, ``owner_length``
     - 6
     - 120
     - ``clk_noc``
     - ``command.valid``
     - 1.58% to 1.62%
     - 1.62%
   * - ``cbn_guardian``
     - ``violations``, ``violation_src``, ``violation_time``
     - 6
     - 306
     - ``clk_noc``
     - ``word_blocked || clear_counters``
     - 0.00%
     - 0.00%
   * - ``cbn_sys_link``
     - ``req_valid``, ``req_port``, ``req_length``
     - 2
     - 36
     - ``clk_noc``
     - ``src_cmd.valid || req_valid``
     - 3.23%
     - 3.23%
   * - ``cbn_sys_link``
     - ``g_slot[i]``, the stages of ``slot_valid`` and ``slot_length``
     - 6
     - 78
     - ``clk_noc``
     - ``input_valid || carried_valid``
     - 3.23%
     - 3.23%
   * - ``cbn_sys_link``
     - ``drops``, ``drop_time``
     - 2
     - 96
     - ``clk_noc``
     - ``word_dropped || clear_counters``
     - 0.00%
     - 0.00%
   * - ``cbn_sys_link``
     - ``short_messages``
     - 2
     - 32
     - ``clk_noc``
     - ``short_seen || clear_counters``
     - 0.00%
     - 0.00%
   * - ``cbn_apb_regs``
     - ``apb_addr``, ``apb_wdata``, ``apb_write``
     - 1
     - 43
     - ``pclk``
     - ``!waiting && access && served && !busy``
     - 6.67%
     - 7.31%

Release 1.1 had the first 131 of these gates. The 150 added since hold 4,516 flops, and at the figures above they save
about 15.0 mW of the workload's register power. The tree below each gate saves more, as its buffers toggle only when
the gate is open.

Measuring load rates
~~~~~~~~~~~~~~~~~~~~

``scripts/load_rates.sh`` measures every register group of the RTL in a bench run. It lists the flops of the
elaborated design with Yosys, builds the locked bench under a probe top that dumps every register and gate enable,
runs the ``workload`` test and computes the rates from the dump. It fails if the run does not end in ``BENCH PASS``,
if the dump holds no register or misses one, or if a gated register changes in a cycle in which its gate was closed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Setting
     - Effect
   * - ``LOAD_RATES_BUILD``
     - output folder, ``build/load_rates`` unless you name another
   * - ``LOAD_RATES_TEST``
     - the bench test to run, ``workload`` unless you name another
   * - ``LOAD_RATES_TOP``
     - how many groups the printed table shows, 40 unless you name another, 0 for all
   * - ``LOAD_RATES_GATES``
     - a regular expression of the gates whose saving is summed

The printed table orders the groups by flops times one less the load rate, which is how many of their flops keep
their value in an average cycle. Totals follow for each unit and each clock, with how many of those flops still get a
clock edge and the share of all flops that change in a cycle. Every gate follows with its enable rate, its load rate
and its estimated saving. ``load_rates.json`` in the
output folder holds every group and gate. ``tests/cases/load_rates_cases.sh`` checks the rate computation on a small
dump and its refusal of broken ones.

A new gate is right when the workload run passes the script and the bench, and when its enable rate is no lower than
its load rate. Compare the saving with the table above before you add a gate to a group of fewer than 8 flops.

Timing budget
-------------

The figures below are estimates from the Liberty tables at ``slow_1p08V_125C`` (cell delays at about 0.17 ns input
slew and 23 fF, buffered Metal3 and Metal5 wire at about 0.4 ns per mm) and the 5% late derate. They come from no
timing run. ``clk_noc`` leaves 8.00 - 0.24 = 7.76 ns for a register-to-register path.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Path
     - Budget
   * - SRAM clock to data into the read register (``clk_noc``)
     - Clock to data is 6.61 ns at 0.1 ns clock slew and 5 fF, 6.94 ns derated.
       8.00 - 6.94 - 0.32 (setup) - 0.24 = 0.50 ns is left for skew and wire. The table runs to 6.86 ns, so the
       macro needs a sharp clock and a short, lightly loaded output net.
   * - time base update
     - Clock to output 0.45, carry-save 0.70, propagate and generate 0.30, seven prefix levels 1.75, sum 0.35,
       operation select 0.35 and setup 0.30 give 4.2 ns, 4.4 ns derated. That is 0.2 to 0.4 ns over the 4 ns
       target of the placed group and 3.3 ns inside the 7.76 ns available.
   * - source bus to crossbar slice
     - Two stages of about 1.6 mm each. The worst, from the repeater register through the 6:1 multiplexer into the
       slice, is 0.45 + 0.7 + 0.9 + 0.3 = 2.4 ns. The whole 3.2 mm in one stage would still take 3.0 ns, 3.2 ns
       derated, within the 5 ns target.
   * - time broadcast, each stage
     - At most 1.9 mm per stage (about 1 mm as placed), 0.45 + 0.8 + 0.3 = 1.55 ns, 1.6 ns derated.
   * - host inputs and outputs
     - 10.00 - 3.5 - 0.30 = 6.2 ns inside, to the first register or from the last.
   * - gateway inputs and outputs
     - 8.00 - 3.6 - 0.24 = 4.16 ns inside.
   * - bridge inputs and outputs
     - 8.00 - 4.4 - 0.24 = 3.36 ns inside, with the link registers at the pins.
   * - time reference inputs and ``tref_time``
     - 8.00 - 3.2 - 0.24 = 4.56 ns inside, with the registers at the west end.
   * - APB inputs and outputs
     - 20.00 - 8.0 - 0.60 = 11.4 ns inside.
   * - scan shift ports
     - 40.00 - 10.0 - 1.20 = 28.8 ns inside.

Output budgets include the clock insertion delay at the port register. Input budgets have a minimum delay of 0 ns,
so the hold check at an input register includes that register's insertion delay, and the input nets get hold delay
for it. Paths between clock domains are timed with a maximum delay of one ``clk_noc`` period, and each such path
carries a written reason in the constraints.

Test
----

Full scan uses eight chains of nearly equal length, stitched in placement order, with inputs ``scan_in[7:0]`` and
outputs ``scan_out[7:0]`` on the east edge. A lockup latch is placed wherever a chain passes from one clock domain to
another, and no chain ends on the first stage of a synchronizer. Every clock gate takes ``scan_en`` as its test
enable, so that shift reaches the flops behind it (see `Clock gating`_). The scan shift simulation passes a pattern
through all eight chains.

ECO revision
------------

The ECO revision hardens hold and transition for the customer's grade-1 mission profile. Both revisions ship.

========================================  ==================  ==================
Target                                    Base revision       ECO revision
========================================  ==================  ==================
hold uncertainty                          40 ps               60 ps
maximum transition on core nets           1.2 ns              0.8 ns
hold buffers                              no limit            under 8% of cell area
instances added, resized or moved         not applicable      at most 4%
========================================  ==================  ==================

The ECO changes no RTL and must be proved equivalent to the frozen netlist. Setup must still be met in every mode.
Macros, pins, the power grid and the clock tree are frozen. It runs as a script on the frozen database, which make
rebuilds from the unchanged RTL and scripts, and it has a sign-off configuration of its own with the same limits and a
table of what is frozen.

References
----------

* *A Cross-Domain Multiprocessor System-on-a-Chip for Embedded Real-Time Systems*, IEEE Transactions on Industrial
  Informatics, 2010. Section III-B (trusted subsystem, guardian), Section IV-A (common time, cyclic time), Section
  IV-B (periodic and sporadic messages), Section IV-C (verification and adoption of a schedule), Section VI-A
  (dispatcher, active and shadow configuration), Section VI-D (state ports, event ports, NBW counters).
* *Dynamic Process Relocation in Multiprocessor Systems: Mixed-Criticality Aware Implementation*, master's thesis,
  KTH, 2017. Section 2.3 (network-on-chip terms), Section 3.3.3 (channels as memory ranges), Appendix B (latency of
  a time-triggered network).
