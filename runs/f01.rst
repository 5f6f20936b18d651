f01: first full pass, scan chains to GDS
========================================

Run ``f01`` took the RTL of commit ``0faf2a6`` (the review fixes and the buffer read register) through the whole
flow, with the scan chains stitched, the read registers placed beside their SRAMs and the clock trees built. The
synthesis, floorplan and placement ran from the settings of commit ``cb6b9d9``, and global and detailed routing
with those of ``d5992a8``, whose only changes are the two routing fixes below. Placement and the clock trees ran on
8 threads, routing on 14 (``FLOW_THREADS=14``).

Synthesis and placement
-----------------------

.. code-block:: text

   Chip area for top module '\cloudbank_noc': 2750695.869200
     of which used for sequential elements: 748891.785600 (27.23%)
   check_floorplan: core 4611.84 x 1152.90 um, synthesized area 2750696 um2, utilization 51.7%
   check_floorplan: pin gap host0     467.47 um
   check_floorplan: pin gap gateway   532.70 um
   check_floorplan: 15235 scan flops of 15235 flops
   scan: 15235 flops in 8 chains, 2 lockup latches
   place_timing: clk_noc  setup wns 0.007791 ns, tns over the worst 1000 endpoints 0.00 ns, 0 failing
   place_timing: clk_host setup wns -0.006413 ns, tns over the worst 1000 endpoints -0.01 ns, 1 failing
   place_timing: pclk     setup wns 10.2473 ns, tns over the worst 1000 endpoints 0.00 ns, 0 failing

Worst path of each clock at placement (slow corner, ideal clocks, from ``3_place_timing.log``):

==========  ======================================================  ==================================================  ========
Clock       Startpoint                                              Endpoint                                            Slack
==========  ======================================================  ==================================================  ========
clk_noc     ``u_time_base/time_register[50]``                       ``u_sched/u_dispatch/src_cmd[98]``                  +0.008
clk_host    ``g_comm_if[1].u_comm_if/u_ahb/phase[0]``               ``g_comm_if[1].u_comm_if/u_ahb/error_counted``      -0.006
pclk        ``u_apb_regs/apb_prdata[2]``                            ``apb_prdata[2]`` (output)                          +10.247
==========  ======================================================  ==================================================  ========

The synthesized netlist has 87,358 cells (the nine macros and 131 clock gates among them) and 1,395,392 um2 of
standard cells. The eight chains hold 1,904 or 1,905 flops each. Setup at placement, with ideal clocks and after the
placement repair, is met on ``clk_noc`` and 6 ps short on one ``clk_host`` path. The hold figures of this stage
(-0.655 ns at an SRAM data input) are for ideal clocks and are repaired after the tree.

Two earlier starts of this run stopped in the placement checks and were restarted from synthesis:

* With the resets now taken in as data by their synchronizers' first stages, ``noc_rst_n`` and ``presetn`` left
  those stages as unconstrained endpoints (``check_placed: FAIL func: check_setup: u_noc_reset/meta$_DFF_P_/D``).
  Both pins got an input delay on their own clock under the existing bound.
* The flow's free scan mode left ``scan_mode`` free too, and the placement repair met 3,268 false setup and
  recovery endpoints through the synchronizer bypass. Only ``scan_en`` is left free now.

Clock trees
-----------

The tree took 4 minutes 24 seconds with its repair. ``post_cts.tcl`` put 73 delay cells on the clocks of 11
groups of read registers. After repair, setup was 14 ps short at one endpoint, the host reset synchronizer's first
stage (``host_rst_n`` carries the host ports' 3.5 ns budget under its 8 ns bound), and hold was met at both
corners with 1,301 hold buffers.

.. code-block:: text

   clock_report: clk_noc   11611 sinks, insertion min 3.261 mean 3.810 max 4.723 ns, skew 1.462 ns (1% to 99%: 1.183 ns)
   clock_report: clk_host   3491 sinks, insertion min 2.692 mean 3.014 max 4.063 ns, skew 1.371 ns (1% to 99%: 1.117 ns)
   clock_report: pclk        135 sinks, insertion min 0.857 mean 0.879 max 0.891 ns, skew 0.034 ns (1% to 99%: 0.033 ns)
   clock_report: PASS

The spread includes the delayed read registers (up to 0.55 ns late by design) and the registers behind the
configuration clock gates, which the tree builder clocks 0.4 to 0.6 ns early. A first tree of this run failed
``clock_report`` on one group whose lead came out at -0.000 ns after repair. ``post_cts.tcl`` now asks for a
50 ps lead.

Global routing
--------------

The first global route ended with congestion and no database:

.. code-block:: text

   Metal3          627657        389980           62.13%             2 /  0 / 19
   Metal5         1196638        524563           43.84%             3 /  0 / 105
   Total          3269139       1496043           45.76%             5 /  1 / 125
   [ERROR GRT-0116] Global routing finished with congestion.

Of the 99 congested places, 71 lay at x 2,700 um and y 700 to 900 um, next to the send buffer of interface 2, and
13 at the schedule table. That is where ``place_sram.tcl`` gathers each group of 32 or 64 read registers on one
spot. Metal3 and Metal5 got more room before global routing (adjustments 0.4 and 0.05 in place of 0.5 and 0.15),
and the second global route ended with no overflow:

.. code-block:: text

   Metal3          761002        442738           58.18%             0 /  0 /  0
   Metal5         1366954        469959           34.38%             0 /  0 /  0
   Total          3572800       1469255           41.12%             0 /  0 /  0

The stock repair after global routing took setup from -0.574 ns to +0.005 ns and held hold at +0.037 ns, and
antenna repair ended at 0 violations. That run then crashed in the project's own ``post_grt.tcl`` (signal 11
reading slack from a path object) before it wrote its database, and was repeated with a summary made of report
commands only. Spreading each group of read registers along its macro's data pins, in place of one spot, is the
fix for the next run.

