e04: ECO revision with margins
==============================

Run ``e03`` handed over the ECO revision at its limits. Its worst transition was 0.7999 ns against 0.8 ns, at the
output port ``gw_out_valid`` with the 10 fF that the constraints assume, and its hold slack was +0.020 ns at the
fast corner, although the repair asks for 0.03 ns (``ECO_HOLD_MARGIN``). Run ``e04`` rebuilds the revision from run
``f05``'s final database with stated margins on both. It is ``make eco-revision`` at commit ``71bd62f``
(``ECO_THREADS=6``, ``ECO_START`` at ``f05``'s ``final.odb``), followed by the whole sign-off with ``--record`` at
commit ``4c529ca``. The sign-off ended **SIGNOFF PASS**.

Why the hold repair stopped short
---------------------------------

Two causes were found on ``e03``'s last round (``eco_2.odb`` with its extraction, in sessions loaded as
``eco/measure.tcl`` loads them).

* The ECO sessions read the constraints before the extraction. ``at_mean_arrival`` then chose the reference pin
  of each clock's port delays from unannotated clock nets, and another pin than sign-off chose. The input hold
  paths were therefore timed from a reference 35 ps later than sign-off's. Reading the constraints again after
  the extraction changed the chosen ``clk_host`` pin and the path from ``host0_haddr[11]``:

  .. code-block:: text

     diag: reference pins with the SDC read before the extraction: ... {clk_host,g_comm_if[2].u_comm_if/u_ahb/apply_data[30]$_DFFE_PP_/CLK} ...
     g_comm_if[0].u_comm_if/u_ahb/address_q[11]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    1.2601    1.3147    0.0547 (MET)
     diag: reference pins with the SDC read after the extraction: ... {clk_host,g_comm_if[2].u_comm_if/u_host_ports/u_pointer_sync/meta[30]$_DFF_PN0_/CLK} ...
     g_comm_if[0].u_comm_if/u_ahb/address_q[11]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    1.2601    1.2828    0.0227 (MET)

  Sign-off gave the same path +0.0199 ns. The remaining 3 ps come from its own extraction.
* A round ended as clean when both modes met the limits, so an endpoint left between 0 and 0.03 ns after rerouting
  started no further round.

``eco/load.tcl`` now reads the constraints again after each extraction. ``eco/measure.tcl`` counts a hold
endpoint under ``ECO_HOLD_MARGIN``, or a pin over the transition limit less ``ECO_SLEW_MARGIN`` (10%, derived in
``doc/flow.rst``, "ECO revision margins"), as a miss of the round. ``eco/repair.tcl`` judges transition at 0.72 ns
on every net and port, and writes its database with the 0.8 ns limit.

Rounds
------

Round 0 is ``f05``'s final database, extracted by the ECO itself.

.. code-block:: text

   measure: eco_0 func: 461 nets miss a slew limit, 822 with the margin
   repair: transition judged at 0.720 ns, 10% under the limit of 0.800 ns
   repair: sizing pass 1: 324 drivers upsized, 822 -> 499 nets
   repair: nets left by sizing: 497 buffered beside their driver, 0 split halfway to their loads
   repair: 525 cells added, 325 resized, 148 moved
   measure: eco_1 func: 78 slew misses at 0.720 ns, 5 hold endpoints under 0.030 ns
   repair: 17 cells added, 16 resized, 8 moved
   measure: eco_2 func: 0 slew misses at 0.720 ns, 1 hold endpoints under 0.030 ns
   repair: 1 cells added, 1 resized, 0 moved
   measure: eco_3 func: clean
   measure: eco_3 shift: clean

=============================================  ==========  ==========  ==========  ==========
Extracted, both corners, ECO constraints       round 0     round 1     round 2     round 3
=============================================  ==========  ==========  ==========  ==========
Nets over 0.8 ns                               461         0           0           0
Nets over 0.72 ns                              822         28          0           0
Hold endpoints under 0.03 ns at 60 ps          3           5           1           0
Worst setup, func                              +0.037 ns   +0.023 ns   +0.014 ns   +0.041 ns
Worst setup, shift                             +1.140 ns   +1.080 ns   +1.080 ns   +1.080 ns
Worst hold at 60 ps, both modes                +0.023 ns   +0.027 ns   +0.028 ns   +0.030 ns
=============================================  ==========  ==========  ==========  ==========

