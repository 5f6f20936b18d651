c01: first clock trees on the p04 placement
==========================================

Run ``c01`` built the clock trees on the placed database of ``p04`` (RTL of ``c7a5d6e``, no scan chains
stitched), in a scratch work area, to see what the tree and the repair after it leave before the full flow was
written. It was run three times with different post-tree hooks, and once more from global placement with the
read registers moved. Each tree took about 35 seconds and the repair after it two to four minutes on 8 threads.

Tree as built
-------------

The tree builder met the fanout limit of 8 everywhere and balanced the macros against the registers with 117
delay buffers. The balancing overshoots: every send buffer was clocked later than the registers that capture its
read data, by up to 0.69 ns.

.. code-block:: text

   clock clk_noc ... 3.905 ^ u_time_base/time_register[52]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
   4.238 ^ g_comm_if[0].u_comm_if/u_tx_buffer/u_macro/B_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)
   7.025  11.263 ^ g_comm_if[0].u_comm_if/u_tx_buffer/u_macro/B_DOUT[0]
   (five sg13g2_buf_4 repeaters, 1.38 ns)
   12.646 ^ g_comm_if[0].u_comm_if/u_tx/read_data[0]$_DFF_P_/D
   11.553 ^ g_comm_if[0].u_comm_if/u_tx/read_data[0]$_DFF_P_/CLK
   -1.621   slack (VIOLATED)

The placer had put the read registers about a millimetre from their macro, pulled by the logic that reads them,
and the repair after the tree could not recover the path (it stayed at -1.287 ns after 70 iterations, so the
first trial was stopped).

Trials
------

=====================================  ==========  ==============================  ============
Post-tree hook                         Delay cells  WNS after repair (ns), where   Hold buffers
=====================================  ==========  ==============================  ============
repair only (stopped)                  0           -1.287, send buffer read        (not run)
delay cells on read register clocks    163         -0.228, ``hrdata`` (clk_host)   986
read registers moved, then delay cells 37          -0.911, ``hrdata`` (clk_host)   1,045
=====================================  ==========  ==============================  ============

With the read registers moved beside their macros after global placement, the send buffer reads came to between
-0.03 and -0.35 ns before any delay cell, and one delay cell per group (0.55 ns at the slow corner) met them. The
host side then became the worst path: ``hrdata`` is loaded from both the receive buffer in the south row and the
send buffer in the north row, so it cannot sit beside either. That led to the RTL change of commit ``0faf2a6``,
which captures each buffer's read data in a register of its own and loads ``hrdata`` a cycle later (buffer reads
now take four wait states).

Clock spread
------------

Measured by ``scripts/clock_report.tcl`` on the last trial (slow corner, placement parasitics, macros included):

.. code-block:: text

   clock_report: clk_noc   11517 sinks, insertion min 2.631 mean 3.883 max 4.700 ns, skew 2.070 ns (1% to 99%: 1.190 ns)
   clock_report: clk_host   3242 sinks, insertion min 2.488 mean 2.742 max 4.226 ns, skew 1.738 ns (1% to 99%: 0.542 ns)
   clock_report: pclk        135 sinks, insertion min 0.536 mean 0.549 max 0.562 ns, skew 0.026 ns (1% to 99%: 0.026 ns)

The extremes are the macro clock pins (the receive buffers' write ports at 2.5 ns) and the delayed read registers
(4.5 ns). The registers behind the configuration clock gates come 0.4 to 0.6 ns before the free-running ones. The
script now reports registers and macros apart. The same run showed four send buffers' host ports with a read
register clocked before the macro; those registers are the ``hrdata`` bits that the RTL change removed from the
read path.

Not checked in this run: routing, scan stitching and the fast corner's hold after repair.
