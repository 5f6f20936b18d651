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

State at this record
--------------------

The base revision's final database, GDS and netlist were written, and ``make signoff`` went on to the views, the scan checks and the base's sign-off, with the ECO revision built alongside.
Their results are not in this record. No layout of the repaired RTL is signed off yet, and the comparison of the
ECO revision's macros and power grid with its start database has not run on a database of this RTL. ``make
signoff`` in the same build folder continues from the stage that last finished.

Not checked
-----------

The whole sign-off of both revisions, the views and the ECO revision are still to come. The tree's port-register
means were judged by the placement estimate only; ``make clock-report-extracted`` needs the sign-off SPEF.
