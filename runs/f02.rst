f02: clean make to GDS with the post-route ECO
==============================================

Run ``f02`` is the first run made by ``make`` alone from an empty ``build/``, on 12 threads
(``FLOW_THREADS=12``). It takes the frozen RTL (``0faf2a6``) with the fixes that the sign-off of ``f01`` called for:

* the reset pins' 8 ns bound in func only, and in shift a false path from each clock into the ``D`` inputs of the
  other clocks' scan flops, which ``scan_en`` at 1 leaves unselected (``constraints/cloudbank_noc.sdc``);
* a func setup false path from ``scan_in`` in a file of its own (``constraints/cloudbank_noc_scan.sdc``), read by
  sign-off, the ECO and the views but not by the stages up to detailed routing;
* an ``sg13g2_buf_4`` after each chain of read-register delay cells (``flow/post_cts.tcl``);
* the ECO stage on the routed database (``flow/eco.tcl``).

The stages up to detailed routing ran from commit ``7b92b8e`` (``make route``), the ECO, finishing and the views
from ``bab8346``, and the views check and the scan simulations from ``a35b349``. No file that an earlier stage reads
changed in between. The constraint correction after the run (``7afa04e``, see below) changes an input of
synthesis, so ``make`` after it runs the whole flow again. The ECO stage stopped
on faults of its own script and of the router before it ran through; the ECO section lists each attempt.

Synthesis to global routing
---------------------------

Synthesis, the floorplan and placement gave the same netlist and figures as ``f01``: 87,358 cells, 2,750,696 um2
with the macros, 51.7% utilization, 15,235 scan flops in eight chains of 1,904 or 1,905 flops with two lockup
latches, and placed setup of +0.008 ns (``clk_noc``), -0.006 ns (``clk_host``) and +10.25 ns (``pclk``).

The clock trees took 2 minutes 11 seconds with the repair. ``post_cts.tcl`` put 73 delay cells and 73 buffers on
the read-register clocks, the repair left setup 14 ps short at the host reset synchronizer's input and met hold
with 1,302 hold buffers, and ``clock_report`` passed:

.. code-block:: text

   post_cts: 73 delay cells and 73 buffers on read register clocks
   clock_report: clk_noc   11611 sinks, insertion min 3.261 mean 3.812 max 4.789 ns, skew 1.528 ns (1% to 99%: 1.244 ns)
   clock_report: clk_host   3491 sinks, insertion min 2.692 mean 3.017 max 4.111 ns, skew 1.419 ns (1% to 99%: 1.219 ns)
   clock_report: pclk        135 sinks, insertion min 0.857 mean 0.879 max 0.891 ns, skew 0.034 ns (1% to 99%: 0.033 ns)

Global routing ended with no overflow at the first attempt (13 minutes), and its repair left setup at +0.008 ns
and hold at +0.006 ns over both corners:

.. code-block:: text

   Metal2          360117        206861           57.44%             0 /  0 /  0
   Metal3          761002        442465           58.14%             0 /  0 /  0
   Metal5         1366954        470510           34.42%             0 /  0 /  0
   Total          3572800       1469325           41.13%             0 /  0 /  0
   worst slack max 0.008
   worst slack min 0.006

The summary after global routing still listed slew misses up to 2.99 ns at TX SRAM data inputs. They sit on nets
that the repair's own fanout buffers (``sg13g2_buf_1``) drive across 700 um to the macro pins. A second
``repair_design`` pass on that database took the slew, capacitance and fanout misses from 146 to 52, which is why
the ECO stage repeats the pass.

Detailed routing
----------------

Detailed routing took 1 hour 12 minutes on 12 threads, with the violations falling from 45,368 at the first iteration
to 0, and two rounds of antenna repair, after which ``check_antennas`` found nothing.

ECO after routing
-----------------

Extracted with the kit's pattern rules at the slow corner's spread, the routed block missed what the estimate
after global routing had given as met. The worst setup paths are long logic paths whose nets carry 25 to 60% more
capacitance than the estimate gave them (the host port select logic of interface 1, 31 cells deep: +0.253 ns with
placement estimates, -1.068 ns extracted):

.. code-block:: text

   eco_extract: before: 210 setup and 8 hold endpoints fail, 1515 slew and 119 capacitance misses
   u_sched/u_dispatch/src_cmd[98]$_DFFE_PN0P_/D                 10.580   12.073   -1.493 (VIOLATED)
   g_comm_if[1].u_comm_if/u_ahb/apply_ring$_DFF_PN0_/D          11.894   12.962   -1.068 (VIOLATED)
   scan_out[3] (output, hold at the slow corner)                  3.336    3.151   -0.185 (VIOLATED)
   worst slack max -1.493
   worst slack min -0.185
   tns max -99.221

The ECO session repaired against those parasitics. ``repair_design`` inserted 307 buffers and resized 302 cells in
its first pass (1,634 to 151 misses) and 3 buffers in its second (149), where it stopped. Setup repair inserted
79 buffers, resized 77 cells and swapped pins on 83, and ended at +0.052 ns with the changed nets estimated. Hold
repair inserted 21 hold buffers. 1,990 nets were routed again.

