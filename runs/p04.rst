p04: shorter receive, time-base and dispatch paths, setup repair at placement
============================================================================

Run ``p04`` placed the RTL of commit ``c7a5d6e``, which took ``schedule_running`` off the round trip through
the time base and the dispatcher, gave each interface engine its own peer-up register and moved the port lookups of
the receive and send engines one stage earlier. It also added the placement setup repair of ORFS
(``place_repair_timing``) to ``make place``. The whole ``make place`` took 24 minutes on 8 threads, and every check
passed:

.. code-block:: text

   check_placed: PASS mode func
   check_placed: PASS mode shift (layout checked with func)
   check_floorplan: core 4566.24 x 1141.56 um, synthesized area 2700468 um2, utilization 51.8%
   check_floorplan: pin gap host0     456.07 um
   check_floorplan: pin gap gateway   509.90 um
   check_floorplan: 14861 scan flops of 14861 flops
   check_floorplan: PASS

Slow corner, placement parasitics, ideal clocks, after the setup repair:

.. code-block:: text

   place_timing: clk_noc  setup wns -0.658552 ns, tns over the worst 1000 endpoints -6.28 ns, 20 failing
   place_timing: clk_noc     18 endpoints, worst  -0.659 ns: g_comm_if[0]/u_comm_if/u_tx_buffer -> g_comm_if[0]/u_comm_if/u_tx
   place_timing: clk_noc      2 endpoints, worst  -0.011 ns: g_comm_if[3]/u_comm_if/u_tx_buffer -> g_comm_if[3]/u_comm_if/u_tx
   place_timing: clk_host setup wns -0.059761 ns, tns over the worst 1000 endpoints -0.08 ns, 2 failing
   place_timing: pclk     setup wns 10.811873 ns, tns over the worst 1000 endpoints 0.00 ns, 0 failing
   place_timing: hold wns at slow -0.002898 ns, at g_comm_if[1].u_comm_if/u_rx_buffer/u_macro/B_DIN[30]
   place_timing: hold wns at fast 0.007879 ns, at g_comm_if[0].u_comm_if/u_rx_buffer/u_macro/B_MEN

=================================  ===========  ===========
Figure                             p03          p04
=================================  ===========  ===========
``clk_noc`` WNS (ns)               -2.752       -0.659
``clk_host`` WNS (ns)              -0.591       -0.060
``pclk`` WNS (ns)                  +10.757      +10.812
Synthesized area, no macros (um2)  1,395,798    1,345,243
Core (um)                          4,611.84 x   4,566.24 x
                                   1,152.90     1,141.56
Placed instances                   96,463       92,270
Placed area with macros (um2)      2,914,138    3,033,262
Overflowed tiles at placement      0.82%        0.71%
=================================  ===========  ===========

``clk_host`` is within 1% of its period and ``pclk`` has half its period to spare. What is left on ``clk_noc``
(8% of the period) is one path kind only, the send buffer's read into the read register of the send engine of
interfaces 0 and 3:

.. code-block:: text

   0.000 ^ g_comm_if[0].u_comm_if/u_tx_buffer/u_macro/B_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)
   7.013 ^ g_comm_if[0].u_comm_if/u_tx_buffer/u_macro/B_DOUT[0] (RM_IHPSG13_2P_512x32_c2_bm_bist)
   7.451 ^ g_comm_if[0].u_comm_if/u_tx/wire15844/X (sg13g2_buf_4)
   7.869 ^ g_comm_if[0].u_comm_if/u_tx/read_data[0]$_DFF_P_/D (sg13g2_sdfrbpq_1)
   7.210   data required time (0.550 setup of the scan flop at a 0.867 ns input slew)

The macro alone takes 7.01 ns of the 7.76 ns left after uncertainty. The register is placed 0.87 ns of wire and
buffer away from the pins, and the slow slew costs 0.55 ns of setup. Two fixes follow the plan: place each read
register at its macro's ``B_DOUT`` pins, and let the clock tree clock the read registers no earlier than the macro
(``B_CLK``), which the plan's clock section asks for. Neither is possible before the clock tree with ideal clocks, so
this run records the limit rather than closing it.

Not checked: hold is judged with ideal clocks, and the repair inserted 283 hold buffers that the clock tree will
make partly unnecessary.

A clean clone of commit 7ae45d7 (same RTL and flow settings) gave the same figures to the picosecond under
``make ci``, whose whole run took 31 minutes with sign-off's function checks beside the flow.
