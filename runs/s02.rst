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

``make signoff`` ran ``make eco-revision`` (``ECO_THREADS=6``) from the base's final database beside the base's
sign-off. The session that ran the first rounds ended while it repaired round 1 into round 2. ``make signoff
SIGNOFF_ARGS="-j 8 --record"`` was then run again in the same clone and build folder: every stamped stage and ECO
session was up to date, the repair of round 1 into round 2 ran again from its start, and the base's sign-off ran
again beside it with the same figures as the first. The rounds were judged by the flow's extraction against the revision's margins (0.72 ns
transition, +0.030 ns hold at 60 ps):

=====  =================================================  ==============================================
Round  Measured before the repair                         Repair
=====  =================================================  ==============================================
0      2,468 slew misses at 0.72 ns; 1 ``func`` and 2     418 added, 311 resized, 172 moved; 1,657 nets
       ``shift`` hold endpoints under 0.030 ns            routed again
1      123 slew misses; 4 ``func`` and 6 ``shift`` hold   25 added, 14 resized, 12 moved; 89 nets
       endpoints under 0.030 ns
2      clean in ``func``; 2 ``shift`` hold endpoints      nothing changed
       under 0.030 ns
3      the same 2 ``shift`` endpoints                     taken after ``ECO_ROUNDS`` (3) rounds
=====  =================================================  ==============================================

The repair session loads the ``func`` constraints only, so it found no hold endpoint under the margin in rounds 2
and 3 and changed nothing. The two ``shift`` endpoints are the host reset pin into ``g_comm_if[2]``'s up-flag
synchronizer (``u_host_up_sync``), at 0.022 and 0.025 ns in sign-off's fast corner. Round 3's repair still spent
its routing session, although no net was to be routed again.

The revision's sign-off (``signoff run signoff/cloudbank_noc_eco.toml -j 8 --record``) ended SIGNOFF PASS with 30
checks passing. ``frozen`` found no change of logic, ports, pins, pin order, outline or clock tree. The own checks
passed: four-state reset check, scan shift through the eight chains, scan-input check, hold-buffer share, and the
comparison of the macros and power grid with the start database (``scripts/frozen_layout.sh``: 9 macros and
92,128 supply shapes equal, 92,259 lines). ``make eco-views`` passed its check, with the pin order equal to the
base's line for line and the LEF abstract and pin order equal to release 1.1's; 2,917 of 3,002 slow arcs moved by
more than 0.5 ps against release 1.1's. So the ECO revision is SIGNED OFF. The worst paths are in
``runs/s02_eco_paths.txt``.

========================  ==================  ==================
Figure                    q05 ECO revision    s02 ECO revision
========================  ==================  ==================
``power_mw``              90.539              90.742
``setup_slack_ns``        +0.186              +0.169
``hold_slack_ns``         +0.027              +0.022 (shift removal, host reset)
worst transition          0.7196 ns           0.7197 ns
``eco_cells_changed``     914 of 4,096        951 of 4,096
``placed_cells``          102,892             103,259
``ir_drop_pct``           0.137               0.108
``port_skew_ns``          not recorded here   0.461
========================  ==================  ==================

The hold figure is sign-off's, in ``shift`` at the fast corner with 60 ps uncertainty; ``func`` holds +0.030 ns.
The ECO revision's sign-off figures are in ``runs/signoff.csv``.

Port-register latency, extracted
--------------------------------

``make clock-report-extracted CLOCK_SPEF=<the base sign-off's slow SPEF>`` timed the base's final database on
sign-off's slow-corner parasitics against release 1.1's means taken the same way (design review R19, 0.1 ns):

========  =======================  ==============  ==============  ==============
Clock     Release 1.1, extracted   q05, extracted  s02, extracted  s02, moved
========  =======================  ==============  ==============  ==============
clk_noc   3.516 ns                 3.808 ns        3.786 ns        +0.270 ns
clk_host  2.937 ns                 2.943 ns        2.896 ns        -0.041 ns
pclk      0.749 ns                 0.959 ns        0.912 ns        +0.163 ns
========  =======================  ==============  ==============  ==============

The report failed on ``clk_noc`` and ``pclk``, so R19's window stays missed with sign-off's extraction, as in
``q05``; the placement estimate at the tree had put all three means within 0.073 ns. The APB slave's move to its
pins took ``pclk`` 0.047 ns nearer than ``q05``. The cause given in ``runs/q05.rst`` (the tree builder's balance
chains) was not traced again on this run.

Release bars
------------

After both sign-offs, ``signoff run signoff/cloudbank_noc.toml --release -j 8 --out build/signoff/release_base`` and
then ``signoff run signoff/cloudbank_noc_eco.toml --release -j 8 --out build/signoff/release_eco`` ran on ``s02``'s
databases in the same clone, the base's beside the ECO revision's last rounds. Both ended SIGNOFF PASS: 30 checks
for the base (not applicable: ``lock``, ``frozen``, ``rebuilt``, ``levels``) and 31 for the ECO revision (not
applicable: ``lock``, ``rebuilt``, ``levels``), with the figures of the sign-offs above. At the release bars the
mutant score was 29 of 30 and 19 of 20 in control logic, and coverage 98.24% of lines and 95.65% of branches.
These runs show the release bars on ``s02``'s layouts; they are not the release run, which needs a build of one
commit from a fresh clone.

Not checked
-----------

The release build from a fresh clone was not run: ``s02`` took ``s01``'s synthesis and floorplan and ran
placement and the tree at ``46b9401`` before its sign-off clone of ``dc7fc46`` continued. The kit's extra DRC rules
were left out, as at every release. ``lock`` was not applicable in either sign-off, because the run's clone had no
lock folder beside it.
