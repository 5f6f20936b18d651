f04: closing the base revision
=============================

Run ``f04`` is a clean ``make`` from an empty ``build/`` on 10 threads (``FLOW_THREADS=10``) at commit ``1966a65``.
No flow input changed after that commit, and the ECO stage ran both of its rounds from the script. It takes the
misses that run ``f03`` left at sign-off (``clocks`` and ``electrical``) class by class to their cause. Its changes
against ``f03``:

* ``flow/place.tcl`` sources the fitted layer RC again before the placement repair (placement check);
* ``flow/place_sram.tcl`` puts each read register beside its own data pin (global routing demand);
* ``flow/post_cts.tcl`` brings every port register within 250 ps of its clock's mean arrival (port skew);
* ``flow/pre_grt.tcl`` buffers every data input whose net is not a single buffer (``scan_mode`` slew);
* ``flow/eco.tcl`` strengthens the drivers of the nets that the extraction finds over their slew limit (slew);
* ``rtl/cbn_time_base.sv`` gives the dispatcher its own copy of the time's low bits (setup margin);
* ``constraints/cloudbank_noc.sdc`` names only the scan flop ``D`` inputs that another clock reaches in shift
  (sign-off run time);
* the IR drop is fed at the chip grid's crossings, and three crossing weaknesses are settled in the specification
  with tests (neither changes the layout).

Trial on f03's synthesis (t04)
------------------------------

The placement, clock and global-routing changes were first run on a copy of ``f03``'s build folder from its
synthesis (``t04``, 6 threads, without the RTL and shift-constraint changes), to judge them at global routing. The
placed database read -0.029 ns (``clk_noc``) and -0.058 ns (``clk_host``) in the placement check, which now agrees
with the flow's own session to the picosecond. The tree builder left no port register more than 250 ps early.
Global routing removed its overflow in 5 extra iterations (``f03``: 17) with 2% less wire, and its repair ended at
-0.070 ns setup, +0.052 ns hold and -0.138 ns in all (``f03``: -0.144, +0.050, -0.593).

Synthesis to global routing
---------------------------

Synthesis gave 87,344 cells and 2,753,088 um2 with the macros (``f03``: 87,358 and 2,750,696), the 21 flops of the
dispatcher's time copy among them. Placement took 8 minutes. The placement check read -0.041 ns on ``clk_noc`` and
-0.012 ns on ``clk_host``, with 2 and 1 failing endpoints. The worst path now starts at the dispatcher's copy of the
time, which is placed beside the dispatcher (0.114 pF on its output, where ``f03``'s time register drove 0.190 pF
and two gain buffers), and ends in a chain of six wire buffers to a slot command register.

The clock trees took 3 minutes. ``post_cts.tcl`` put 44 delay cells and 44 buffers on the read-register clocks,
and found every port register inside the window, so it inserted no delay cell there:

.. code-block:: text

   post_cts: pclk, 80 port registers, mean clock arrival 1.001 ns, 0 more than 0.25 ns early, 0 late
   post_cts: clk_noc, 321 port registers, mean clock arrival 4.454 ns, 0 more than 0.25 ns early, 0 late
   post_cts: clk_host, 341 port registers, mean clock arrival 3.280 ns, 0 more than 0.25 ns early, 0 late
   clock_report: clk_noc  tree            11472 sinks, insertion min 4.034 mean 4.446 max 4.781 ns, skew 0.747 ns (1% to 99%: 0.622 ns)
   clock_report: clk_noc  delay cells       160 sinks, insertion min 5.174 mean 5.249 max 5.371 ns, skew 0.197 ns (1% to 99%: 0.196 ns)

The repair after the tree inserted 1,371 hold buffers. Global routing (12 minutes) removed its overflow in 7 extra
iterations (``f03``: 17). Against ``f03`` it asked 3.5% less of Metal5 and 1.4% less in all, with Metal3 unchanged:

.. code-block:: text

   Metal3          761002        444898           58.46%             0 /  0 /  0
   Metal5         1366954        454687           33.26%             0 /  0 /  0
   Total          3572800       1456218           40.76%             0 /  0 /  0
   worst slack max -0.122
   worst slack min 0.048
   tns max -0.203

Detailed routing took 1 hour 45 minutes (42,348 violations at the first iteration, 0 at the eighth) with three
rounds of antenna repair, beside the continuous integration run and an ECO trial on the same machine. It left one
net with an antenna violation for the ECO's rounds, and 10.65 m of wire.

ECO on the routed block
-----------------------

The first ECO round stopped in its first ``repair_design`` with ``EST-0104 inconsistent parasitics state``: the new
step that strengthens the drivers of extracted slew misses replaced 75 cells after the parasitics had been
estimated and read, and ``make`` ended there. ``flow/eco.tcl`` now estimates and reads the extraction again after
that step (commit ``48ac248``), and the same ``make`` was started again on 14 threads. Every stage up to the routed
database was kept, since no input of theirs changed, and the ECO stage ran both rounds from the script:

.. code-block:: text

   eco_extract: before: 9 setup and 4 hold endpoints fail, 109 slew and 0 capacitance misses
   eco: extracted slew misses, 75 drivers resized, 0 buffered, 0 nets without a cell driver
   eco: 106667 cells locked during legalization, 651 nets to route again, 529 wires destroyed
   eco_extract: mid: 0 setup and 0 hold endpoints fail, 4 slew and 0 capacitance misses
   eco: extracted slew misses, 0 drivers resized, 2 buffered, 0 nets without a cell driver
   eco: 106934 cells locked during legalization, 37 nets to route again, 21 wires destroyed
   eco_extract: after: 0 setup and 0 hold endpoints fail, 8 slew and 0 capacitance misses

==========================  =====================  =====================  =====================
Extracted, both corners     before                 mid (after round 1)    after round 2
==========================  =====================  =====================  =====================
Worst setup                 -0.197 ns (9 ends)     +0.051 ns              +0.051 ns
Total negative setup        -0.834 ns              0                      0
Worst hold                  -0.027 ns (4 ends)     +0.028 ns              +0.026 ns
Slew misses                 109                    4                      8
==========================  =====================  =====================  =====================

Against ``f03`` (before -0.097 ns and 188 slew misses, after +0.009 ns and 58), the ECO started further from setup
and ended 42 ps better. Each round repeated detailed routing with antenna repair (three rounds of antenna repair in
the first, two in the second).

Size of the ECO revision on this database
-----------------------------------------

The ECO revision's own measurement (``eco/measure.tcl`` with ``eco/cloudbank_noc_eco.sdc``: hold uncertainty
60 ps, transition 0.8 ns) was run on ``f04``'s final database with the ECO stage's last extraction at sign-off's
spread (``after_slow.spef``, ``after_fast.spef``), once for each mode:

.. code-block:: text

   measure: f04 func slow: 0 hold endpoints below 0, 0 from 0 to 0.020 ns
   measure: f04 func fast: 0 hold endpoints below 0, 1 from 0 to 0.020 ns
   measure: f04 func: 413 nets miss a slew limit
   measure: f04 func: 0 setup and 0 hold endpoints fail, 1376 slew and 0 capacitance misses
   measure: f04 shift: 413 nets miss a slew limit
   worst slack min 0.006

No endpoint misses hold at 60 ps in either mode at either corner, and one at the fast corner is within 20 ps of
it (+0.006 ns). 413 nets (1,376 pins) are over 0.8 ns or their Liberty limit at the slow corner. The base has
106,963 placed cells besides fill, so the budget of 4% is 4,278 cells. One resized driver or one buffer on each
of the 413 nets uses about a tenth of it, and the trial ``e01`` on ``f03`` touched 654 cells for 377 nets in its
first round, so the budget holds and the base's repair plan stays as it is.

Sign-off, class by class
------------------------

