Run q02: gated RTL with the new trees
=====================================

Run ``q02`` took the gated RTL of commit ``6e8d550`` (281 clock gates, 7,232 gated flops) through the flow with the
clock structure of commit ``99879e4``, to judge the RTL clock gating after the tree. Its power was measured after
the tree on a gate-level ``workload`` run of its own netlist, as for run ``q01``. It was stopped in detailed routing
once two faults of the tree stage had been found, and run ``q03`` continued from its placement.

Placement and tree
------------------

Placement timing (``scripts/place_timing.tcl``, ideal clocks) was close to release 1.1's: ``clk_noc`` -0.003 ns on
one endpoint and ``clk_host`` -0.034 ns on five, against -0.041 ns and -0.012 ns in run ``f05``. After the tree and
its repair, setup was +0.004 ns, and 2,545 hold buffers went in (1,278 in run ``f05``), most on scan paths, whose
launch and capture now sit on differently sized branches. The clock report passed: port-register means within
0.050 ns of release 1.1's, worst clock-net transition 0.539 ns.

Two faults showed up at global routing:

* Five tree nets drove 16 loads, over the fanout of 8 that sign-off holds every net to: the root buffers of the four
  hosts' pointer gates and of ``pclk``. Where a small tree's clusters lie close together, the tree builder hangs up
  to 16 leaf buffers on one buffer. ``flow/clock_sizing.tcl`` now splits such a net by position before sizing.
* The sizing matched clock nets by their database names, whose escaped brackets differ from the timing names, so
  it skipped every buffer on a net inside an interface: 1,849 buffers were sized, of 3,793.

Global routing ended without overflow (Metal2 56.4%, Metal3 55.7%), setup -0.071 ns and hold +0.042 ns.

Power after the tree
--------------------

========================================  ========  ========  ==========
Kind                                      q01 (mW)  q02 (mW)  Change (mW)
========================================  ========  ========  ==========
clock-tree buffers and inverters            43.822    35.014      -8.808
clock-tree delay cells                       0.580     0.287      -0.293
clock gates                                  0.235     0.542      +0.307
registers                                   61.611    41.052     -20.559
combinational cells                          2.484     2.308      -0.176
SRAM macros                                 10.076    10.076       0.000
total                                      118.808    89.279     -29.529
========================================  ========  ========  ==========

The gating saves 29.5 mW after the tree, against 20 mW predicted in ``runs/q00.rst``. The registers give 20.6 mW,
close to the prediction, and the leaves behind the closed gates another 8.8 mW, which the prediction did not count.
The new gates cost 0.3 mW. With the clock structure of run ``q01``, the two measures take the base from 148.6 mW to
89.3 mW by the placement estimate, which read release 1.1's base 2.1 mW below sign-off.

=====================  ======================  ========  ========
Unit                   Release 1.1, tree (mW)  q01 (mW)  q02 (mW)
=====================  ======================  ========  ========
``u_sched``                             27.16     21.49      7.65
``u_xbar``                              24.32     18.49     11.15
``g_comm_if[0..3]``                     74.23     61.06     53.64
``u_time_base``                         15.94     12.19     13.17
system links                             5.51      4.50      2.68
=====================  ======================  ========  ========

Not checked
-----------

The run was not routed to the end, so nothing after global routing was measured, and its sign-off was not run.
