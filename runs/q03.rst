Run q03: base revision of release 1.2, first sign-off
=====================================================

Run ``q03`` continued run ``q02``'s placement of the gated RTL (commit ``6e8d550``) with the tree stage of commit
``cb73728``, which splits tree nets over the fanout of 8 and sizes every tree buffer, and went through global and
detailed routing, the post-route ECO and finishing at ``FLOW_THREADS=10``. Its base sign-off (``signoff run
signoff/cloudbank_noc.toml -j 8 --record`` through ``scripts/signoff_revisions.sh``) met the power goal with 90.4 mW
and failed on two shift-mode timing items and on the pending row of the goal that it met. The views check then
found its pins moved from release 1.1's. The run is therefore not release 1.2's base. Run ``q04`` repeats it with the
pins and the gate enables fixed, and the removal miss below still needs a repair in shift mode, which the flow does
not yet have.

.. image:: q03_routed.png
   :alt: Routed base revision of run q03

Flow
----

=================  ======================================================================================
Stage              Result
=================  ======================================================================================
placement          ``clk_noc`` -0.003 ns (1 endpoint), ``clk_host`` -0.034 ns (5), ideal clocks
tree               3,793 tree buffers: 1,379 ``buf_2``, 1,039 ``buf_4``, 194 ``buf_8``, 1,181 ``buf_16``;
                   10 buffers on 5 nets over the fanout of 8; 2,620 hold buffers; setup -0.077 ns
                   (1 endpoint) after the repair
global route       no overflow (Metal2 56.3%, Metal3 55.8%), setup -0.080 ns, hold +0.037 ns
detailed route     0 violations after 48 min
post-route ECO     clean before and after one round by the flow's extraction
clock report       port-register means +0.044, +0.048 and +0.039 ns from release 1.1's, worst clock-net
                   transition 0.539 ns, no clock net over the fanout of 8
=================  ======================================================================================

Sign-off
--------

28 checks passed, among them ``power``, ``ir``, ``drc``, ``lvs``, ``routing``, ``equiv``, ``rtl``, ``gatesim``,
``crossings``, ``clocks`` and ``electrical``. Own checks passed: four-state reset check, scan shift through the
eight chains, scan-input check and hold-buffer share.

========================  ==================  ==================
Figure                    Release 1.1 (r03)   q03
========================  ==================  ==================
``power_mw``              150.737             90.447
``clock_power_mw``        75.386              36.858
``sequential_power_mw``   62.488              41.069
``macro_power_mw``        10.081              10.080
``setup_slack_ns``        +0.037              +0.133
``hold_slack_ns``         +0.040              -0.071 (shift)
``synth_cells``           87,722              81,482
``placed_cells``          107,027             102,530
``cell_area_um2``         2,010,176           1,903,077
``wire_length_um``        10.65 m             9.86 m
``ir_drop_pct``           0.124               0.096
========================  ==================  ==================

The failed items (``signoff_base.log``):

.. code-block:: text

   FAIL  slack        40 of 42 items passed, 501 s
     fail removal/shift/fast_1p32V_m40C: -0.000434 ns (at least 0), host_rst_n to
          g_comm_if[2].u_comm_if/u_host_up_sync/meta$_DFF_PN0_/RESET_B; 2 of 12474 endpoints miss
     fail hold/shift/fast_1p32V_m40C: -0.071245 ns (at least 0), g_comm_if[2].u_comm_if/u_host_ports/
          g_config[5].fields[1]$_DFF_PN0_/Q to g_comm_if[2].u_comm_if/u_noc_ports/g_port[5].u_ring_gate/u_gate/GATE;
          7 of 30641 endpoints miss, by 0.1647 ns in all
   FAIL  goals        4 of 5 items passed, 0 s
     fail pending/power_mw: nothing fails under the pending row cloudbank_noc:goals:power_mw: remove the row

The hold misses are paths from ``clk_host`` configuration registers into the enables of ``clk_noc`` clock gates.
In shift the three clocks run in phase, so such a path is timed, but ``scan_en`` holds every gate's test enable at
1 and the gate's latch does not sample its enable. The constraints already took the same paths into scan-flop
``D`` inputs out of the hold check for that reason, and now take the gate enables out as well. The removal miss of
0.4 ps is a real shift-mode check, on the host reset pin into a ``clk_noc`` synchronizer's reset, that no stage of
the flow repairs, since the flow times ``func`` only. The worst paths are in ``runs/q03_paths.txt``.

Clock latency with extracted parasitics
---------------------------------------

The clock report judges the port-register means by the placement estimate, on which release 1.1's figures were also
taken. Read with sign-off's slow-corner extraction instead (``scripts/clock_report.tcl`` with ``CBN_SPEF``), the two
bases differ more:

========  =======================  ==============  ===============
Clock     Release 1.1, extracted   q03, extracted  Moved
========  =======================  ==============  ===============
clk_noc   3.516 ns                 3.815 ns        +0.299 ns
clk_host  2.937 ns                 2.933 ns        -0.004 ns
pclk      0.749 ns                 0.955 ns        +0.206 ns
========  =======================  ==============  ===============

So the 0.1 ns window of design review R19 is missed for ``clk_noc`` and ``pclk`` once the wires are extracted,
although the estimate shows +0.044 and +0.039 ns. The placement estimate reads release 1.1's ``buf_16`` tree 0.94
ns late and the sized tree only 0.68 ns late, and ``pclk``'s tree gained a level where its root net was split for
the fanout of 8. The
Liberty models agree: ``clk_noc``'s latest tree path grew by 0.91 ns at the slow corner and 2,865 of 3,002 arcs
moved by more than 0.5 ps. Before gating, run ``q01``'s unsized tree reached the ``clk_noc`` registers 0.13 ns
earlier than release 1.1's by the estimate, and run ``q03``'s 0.20 ns later, so the gated branches add about 0.33 ns.
The window must be judged on extracted parasitics, and the ``clk_noc`` tree must become faster, not only delayed at
its root. Neither is done.

Hand-off
--------

The views check failed: the pin placer, run on the gated netlist, put 511 of the 762 signal pins elsewhere in
their gaps than in release 1.1, so the LEF abstract and the pin order differ from release 1.1's. Since then
``flow/pins_fixed.tcl`` puts every pin back at release 1.1's shape before global placement.
