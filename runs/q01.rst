Run q01: clock structure trials
===============================

Run ``q01`` built the clock trees of release 1.2 on a placement of release 1.1's RTL with the reset-count patch
(commit ``7473d5b``), to judge the clock structure alone, before any RTL gating. It went through placement once and
through the tree stage six times, each time from the same placement, and ended at the tree of commit ``99879e4``.
Its power was then measured after the tree, on a gate-level ``workload`` run of its own netlist
(``make power`` with placement parasitics), against release 1.1's tree database measured the same way.

Trials
------

Every trial kept the fanout of 8 and the 50 um leaf clusters, and every figure is the mean register clock arrival
of ``clk_noc`` at the slow corner.

===  ==============================================================  ================  ==============================
#    Tree                                                            ``clk_noc`` mean  Result
===  ==============================================================  ================  ==============================
1    ``buf_2`` trunk at 140 um and ``buf_4`` leaves, picked by the     6.81 ns         2.4 ns later than release 1.1,
     tree builder from a transition target                                             36 clock pins over 0.72 ns
2    ``buf_16`` tree at 150 um, then sized by transition only           7.28 ns         every stage slowed
3    sized with a 2 ps delay allowance a stage                         6.71 ns         from 4.336 ns unsized
4    leaves allowed 80 ps, other stages 2 ps and 5 ps of transition    4.85 ns         0.51 ns later than unsized
5    no allowance above the leaves                                     4.66 ns         0.33 ns later than unsized
6    as 5, with the two nets of a swapped buffer estimated again       4.37 ns         0.034 ns later than unsized;
                                                                                       3 clock pins over 0.72 ns
7    as 6, with long clock nets split halfway and release 1.1's        4.52 ns         clock report passes
     latency put back at the roots
===  ==============================================================  ================  ==============================

Trial 1 showed that small trunk buffers slow the tree far past release 1.1's latency, which can only be added to,
never taken back. Trials 3 to 5 judged each swap on stale figures: ``replace_cell`` drops the estimated parasitics
of the buffer's two nets, so a smaller buffer looked fast, and the tree came out slower than any single check
allowed. From trial 6 on, both nets are estimated again after every swap. A buffer above the leaves may then
shrink only while its loads' transition and arrival stay as they were, which the kit's scaled delay tables allow
wherever a stage drives pins rather than wire. The leaves may take 80 ps more, which delays every register alike.

The clock report of trial 7 (``4_clock_report.log``):

.. code-block:: text

   clock_report: clk_noc  321 port registers, mean insertion 4.521 ns, release 1.1 4.455 ns, moved +0.066 ns
   clock_report: clk_host 341 port registers, mean insertion 3.287 ns, release 1.1 3.280 ns, moved +0.007 ns
   clock_report: pclk     80 port registers, mean insertion 0.978 ns, release 1.1 1.001 ns, moved -0.023 ns
   clock_report: 3643 clock nets, worst transition 0.666 ns at clkbuf_leaf_11_clk_noc/A, 0 pins over 0.72 ns
   clock_report: PASS

Of the 2,503 tree buffers that the sizing found, 1,028 became ``buf_4``, 562 ``buf_2`` and 83 ``buf_8``. The
sizing matched clock nets by their database names, which carry escaped brackets, so the buffers on nets inside the
interfaces' hierarchy were left as ``buf_16``. That was found after this run and fixed for run ``q03``.

Power after the tree
--------------------

========================================  ======================  ========  ==========
Kind                                      Release 1.1, tree (mW)  q01 (mW)  Change (mW)
========================================  ======================  ========  ==========
clock-tree buffers and inverters                          71.764    43.822     -27.942
clock-tree delay cells                                     0.374     0.580      +0.206
dummy loads                                                1.197     0.000      -1.197
clock gates                                                0.237     0.235      -0.002
registers                                                 62.434    61.611      -0.823
combinational cells                                        2.566     2.484      -0.082
SRAM macros                                               10.076    10.076       0.000
total                                                    148.648   118.808     -29.840
========================================  ======================  ========  ==========

The clock structure alone saves 29.8 mW after the tree, against 37 mW predicted in ``runs/q00.rst``. The
prediction took every sized buffer at its full share of release 1.1's internal power, and the buffers left at
``buf_16`` by the naming fault above kept theirs. Both figures are estimates with placement parasitics, which read
release 1.1's base 2.1 mW below sign-off's extraction (148.7 against 150.7 mW).

Not checked
-----------

The run stopped after the tree: it was not routed and not timed beyond the tree stage's repair, so its hold buffers
and routed clock transitions are not known.
