xb1: base revision with the reset-count change
==============================================

Run ``xb1`` applies the reset-count change of release 1.1 (``doc/flow.rst``, "Reset-count change") to the base's
final database and signs the result off. Its start is run ``g01``, a ``make eco views eco-views`` from a clean
clone of commit ``e4e2191`` on a new machine (``FLOW_THREADS=10``, ``ECO_THREADS=6``), whose base ``final.odb`` and
``final.v`` have run ``f05``'s SHA-256 (``e134a645...`` and ``94219c0f...``). The change ran as
``make fix-revision FIX_START=<g01>/flow/final.odb FIX_SDC=eco/fix/base.sdc FIX_THREADS=4`` at commit ``af036d0``
and took 44 minutes. The whole sign-off of ``signoff/cloudbank_noc_fix.toml`` with ``-j 8 --record``, through
``scripts/signoff_revisions.sh``, ended **SIGNOFF PASS** with 31 checks passed, and every own check passed.

Change
------

.. code-block:: text

   fix: host 0: NOC_UP at g_comm_if\[0\].u_comm_if/u_ahb/_2798_/A in the logic of g_comm_if\[0\].u_comm_if/u_ahb/_1355_ (read by g_comm_if\[0\].u_comm_if/u_ahb/_2883_) gated with noc_down_seen by cbn_fix_ring_refuse_0
   fix: cbn_fix_ring_refuse_0 placed at (607.20, 748.44), 2.40 um from g_comm_if\[0\].u_comm_if/u_ahb/_2798_, in place of FILLER_196_1255, FILLER_196_1257, FILLER_196_1259
   ...
   fix: 4 cells added, 0 resized, 0 moved, 12 fill cells removed
   fix: 459351 cells locked during legalization, 44 nets to route again, 40 wires destroyed
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The gates of interfaces 1 to 3 went to ``_2785_``, ``_2734_`` and ``_3150_``, 5.22, 2.88 and 2.40 um from them.
Each interface also moved its eight count read pins to the count registers' D nets (32 ``moved from`` lines).

Measurement
-----------

Round 0 is ``f05``'s final database and round 1 the changed one, both extracted and measured by the stage at the
base's limits, with 0.03 ns and 10% as the margins of the change's own paths and nets. Round 1 was clean on the
change, so no repair ran.

=================================================  ===================  ===================
Flow extraction, func                              round 0 (``f05``)    round 1
=================================================  ===================  ===================
Setup and hold endpoints failing                   0 and 0              0 and 0
Nets over the 1.2 ns limit                         0                    0
Nets over 1.08 ns (not a margin of the base)       10                   10
Hold endpoints under 0.03 ns                       0                    0
Worst setup through the 44 touched nets            n/a                  +2.786 ns
Worst hold through the 44 touched nets             n/a                  +0.183 ns
Worst setup from a ``noc_up`` register             +1.626 ns (host 3)   +1.624 ns (host 3)
=================================================  ===================  ===================

The ``noc_up`` registers resolve a metastable sample within the slack of their paths (``doc/verification.rst``).
Their worst paths run through the ring pointers to ``hreadyout`` and ``hresp``, not through the new gates, so the
change leaves that slack as it was. ``eco/fix/paths.tcl`` gave these paths through the change on round 1:

==========================  ==================  ==================  ==================  ==================
Gate                        setup, slow         setup, fast         hold, slow          hold, fast
==========================  ==================  ==================  ==================  ==================
``cbn_fix_ring_refuse_0``   +4.454              +7.716              +1.113              +0.399
``cbn_fix_ring_refuse_1``   +3.595              +7.405              +1.394              +0.506
``cbn_fix_ring_refuse_2``   +4.708              +7.781              +1.544              +0.541
``cbn_fix_ring_refuse_3``   +3.710              +7.450              +1.365              +0.472
==========================  ==================  ==================  ==================  ==================

Setup runs from ``noc_up`` to ``hresp`` or ``hreadyout``, and hold from ``noc_down_seen`` to ``apply_ring``. Through
the sixteen count registers' D nets, which the reads now share, the worst setup was +2.822 ns (host 3, bit 1, to
``hrdata[17]``) and the worst hold +0.262 ns (host 0, bit 0).

Sign-off
--------

The sign-off ran at commit ``af036d0`` with the sources of ``make fix-src`` (patches of ``a26585b`` and
``7fd8959``) and the patched synthesis in ``build/fix/flow/synth.v`` (87,722 cells). Against run ``f05``:

=====================================  ======================  ======================
Figure                                 ``f05``                 ``xb1``
=====================================  ======================  ======================
Setup, func, slow                      +0.037 ns               +0.037 ns
Hold, func, fast                       +0.040 ns               +0.040 ns
Setup, shift, slow                     +1.140 ns               +1.140 ns
IR drop (VDD)                          0.124%                  0.124%
Power                                  150.7 mW                150.7 mW
Cells added, removed, resized, moved   n/a                     4, 0, 0, 0 (goal 48)
Nets rerouted (frozen check)           n/a                     264
Mutants, all and control               29/30, 19/20            29/30, 19/20
Coverage, lines and branches           97.97%, 94.95%          97.98%, 94.96%
=====================================  ======================  ======================

The frozen check kept ports, pins, pin order, outline, clock tree and placement. Equivalence compared the final
netlist with the patched synthesis and passed. The worst paths (``runs/xb1_paths.txt``) are ``f05``'s within
4 ps. The own checks passed: the four-state reset check on the patched RTL, the scan shift simulation through all
eight chains, the scan-input check and the hold-buffer share.

Two trials ran before this on ``g01``'s routed database before its ECO stage (``routed.odb``), and are not
recorded beyond what follows. The first put an OR gate on the refusal net and found that the resizer had split
that net's loads behind a buffer in two interfaces. The second still put it there, but from the net's source, and
equivalence (``--only equiv``) passed on it while the unchanged database failed on the expected 40 registers
(``apply_ring``, ``error_counted``, ``hrdata[19:16]``, ``hreadyout``, ``hresp``, ``phase[4]`` and ``phase[7]`` of
each interface). Its measurement found setup at -0.077 and -0.090 ns through the OR gates of interfaces 2 and 3,
which led to the gate on ``NOC_UP``.

Views
-----

``make build/fix_base_views/views.done`` (written at ``FLOW_THREADS=2``) with the checks of ``make fix-base-views``:
``check_views.py`` passed with 762 port bits and the pin order identical to the base's line for line, and the LEF
is byte for byte the base's. The base's views that they were compared with were written from ``g01`` at
``FLOW_THREADS=4`` and have ``r02``'s SHA-256 but for the GDS and SPEF dates. ``scripts/liberty_arcs.py`` found all
3,002 arcs in both models at each corner, and moved arcs as below. They follow from the rerouted neighbours, not
from the change's own paths, which reach no port.

=========  ===========  ==========================================================
Corner     Arcs moved   Largest
=========  ===========  ==========================================================
slow       84           ``host1_hwdata[6]`` setup, +8.96 ps (+0.6%)
typ        73           ``host1_hwdata[6]`` setup, +4.78 ps (+0.5%)
fast       28           ``tref_value[43]`` hold, +2.70 ps (+0.2%)
=========  ===========  ==========================================================

.. image:: xb1_routed.png

The picture is the whole block. It matches ``f05_routed.png``, since four gates and 44 nets changed.
