Run q05: both revisions of release 1.2, signed off
==================================================

Run ``q05`` is the base revision of release 1.2. It took run ``q04``'s synthesis, floorplan and placement (commit
``f8c2693``: the gated RTL, the constraints that take clock-gate enables out of the shift hold check, and the pins
put back at release 1.1's shapes) and ran the tree, global and detailed routing, the post-route ECO and finishing at
commit ``24d2a7e`` with ``FLOW_THREADS=10``. That commit adds a shift-mode hold session to the post-route ECO
(``flow/eco_shift.tcl``). Every stage input of ``q04`` was unchanged at ``24d2a7e``, so no earlier stage ran again.

The base sign-off (``scripts/signoff_revisions.sh`` with ``-j 8 --record``) ended SIGNOFF PASS with 90.49 mW
against the goal of 128 mW, and the own checks passed. A first sign-off of the same database failed only on the
pending row of the shift removal miss of run ``q03``, because nothing failed under it any more. The row was removed
at ``171c0c0`` and the second sign-off passed. The views check found the LEF abstract and the pin order equal to
release 1.1's. The ECO revision, built from the base's final database, also ended SIGNOFF PASS, at 90.54 mW.

.. image:: q05_routed.png
   :alt: Routed base revision of run q05

Flow
----

=================  ======================================================================================
Stage              Result
=================  ======================================================================================
placement          ``clk_noc`` -0.029 ns (2 endpoints), ``clk_host`` -0.067 ns (8), ideal clocks
tree               3,830 tree buffers: 1,440 ``buf_2``, 995 ``buf_4``, 184 ``buf_8``, 1,211 ``buf_16``;
                   10 buffers on 5 nets over the fanout of 8; 2,523 hold buffers
