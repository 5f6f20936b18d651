Run t06: clock-tree trials for the port latency window
======================================================

Run ``t06`` took run ``q05``'s placement and ran the tree stage three times, each judged after the tree at the slow
corner, and global routing for the last two, at ``FLOW_THREADS=8``. The aim is design review R19: each clock's mean
insertion at its port registers within 0.1 ns of release 1.1's with sign-off's extraction, which ``q05`` misses by
+0.292 ns on ``clk_noc`` and +0.210 ns on ``pclk`` (``runs/q05.rst``). The changes were made on
branch ``tree-trial-t06`` (commit ``5fbbb19``), which is not in the repository. No trial went through detailed routing, so the extracted
figures below are predictions and there is no layout picture.

Cause and changes
-----------------

The tree builder balances the register tree against a tree of the other clock pins, which holds the clock gates and
the SRAM clock pins, and pads every register path to that tree's latest branch with ``buf_16`` delay buffers. In
``q05`` a ``clk_noc`` port path carries 5.1 of them on average and a ``pclk`` one 3.0. The builder's
``-delay_buffer_derate`` and ``-balance_levels`` left the tree unchanged in a tree-only session, and
``-no_insertion_delay`` left the gated branches up to 0.65 ns after the free registers, which ``flow/post_cts.tcl``
can't mend because it only delays.

=======  =================================================================================================
Trial    Change
=======  =================================================================================================
1        the tree of gates and SRAM clock pins is clustered by 8 within 200 um (``flow/clock_tree.tcl``), and
         ``flow/post_cts.tcl`` puts a root delay back only on ``clk_host``
2        trial 1, and ``flow/clock_sizing.tcl`` splits a net over fanout 8 by copying its driver at the same
         level instead of adding a level
3        trial 2, and ``flow/post_cts.tcl`` takes one buffer off ``pclk``'s balance chain
=======  =================================================================================================

After the tree
--------------

======================================================  ====================  ====================  ====================
Measure                                                 q05                   Trial 2               Trial 3
======================================================  ====================  ====================  ====================
balance buffers per port path (``clk_noc``, ``pclk``)   5.12, 2.96            2.07, 2.96            2.07, 1.98
levels per port path (``clk_noc``, ``pclk``)            27.00, 6.99           24.76, 6.00           24.76, 5.01
port means by the estimate (ns)                         4.502, 3.315, 1.042   4.232, 3.312, 0.943   4.232, 3.312, 0.846
``pclk`` tree skew                                      0.128 ns              0.229 ns              0.327 ns
hold buffers                                            2,523                 2,034                 2,062
setup after the tree's repair                           +0.007 ns             0.000 ns              0.000 ns
global route: setup, hold, overflow                     -0.242, +0.046, 0     -0.307, +0.046, 0     -0.256, +0.047, 0
======================================================  ====================  ====================  ====================

Every trial keeps the fanout of 8 and the 0.72 ns clock-net transition, and no read register is clocked before its
SRAM. ``clk_host`` has 13 port registers more than 0.25 ns after its mean (5 in ``q05``), within sign-off's 0.5 ns.
Trial 1 equals trial 2 in every row but the ``pclk`` ones, where it equals ``q05``.

Each balance buffer that goes is buffer delay, on which the estimate and the extraction agree (0.12 ns at the slow
corner), so the extracted means of trial 3 are predicted from ``q05``'s: 3.54 ns for ``clk_noc`` (release 1.1
3.516), 2.94 ns for ``clk_host`` (2.937) and 0.74 to 0.76 ns for ``pclk`` (0.749), all inside the window.

Open
----

The tree-stage clock report fails all three trials, because it judges the estimate against release 1.1's estimate
figures (4.455 and 1.001 ns), which hold release 1.1's overstated root wires. Its reference at the tree stage needs
a figure that matches the extracted target for this tree before the changes can go on main, and only a full build
with ``make clock-report-extracted`` confirms the prediction.
