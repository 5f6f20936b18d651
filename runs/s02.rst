Runs s01 and s02: both revisions with the function repairs
==========================================================

Run ``s02`` is a new implementation of both revisions from the mended RTL. The RTL repairs four defects that
releases 1.0 to 1.1 carry: a full receive ring written after its port was switched off and on, a send slot that
read on through a host reset, a swap left pending by a cancelled start, and an APB access ended OKAY by a skewed
NoC reset (README, "Releases and known defects"). The ECO revision's sign-off now includes the comparison of its
macros and power grid with its start database.

Run ``s01`` was ``make signoff SIGNOFF_ARGS="-j 8 --record"`` from a fresh clone of commit ``938f939`` into an empty
build folder. It stopped at the tree stage, where the clock report failed two port-register windows:

.. code-block:: text

   clock_report: clk_host 341 port registers, mean insertion 3.491 ns, release 1.1 3.280 ns, moved +0.211 ns
   clock_report: pclk     80 port registers, mean insertion 1.778 ns, release 1.1 1.001 ns, moved +0.777 ns

The ``pclk`` tree had 92 register sinks at an average wire length of 755 um and a depth of 6. Global placement
had spread the APB slave's registers from x = 271 to 1,775 um, towards the schedule registers that take its
requests, where a placement of the RTL before the repairs (same flow, commit ``0560837``) kept them between 11 and
288 um at the APB pins. The APB repair changed the slave's connections (its request registers lost the
NoC reset, and the NoC side's response registers lost theirs), and why the placer then pulled the slave east was
not traced further. ``flow/apb_place.tcl`` (commit ``46b9401``) now moves the slave and its reset
synchronizer into a box of 320 x 140 um at the APB pins after global placement. A first try with an exclusive
region of the same size made the global placer diverge (GPL-0305), because the region's target density fell to
-0.01. ``clk_host``'s +0.211 ns came from the same placement: with the slave moved, the next placement put it at
+0.053 ns, with no change to the host logic.

``s02`` took ``s01``'s synthesis and floorplan, ran placement and the tree at commit ``46b9401`` with
``FLOW_THREADS=10`` (build folder copied, stamps equal), and then ran ``make signoff SIGNOFF_ARGS="-j 8 --record"``
from a fresh clone of commit ``dc7fc46``, whose stage inputs equal ``46b9401``'s, so that it continued from the
tree.

.. image:: s02_routed.png
   :alt: Routed base revision of run s02

Flow
----

=================  ======================================================================================
Stage              Result
=================  ======================================================================================
placement          ``clk_noc`` -0.056 ns (7 endpoints), ``clk_host`` -0.043 ns (6), ideal clocks; the APB
                   slave's 280 cells moved from a span of 2,021 x 122 um into the box at its pins
tree               3,850 tree buffers: 1,449 ``buf_2``, 988 ``buf_4``, 180 ``buf_8``, 1,233 ``buf_16``;
                   231 balance buffers; 28 delay cells on clock gates, 92 on read-register clocks
tree clock report  port-register means +0.073 (``clk_noc``), +0.053 (``clk_host``) and +0.018 ns (``pclk``)
                   from release 1.1's by the placement estimate, PASS
global route       no overflow (Metal2 56.6%, Metal3 56.9%), setup -0.234 ns, hold +0.050 ns, 298 hold
                   buffers; one estimated slew of 1.36 ns in ``g_comm_if[3]``'s AHB unit
detailed route     0 violations after 64 min; three antenna rounds (44, 6 and 1 violations) and their
                   routes took the stage to 1 h 51 min, and one violation was left on the port net
                   ``host3_hwdata[31]`` (Metal2 ratio 461 against 200, at a hold delay cell's input)
post-route ECO     clean before by the flow's extraction (setup +0.049 ns, hold +0.004 ns); its round, for
                   the 0.05 ns hold margin, added 5 hold buffers and routed 88 nets again, and its
                   antenna repair added 17 and then 2 diodes, with the one violation still left;
                   clean after (setup +0.131 ns, hold +0.044 ns by the flow's extraction)
shift hold         0 hold endpoints fail in ``shift``, 1 under the 0.05 ns margin, nothing to repair; its
                   routing pass ended with 0 antenna violations, so the port net's violation is gone
                   from the final database
=================  ======================================================================================

Base sign-off
-------------

``make signoff`` ran ``scripts/signoff_revisions.sh`` on the base (``signoff run signoff/cloudbank_noc.toml -j 8
--record``): SIGNOFF PASS with 29 checks, and ``crossings`` passed with the narrowed entry of the APB slave. The
own checks passed: four-state reset check, scan shift through the eight chains, scan-input check and hold-buffer
share, so the base revision is SIGNED OFF. ``lock`` was not applicable, because the run's clone had no lock folder
beside it, and CI compares the lock on every landing. The views check found the LEF abstract and the pin order
equal to release 1.1's, and 2,887 of 3,002 slow arcs moved by more than 0.5 ps against release 1.1's. The worst
paths are in ``runs/s02_paths.txt``.

========================  ==================  ==================
Figure                    q05                 s02
========================  ==================  ==================
``power_mw``              90.486              90.678
``clock_power_mw``        36.916              37.075
``setup_slack_ns``        +0.178              +0.132
``hold_slack_ns``         +0.053              +0.044
``placed_cells``          102,411             102,751
``synth_cells``           81,482              81,591
``cell_area_um2``         1,902,491           1,906,085
``wire_length_um``        9.89 m              10.00 m
``ir_drop_pct``           0.137               0.109
``port_skew_ns``          0.495               0.460
========================  ==================  ==================

ECO revision
------------

The ECO revision started from the base's final database alongside the base's sign-off. Its round 0 measured 2,468
slew misses at 0.72 ns and one hold endpoint under 0.030 ns in ``func``. Its later rounds, its views, its
sign-off and its own checks, among them the comparison of its macros and power grid with the start database, had
not run when this record was written, so the ECO revision of the repaired RTL is not signed off. ``make signoff``
in the same build folder continues from the stage that last finished.

Not checked
-----------

The ECO revision's sign-off and own checks, and the release build with its ``--release`` runs, are still to come.
The tree's port-register means were judged by the placement estimate only, and ``make clock-report-extracted`` was
not run on this run's sign-off SPEF, so design review R19's window with extracted parasitics is not known for it.
The kit's extra DRC rules were left out, as at every release.
