Run q00: power breakdown of release 1.1
=======================================

Release 1.1 takes 150.7 mW in the base revision and 150.8 mW in the ECO revision on the ``workload`` test
(sign-off's ``power`` check of run ``r03``: mode ``func``, typical corner, extracted parasitics, the whole run of
29,718 ``clk_noc`` cycles). This record breaks the base revision's figure down and sets the saving plan of release
1.2 from it. The tables come from sign-off's per-instance power (``power/instances.tsv`` of ``r03``'s base
sign-off), read by ``scripts/power_breakdown.py`` together with the clock-tree table of the released database
(``scripts/clock_tree_table.tcl``). The load rates come from ``scripts/load_rates.sh`` on the same RTL and bench.
The ECO revision's tables differ from the base's by at most 0.12 mW a row and are not repeated.

By kind
-------

=================================  ======  ===========  ============  ========  ======
Kind                                Cells  Internal mW  Switching mW  Total mW   Share
=================================  ======  ===========  ============  ========  ======
clock-tree buffers and inverters     3545       45.844        27.725    73.573   48.8%
clock-tree delay cells                 74        0.306         0.072     0.379    0.3%
dummy loads                           441        1.197         0.000     1.197    0.8%
clock gates                           131        0.236         0.001     0.237    0.2%
registers                           15258       62.006         0.472    62.488   41.5%
combinational cells                 81221        0.787         1.979     2.781    1.8%
SRAM macros                             9       10.073         0.005    10.081    6.7%
total (leakage 0.033 mW)           459367      120.449        30.255   150.736  100.0%
=================================  ======  ===========  ============  ========  ======

The clock network (the first four rows) is 75.4 mW, and the registers' own clock pins are most of the next 62.5
mW: a free register draws about 5.0 uW and a register behind a closed gate about 0.4 uW. The macros take 10.1 mW,
all of it in accesses, since their enables are raised only for an access (design review R20). Logic is under 2%.

By unit
-------

Clock-network cells count in the unit whose register clock pins they reach most. 1,655 cells above several units
carry 47.0 mW of the 75.4 mW.

============================  ========  ============  ========  =======  ========
Unit                          Clock mW  Registers mW  Logic mW  SRAM mW  Total mW
============================  ========  ============  ========  =======  ========
``u_sched``                     14.825        11.929     0.627    0.219    27.599
``u_xbar``                      12.905        11.434     0.277        0    24.615
``g_comm_if[0..3]``             36.961        27.063     1.374    9.863    75.260
``u_time_base``                  7.953         8.058     0.165        0    16.176
both system links                2.167         3.355     0.040        0     5.561
``u_apb_regs``, top, resets      0.575         0.649     0.300        0     1.523
============================  ========  ============  ========  =======  ========

Clock trees
-----------

The stock tree builder characterized one buffer, ``sg13g2_buf_16``, and used it at every level, including the
leaves that drive eight flops. ``clk_noc`` has 26 levels and ``clk_host`` 23. Levels 0 to 12 of ``clk_noc`` and 0
to 9 of ``clk_host`` are single chains of ``buf_16`` at the 100 um buffer spacing.

========  ========================  =====  ======  ==========
Clock     Cells                     Count      mW  Wire in um
========  ========================  =====  ======  ==========
clk_noc   ``sg13g2_buf_16``          2574  57.474     355,763
clk_noc   other buffers, inverters    371   0.783       3,643
clk_noc   delay cells                  56   0.300         639
clk_noc   clock gates                  99   0.188         950
clk_host  ``sg13g2_buf_16``           843  15.716     154,543
clk_host  other cells                 182   0.420       1,920
pclk      all                          66   0.505       3,015
========  ========================  =====  ======  ==========

By level, counted from the cell that the clock port drives, with the levels under 1 mW each taken together:

========  ==========  =====  ==========  ======  ==========
Clock     Levels      Cells  ``buf_16``      mW  Wire in um
========  ==========  =====  ==========  ======  ==========
clk_noc   0 to 17       386         228   5.622      50,532
clk_noc   18            200         187   1.143      21,916
clk_noc   19            266         210   1.118      22,085
clk_noc   20            246         174   1.836      14,354
clk_noc   21            168         148   3.710      17,953
clk_noc   22            317         317  11.150      78,675
clk_noc   23           1332        1297  33.162     151,954
clk_noc   24 to 25      185          13   1.002       3,526
clk_host  0 to 18       437         351   5.194      71,138
clk_host  19             83          78   2.687      30,646
clk_host  20            415         407   7.887      53,279
clk_host  21 to 22       90           7   0.370       1,399
pclk      0 to 4         66          51   0.504       3,015
========  ==========  =====  ==========  ======  ==========

Almost all of it is at the leaves: 1,297 ``clk_noc`` leaf buffers take 33.2 mW and 152 mm of wire, the level
above 11.2 mW, and the 407 ``clk_host`` leaves 7.9 mW. A leaf ``buf_16`` drives about 43 fF (eight clock pins of
2.8 fF and about 100 um of wire), which an ``sg13g2_buf_4`` drives within 0.18 ns at the slow corner at a quarter
of the internal energy and a quarter of the input capacitance.

Load rates
----------

The load rate of a register group is the share of its clock's cycles, after reset, in which any of its bits
changes. In the workload 1.26% of the flops change in an average cycle, and 9,873 flops that keep their value
still get a clock edge. The 131 gates of release 1.1 cover 2,716 flops.

========  ======  ===========  =========
Clock      Flops  Gated flops  Mean rate
========  ======  ===========  =========
clk_noc   11,716        1,980      0.246
clk_host   3,510          736      0.019
pclk         135            0      0.051
========  ======  ===========  =========

The largest idle groups are the six slot queues' data (184 flops each, rate 0.033), the loader FIFO (196, 0.098),
the check's source instants and destination ends (126 each, 0.013), the guardians' command lines (105 each, 0.097),
the dispatcher's lengths (72 each, 0) and each host's pointer, time snapshot and handshake registers (64 each, 0).
The crossbar repeaters (198 each, 0.50) and the time base (1,482 flops, 0.77) load too often to gain from a gate.

Saving plan
-----------

The goal is 128 mW in each revision, so the base must reach about 127.9 mW, a saving of 22.8 mW. Each measure is
predicted from the tables above and judged after the tree on a new gate-level ``workload`` run of the changed
netlist (design review R21).

==  ==========================================================  ============  ==============================
#   Measure                                                     Predicted mW  Basis
==  ==========================================================  ============  ==============================
A   Tree buffers sized for their loads from the leaves up,             37     Tree rows above: 1,673 of
    trunk spacing at the delay optimum (150 um), no dummy                     2,503 buffers to ``buf_2`` to
    loads (``flow/clock_tree.tcl``, ``flow/clock_sizing.tcl``)                ``buf_8`` in trial ``q01``
                                                                              (30 mW internal, 36 pF of
                                                                              input, 1.2 mW dummy loads)
B   RTL clock gates on 4,516 more flops whose groups load in           20     Load rates: 4.6 uW a flop
    under 12% of cycles (``doc/plan.rst``, "Clock gating")                    times one less its rate, less
                                                                              150 gates; their leaves' share
                                                                              not counted
==  ==========================================================  ============  ==============================

The two measures predict about 57 mW together, more than twice the saving needed, so either one alone reaches the
goal by the prediction. Both are kept: the tree carries the larger share, and gating takes the idle registers,
which no tree setting can reach.
