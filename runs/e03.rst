e03: ECO revision signed off
============================

The ECO revision hardens the signed-off base revision for the mission profile's tightened limits: 60 ps of hold
uncertainty on every clock in both modes, and 0.8 ns of maximum transition on core nets. Run ``e03`` is ``make eco``
at commit ``30eaa5c`` (``ECO_THREADS=6``) on run ``f05``'s final database, with no RTL change and the base's RTL,
scripts and database untouched. It repaired in two rounds, each measured against the extraction at both corners
in both modes, and its whole sign-off ended **SIGNOFF PASS**.

Trial on f04 (e02)
------------------

``make eco-revision`` was first tried on run ``f04``'s final database with sign-off's parasitics of ``f04``
(``e02``, commit ``d58d6b8``, 4 threads). It started from 413 nets over 0.8 ns. Trial ``e01`` had left register
outputs routed far from their loads, which a register's fixed size and ``repair_design``'s own wire estimate both
leave alone, so ``eco/repair.tcl`` now gives each net that sizing cannot mend a ``sg13g2_buf_8`` beside its driver.
Its first attempt stopped with ``EST-0104`` when that buffer followed the sizing without a new estimate; the
estimate and the extraction are now read before and after the step.

.. code-block:: text

   repair: sizing pass 1: 181 drivers upsized, 413 -> 235 nets
   repair: nets left by sizing: 230 buffered beside their driver, 3 split halfway to their loads
   measure: eco_1 func: 30 nets miss a slew limit
   measure: eco_2 func: 4 nets miss a slew limit

Round 2 left 9 pins, three of them ``gw_req`` output ports (0.94 ns) behind output buffers that sizing had already
enlarged. A net behind a buffer or an inverter is now split halfway to its loads instead (commit ``3657713``). The
trial was stopped in its third round to give the machine to the real run.

Rounds
------

``f05``'s final database had 461 nets (1,571 pins) over 0.8 ns at the slow corner, no hold miss at 60 ps (worst
+0.004 ns at the fast corner) and +0.037 ns of setup. Round 0 was extracted by the ECO itself.

.. code-block:: text

   repair: 461 nets miss a slew limit
   repair: sizing pass 1: 178 drivers upsized, 461 -> 282 nets
   repair: nets left by sizing: 282 buffered beside their driver, 0 split halfway to their loads
   repair: 423 cells added, 230 resized, 105 moved
   repair: 106793 cells locked during legalization, 1449 nets to route again, 1026 wires destroyed
   measure: eco_1 func: 6 nets miss a slew limit
   repair: 9 cells added, 3 resized, 2 moved
   measure: eco_2 func: clean
   measure: eco_2 shift: clean

========================================  ==============  ==============  ==============
Extracted, both corners, ECO constraints  round 0 (f05)   round 1         round 2
========================================  ==============  ==============  ==============
Nets over a slew limit                    461             6               0
Pins over a slew limit                    1,571           17              0
Worst setup, func                         +0.037 ns       +0.024 ns       +0.024 ns
Worst setup, shift                        +1.140 ns       +1.176 ns       +1.176 ns
Worst hold at 60 ps, both modes           +0.004 ns       +0.024 ns       +0.029 ns
========================================  ==============  ==============  ==============

The first round took 39 minutes beside the base's sign-off run, the second 17, and the finishing report and
stream-out 3. ``make eco-checks`` then found the macros and all 92,128 supply shapes equal to ``f05``'s, and the
hold buffers at 1.13% of the standard-cell area:

.. code-block:: text

   frozen layout: PASS macros and supply wiring equal, 92259 lines
   hold area: PASS 1397 hold buffers, 22870.5 um2 of 2020622.9 um2 standard-cell area (1.13%, limit 8%)

Sign-off
--------

The whole sign-off ran at commit ``f5bd8d2`` (``signoff run signoff/cloudbank_noc_eco.toml --record -j 8``, 31
minutes, beside ``make eco-views``) and was recorded in ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 472 s
   PASS  electrical   19 of 19 items passed
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS cloudbank_noc_eco: 31 passed; not applicable: rebuilt, levels, record

