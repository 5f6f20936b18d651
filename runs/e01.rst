e01: ECO revision trial on f03's final database
===============================================

After netlist freeze the mission profile tightens two limits: the hold uncertainty of every clock rises from 40 to
60 ps in both modes, and the transition limit on core nets falls from 1.2 to 0.8 ns. The ECO revision is built
from the base's final database by ``make eco-revision`` with the constraints in ``eco/cloudbank_noc_eco.sdc``, which
reads the base constraints and then sets the two limits. Run ``e01`` measures the size of the ECO on run ``f03``'s
final database and then runs the ECO on a copy of it. The base constraints and the base's results are unchanged.

Size of the ECO
---------------

The size was measured on ``f03``'s final database with sign-off's own parasitics of that run
(``build/signoff/full/parasitics``), both corners in one session, once for each mode:

.. code-block:: text

   make -C $FLOW_HOME DESIGN_CONFIG=$S/inputs/flow/config.mk FLOW_INPUTS=$S/inputs WORK_HOME=$S NUM_CORES=4 \
     FLOW_VARIANT=eco run RUN_SCRIPT=$S/inputs/eco/measure.tcl RUN_LOG_NAME_STEM=measure_f03_func \
     CBN_MODE=func CBN_SCAN_FREE=0 CBN_SDC=$S/inputs/eco/cloudbank_noc_eco.sdc CBN_ECO_TAG=f03 \
     CBN_ECO_DB=$S/f03_final.odb CBN_ECO_SPEF=$S/spef/signoff_%c.spef

``$S`` is a scratch folder holding a copy of ``flow/``, ``constraints/`` and ``eco/`` under ``inputs/``, the
database and links to the two SPEF files. The same again with ``CBN_MODE=shift``:

.. code-block:: text

   measure: f03 func slow: 0 hold endpoints below 0, 0 from 0 to 0.020 ns
   measure: f03 func fast: 0 hold endpoints below 0, 0 from 0 to 0.020 ns
   measure: f03 func: 377 nets miss a slew limit
   measure: f03 func: 0 setup and 0 hold endpoints fail, 1375 slew and 0 capacitance misses
   measure: f03 shift: 377 nets miss a slew limit
   measure: f03 shift: 0 setup and 0 hold endpoints fail, 1375 slew and 0 capacitance misses
   worst slack min 0.031