The ECO stage needed four attempts:

=====================================================  ==========================================================
Attempt                                                Outcome
=====================================================  ==========================================================
report per corner through ``report_worst_slack``       stopped: that command takes no corner (STA-0562)
miss counts through ``sta::max_fanout_violation_count``  OpenROAD crashed (signal 11 in ``CheckFanouts::check``)
repair, then ``detailed_route`` in the same session     the router read wires of 74, then 41 more nets as
as the extraction                                       non-orthogonal (DRT-1010); with the wires of every macro
                                                        and port net destroyed, it met 2,013,546 violations at
                                                        its first iteration, nearly all shorts, and was stopped
extraction in sessions of its own                      routed to 0 violations, antennas repaired, written
=====================================================  ==========================================================

The extraction orders the routed wires for its own use, the suspected cause of the router's misreading. Moved to
sessions of its own, it left the router 18,517 violations at the first iteration and no DRT-1010; the router
reached 0 in seven iterations, one antenna round (37 nets, 1,737 violations after the diodes) ended at 0, and the
stage took about 50 minutes on 10 threads, its three sessions together. Extracted again, the block is much closer but not closed:

.. code-block:: text

   eco_extract: after: 42 setup and 0 hold endpoints fail, 206 slew and 76 capacitance misses
   g_comm_if[1].u_comm_if/u_ahb/error_counted$_DFF_PN0_/D       12.225   12.724   -0.499 (VIOLATED)
   u_sched/u_dispatch/src_cmd[43]$_DFFE_PN0P_/D                 10.473   11.301   -0.827 (VIOLATED)
   worst slack max -0.827
   worst slack min 0.030
   tns max -8.715

==================================  ==========================  ==========================
Figure (extracted, both corners)    Before the ECO              After the ECO
==================================  ==========================  ==========================
Worst setup slack                   -1.493 ns                   -0.827 ns
Total negative setup slack          -99.221 ns                  -8.715 ns
Failing setup endpoints             210                         42
Worst hold slack                    -0.185 ns                   +0.030 ns
Failing hold endpoints              8                           0
Slew and capacitance misses         1,515 and 119               206 and 76
==================================  ==========================  ==========================

