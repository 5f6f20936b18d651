xe1: ECO revision with the reset-count change
=============================================

Run ``xe1`` applies the reset-count change to the ECO revision's final database and signs the result off. Its
start is run ``g01``'s ECO revision (``runs/xb1.rst``), whose ``final.odb`` and ``final.v`` have run ``e04``'s
SHA-256 (``fac72b33...`` and ``e995d0e5...``). The change ran as
``make fix-revision FIX_START=<g01>/eco/final.odb FIX_SDC=eco/cloudbank_noc_eco.sdc FIX_THREADS=4`` at commit
``af036d0`` with the scripts of run ``xb1`` and took 44 minutes. The whole sign-off of
``signoff/cloudbank_noc_eco_fix.toml`` with ``-j 8 --record``, through ``scripts/signoff_revisions.sh``, ended
**SIGNOFF PASS** with 31 checks passed, and every own check passed.

Change
------

The stage found the same gates as in run ``xb1`` (``_2798_``, ``_2785_``, ``_2734_`` and ``_3150_``, where
``NOC_UP`` enters each interface's refusal) and placed the four ``sg13g2_nor2b_1`` 2.40 to 5.22 um from them.

.. code-block:: text

   fix: 4 cells added, 0 resized, 0 moved, 12 fill cells removed
   fix: 456028 cells locked during legalization, 44 nets to route again, 40 wires destroyed

Measurement
-----------

Round 0 is ``e04``'s final database and round 1 the changed one, at the ECO revision's limits and margins (60 ps
hold uncertainty, 0.72 ns transition, 0.03 ns hold). Both rounds were clean everywhere, not only on the change, so
no repair ran.

=================================================  ===================  ===================
Flow extraction                                    round 0 (``e04``)    round 1
=================================================  ===================  ===================
Worst setup, func and shift                        +0.041, +1.080 ns    +0.041, +1.080 ns
Worst hold, func and shift                         +0.030, +0.030 ns    +0.030, +0.030 ns
Pins over 0.72 ns                                  0                    0
Hold endpoints under 0.03 ns                       0                    0
Worst setup and hold through the 44 touched nets   n/a                  +3.175, +0.165 ns
Worst setup from a ``noc_up`` register             +1.712 ns (host 0)   +1.712 ns (host 0)
=================================================  ===================  ===================

Through the new gates (``eco/fix/paths.tcl``) setup was +3.608 ns or more at the slow corner and hold +0.371 ns or
more at the fast corner. Through the count registers' D nets the worst setup was +3.302 ns (host 0, to
``hrdata[19]``).

Sign-off
--------

=====================================  ======================  ======================
Figure                                 ``e04``                 ``xe1``
=====================================  ======================  ======================
Setup, func, slow                      +0.041 ns               +0.041 ns
Hold, func, fast, at 60 ps             +0.030 ns               +0.030 ns
Setup, shift, slow                     +1.080 ns               +1.080 ns
IR drop (VDD)                          0.124%                  0.124%
Power                                  150.8 mW                150.8 mW
Clock-pin slew                         126 ps                  126 ps
Cells added, removed, resized, moved   against ``f05``         4, 0, 0, 0 against ``e04`` (goal 48)
Nets rerouted (frozen check)           n/a                     113
Hold buffers                           1.13% (1,400)           1.13% (1,400)
=====================================  ======================  ======================

Equivalence with the patched synthesis, the frozen check with placement and the clock tree kept, and the own
checks (four-state reset check on the patched RTL, scan shift through all eight chains, scan-input check,
hold-buffer share) passed. The worst paths (``runs/xe1_paths.txt``) are ``e04``'s within 1 ps.

Views
-----

``make build/fix_eco_views/views.done`` (at ``FLOW_THREADS=3``): ``check_views.py`` passed with the pin order
identical to the ECO revision's, and the LEF equals the ECO revision's and the base's byte for byte. Against
``g01``'s ECO revision views, ``scripts/liberty_arcs.py`` found all 3,002 arcs at each corner, with 68 (slow), 66
(typ) and 29 (fast) moved by more than 0.5 ps. The largest is the ``host0_hwdata[6]`` hold arc, -11.58 ps (-0.6%)
at the slow corner.

.. image:: xe1_routed.png