Detailed routing
----------------

Detailed routing started from no overflow and took about an hour on 14 threads. Its violations by iteration:

.. code-block:: text

   Number of violations = 44817   (iteration 0)
   Number of violations = 11771
   Number of violations = 11165
   Number of violations = 327
   Number of violations = 75
   Number of violations = 66
   Number of violations = 60
   Number of violations = 52
   Number of violations = 52
   Number of violations = 1
   Number of violations = 0
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 10771438 um.
   Total number of vias = 878996.

Metal5 (3.39 m) and Metal3 (3.20 m) carry most of the wire, TopMetal1 only 37 mm. The antenna check after routing
found 56 violations. Its repair added 75 diodes and routed again (1,973 violations at the first iteration, 0 at
the end), which left 4 antenna violations, and a third round with 4 more diodes ended at 0 router violations and
0 antenna violations. The whole detailed-routing step, with the three rounds, took 1 hour 53 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 10744938 um.
   Total number of vias = 884705.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

Finishing
---------

Fill (``sg13g2_fill_1`` and ``sg13g2_fill_2`` only), the final report with extraction and the GDS merge took
8 minutes. The flow's own static IR analysis (its default activity, feeding every TopMetal1 strap) gave a
worst drop of 5.6 mV on VDD and 9.0 mV on VSS, 0.47% and 0.75% of 1.2 V. Sign-off's figures, with the
workload's activity, are in the section below. The clock trees measured again on the final database (placement
parasitics, slow corner) are unchanged but for ``clk_host``'s latest register (4.070 ns), and every read register
is still at least 50 ps behind its SRAM (``clock_report: PASS``).

.. image:: f01_routed.png

Sign-off
--------

``signoff run signoff/cloudbank_noc.toml -j 12 --record`` ran on ``final.odb``, ``final.gds`` and ``synth.v`` of
this run, in both modes and every check group. Its lines as printed:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 33 s
   PASS  bench        17 of 17 items passed, 45 s
   PASS  structure    7 of 7 items passed, 108 s
   PASS  placement    3 of 3 items passed, 145 s
   PASS  coverage     3 of 3 items passed, 187 s
   PASS  antenna      1 of 1 items passed, 291 s
   PASS  equiv        6 of 6 items passed, 334 s
   PASS  crossings    15 of 15 items passed, 337 s
   PASS  grid         7 of 7 items passed, 362 s
   PASS  mutants      2 of 2 items passed, 544 s
   PASS  macros       11 of 11 items passed, 643 s
   PASS  gatesim      24 of 24 items passed, 654 s
   PASS  parasitics   3 of 3 items passed, 813 s
   FAIL  electrical   7 of 19 items passed, 814 s
   PASS  corners      12 of 12 items passed, 822 s
   FAIL  slack        28 of 39 items passed, 822 s
   PASS  power        5 of 5 items passed, 925 s
   PASS  exceptions   3 of 3 items passed, 1446 s
   FAIL  clocks       20 of 22 items passed, 1447 s
   PASS  constrained  19 of 19 items passed, 1447 s
   PASS  sdc          24 of 24 items passed, 1448 s
   PASS  ir           2 of 2 items passed, 1554 s
   PASS  routing      6 of 6 items passed, 1814 s
   PASS  rtl          6 of 6 items passed, 1831 s
   PASS  lvs          11 of 11 items passed, 2428 s
   (still running when this record was written: drc, levels, goals, faults, record)

Every check that had ended passed except ``slack``, ``electrical`` and ``clocks``, among them ``gatesim``,
``equiv``, ``rtl``, ``crossings``, ``routing``, ``antenna``, ``grid``, ``power``, ``ir`` and ``lvs``. The ``drc``
check, which runs the kit's deck with its extra rules in tiles on this 5.4 mm2 die, had not ended after an hour,
when this record was written; of its six batches of extra rules, the one that had finished reported
``Number of DRC errors for maximum rule set: 0``. So ``drc`` and the checks that follow the whole run (``goals``,
``faults``, ``record``, ``levels``) have no figure from this run, and ``runs/signoff.csv`` was not written.

The misses are in ``signoff/pending``:

* ``slack``: in func, 208 endpoints miss setup at the slow corner. The worst is ``scan_in[1]`` to the first flop of
  its chain (-2.27 ns), because the scan flop's setup check on its scan input holds whatever ``scan_en`` is. Next is
  the time register to the dispatcher's source command (-1.42 ns, the path of the placement table above), which the
  extracted parasitics make 1.4 ns slower than the flow's estimate. One TX SRAM address pin misses hold by 15 ps at
  the fast corner. In shift, ``host_rst_n`` misses recovery by 10.5 ns and setup by 10.2 ns, because its 8 ns bound
  for func also applies in shift, where the tester holds the resets.
* ``electrical``: 1,474 pins over their slew limit at the slow corner, nearly all at SRAM data inputs (2.79 ns against
  the macro's 0.595 ns), and 124 over capacitance at SRAM data outputs (130 fF against 64 fF). The repair after
  routing did not buffer these macro-pin nets.
* ``clocks``: the read registers behind the delay cells see a clock slew of up to 263 ps at the typical corner, where
  150 ps is the limit.

Not fixed in this run: each of the above needs a constraint change (the reset bound in func only), a scripted ECO on
the routed database (macro-pin buffering, hold, a clock buffer after each delay cell) or a change to the dispatcher's
time compare, which the RTL freeze allows only with this report as its reason.