The repair saw its own changes through placement estimates, which gave the changed nets less capacitance than the
extraction then found, so setup came back 0.88 ns short of what the repair had reached. Two fixes follow from this
run: layer parasitics for the flow's estimates fitted to the extraction that sign-off uses, so that placement, the
tree and global routing repair against realistic wires (the platform's values were fitted to other rules), and a
second repair round inside the ECO stage on the re-extracted database.

Finishing, views and scan
-------------------------

Finishing (fill check, the final report with the flow's own extraction and IR analysis, GDS merge) took about
5 minutes. The flow's static IR analysis (its default activity, every TopMetal1 strap fed) gave 0.48% on VDD and
0.74% on VSS. ``clock_report`` on the final database passed, with ``clk_host``'s latest register at 4.136 ns.

.. image:: f02_routed.png

``make views`` wrote the three timing models and SPEF files, the LEF abstract, both modes' SDC and the pin order in
about 4 minutes. Its check first failed because OpenROAD's timing models list ``VDD`` and ``VSS`` as input pins
without arcs; the check now leaves the LEF's supply pins out of the Liberty comparison, and passes:

.. code-block:: text

   check_views: PASS 762 port bits agree in the netlist, LEF, pin order and 3 Liberty models; SPEF, both modes' constraints and the GDS are present

On the final netlist ``make scan-sim`` shifted a pattern through all eight chains and ``make scan-func`` found
each ``scan_in`` reaching only its chain's first ``SCD``:

.. code-block:: text

   scan sim: 15235 scan flops, every one in the chain file
   scan sim: PASS 8 chains
   scan inputs: PASS 8 scan inputs
   scan func: PASS 8 chains
   scan func: control caught: loading scan_in in func changes the shifted state

Sign-off
--------

``signoff run signoff/cloudbank_noc.toml -j 10 --record`` ran on ``final.odb``, ``final.gds`` and ``synth.v`` of
this run, in both modes and every check group, while the views and the scan simulations ran beside it. Its lines
as printed:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 24 s
   PASS  bench        17 of 17 items passed, 26 s
   PASS  structure    7 of 7 items passed, 60 s
   PASS  coverage     3 of 3 items passed, 106 s
   PASS  antenna      1 of 1 items passed, 145 s
   PASS  crossings    15 of 15 items passed, 168 s
   PASS  equiv        6 of 6 items passed, 170 s
   PASS  grid         7 of 7 items passed, 282 s
   PASS  placement    3 of 3 items passed, 409 s
   PASS  gatesim      24 of 24 items passed, 512 s
   PASS  macros       11 of 11 items passed, 543 s
   PASS  power        5 of 5 items passed, 566 s
   PASS  mutants      2 of 2 items passed, 744 s
   PASS  ir           2 of 2 items passed, 785 s
   PASS  rtl          6 of 6 items passed, 1020 s
   PASS  lvs          11 of 11 items passed, 1445 s
   OPEN  electrical   7 of 19 items passed, 1923 s
   PASS  parasitics   3 of 3 items passed, 1925 s
   PASS  corners      12 of 12 items passed, 1927 s
   OPEN  slack        38 of 39 items passed, 1927 s
   PASS  exceptions   3 of 3 items passed, 2320 s
   FAIL  clocks       22 of 23 items passed, 2321 s
   FAIL  constrained  16 of 19 items passed, 2321 s
   FAIL  sdc          23 of 24 items passed, 2322 s
   PASS  routing      6 of 6 items passed, 2399 s
   (still running when this record was written: drc, levels, goals, faults, record)

The ``drc`` check had not ended when this record was written, 80 minutes after it started. Its main deck (the
``back``, ``front`` and ``wells`` reports) and four of its six batches of extra rules had finished, each with no
violation (``Number of DRC errors for maximum rule set: 0``); two batches were still running. So ``drc`` and the
checks that follow a whole run (``goals``, ``faults``, ``record``, ``levels``) have no figure from this run, and
``runs/signoff.csv`` was not written.

The timing checks show what this revision fixed and what it did not:

* ``slack``: only func setup at the slow corner misses, at 42 of 31,164 endpoints (-0.827 ns, 8.715 ns in all),
  the same figure that the ECO's own extraction gave. Hold is met in every mode at every corner (worst +0.057 ns),
  and shift now meets setup, hold and recovery with the reset pins' 8 ns bound limited to func.
* ``electrical``: 206 pins over slew and 76 over capacitance at the slow corner, against 1,474 and 124 in ``f01``.
  The worst is a fanout buffer that ``repair_design`` made, driving 516 fF against 300 fF.
* ``clocks`` now passes, with a buffer after each chain of read-register delay cells; it failed only because
  ``signoff/pending`` still held its ``f01`` row, which is removed.
* ``constrained`` and ``sdc`` fail on this revision's constraint changes. The func setup false path from
  ``scan_in`` left ``scan_in[1]`` unbounded towards ``clk_host``, because ``cbn_scan_clocks`` stops after eight
  buffer levels and this port's net passes through eight, so the port is timed against all three clocks. The
  shift false paths into other domains' ``D`` inputs remove the bound on 3,751 crossing endpoints, which sign-off
  requires even with the clocks in phase, and the reset pins keep their hold cut in shift with no bound and with a
  0 ns input delay against a shift budget of 10 ns. The constraint file was corrected after this run: the trace
  has no depth limit, the shift exceptions into ``D`` inputs are ``set_max_delay 8.0 -ignore_clock_latency`` with
  ``set_false_path -hold`` (a first try with 40 ns failed sdc's limit of 8 ns), and in shift the reset pins take
  the shift budget and keep all their checks. ``signoff --early`` then passed ``sdc``, ``constrained`` and
  ``exceptions`` on the placed and the final database of this run. The corrected file restarts the flow from
  synthesis, so this run's databases stay with the commit before it; the whole sign-off run and the shift hold and
  removal checks of the reset pins have not been run with it.

What was not run: a second ECO round, and a sign-off run of the final database after the views check was changed
(the views do not enter sign-off).

Sign-off again with the corrected constraints
---------------------------------------------

The whole run was repeated on this run's databases from a work tree at ``bc672dd``, which holds the corrected
constraint file (``signoff run -j 5 --record``, beside run ``f03``'s flow). Every check that ended passed except
``slack`` and ``electrical``, which gave the figures above and stood on their pending rows. ``sdc``,
``constrained``, ``exceptions`` and ``clocks`` passed, and so did shift, now with the reset pins' hold and removal
checks in it:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 1314 s
   OPEN  electrical   7 of 19 items passed, 1736 s
   OPEN  slack        41 of 42 items passed, 1740 s
   PASS  exceptions   3 of 3 items passed, 2296 s
   PASS  constrained  19 of 19 items passed, 2296 s
   PASS  clocks       22 of 22 items passed, 2296 s
   PASS  sdc          24 of 24 items passed, 2297 s
   PASS  routing      6 of 6 items passed, 2491 s
   PASS  rtl          6 of 6 items passed, 3556 s
   PASS  mutants      2 of 2 items passed, 4719 s

``drc`` again did not end. Its main deck (``back``, ``front``, ``wells``) and the extra-rule batches 1, 2, 3 and 5
found no violation; batch 0 (181 front-end rules) and batch 4 (the latch-up rules) were still running after 4 hours
28 minutes and 4 hours 18 minutes when the run was stopped, to give memory back after the out-of-memory killer had
ended ``f03``'s first sign-off run beside it. ``goals``, ``faults``, ``record`` and ``levels`` were not reached,
and ``runs/signoff.csv`` was not written. Since then the configuration leaves the extra rules out, as a release of
over 10,000 cells does (``[decks] extra_rules = false``).
