Verification
============

The block is verified against the Cloudbank-NOC interface specification, which describes every port, register,
wait state and collision outcome. A reference model and a self-checking testbench were written from that
specification alone, separately from the RTL. The crossing protocols of the communication interface were
model-checked before their RTL was relied on, and the project's sign-off command judges the testbench, its
coverage and its mutants.

Testbench
---------

The testbench top is ``cbn_tb`` (``tb/cbn_tb.sv``). It drives the four AHB-Lite hosts, the APB master, the time
reference and the gateway and bridge partners, which keep the slot contract of the integration notes. The
reference model in ``model/cbn_model_pkg.sv`` holds the schedule check with its reason codes, the check status
that a swap request needs, the start, stop and swap timing, the dispatch order and E0 of every slot, the source
decision with the message-present flag of send state ports, the state and event ports with the history of each
``NBW`` counter, the time register with its offset spreading, and the guardian and link counters. Every word seen
at a system output and every accepted NBW read is compared with it. E0 is taken from ``tref_time``, and the latency
at an interface destination from the receive timestamp.

In every run the bench also checks that each output and each source keeps at least one idle cycle between two
windows. It watches every output of the three domains from the ports alone: an output may change only at a rising
edge of its own clock, also when its reset pin falls in mid-cycle, and from the third rising edge after the pin
falls until the pin rises it must show its reset value. The outputs are ``hostN_hreadyout``, ``hrdata``, ``hresp``
and ``irq`` on ``clk_host``, every link output and ``tref_time`` on ``clk_noc``, and ``apb_pready``,
``apb_pslverr`` and ``apb_prdata`` on ``pclk``.

Every run starts by reading every host register of all four interfaces against its reset value, and ends by
reading ``CFG``, ``STATE``, ``NBW``, ``RING`` and ``COUNT`` of every port, and ``ERR_COUNT`` twice, against the
model. The bench counts every ERROR response that it receives, so ``ERR_COUNT`` is held to that count.

Each run is selected by a plusarg. ``tb/run_bench.sh`` builds the bench with Verilator and runs all twelve, and the
sign-off command runs the same list from ``design.json``. A thirteenth run, ``guard_saturation``, is sign-off's extra
bench (``[[extra_bench]]``, the same top and files), which counts for coverage and mutants but is not repeated on the
netlists: a babbling gateway with one-word slots to interface 1 and the bridge every three ticks, as dense as the
destination rule and the loader credit allow, drives both guardians past 65,535 blocked words in about 212,000
cycles (5 s on RTL, where the twelve take about 4 s), and ``GUARD_COUNT`` must follow the model and then stay at 65,535.
``tb/run_bench.sh guard_saturation`` runs it alone.

===============  ==================================================================================  ==============
Run              What it checks                                                                      Review rows
===============  ==================================================================================  ==============
``workload``     Six outputs busy with aligned back-to-back 30-word slots and two guard ticks at     R6, R9
                 k = 10, two tables swapped while running so that all 36 source and destination
                 pairs are used. Prints ``xbar_words_per_kcycle`` over whole cluster cycles and
                 ``slot_latency_cycles``, the worst latency over all pairs
``rate_fast``    The same tables at a rate correction of +2^-12 tick per cycle: no word lost, no     R1
                 guardian count, latency 6 in cycles
``rate_slow``    The same at -2^-12                                                                  R1
``state_ports``  Every port of every interface enabled, written, flipped twice and disabled with     R4, R7, P3, P6
                 writes to the buffer in use refused and writes to other regions taken, then
                 ``FLIP_DONE`` with ``IRQ_MASK``, ``IRQ_EN``, the clear and the ``irq`` pin. NBW
                 reads racing the writer, the first read after reset refused, slot length
                 differing from the port's length at source and destination with the neighbouring
                 buffers unchanged, the send state port flip protocol with a refused write, nothing
                 sent before the first flip, the counter read throughout a complete, a short and a
                 complete message and held to the model's counter history. ``CFG`` of a send and a
                 receive port rewritten in every host access while they are off and their slots
                 run, with nothing sent, stored or counted, then both on again with their own
                 ``CFG``