=====================================================  ==============  ==============
Figure of f03's final database, ECO constraints        func            shift
=====================================================  ==============  ==============
Hold endpoints under 0 at 60 ps, slow corner           0               0
Hold endpoints under 0 at 60 ps, fast corner           0               0
Worst hold slack at 60 ps (both corners)               +0.031 ns       +0.031 ns
Worst setup slack (both corners)                       +0.009 ns       +1.427 ns
Nets over a slew limit (0.8 ns or Liberty's)           377             377
Pins over a slew limit                                 1,375           1,375
=====================================================  ==============  ==============

The hold tightening costs nothing on this database. With the base constraints, no endpoint has a hold slack under
0.020 ns at either corner in either mode, so none fails when the uncertainty rises by 20 ps. Sign-off of ``f03``
gives the same answer for its three corners: its worst hold slack is +0.042 ns (fast corner, both modes, at
``host3_hwdata[22]``), +0.090 ns at the typical and +0.114 ns at the slow corner, which leaves +0.022 ns at 60 ps.
Sign-off reads that input path 9 ps worse than this two-corner session, probably because it computes the mean clock
arrival that the port budgets refer to with one corner loaded.

The transition limit is the whole ECO. Of the 1,375 pins, 443 lie between 0.80 and 0.85 ns, 474 between 0.85 and
0.90 ns, 345 between 0.90 and 0.96 ns, 55 between 0.96 and 1.2 ns and 58 above 1.2 ns (the 58 that ``f03``'s
sign-off lists already). The worst are the ``scan_mode`` net (2.97 ns at ``u_apb_reset``, with 36 antenna diodes on
it) and register outputs routed far from their loads (``tx_read[20]`` of interface 2, 1.58 ns). Repairing 377 nets
with one sized driver or one buffer each is about 9% of the budget: at most 4% of the 107,280 placed cells of the
base, 4,291 cells added, resized or moved.

The ECO
-------

``make eco-revision`` runs the ECO in rounds, each in sessions of its own as the base's ECO stage does. A round
extracts its database at each corner's spread (``eco/extract.tcl``, with ``flow/extract.tcl``), times it in func and
in shift (``eco/measure.tcl``), and stops when both modes are clean. Otherwise ``eco/repair.tcl`` repairs it into
the next round's database:

#. The fill cells are removed, and the clock nets and the cells that only the clock reaches are marked do-not-touch.
   Registers and clock gates keep their size because every size of their cells is set dont-use.
#. Every data input that drives logic directly gets one ``sg13g2_buf_16`` beside its port.
#. Drivers of nets over a slew limit are upsized one step at a time, in up to three passes, and
   ``repair_design`` then buffers what is left, against the extracted parasitics.
#. Setup and hold repair follow (hold margin 0.03 ns, delay cells), then ``repair_design`` once more.
#. Cells that kept their master are locked during ``detailed_placement``, the wires of touched nets are destroyed,
   and incremental global routing, detailed routing, antenna repair rounds, fill and ``global_connect`` follow.

The last round goes through the stock finishing report and stream-out, into ``build/eco/final.odb``, ``final.v``
and ``final.gds``. For this run the start database and sign-off's parasitics of ``f03`` were given to the target,
so that round 0 was not extracted again:

.. code-block:: text

   make eco-revision ECO_BUILD=$S/eco ECO_START=$S/f03_final.odb ECO_START_SPEF=$S/spef/signoff_%c.spef

Five attempts of the first round stopped before routing and were mended in ``eco/repair.tcl``:

* ``get_cells`` on database names with brackets matched nothing (``STA-0349``), so the do-not-touch flags now go
  on the database objects (this attempt was stopped by hand);
* ``replace_cell`` refused the list of one cell at both corners (``STA-0116``), and now takes the first;
* ``insert_buffer``, and in the next attempt ``repair_design``, stopped with ``EST-0104`` after edits made outside
  the repair commands (the port buffer, ``replace_cell``). The port buffers now come before the estimate, and the
  estimate and the extraction are read again after sizing;
* in the same attempt the port step buffered 150 inputs whose only load is a hold delay cell; a port is now
  buffered only where it meets a cell other than a buffer, a delay cell or an antenna diode;
* ``repair_design`` stopped with ``RSZ-3006`` at a do-not-touch register on a reset net, so registers and clock
  gates are held by dont-use instead.

Round 1
-------

Sizing upsized 191 drivers and then 11 more, which took the nets over a limit from 377 to 192; a third pass found
nothing left to size. ``repair_design`` then resized 53 cells and inserted 288 buffers in 313 nets, and stopped at
26 misses by its own count. Setup repair resized one cell, and hold repair found nothing to do:

.. code-block:: text

   repair: input scan_mode with 42 loads buffered at (4621.08, 244.02)
   repair: sizing pass 1: 191 drivers upsized, 377 -> 196 nets
   repair: sizing pass 2: 11 drivers upsized, 196 -> 192 nets
   repair: after sizing, repair_design pass 1: 648 -> 26 misses
   repair: 289 cells added, 242 resized, 123 moved
   repair: 107038 cells locked during legalization, 1192 nets to route again, 903 wires destroyed

Detailed routing started from 10,736 violations and ended clean after 23 minutes, and then left 18 antenna
violations. Two antenna rounds (18 nets, then 1) each cost another detailed routing, so the round took 2 hours 16
minutes on 4 threads. The router peaked at 10.1 GB.

==================================================  ==============  ==============
Figure (extracted, both corners)                    f03 (round 0)   round 1
==================================================  ==============  ==============
Worst setup slack, func                             +0.009 ns       +0.084 ns
Worst setup slack, shift                            +1.427 ns       +1.429 ns
Worst hold slack at 60 ps, func and shift           +0.031 ns       +0.028 ns
Failing setup and hold endpoints                    0 and 0         0 and 0
Nets over a slew limit                              377             26
Pins over a slew limit                              1,375           100
Capacitance misses                                  0               0
Cells added, resized, moved (of 4,291)              0               289, 242, 123
Hold buffers (``make eco-checks``)                  1,433, 1.16%    1,433, 1.16%
==================================================  ==============  ==============

Round 0 is read with sign-off's parasitics and round 1 with ``flow/extract.tcl``'s extraction. ``make eco-checks``
found the macros and all 92,128 supply shapes equal to the start, and the hold buffers at 23,400 um2 of
2,016,825 um2 of standard-cell area:

.. code-block:: text

   frozen layout: PASS macros and supply wiring equal, 92259 lines
   hold area: PASS 1433 hold buffers, 23400.3 um2 of 2016825.4 um2 standard-cell area (1.16%, limit 8%)

The 26 nets that are left are of two kinds:

* ``scan_mode``: the new ``sg13g2_buf_16`` beside the port brought the worst pin from 2.97 to 1.99 ns, but one
  buffer cannot drive the 1.3 mm of wire and 36 antenna diodes to the three reset synchronizers. The net is
  constant under case analysis, so ``repair_design`` leaves it alone. It needs a buffer at each of the three load
  groups (``insert_buffer -load_pins``), which the next round of ``eco/repair.tcl`` does not do yet;
* register outputs routed far from their loads, which ``repair_design`` leaves as in ``f03``'s ECO:
  ``tx_read[20]`` and ``tx_read[8]`` of interface 2's AHB phase (1.67 and 1.39 ns) and a few in
  ``u_sched/u_dispatch`` (up to 1.29 ns).

The run stopped after round 1 (``ECO_ROUNDS=1``) to leave time for sign-off: a second round would repeat the
same repair, which left these nets, and cost about two more hours.

Finishing and sign-off
----------------------

Round 1 went through the finishing report (5 minutes) and stream-out into ``build/eco/final.odb``, ``final.v`` and
``final.gds``. Sign-off then ran four checks on it:

.. code-block:: text

   signoff run signoff/cloudbank_noc_eco.toml --only frozen,slack,electrical,equiv -j 4 --out $S/so \
     -D eco_build=$S/eco -D eco_start=$S/f03_final.odb

   PASS  frozen       6 of 6 items passed, 145 s
   PASS  equiv        6 of 6 items passed, 170 s
   FAIL  electrical   13 of 19 items passed, 1498 s
           fail slew/func/slow_1p08V_125C: 100 pins over; worst u_apb_reset/_4_/A 1.992 ns (at most 0.8)
   PASS  slack        42 of 42 items passed, 1499 s
   figures: period_ns=8 setup_slack_ns=0.083893 hold_slack_ns=0.021448

==============================  ==============  ==============  ==============
Sign-off, ECO constraints       slow            typical         fast
==============================  ==============  ==============  ==============
Setup slack, func               +0.084 ns       +1.998 ns       +2.532 ns
Setup slack, shift              +1.429 ns       +4.082 ns       +5.555 ns
Hold slack, func and shift      +0.062 ns       +0.049 ns       +0.021 ns
Pins over the slew limit        100             55              43
==============================  ==============  ==============  ==============

The frozen check counts 289 cells added, 242 resized, 123 moved and none removed, 654 in all against the budget
of 4,291; the fill cells, removed and placed again, do not count. Logic, ports, pins, pin order, outline and clock
tree are unchanged, and the final netlist is proved equal to ``build/flow/synth.v`` register by register. The worst
hold path is the one that ``f03``'s sign-off found (``host3_hwdata[22]`` at the fast corner), 20 ps lower with the
raised uncertainty. The electrical check agrees with round 1's own measurement (100 pins at the slow corner, the
``scan_mode`` net first), and its port-buffer item passes with the new buffer on ``scan_mode``.

Not run or not checked
----------------------

* Only round 1 was run. The 26 nets above 0.8 ns need the load-group buffers on ``scan_mode`` and a fix for the
  far register outputs that ``repair_design`` leaves, so the ECO revision does not sign off yet.
* Sign-off ran only frozen, slack, electrical and equiv. Routing, antenna, DRC, LVS, clocks, grid, IR drop and
  goals were not run on the ECO revision; ``make eco-checks`` stands in for the macros and the grid only.
* The ECO rounds read ``flow/extract.tcl``'s extraction, and round 0 read sign-off's; the round-1 figures agree
  with sign-off to the pin count at the slow corner, but no other corner was compared.
* The typical corner is not timed inside the ECO. Its hold slack (+0.049 ns) lies between the two that are.