Hold paths that the repair had put at 0.03 ns came back 1 to 3 ps under it after rerouting, so rounds 2 and 3
each added one or a few delay cells. The setup path into ``src_cmd[98]`` lost 23 ps to the buffers and reroutes of
rounds 1 and 2, and round 3's setup repair, which aims at +0.02 ns, took it to +0.041 ns with one resize. Rounds 1,
2 and 3 took 48, 34 and 20 minutes, and the whole ECO 2 hours 19 minutes. In round 3 the block was wholly routed
when the setup repair began, so ``repair_timing`` destroyed the edited nets' wires itself (``4 nets to route
again, 0 wires destroyed``), as in the base's ECO stage (``runs/f05_eco_wires.rst``).

``make eco-checks`` and the views check of ``make eco-views``, run on the result (views on 4 threads):

.. code-block:: text

   frozen layout: PASS macros and supply wiring equal, 92259 lines
   hold area: PASS 1400 hold buffers, 22890.5 um2 of 2024563.8 um2 standard-cell area (1.13%, limit 8%)
   check_views: PASS 762 port bits agree in the netlist, LEF, pin order and 3 Liberty models; SPEF, both modes' constraints and the GDS are present
   check_views: PASS pin order identical to .../f05/views, 762 pins line for line

Sign-off
--------

``signoff run signoff/cloudbank_noc_eco.toml --record -j 8`` at ``4c529ca``, 21 minutes. The configuration now
takes the base's shared settings and its IR feed points at the chip grid's crossings
(``doc/verification.rst``, "Sign-off configurations"), and the ``guard_saturation`` extra bench.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 319 s
   PASS  electrical   19 of 19 items passed, 442 s
   PASS  slack        42 of 42 items passed, 444 s
   PASS  routing      6 of 6 items passed, 956 s
   PASS  lvs          11 of 11 items passed, 972 s
   PASS  drc          3 of 3 items passed, 1049 s
   PASS  ir           2 of 2 items passed, 1152 s
           note: static, with ideal supplies: VSS at the 976 points of power.sources; VDD at the 915 points of power.sources
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cloudbank_noc_eco: 31 passed; not applicable: rebuilt, levels, record

=========================================  ===============================  =================================================
Margin, sign-off                           ``e03``                          ``e04``
=========================================  ===============================  =================================================
Worst transition (limit 0.8 ns)            0.7999 ns (``gw_out_valid``)     0.7200 ns (``host3_hrdata[23]``)
Pins over 0.72 ns, flow's extraction       578 (178 nets)                   0
Worst hold at 60 ps, fast corner           +0.020 ns (``host0_haddr[11]``)  +0.030 ns (``apply_data[5]`` to a message buffer)
Worst setup, func, slow corner             +0.024 ns                        +0.041 ns
ECO cells added, resized, moved            772 (432, 233, 107)              1,041 (543, 342, 156) of 4,281
Standard-cell area                         2,020,623 um2                    2,024,564 um2
IR drop, fed at the chip grid's crossings  0.124% on VDD, 0.106% on VSS     0.124% on VDD, 0.106% on VSS
Power, workload                            150.8 mW                         150.8 mW
=========================================  ===============================  =================================================

``e03``'s IR figures at the crossings were measured with ``signoff run signoff/cloudbank_noc_eco.toml --only
power,ir`` on its database. Its recorded sign-off had fed the straps over their whole length (0.122% and 0.105%).
The worst paths are in ``runs/e04_paths.txt``, and the routed block in ``runs/e04_routed.png``
(``scripts/final_images.tcl`` on ``final.odb``).

The margins were reached at 6 threads only. A rebuild at another thread count routes differently and is not
covered by this run. The extraction of a chip tool was not run, and the margin's allowance for it is an estimate.