``event_rings``  Receive rings to full with overflow counted, an empty send ring sending nothing,    R4
                 ring pointers, ``RING_CMD`` refusals, ``ERR_COUNT`` of interface 3 cleared by a
                 write after a refusal, a send ring and a receive ring on every interface, switched
                 off and on again with both pointers past the ring size, and full receive rings of
                 1 and 4 entries switched on at every ``clk_host`` offset of a k 6 cycle (five
                 phases each near the slot), with pointers and entries unchanged and one overflow
                 for each slot that finds the port active
``check_rules``  Every check rule failing once with its code and index, the loader credit at its     R2, R3, R8
                 edge on both sides, a write in mid-check then a refused swap, writes refused while
                 a swap is pending, APB reads and full checks during the densest legal table with
                 a bound on the APB wait, among them a multicast and a same-instant pair with
                 different source ports
``swap``         A swap between a table whose last slot ends at the boundary and one whose first     R2, P1, P4
                 slot starts at instant 0 on the same output, a swap that changes k, swaps from k 6
                 to 7 and 7 to 9 requested where the old boundary is not one of the new table with
                 the first new cycle's windows checked, the check result cleared after each swap
                 and a second request refused. A swap requested between a start and its cancel,
                 from every fourth position of a k 6 cycle and after a stop that met a swap, must
                 take effect within three cycles of the longer table with the schedule stopped
``guardian``     A babbling gateway blocked and counted with the source and time of the last         R1
                 violation at interfaces 0 and 1 and the bridge, no word leaking to a destination
``time_base``    Rate, offset and set with their exact delay, steps and out-of-range rates refused   R1, P2
                 and counted, time snapshots on all four hosts and on APB at two times whose upper
                 bits are complements, four offsets of 0.75 tick inside a 30-word slot (one
                 spread, three refused) and an offset beside a rate, with ``tref_time`` compared
                 with the time model in every cycle
``resets``       Each reset alone in mid-traffic and mid-slot, the first access after each release,  R4, R12, P3,
                 APB reads set up in the second, third and fourth ``pclk`` cycle after
                 ``presetn`` rises, and in the third, fourth and fifth after a rise 0.1 ns after a   P5
                 ``pclk`` edge, ``COUNT`` refused and the other port registers at their reset
                 values on every host during a NoC reset, links low in NoC reset, ``NOC_RESETS``
                 across a NoC reset inside one NBW read, NoC resets entering at each of the five
                 phases of ``clk_noc`` against ``clk_host`` with ``NOC_RESET`` set and one release
                 counted each time, other ports' messages unchanged across a NoC reset in
                 mid-write, every reset pin falling in mid-cycle while an output of its domain
                 (``irq`` of host 1, ``apb_pslverr``, ``tref_time``) is away from its reset value,
                 a send state port with half a message after a NoC reset, ``RING`` reads and
                 ``RING_CMD`` writes with the new and the old ``NOC_RESETS`` on all four hosts in
                 each ``clk_host`` cycle around the rise of ``NOC_UP``, one NoC reset each. With
                 ``eco/fix/bench_reset_count.patch`` it also reads ``NBW`` in those cycles and
                 checks the rise cycle itself (see The rise of ``NOC_UP`` below). A host reset
                 inside a slot of a send event port and of a send state port, with a new message
                 written into the same words after the release, must leave the slot's window
                 whole, short or idle, never mixed, and the next slot must send the new message
``links``        A length error on every port of every interface and ``COUNT`` cleared port by       R5
                 port, ready low in mid-slot at a system output (drops and time of the last loss),
                 a partner dropping valid in mid-slot (short message left uncommitted and counted)
``short_slots``  Back-to-back one-word slots to the bridge and to an interface, then one-word        R6
                 slots between the same port of interfaces 0 and 2 and of 1 and 3 in both
                 directions, first as state ports and then as event rings, so that every port of
                 every interface sends and receives
===============  ==================================================================================  ==============

Protocol models
---------------

``make model`` checks the NBW state port and the event ring in Murphi (see the protocol models document). The
models found that a NoC reset and release inside one host read could let a torn read through, and that a ring
release issued before a NoC reset could remove a new message. Both led to ``NOC_RESETS`` in the ``NBW`` and
``RING`` registers, and the ``resets`` run holds the RTL to it.

Four-state reset check
----------------------

``make xprop`` simulates the RTL in Icarus with four-state values, holds every input idle, releases the three
resets and samples every control output (``hreadyout``, ``hresp``, ``irq``, the link valid, first and ready
outputs and requests, ``apb_pready``, ``apb_pslverr``, ``scan_out`` and ``tref_time``) for 50 NoC cycles. An
unknown value fails it. The planted fault ``tests/faults/xprop_unreset_valid.patch`` removes the reset of a link's
``out_valid`` register and makes it fail, and sign-off's faults check plants it again on every full run.