=======================================  ==========================================  ==========================================
Check                                    Base revision (f05)                         ECO revision (e03)
=======================================  ==========================================  ==========================================
hold uncertainty, transition limit       40 ps, 1.2 ns                               60 ps, 0.8 ns
slack, func setup (slow)                 +0.037 ns                                   +0.024 ns, same path
slack, hold (fast)                       +0.040 ns, ``host0_haddr[11]``              +0.020 ns, same path
slack, shift setup (slow)                +1.140 ns                                   +1.176 ns
electrical, worst slew (slow)            1.173 ns (limit 1.2)                        0.800 ns at ``gw_out_valid`` (limit 0.8)
clocks, ``clk_noc`` port skew (slow)     0.205 ns                                    0.209 ns
frozen                                   not applicable                              logic, ports, pins, pin order, outline and
                                                                                     clock tree unchanged
cells added, resized, moved              not applicable                              432, 233, 107: 772 (goal: at most 4,291)
IR drop, VDD / VSS                       0.124% / 0.106%                             0.122% / 0.105%
wire, cell area                          10.65 m, 2,010,140 um2                      10.67 m, 2,020,623 um2
DRC, LVS, routing, antenna, equiv        pass                                        pass
=======================================  ==========================================  ==========================================

The goal's bound of 4,291 cells was 4% of run ``f03``'s 107,280 placed cells, which stood in the configuration when
the ECO was planned. It is now 4,281, 4% of ``f05``'s 107,023 placed cells, and the 772 cells are under both. The worst slew pin
of the ECO revision is 0.1 ps under its limit. The worst paths of each mode, corner and check are in
``runs/e03_paths.txt``.

The ECO configuration of this sign-off had no ``[power]`` table, so the IR check fed the ECO revision over its whole
TopMetal1 straps (0.122% / 0.105%), while the base was fed at the chip grid's crossings. Fed at the crossings, the
same database gives 0.124% / 0.106% (``signoff run signoff/cloudbank_noc_eco.toml --only power,ir`` with the shared
feed points, ``runs/e04.rst``).

The routed ECO revision, drawn by ``scripts/final_images.tcl`` from ``build/eco/final.odb``:

.. image:: e03_routed.png

Views
-----

``make eco-views`` wrote the ECO revision's views into ``build/eco_views`` with its own constraints, one session a
corner, and checked them. Its pin order equals the base's line for line:

.. code-block:: text

   check_views: PASS 762 port bits agree in the netlist, LEF, pin order and 3 Liberty models; SPEF, both modes' constraints and the GDS are present
   check_views: PASS pin order identical to build/views, 762 pins line for line

Both revisions together
-----------------------

``scripts/signoff_revisions.sh build build/eco -j 8``, the last step of ``make signoff``, then ran on these built
results at commit ``2ed37da`` (68 minutes, nothing else on the machine). It ran both sign-off configurations again
without recording, and the project's own checks of each revision:

.. code-block:: text

   signoff revisions: four-state reset check (RTL, both revisions): pass
   signoff revisions: base: SIGNOFF PASS cloudbank_noc: 31 passed; not applicable: frozen, rebuilt, levels
   signoff revisions: eco: SIGNOFF PASS cloudbank_noc_eco: 32 passed; not applicable: rebuilt, levels
   signoff revisions: base revision: SIGNED OFF (SIGNOFF PASS, own checks pass)
   signoff revisions: eco revision: SIGNED OFF (SIGNOFF PASS, own checks pass)

The scan shift simulation passed all 8 chains on both final netlists, the scan-input check passed on both, and the
hold buffers are 1.13% of the standard-cell area in both (1,387 in the base, 1,397 in the ECO revision). The record
check, which compares the figures with ``runs/signoff.csv``, passed on both.

The release bars, ``signoff run --release -j 4`` on each configuration, were then run on the same built results
at commit ``4e1d006``, side by side and beside the continuous integration run (about 50 minutes):

.. code-block:: text

   SIGNOFF PASS cloudbank_noc: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS cloudbank_noc_eco: 32 passed; not applicable: rebuilt, levels

These runs are not the release: release 1.0 needs ``make signoff`` from a clean checkout at the release commit first.

Not run
-------

* The kit's extra DRC rules were not run (``[decks] extra_rules = false``), as for the base.
* ``make signoff`` from a clean checkout, which rebuilds both revisions before this step, was not run in this run.
  Run ``r01`` (``runs/r01.rst``) made it for release 1.0, with ``signoff run --release`` on its results.