global route       no overflow (Metal2 56.6%, Metal3 55.9%), setup -0.242 ns, hold +0.046 ns
detailed route     0 violations after 36 min
post-route ECO     clean before, after one round and after the last extraction (setup +0.178 ns, hold
                   +0.028 ns by the flow's extraction)
shift hold         0 hold endpoints under the 0.05 ns margin in shift, nothing to repair
clock report       port-register means +0.047, +0.035 and +0.040 ns from release 1.1's by the placement
                   estimate, worst clock-net transition 0.522 ns, no clock net over the fanout of 8
=================  ======================================================================================

The shift session found nothing to repair here, since the host reset path that missed by 0.4 ps in ``q03`` came
out with slack in this layout. It was run once on a copy of ``q03``'s routed database with the current constraints,
where it found the two removal misses (-0.006 ns by the flow's extraction), added two hold buffers and one antenna
diode, and ended with no hold endpoint in shift under 0.05 ns.

Sign-off
--------

All 30 applicable checks passed. Own checks passed: four-state reset check, scan shift through the eight chains,
scan-input check and hold-buffer share.

========================  ==================  ==================  ==================
Figure                    Release 1.1 (r03)   q03                 q05
========================  ==================  ==================  ==================
``power_mw``              150.737             90.447              90.486
``clock_power_mw``        75.386              36.858              36.916
``sequential_power_mw``   62.488              41.069              41.061
``macro_power_mw``        10.081              10.080              10.080
``setup_slack_ns``        +0.037              +0.133              +0.178
``hold_slack_ns``         +0.040              -0.071 (shift)      +0.053
``placed_cells``          107,027             102,530             102,411
``cell_area_um2``         2,010,176           1,903,077           1,902,491
``wire_length_um``        10.65 m             9.86 m              9.89 m
``ir_drop_pct``           0.124               0.096               0.137
========================  ==================  ==================  ==================

The port skew of the ``clocks`` check stays within its limits on every clock and mode. In ``func`` at the slow
corner it is 0.146 ns on ``clk_noc`` (0.205 ns in release 1.1), 0.323 ns on ``clk_host`` and 0.040 ns on ``pclk``,
against 0.5, 0.5 and 0.6 ns. The run's ``port_skew_ns`` figure, 0.495 ns, is ``clk_host`` in ``shift``, whose limit
is 1.2 ns. The worst paths are in ``runs/q05_paths.txt``.

Clock latency with extracted parasitics
---------------------------------------

``make clock-report-extracted`` times the final database on sign-off's slow-corner SPEF against release 1.1's means
taken the same way on its own sign-off SPEF (3.516, 2.937 and 0.749 ns). It passes on release 1.1's base and
fails on this run:

========  =======================  ==============  ===============
Clock     Release 1.1, extracted   q05, extracted  Moved
========  =======================  ==============  ===============
clk_noc   3.516 ns                 3.808 ns        +0.292 ns
clk_host  2.937 ns                 2.943 ns        +0.006 ns
pclk      0.749 ns                 0.959 ns        +0.210 ns
========  =======================  ==============  ===============

So the 0.1 ns window of design review R19 stays missed for ``clk_noc`` and ``pclk``. A stage-by-stage timing of
the 321 ``clk_noc`` and 80 ``pclk`` port-register clock paths of ``q03`` and release 1.1 on their sign-off SPEFs
found the cause in the tree builder's latency balancing, not in the wire:

======================================  ==================  ==========  ==========
``clk_noc`` segment, mean per path      Release 1.1         q03         Moved
======================================  ==================  ==========  ==========
port net                                0.205               0.125       -0.081
root buffers                            0.300               0.376       +0.076
balance buffers (``delaybuf_*``)        0.006               0.650       +0.645
trunk and branches, ``buf_16``          2.863               2.444       -0.420
clock gates                             0.002               0.029       +0.027
leaf                                    0.139               0.200       +0.060
total                                   3.516               3.823       +0.307
======================================  ==================  ==========  ==========

The tree builder balances a register tree against a tree of the other clock pins. With the gating, the clock
gates join the SRAM clock pins there (225 sinks against 108), and the balancing puts five ``buf_16`` delay buffers
(0.65 ns) in every ``clk_noc`` port-register path. The 150 um spacing took 3.3 trunk levels out (-0.42 ns), which
covers two thirds of it. ``pclk``'s one clock gate splits its tree the same way (three delay buffers, +0.36 ns), and
the fanout split of ``flow/clock_sizing.tcl`` adds one level under its root (+0.115 ns). The placement estimate
hid both, because it reads release 1.1's long lightly buffered root nets much slower than extraction does and the
balance buffers replaced that wire delay with buffer delay, on which estimate and extraction agree.

The changes predicted to close the window are a smaller balance chain on ``clk_noc`` and ``pclk`` alone (for
example the tree builder's ``-delay_buffer_derate`` in a run with ``-clk_nets`` of those two clocks), and a fanout
split that clones the driver at its own level instead of adding one. Together they are predicted to give 3.57 ns
and 0.72 ns. Neither has been tried in a tree run, and the skew that the smaller chain leaves between the gated,
SRAM and free branches is not known yet.

Hand-off
--------

``make views`` passed its check (762 port bits in the netlist, LEF, pin order and three Liberty models). The LEF
abstract and the pin order equal release 1.1's byte for byte. Against release 1.1's Liberty models, 2,897 slow,
2,839 typical and 2,766 fast arcs of 3,002 moved by more than 0.5 ps, and the view folder lists them.

ECO revision
------------

``make eco-revision`` (``ECO_THREADS=6``, commit ``b246505``) repaired the base's final database in rounds judged
by the flow's extraction against the revision's margins (0.72 ns transition, +0.030 ns hold at 60 ps):

=====  ======================================  ==============================================
Round  Measured before the repair              Repair
=====  ======================================  ==============================================
0      2,522 slew misses at 0.72 ns            429 added, 296 resized, 162 moved; 1,610 nets
                                               routed again
1      71 slew misses at 0.72 ns               8 added, 11 resized, 8 moved; 48 nets
2      1 shift hold endpoint under 0.030 ns    nothing changed
3      clean in both modes                     taken
=====  ======================================  ==============================================

The endpoint of round 2 is the host reset pin into ``g_comm_if[2]``'s up-flag synchronizer in ``shift``, at 0.030
ns in rounds 2 and 3 alike. Round 3's repair changed no cell, and its new extraction put the endpoint at the margin
instead of just under it, so round 3 was taken as clean. The revision's sign-off (``signoff run
signoff/cloudbank_noc_eco.toml -j 8 --record``) passed every check but ``goals``, which failed only on the pending
row of the power goal that it met. The row was removed at ``646c219``, and the second sign-off passed all 31
applicable checks. The worst paths are in ``runs/q05_eco_paths.txt``.

========================  ==================  ==================
Figure                    Release 1.1 (r03)   q05 ECO revision
========================  ==================  ==================
``power_mw``              150.833             90.539
``setup_slack_ns``        +0.041              +0.186
``hold_slack_ns``         +0.030              +0.027 (shift removal, host reset)
worst transition          0.720 ns            0.7196 ns
``eco_cells_changed``     1,041 of 4,281      914 of 4,096
``placed_cells``          not recorded here   102,892
``ir_drop_pct``           0.124               0.137
========================  ==================  ==================

The hold figure is sign-off's 60 ps uncertainty with its own extraction. The flow's extraction gave the same path
+0.030 ns, so sign-off read it 3 ps lower and the margin held it above 0. ``frozen`` found no change of logic,
ports, pins, pin order, outline or clock tree. The own checks passed: four-state reset check, scan shift through
the eight chains, scan-input check and hold-buffer share. ``make eco-views`` passed its check, with the pin order
equal to the base's line for line and the LEF abstract and pin order equal to release 1.1's.

Not checked
-----------

The kit's extra DRC rules were left out, as at every release. After the base's sign-off, ``make eco-views``
called ORFS's finishing again, which merged the base's GDS once more and rewrote ``final.gds`` and the base views
with a new date, from the same database. ``make finish`` now runs ORFS's finishing only when the routed database's
content changed since it last ran or a finished file is missing. No release build was run, so the release bars were not checked.
