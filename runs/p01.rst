p01: first placement of the full RTL
====================================

Run ``p01`` took the RTL of commit ``31c8da0`` through ``make place`` with the flow
as first written. It was stopped by hand in ``repair_design`` after 41 minutes
without finishing, so it produced no placed database.

Synthesis gave far more logic than the plan's estimate of 0.55 mm2:

.. code-block:: text

   121066 3.22E+06 cells
    19382  9.5E+05   sg13g2_dfrbpq_1
   Chip area for top module '\cloudbank_noc': 3217480.244600

   outline: synthesized cell area 1862454 um2, macro area 1355304 um2 (9 macros)
   outline: core 4989.60 x 1247.40 um, die 4999.20 x 1262.52 um
   outline: utilization at the floorplan 51.7%

The outline follows the netlist, so the core grew to 4,990 by 1,247 um. The pin gaps
are 562 um (north) and 722 um (south), far above the 60 um minimum, and the channel
is 808 um high. Global placement ran 22 routability rounds and stopped at its lowest
congestion, short of its target:

.. code-block:: text

   [INFO GPL-0042] Number of overflowed tiles: 1373 (1.13%)
   [INFO GPL-0047] Routability iteration weighted routing congestion: 1.0764
   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
   [INFO GPL-1004] Minimum Feasible Density        0.5600 (cell_area / free_area)

``repair_design`` then slowed to 1,000 drivers in 14 minutes:

.. code-block:: text

    96000 |     +2.9% |     352 |   12222 |          3114 |     18793
    97000 |     +2.9% |     412 |   12408 |          3194 |     17793
    98000 |     +3.1% |     543 |   12577 |          3329 |     16793

A stack sample showed it in ``RepairDesign::repairNet``, estimating the parasitics of
one net again after every buffer it inserted. The nets with the largest fanout were
``scan_en`` (19,589 pins, after the flow had tied every scan enable to it), the
synchronized ``clk_noc`` reset (12,203) and the ``clk_host`` reset (4,922). The cost of
that repair grows with the square of the fanout.

Fix
---

- ``flow/resize.tcl`` (``PRE_RESIZE_TCL``) runs ``repair_design -pre_placement``
  first. On this run's global placement it took 193 s and inserted 13,834 buffers,
  which left the reset nets with two loads each.
- The floorplan hook no longer ties the scan enables to ``scan_en``. They stay open,
  like the scan inputs, until the chains are stitched, and the stitching step must
  buffer that net.

Not checked
-----------

No timing, check or picture exists for this run. The cell count (121,066) is twice
the limit file's ``cells = 62000`` and four times the planned 31,000 instances.