APB reset skew check
--------------------

``make apb-reset`` simulates ``cbn_apb_regs`` alone in Icarus with four-state values and a model of the NoC end that
holds its acknowledge, so that every access under test waits when the NoC reset arrives. The reset input falls 0.3
ns before the reset reaches the NoC-ready stages, which are held at their values until then, or it reaches those
stages first, or all at once, at seven phases against ``pclk``, for a read and for a write. The NoC-ready stages are
``u_noc_ready_sync`` and ``noc_ready``, which takes the reset only if a probe reset at the start of the run shows
that the RTL clears it at once. Every such access must end with ``apb_pslverr`` within 4 ``pclk`` cycles of the
reset, the write must not be performed, the next access after the release must be served, and the response and the
request toggle must never be unknown while ``presetn`` is high. The stages are forced by name, so a register that is
renamed stops the compile rather than the check. On the RTL before the NoC-ready stages became the only registers of
the slave that the NoC reset clears, 6 of the 42 cases fail, the three phases with a ``pclk`` edge between the two
arrivals for a read and a write. ``make ci-flow`` runs it.

Results
-------

Sign-off's ``bench`` check passed all twelve runs on the RTL of commit 8bd10d9 (17 of 17 items, 47 s including
the build), and again on the RTL of commit c7a5d6e after the timing changes (43 s). The figures of that run are below. The runs took 11.8 s together after a build of about 65 s with
sign-off's Verilator settings, against the 40 s that sign-off allows.

=================================  ===========  ==========
Figure                             Goal         Measured
=================================  ===========  ==========
``bench_xbar_words_per_kcycle``    >= 5,625     5,625
``bench_slot_latency_cycles``      <= 6         6
``bench_cycles`` (workload)        ..           29,343
=================================  ===========  ==========

On the RTL of commit 8d9c8a0 all twelve runs pass with ``tb/run_bench.sh``, and sign-off's ``bench`` check passed
them (17 of 17 items, 35 s including the build). With the register sweeps, the port sweeps and the port matrix
added, the runs took 14.3 s to 18.1 s together over four runs on a loaded machine, against the 40 s that
sign-off allows, and the workload run now takes 29,718 cycles.

The directed tests of the second review (P1 to P6 of the design review) were run on the RTL of commit cec2c13,
before its fixes for them, with a copy of the runner that reads that RTL. ``state_ports``, ``time_base`` and
``resets`` fail there for P3, P2 and P5, and the other nine runs pass. The output timing check fails only in
``resets``, where every reset pin falls in mid-cycle, with 17 failures over the three domains. It passes on the
current RTL, whose reset synchronizers assert at a clock edge.

=================  =======================================================================================
Run                First failing lines on the RTL of commit cec2c13
=================  =======================================================================================
``state_ports``    ``interface 1 port 0 NBW 4 before the first flip at its source, expected 1``
``time_base``      ``tref_time 16974, time model 16973`` eleven cycles after the four offsets, then
                   ``slot @32 len 30 5.2->0.1 ... leaves no idle cycle after the window ... on output 0``
``resets``         ``APB output changed at 15512.500 ns, between rising edges of the APB clock (last at
                   15492.900 ns), reset pin low since 0 edges``, the same for ``host 1 output`` (its
                   ``irq``), both links and ``tref_time``, and after the NoC reset with half a message,
                   gateway words with no slot and ``interface 1 port 0 NBW 4 after slots from a send state
                   port without a message``
=================  =======================================================================================

Reset edges and port configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three behaviours at the clock-domain crossings are stated in the interface specification (Resets of one domain,
Configuration and enable) rather than changed in the RTL, and the ``resets`` and ``state_ports`` runs check them.

The APB domain leaves reset at the second or third ``pclk`` edge after ``presetn`` rises, depending on when the
synchronizer's first stage resolves, and the slave counts three more edges before it serves. An access in the
fourth cycle is therefore served when the rise is taken on time and refused when it is taken one edge late, and
accesses are served from the fifth cycle on. No edge count in the RTL can remove that cycle of doubt, and a shorter
count would serve the third cycle. The ``resets`` run raises ``presetn`` 0.1 ns after a rising ``pclk`` edge, which
the synchronizer takes as it takes a rise just before that edge whose first stage resolves late, and counts the
cycles from that edge.

