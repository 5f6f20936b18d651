p03: synthesis without the generic ABC pass
===========================================

Run ``p03`` added ``SYNTH_ARGS = -noabc`` and ``SKIP_REPORT_METRICS = 1``. Its RTL is
commit ``5297e39``, which also lowered ``PORTS`` from 16 to 8, so the change in area
below has two causes and the run does not separate them. ``make place`` took 41
minutes (floorplan 1.5, global placement 12.3, repair 15.5, detailed placement 1.5),
and every check passed:

.. code-block:: text

   check_placed: PASS mode func
   check_placed: PASS mode shift (layout checked with func)
   check_floorplan: core 4611.84 x 1152.90 um, synthesized area 2751018 um2, utilization 51.7%
   check_floorplan: pin gap host0     467.47 um
   check_floorplan: pin gap gateway   532.70 um
   check_floorplan: 14758 scan flops of 14758 flops
   check_floorplan: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - p02
     - p03
   * - Synthesized cells
     - 121,066
     - 88,614
   * - Synthesized area without macros (um2)
     - 1,862,959
     - 1,395,798
   * - Core (um)
     - 4,989.60 x 1,247.40
     - 4,611.84 x 1,152.90
   * - Pin gaps, north and south (um)
     - 561.91, 721.58
     - 467.47, 532.70
   * - Placed instances, design area (um2)
     - 129,371, 3,645,448
     - 96,463, 2,914,138
   * - Placer congestion (tiles overflowed, weighted)
     - 1.27%, 1.05
     - 0.82%, 1.02
   * - ``clk_noc`` setup WNS (ns)
     - -5.283
     - -2.752
   * - ``u_time_base`` to ``u_time_base`` (ns)
     - -5.283
     - -1.632
   * - ``clk_host`` setup WNS (ns)
     - -2.570
     - -0.591
   * - ``pclk`` setup WNS (ns)
     - +10.704
     - +10.757
   * - Hold WNS, slow and fast corner (ns)
     - -0.706, -0.282
     - -0.696, -0.278

The layout picture is ``p03_layout.png``.

Worst paths
-----------

Slow corner, placement parasitics, ideal clocks, no setup repair. Every failing
endpoint is counted (TNS -513.27 ns over both clocks):

.. code-block:: text

   clk_noc  setup wns -2.752 ns, 570 failing
      49 endpoints, worst -2.752 ns: g_comm_if[0]/u_comm_if/u_rx -> g_comm_if[0]/u_comm_if/u_noc_ports
      37 endpoints, worst -2.079 ns: g_comm_if[2]/u_comm_if/u_rx -> g_comm_if[2]/u_comm_if/u_noc_ports
      32 endpoints, worst -1.987 ns: g_comm_if[1]/u_comm_if/u_host_up_sync -> g_comm_if[1]/u_comm_if/u_noc_ports
      81 endpoints, worst -1.632 ns: u_time_base -> u_time_base
     163 endpoints, worst -1.294 ns: u_sched/u_regs -> u_sched/u_check
      14 endpoints, worst -1.169 ns: g_comm_if[0]/u_comm_if/u_tx_buffer -> g_comm_if[0]/u_comm_if/u_tx
     114 endpoints, worst -1.080 ns: u_time_base -> u_sched/u_dispatch
   clk_host setup wns -0.591 ns, 68 failing
      36 endpoints, worst -0.591 ns: g_comm_if[2]/u_comm_if/u_ahb -> g_comm_if[2]/u_comm_if/u_ahb

The worst ``clk_noc`` path starts at ``u_rx/start_port[2]`` and ends at
``u_noc_ports/received[2]`` after 32 cells and 10.16 ns. About 2.7 ns of it are weak
drivers on loaded nets that setup repair would size up (the flop's ``Q`` at 0.87 ns
into 0.136 pF, a ``nor2_1`` at 0.94 ns into 0.091 pF, a ``nand4_1`` at 0.90 ns). The
rest is logic depth in ``u_rx``: the port decode of ``start_port`` runs through about
20 levels before it reaches ``u_noc_ports``. The worst ``clk_host`` path runs from
``u_ahb/address_q[8]`` through the ``u_host_ports`` register read multiplexer back to
``u_ahb/hrdata[11]`` in 39 cells.

Setup repair trial
------------------

To see how much of this is logic depth, ORFS's optional ``place_repair_timing`` step
(``repair_timing -repair_tns 5``, then legalization) was run once on this database,
outside ``make place``. It took 4.7 minutes, resized 184 cells, swapped 52 buffers
for 53 and added 287 hold buffers (row ``p03r`` of the run table):

.. code-block:: text

   clk_noc  setup wns -0.681 ns, 42 failing
      13 endpoints, worst -0.681 ns: g_comm_if[0]/u_comm_if/u_tx_buffer -> g_comm_if[0]/u_comm_if/u_tx
      11 endpoints, worst -0.463 ns: g_comm_if[3]/u_comm_if/u_rx -> g_comm_if[3]/u_comm_if/u_noc_ports
       9 endpoints, worst -0.316 ns: g_comm_if[0]/u_comm_if/u_rx -> g_comm_if[0]/u_comm_if/u_noc_ports
   clk_host setup wns -0.035 ns, 2 failing
   hold wns +0.009 ns (slow), +0.006 ns (fast)

Most of the gap was therefore sizing. What is left on ``clk_noc`` is the TX buffer
read: ``B_CLK`` to ``B_DOUT[9]`` takes 7.02 ns, and the read register
``u_tx/read_data[9]`` sits far enough from the macro that its net carries 0.285 pF
and a repeater, which adds 0.87 ns and raises the register's setup time to 0.55 ns.
The plan leaves about 0.5 ns for that wire and the skew, so the read registers must
be placed at the SRAM pins. The hold misses before repair were all at SRAM data and
address inputs (``B_DIN``, ``A_ADDR``).

Not checked
-----------

The stock flow repairs setup only after the clock tree, so the figures of the run
itself include no ``repair_timing``. The time base is still 1.6 ns short before
repair, against the plan's 4 ns budget for its add, and its path was not read in
full. The repair trial is not part of ``make place``.
