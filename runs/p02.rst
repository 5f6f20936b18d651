p02: full RTL placed, timing far from the periods
=================================================

Run ``p02`` repeated ``p01`` with ``repair_design -pre_placement`` ahead of repair and
the scan enables left open. The RTL was commit ``31c8da0`` with the unit edits that
stood in the tree at 00:18, at ``PORTS = 16``. ``make place`` took 57 minutes: floorplan 2.5, global placement 6.6, repair 27,
detailed placement with the stock reports 9, and synthesis, pictures and timing
report the rest. Both modes of ``check_placed.tcl`` passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells, area
     - 121,066 cells, 1,862,959 um2 without macros
   * - Core, die (um)
     - 4,989.60 x 1,247.40, 4,999.20 x 1,262.52
   * - Pin gaps (um)
     - 561.91 north, 721.58 south
   * - Placed instances, design area
     - 129,371, 3,645,448 um2 (59% of the core)
   * - Placer congestion estimate
     - 1.27% of tiles overflowed, weighted congestion 1.05

The layout picture is ``p02_layout.png``. The channel is filled evenly at about the
target density of 0.60, with no hot spot at the pin gaps.

Worst paths
-----------

Slow corner, placement parasitics, ideal clocks, before any setup repair. Failing
endpoints are counted by start and end unit, among the worst 1,000 of each clock, so
the run table's TNS (-2,124.74 ns, both clocks) is a bound: ``clk_noc`` has more than
1,000 failing endpoints.

.. code-block:: text

   clk_noc  setup wns -5.283 ns, 1000 failing
      54 endpoints, worst -5.283 ns: u_time_base -> u_time_base
      33 endpoints, worst -4.793 ns: g_comm_if[1]/u_comm_if/u_tx -> g_comm_if[1]/u_comm_if/u_noc_ports
     133 endpoints, worst -3.205 ns: g_comm_if[3]/u_comm_if/u_noc_ports -> g_comm_if[3]/u_comm_if/u_noc_ports
      64 endpoints, worst -2.897 ns: g_comm_if[2]/u_comm_if/u_rx -> g_comm_if[2]/u_comm_if/u_noc_ports
      70 endpoints, worst -2.254 ns: u_time_base -> u_sched/u_dispatch
      19 endpoints, worst -1.374 ns: g_comm_if[0]/u_comm_if/u_tx_buffer -> g_comm_if[0]/u_comm_if/u_tx
   clk_host setup wns -2.570 ns, 206 failing
      37 endpoints, worst -2.570 ns: g_comm_if[2]/u_comm_if/u_ahb -> g_comm_if[2]/u_comm_if/u_ahb
      59 endpoints, worst -0.470 ns: g_comm_if[0]/u_comm_if/u_ahb -> g_comm_if[0]/u_comm_if/u_host_ports
   pclk     setup wns +10.704 ns
   hold wns -0.706 ns (slow), -0.282 ns (fast), at u_rx_buffer/u_macro/B_DIN[30] of g_comm_if[1]

The worst ``clk_noc`` path runs from ``u_time_base/increment[2]`` to
``u_time_base/time_register[94]`` through 94 cells of ``u_time_base/u_adder``, 90 of
them ``sg13g2_nand2_1`` in a row, and arrives at 12.68 ns against 7.40 ns required.
The RTL describes a Kogge-Stone adder, so the chain comes from synthesis. The generic
ABC pass inside Yosys's ``synth`` folds it: mapped alone, the adder has 43 cells and
3.67 ns on its longest path with that pass, and 15 cells and 1.47 ns without it
(``synth -noabc``), for 1.8 times the adder's area.

Fix
---

``flow/synth.mk`` sets ``SYNTH_ARGS = -noabc``. The interface paths (``u_tx`` and
``u_rx`` into ``u_noc_ports``, ``u_ahb``) are judged again on the next run, before
they go back to the RTL.

Not checked
-----------

``check_floorplan.tcl`` did not run on this database. The first attempt stopped on a
``return`` at the top level of ``check_placed.tcl``, and the synthesis report that it
reads had been replaced by the next run's before the second attempt.