The NoC side reads the ``CFG`` fields of a port from the host domain in place and uses them only while the port is
active or is being made active. Holding a NoC copy at zero while the port is off would put a mask in front of every
field of every port. In run ``f03`` (from commit f3127e9 on) the fields reach 29 groups of NoC registers over 8,064
crossing paths, and the values that these registers take while the port is off are not used. The crossing check
takes the fields as a static crossing with that reason (``signoff/cloudbank_noc.common.toml``). The
``state_ports`` run rewrites ``CFG`` of interface 0 port 1 (send) and interface 1 port 1 (receive) 120 times each
over 600 NoC cycles while both are off and their slots run. The writes go through both directions and types,
every depth, the lengths of the slots and bases inside the neighbouring regions.

Each interface's up flag is cleared by the other domain's reset at once, so the register that samples it can be
metastable when that reset meets its clock edge. A further stage would drop the flag at the same edge as the data
synchronizers show the reset, or one edge after them. For one cycle a buffer select, ring pointer or handshake
toggle could then be taken from its reset value, which is a spurious flip, ring entry or handshake on the NoC side
and a spurious status bit on the host side. Keeping the order with a stage on every data synchronizer as well would
move the ``NBW`` read timing and the other latencies of the specification. The register is instead left to resolve
within the slack of the paths that it drives. The slacks below were taken with OpenSTA from the hand-off views of
run ``f03``, written at commit 3cb51de (netlist, slow-corner SPEF and the func SDC that the flow wrote). No failure
rate was worked out, because the kit's Liberty models give no metastability time constant for their flip-flops.

=======================================  ==========  ======================================================
Register                                 Slack (ns)  Worst endpoint
=======================================  ==========  ======================================================
host-up flag of the NoC ports            0.52        ``adopt_entry`` of interface 0
``noc_up`` of the host side              1.38        ``phase``, ``hreadyout`` and ``hresp`` of interface 1
host-up flag of the receive engine       2.56        ``received`` of interface 1
host-up flag of the send engine          3.25        ring pointer of interface 0 port 7
``noc_ready`` of the APB slave           15.73       ``apb_wdata``
=======================================  ==========  ======================================================