The whole sign-off ran on the final database from commit ``48ac248`` (``signoff run signoff/cloudbank_noc.toml
--record -j 8``, 38 minutes, beside the hand-off views and the scan simulations) and was recorded in
``runs/signoff.csv``. It passed 28 checks and ended SIGNOFF FAIL on ``clocks`` and OPEN on ``electrical``. Every
measured item of ``clocks`` passed; the check failed only on ``f03``'s row in ``signoff/pending``, under which
nothing failed any more (``nothing fails under the pending row cloudbank_noc:clocks: remove the row``). The row is
removed. ``signoff run signoff/cloudbank_noc.toml --only clocks -j 12`` on the same database with the row removed
(commit ``7cf3fd4``, 14 minutes) gave ``PASS  clocks       22 of 22 items passed``.

====================================  ===========================================  ===========================================
Check                                 Run f03                                      Run f04
====================================  ===========================================  ===========================================
slack, func setup (slow)              +0.009 ns, time register to dispatcher       +0.051 ns, dispatcher copy to a slot command
slack, hold (fast)                    +0.042 ns                                    +0.023 ns, ``br_in_data[31]`` input
slack, shift setup (slow)             +1.427 ns                                    +0.407 ns
clocks, ``clk_noc`` port skew (slow)  0.520 ns against 0.5 (2 of 321 over)         0.421 ns (0 over)
clocks, clock-pin slew (typ)          199 ps against 150 (1 pin)                   127 ps (0 over)
electrical, slew (slow)               58 pins                                      8 pins
IR drop, VDD / VSS                    0.12% / 0.12% (fed over whole straps)        0.12% / 0.11% (chip-grid crossings)
mutants, coverage                     28 of 30, 18 of 20; passes                   28 of 30, 18 of 20; 97.97% / 94.80%
DRC, LVS, routing, antenna            0, 11 of 11, 6 of 6, pass                    0, 11 of 11, 6 of 6, pass
wire, cell area with macros           10.81 m, 3,362,262 um2                       10.65 m, 3,366,430 um2
====================================  ===========================================  ===========================================

The worst paths of each mode, corner and check are in ``runs/f04_paths.txt``.

Electrical
~~~~~~~~~~

Sign-off lists 8 pins over their slew limit at the slow corner in both modes (``f03``: 58), and none over
capacitance:

.. code-block:: text

   u_apb_reset/cbn_port_branch_221531/A    1.200000    2.241521   -1.041521 (VIOLATED)
   ANTENNA_230/A                           1.200000    2.241491   -1.041491 (VIOLATED)
   scan_out[7]                             1.200000    1.835243   -0.635243 (VIOLATED)
   u_host_reset/cbn_port_branch_121530/A    1.200000    1.334390   -0.134390 (VIOLATED)
   ANTENNA_238/A                           1.200000    1.289600   -0.089600 (VIOLATED)
   u_noc_reset/cbn_port_branch_021529/A    1.200000    1.268609   -0.068609 (VIOLATED)

The output buffers of the ``gw_req`` ports and the far register outputs of ``f03`` are gone: the ECO's new step
resized 75 drivers from the extracted report in its first round and buffered 2 register outputs in its second.
Seven of the eight pins lie on one net, the one from the new ``scan_mode`` buffer at the port (east edge) to the
branch buffers beside the three reset synchronizers, the farthest 3.8 mm away at the APB reset. The port's own net
is now short, but the tree moved the long wire behind one ``sg13g2_buf_8``. The repair after global routing and
the ECO leave that net alone, because ``scan_mode`` is held at 0 in the flow's constraints and a constant net has
no slew there, while sign-off judges every net. The eighth pin is the ``scan_out[7]`` port, whose chain-end
register lies far from the port and which the flow's timing, with ``scan_en`` free, did not list either. Next:
repeaters every few hundred micrometres on the branches of a held input in ``flow/pre_grt.tcl``, and the ECO's
slew list taken from a session with the scan ports not held, as sign-off's electrical check sees them.