The ``resets`` run enters a NoC reset at each of the five phases of ``clk_noc`` against ``clk_host`` (the reset
reaches the flag's synchronizer from 0.2 ns to 8.2 ns after a ``clk_host`` edge) and checks ``NOC_RESET`` and
``NOC_RESETS`` after each.

To show that the runs can fail, the two new checks were run against the old statement and against a planted fault.
The fault was put in a copy of the RTL. It takes a receive port that is off as on while its ``CFG`` says event.

==========================================  ==================  ================================================
Case                                        Bench of 86ea3f4    Bench of a5c74c1
==========================================  ==================  ================================================
``resets``, fourth cycle after a late rise  not checked         FAIL when served is expected (the old bound),
                                                                ``APB read set up in pclk cycle 4 after a late
                                                                presetn rise: pslverr 1``, PASS when refused is
                                                                expected
``state_ports`` with the planted fault      PASS                FAIL with 3 errors, first ``destination port off
                                                                counted: COUNT 0000000f, before 0000000e``
``state_ports`` and ``resets`` on the RTL   PASS                PASS
==========================================  ==================  ================================================

On the unchanged RTL of commit 86ea3f4 with the bench of a5c74c1, sign-off's ``bench`` check passed all twelve runs
(17 of 17 items, 23 s including the build, 6.1 s of simulation), ``coverage`` passed at 98.0% of lines and 94.8% of
branches, ``mutants`` caught 28 of 30 and 18 of 20 in control logic as before, and the four-state reset check
passed. On the synthesized and final netlists of run ``f03``, which come from the same RTL, ``gatesim`` passed 24 of
24 items with this bench, and ``crossings`` passed on the final netlist (15 of 15).

The rise of ``NOC_UP``
~~~~~~~~~~~~~~~~~~~~~~

The reset-count change of release 1.1 (interface specification, "Resets of one domain", "The rise of ``NOC_UP``")
makes ``NOC_RESETS`` change in the rise cycle R of ``NOC_UP``, together with ``NOC_UP``, and refuses every
``RING_CMD`` judged in R. Its RTL is ``eco/fix/reset_count.patch`` and its bench is
``eco/fix/bench_reset_count.patch``, which changes only ``test_noc_up_edge`` and its access tasks in
``tb/cbn_tb_tests.svh``. The committed bench is left unchanged, because release 1.0.1 was signed off with it. The
reference model keeps no ``NOC_RESETS`` timing, so neither the model nor the environment changes.
``scripts/fix_sources.sh`` applies both patches to a copy of ``rtl/``, ``model/`` and ``tb/``.

As before, every access follows a NoC reset of its own, released at the same phase of both clocks, on all four
hosts at once. At the 8 ns period ``NOC_UP`` rises in cycle 2 after the release on every host. The patched run
expects the following, with the cycle counted as in the specification's table for R.

==========================  ==================  ===========  ===========  ===========
Access                      Taken or judged in  Before R     In R         After R
==========================  ==================  ===========  ===========  ===========
``RING`` read               A + 1               old count    new count    new count
``NBW`` read                A + 3               old count    new count    new count
``RING_CMD``, new count     A + 2               ERROR        ERROR        OKAY
``RING_CMD``, old count     A + 2               ERROR        ERROR        ERROR
==========================  ==================  ===========  ===========  ===========

Each kind is taken in cycles 1 to 4 after the release. To reach cycle 1 with an ``NBW`` read, its address phase
is placed in the cycle of the release itself. The ``NBW`` reads add four NoC resets and 250 ``clk_noc`` cycles to
the run (13,835 cycles in all).

To run it on the patched RTL, ``make fix-bench`` builds the copy in ``build/fix/src`` and runs the bench on it
(``tb/run_bench.sh`` with ``BENCH_SRC``). For release 1.0.1's RTL (``rtl/``, unchanged since commit 314e079), copy
``rtl/``, ``model/`` and ``tb/`` to a folder, apply only the bench patch with
``patch -d FOLDER -p1 < eco/fix/bench_reset_count.patch`` and pass the folder as ``BENCH_SRC``. Each build took 13 s
to 15 s with Verilator 5.046.

================================  =========================  ====================  =====================
Bench                             RTL                        ``resets``            Twelve runs
================================  =========================  ====================  =====================
release 1.0.1                     release 1.0.1              PASS, 0.40 s          12 of 12 pass, 6.8 s
release 1.0.1                     ``reset_count.patch``      PASS, 0.41 s          12 of 12 pass, 7.0 s
``bench_reset_count.patch``       release 1.0.1              FAIL, 12 errors       11 of 12 pass, 6.9 s
``bench_reset_count.patch``       ``reset_count.patch``      PASS, 0.44 s          12 of 12 pass, 7.1 s
================================  =========================  ====================  =====================

On release 1.0.1's RTL the patched run fails in R and nowhere else. ``RING`` and ``NBW`` reads in R return the old
count, and the send event port accepts a ``RING_CMD`` with the old count judged in R. A ``RING_CMD`` with the new
count is refused in R on that RTL as well, because the count still differs. Hosts 1 to 3 print the same lines as
host 0:

.. code-block:: text

   BENCH NOC_UP in cycle 2 after a NoC release: 1 1 1 1
   BENCH FAIL at NoC cycle 12650: host 0 NOC_RESETS 14 in RING taken in cycle 2 after a NoC release, NOC_UP rises in 2: expected 15
   BENCH FAIL at NoC cycle 12890: host 0 NOC_RESETS 2 in NBW taken in cycle 2 after a NoC release, NOC_UP rises in 2: expected 3
   BENCH FAIL at NoC cycle 13370: host 0 RING_CMD with the old NOC_RESETS 10 judged in the rise cycle 2 of NOC_UP accepted
   BENCH RING_CMD with the old NOC_RESETS judged in cycle 2 after a NoC release, refused: 0 0 0 0
   BENCH FAIL with 12 errors

On the patched RTL the same lines show the new count in cycle 2 (15 in ``RING``, 3 in ``NBW``) and a refusal of
both commands on every host. The release 1.0.1 bench passes there too, because it leaves R unchecked.

Sign-off's function checks were then run on the patched copy with ``signoff/cloudbank_noc_fix.toml``
(``--only lock,design,bench,mutants,coverage -j 4``, the checks that ``make ci-fix`` runs, at commit 5e53079 with the
patches of commits a26585b and 7fd8959). All five passed. The bench gave 5,625 words per 1,000 cycles and a slot
latency of 6, as on the frozen RTL. Mutants caught 29 of 30 and 19 of 20 in control logic (28 of 30 by the bench
alone, which binds at a release), and coverage was 97.98% of lines and 94.96% of branches (94.8% by the bench
alone). The two survivors are the two of the frozen RTL (``underrun`` stuck at 0 in the flush of queue 1, and
``command_line`` of guardian 4 never reset). Gate simulation and the four-state reset check on the patched RTL run
with each fixed revision's sign-off.

Netlists and scan
~~~~~~~~~~~~~~~~~

The whole sign-off runs of runs ``f02`` (commit bab8346) and ``f03`` (commit d8b03b7) passed ``gatesim`` (24 of 24
items): every run on the synthesized and on the final netlist, from three random starts and from all ones. It passed
``equiv`` and ``crossings`` on the final netlist, and ``coverage``. ``make scan-sim`` shifted a pattern through all
eight chains of the final netlist of ``f03`` (commit 3cb51de), as through those of ``f02`` (commit a35b349) before
it, and saw every bit leave after exactly its chain's length:

.. code-block:: text

   scan sim: 15235 scan flops, every one in the chain file
   scan sim: chain 0 passed, 512 bits out after 1905 cycles
   scan sim: chain 7 passed, 513 bits out after 1904 cycles
   scan sim: PASS 8 chains

The same simulation failed on a netlist with one link cut (``tests/cases/scan_cut_link.sh``), on a chain file that
disagreed with the netlist, and with its tools or inputs missing. Those demonstrations ran on a trial database
stitched by the same hook, not on the netlist of ``f01``.

``make scan-func`` (``tests/scan/run_scan_func.sh``, bench ``tests/scan/cbn_scan_func_tb.sv``) is the testbench
assertion behind the func setup false path from ``scan_in`` (``constraints/cloudbank_noc.sdc``, scan port section). Two copies of the
netlist run 256 functional cycles after reset with ``scan_en`` at 0, one with random data on ``scan_in`` and one with
0; then both shift their whole state out. ``scan_out`` must agree in every cycle. ``make scan-func-control`` runs the
same bench with ``scan_en`` at 1 in the random copy during the functional cycles, and passes only if the bench finds a
difference. Both were run on the final netlists of runs ``f02`` (commit a35b349) and ``f03`` (commit 3cb51de), with
their chain files (Verilator 5.046, about 5 minutes to compile, 2 s to simulate); the lines below are from ``f03``:

.. code-block:: text

   scan func: 256 functional cycles, then 1921 shift cycles
   scan func: chain 0 equal in both copies over 2178 cycles
   scan func: PASS 8 chains

   scan func: 256 functional cycles, then 1921 shift cycles (control: scan_en at 1 in the random copy)
   scan func: FAIL chain 7: 268 cycles differ, first at cycle 1
   scan func: FAIL 8 of 8 chains differ
   scan func: control caught: loading scan_in in func changes the shifted state

The functional inputs other than clocks, resets and scan are left at 0 in both copies, so the functional cycles
exercise only the logic that runs from reset alone (time base, schedule idle state). Before compiling, the same
script runs ``tests/scan/check_scan_inputs.py``, which traces each ``scan_in`` port through buffers and delay
cells and fails unless it reaches exactly one ``SCD`` pin and nothing else but antenna diodes; on the
final netlists of ``f02`` and ``f03`` each port reached only the ``SCD`` of its chain's first flop. With ``scan_en`` at 0
the sg13g2 scan flop's function loads ``D``, so that structure leaves ``scan_in`` no way into the state in any
functional state; the simulation checks the cell models' side of that argument.
``tests/cases/scan_inputs_cases.sh`` (in CI) shows the structural check failing on a small netlist whose scan input
also reaches a ``D`` pin.

Mutants
~~~~~~~

Sign-off's mutants check runs the bench and the ``guard_saturation`` extra bench, which both configurations include
(``signoff/cloudbank_noc.common.toml``). The figures below come from a sign-off run of the gated RTL of commit
``8df4180`` with the current bench, which holds the guardian 0 and ``ERR_COUNT`` checks described below
(``signoff run signoff/cloudbank_noc.toml --only lock,design,bench,mutants -j 4``). Both bars are met, and the bench
alone catches as many as both benches together.

===========  ==========  ===========  =====================================================
Draw         Caught      Bar          Not caught
===========  ==========  ===========  =====================================================
all          29 of 30    26 of 30     1 proved equivalent, 1 survivor
control      19 of 20    14 of 20     1 proved equivalent, 1 survivor
===========  ==========  ===========  =====================================================

The mutants drawn are tied to one interface, one port or one guardian, so the runs exercise every port of every
interface rather than a few. Two former survivors were caught on release 1.1's RTL, and were also caught when applied
by hand to every instance in a copy of the RTL, where all other runs pass:

* ``&violations`` stuck at 0 in guardian 1 lets ``GUARD_COUNT`` wrap. ``guard_saturation`` reads 101 after 65,640
  blocked words.
* ``!noc_up_last`` inverted in interface 2 moves the ``NOC_RESETS`` increment one ``clk_host`` cycle after the rise of
  ``NOC_UP``. ``resets`` reads the old count in the cycle after the rise, and a ``RING_CMD`` judged then is refused
  with the new count and accepted with the old one.

The clock gating of release 1.2 brought two survivors in gate enables, which the bench catches. Each was applied by
hand to its own instance in a copy of the RTL. The bench without the two checks below passes all twelve runs there,
and the run named below fails.

* ``word_blocked`` stuck at 0 in ``record_load``, the enable of guardian 0's violation record, which then loads only
  on a clear. The ``guardian`` run multicasts the babbling gateway's slot at instant 60 to interface 0 as well
  (port 7, which is off), so that guardian 0 blocks a word after each window. With the mutant it fails:

  .. code-block:: text

     BENCH FAIL at NoC cycle 2490: guardian 0 count 0 source 0, model 3
     BENCH FAIL at NoC cycle 2510: guardian 0 time 00000000, model 00000945

* ``apply_global && apply_register == 3'h7`` inverted in ``count_load``, the enable of interface 3's ``ERR_COUNT``
  gate. The gate then stays shut for a write of ``ERR_COUNT`` that comes without a refused access, so the write
  does not clear the count. The ``event_rings`` run writes ``ERR_COUNT`` of interface 3 after the refused release
  of an empty ring and reads it back. With the mutant it fails:

  .. code-block:: text

     BENCH host 3 ERR_COUNT 1 after a write
     BENCH FAIL at NoC cycle 386: host 3 ERR_COUNT 1 after a write, expected 0

Two survivors remain. Neither changes a pin or a register in legal operation, so no test is added for them.

* ``underrun`` stuck at 0 in the flush of slot queue 1. ``underrun`` is 1 only at a wrap while ``RUNNING`` is 1 and
  the loader has not yet issued every entry of the cluster cycle that ends. The loader owns three SRAM cycles of
  every four whatever APB and the check do. Every table that the check accepts keeps within the loader credit of
  rule 11, so the loader needs fewer cycles for a cluster cycle's entries than the cycle lasts, also behind a full
  queue (plan, Loader density). While ``RUNNING`` is 1 a set is refused and an offset is spread, so the time moves
  by at most 1 + 2^-12 ticks per cycle. The loader is therefore ahead at every wrap (see Known weaknesses).
* ``state == IDLE`` stuck at 1 in the capture of an APB request in ``cbn_sched_regs``. The capture would then also
  load while an access is in progress if the synchronized request toggle moved. The NoC side leaves ``IDLE`` only at
  the edge at which it records the toggle, and it returns the acknowledge at the edge at which it returns to
  ``IDLE``. ``cbn_apb_regs`` moves the toggle only after that acknowledge has crossed back. After an APB reset it
  takes no request for three ``pclk`` cycles, which is longer than the two-stage acknowledge synchronizer needs to
  show the true acknowledge again. It clears the toggle only while ``noc_ready`` reads 0, which starts at least one
  ``pclk`` edge after the NoC domain has entered reset with its own toggle copies cleared. A NoC reset shorter
  than the 100 ns of "Resets of one domain" in the interface specification could let that clear arrive after the
  NoC side has left reset and taken a stale toggle, and only then does the mutant change the access.

The ``coverage`` check of the sign-off run of commit ``6e8d550`` passed at 98.01% of lines and 94.99% of branches,
with the extra bench. ``make ci`` runs both checks on every landing.

Coverage, the bench on the netlists and the scan shift simulation ran for run ``f03``, whose whole sign-off ran from
commit d8b03b7. ``coverage`` passed, ``gatesim`` passed 24 of 24 items on the synthesized and final netlists, and
``mutants`` passed again. ``make scan-sim`` passed on the final netlist of ``f03`` (see Netlists and scan).

Sign-off configurations
-----------------------

Each revision has its own sign-off configuration, ``signoff/cloudbank_noc.toml`` for the base and
``signoff/cloudbank_noc_eco.toml`` for the ECO revision. Both include ``signoff/cloudbank_noc.common.toml``, which
holds every setting that they share (design, extra bench, macros, crossings, structure allowances, inserted scan
ports, faults, decks and the func budgets of the scan ports), and ``signoff/cloudbank_noc.power.toml``, the IR feed points that
``make power-feeds`` writes. A shared setting is therefore changed once for both revisions. The table below is the
only list of what each configuration file sets for itself.

.. list-table::
   :header-rows: 1

   * - Setting
     - Base revision
     - ECO revision
     - Reason
   * - Locked limits
     - ``cloudbank_noc.limits.toml``
     - ``cloudbank_noc_eco.limits.toml``
     - The ECO revision meets the tightened hold uncertainty and transition limit. Included files cannot override
       one another, so each revision has a limits file of its own.
   * - Database and GDS
     - ``build/flow/final.odb`` and ``.gds``
     - ``$eco_build/final.odb`` and ``.gds``
     - Each revision is judged on its own layout.
   * - Mode constraints
     - ``constraints/cloudbank_noc.sdc``
     - ``eco/cloudbank_noc_eco.sdc``
     - The ECO constraints read the base's and set the tightened hold uncertainty and transition on top.
   * - ``[vars]``
     - none
     - ``eco_build``, ``eco_start``
     - ``-D eco_build=FOLDER`` points a run at another ECO build, and ``eco_start`` names the database that the
       ECO started from.
   * - ``[frozen]``
     - none
     - logic, ports, pins, pin order, outline and clock tree against ``eco_start``
     - The ECO may change only sizes, buffers and delay cells off the clock tree.
   * - ECO size goal
     - none
     - ``eco_cells_changed``
     - The cells that the ECO adds, resizes or moves are bounded by 4% of the base's placed cells.

Known weaknesses
----------------

These were found by reasoning or by unit tests. Unless an item says otherwise, no failing test covers them yet.

* A slot of length 0 would match a port whose ``LENGTH`` is 0. Check rule 4 keeps such slots out of every accepted
  table, so the case cannot arise from a checked table.
* A send event ring's read pointer advances at the edge of the last read rather than the edge after it, so that a
  slot of the same port one guard cycle later cannot send the same entry twice.
* If the loader falls behind at a cluster-cycle wrap, it restarts and that cluster cycle fires nothing, with no
  status bit. A table that passes the loader credit does not cause it in any unit test run so far.
* In releases 1.0 and 1.0.1, ``NOC_RESETS`` still holds the old count in the ``clk_host`` cycle in which ``NOC_UP``
  first reads 1 after a NoC reset, so a ``RING_CMD`` judged in that cycle with the count of before the reset is
  accepted. Their ``resets`` run leaves that cycle unchecked. Release 1.1's RTL change removes the weakness, and
  the ``resets`` run with ``eco/fix/bench_reset_count.patch`` checks that cycle on all four hosts and fails on the
  RTL of release 1.0.1 (see The rise of ``NOC_UP``).
* The host's full test of a send event ring compares the number of committed entries with 2^DEPTH for equality, so
  a send ring that holds more entries than its ``DEPTH`` allows, which only a change of ``DEPTH`` without draining
  can cause ("Configuration and enable"), accepts further commits. The receive ring's full test on the NoC side
  counts 2^DEPTH or more.
* A slot of a send port stops at a host reset, and the APB slave clears its request toggle while ``noc_ready`` reads
  0, both on the assumption that a reset lasts the 100 ns that "Resets of one domain" asks for. A shorter reset
  pulse is outside the specification and no test applies one.
* A NoC reset that comes after a shadow-window write has reached the SRAM but before its acknowledge ends the access
  with ``apb_pslverr``, and the SRAM keeps the word, so a read of the shadow window then shows a write that was
  answered as refused. After a NoC reset both banks are treated as empty.
* A port whose slots follow each other with no free cycle between them never adopts a change of ``ENABLE`` while the
  schedule runs, because a change waits for a cycle in which no slot holds the port.