Clocks
~~~~~~

Port skew now comes out by construction. ``post_cts.tcl`` found every port register within 250 ps of its clock's
mean after the tree, and sign-off measured 0.421 ns at the slow corner for ``clk_noc``, 0.113 ns for ``clk_host`` and
0.009 ns for ``pclk``, with no register over. The earliest ``clk_noc`` port register is again a chain-end register
of interface 3 (``nbw_bank[6]``, 2.907 ns against a mean of 3.329 ns); ``f03``'s pair that drives ``scan_out`` had
been 520 ps early because the flow's port set left the scan outputs out. The clock-pin slew at typical is 127 ps
against 150. ``f03``'s 199 ps pin had no fix of its own: its leaf net was routed about ten times longer than its
sinks' span (218 fF on a 240 um leaf in the slow extraction), and ``f04``'s router did not repeat that.

The ``clk_noc`` tree spread over 4.03 to 5.37 ns of insertion at the slow corner (``scripts/clock_report.tcl``, final
database). The 160 read registers behind the delay cells of ``post_cts.tcl`` lie between 5.17 and 5.37 ns by
design; the rest of the tree spans 4.03 to 4.78 ns (0.622 ns from the 1st to the 99th percentile, ``f03``: 0.468 ns),
so the part that is not designed grew in this run. Split by clock gating on the tree as built:

.. code-block:: text

   clk_noc gated=0: 9492 sinks, min 4.311 mean 4.459 max 4.655
   clk_noc gated=1: 1980 sinks, min 4.034 mean 4.383 max 4.781
   clk_host gated=0: 2691 sinks, min 3.049 mean 3.283 max 3.515
   clk_host gated=1: 736 sinks, min 2.772 mean 3.160 max 3.439

The registers behind the 131 clock gates carry most of the tree's own spread; the free registers span 0.34 ns.
The tree builder balances gated branches against free ones coarsely. Next: delay cells on the gated branches that
arrive early, in ``post_cts.tcl``, as for the port registers. This was not tried in this run.

Setup margin on the time to dispatcher loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The dispatcher's own copy of the time's low bits is placed beside it. Its output now drives 0.114 pF at placement
with no gain buffer, where ``f03``'s time register drove 0.190 pF and two buffers (1.2 ns from the clock to the
dispatcher's first gate, 0.8 ns now). The worst func path at sign-off still starts at the copy, but now ends at a
slot command register (``src_cmd[98]``) whose loads lie far away, through a chain of wire buffers, at +0.051 ns;
the next is at +0.264 ns. The margin grew from 9 to 51 ps. A register for the slot command at the dispatcher, with
its copy at the crossbar, would take the wire out of the loop, but it changes the command's timing and was not
tried.

Other classes
~~~~~~~~~~~~~

==========================================  =====================================  =====================================
Class                                       Before (f03)                           After (f04)
==========================================  =====================================  =====================================
Placement check against the flow's repair   -0.825 / -1.007 ns against +0.027 ns   -0.041 / -0.012 ns, the same session
Global routing extra iterations, Metal5     17, 471,052 demand                     7, 454,687 demand
Shift timing session in sign-off            about 20 minutes a corner              about 6.5 minutes (f03's layout)
IR drop source model                        whole straps                           976 VSS and 915 VDD crossing points
==========================================  =====================================  =====================================

What failed or was not run
~~~~~~~~~~~~~~~~~~~~~~~~~~

* The ``make`` from an empty folder at ``1966a65`` stopped in the ECO on EST-0104. The fix (``48ac248``) changes only
  ``flow/eco.tcl``, and the same build folder went on from the routed database, whose stage inputs were unchanged by
  content. The stages up to routing ran on 10 threads and the rest on 14. A single ``make`` from an empty folder at
  ``48ac248`` was not run.
* Detailed routing and the ECO shared the machine with the continuous integration run and an ECO revision trial,
  so their times are long.
* The extra DRC rules were not run (``[decks] extra_rules = false``).
