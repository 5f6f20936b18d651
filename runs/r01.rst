r01: release 1.0
================

Run ``r01`` is release 1.0's build: ``make signoff`` once, from a fresh clone of commit ``6edac7b`` into an empty
build folder, with the thread counts of runs ``f05`` and ``e03``:

.. code-block:: text

   git clone ... && ln -s /var/cache/cloudbank_noc/r01 build      # empty folder
   make signoff FLOW_THREADS=10 ECO_THREADS=6 SIGNOFF_ARGS="-j 8"

It built the base revision from the RTL to its GDS, views, scan shift simulation and scan-input check, then the ECO
revision from the base's final database to its GDS and views, and ended with ``scripts/signoff_revisions.sh``: both
sign-off configurations and each revision's own checks. Nothing was done by hand between its steps.
``signoff run --release`` ran on each revision's results in the same build folder, in its own ``--out`` folder: the
base's as soon as the base was complete, beside the ECO revision's rounds; the ECO revision's as soon as its final
database was written. That first ECO release run was killed by the kernel's out-of-memory killer after 26 minutes,
while ``make signoff``'s own base sign-off ran beside it (two sign-off runs with their layout checks on 48 GiB);
it was run again once ``make signoff`` had ended its ECO sign-off.

``make signoff`` took 5 hours 51 minutes and ended with exit 0:

.. code-block:: text

   signoff revisions: four-state reset check (RTL, both revisions): pass
   signoff revisions: base: SIGNOFF PASS cloudbank_noc: 31 passed; not applicable: frozen, rebuilt, levels
   signoff revisions: base scan shift simulation: pass
   signoff revisions: base scan-input check: pass
   signoff revisions: base hold-buffer share: pass
   signoff revisions: eco: SIGNOFF PASS cloudbank_noc_eco: 32 passed; not applicable: rebuilt, levels
   signoff revisions: eco scan shift simulation: pass
   signoff revisions: eco scan-input check: pass
   signoff revisions: eco hold-buffer share: pass
   signoff revisions: base revision: SIGNED OFF (SIGNOFF PASS, own checks pass)
   signoff revisions: eco revision: SIGNED OFF (SIGNOFF PASS, own checks pass)

The release bars passed on both configurations:

.. code-block:: text

   SIGNOFF PASS cloudbank_noc: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS cloudbank_noc_eco: 32 passed; not applicable: rebuilt, levels

Both revisions came out equal to runs ``f05`` and ``e03``, file for file where the files carry no date, and every
sign-off figure equal but the RTL simulation's run time.

Base revision
-------------

Every stage's database has the same checksum as in run ``f05`` (``d58d6b8``; no flow-stage input has changed since)
but the global-route one, whose difference was not examined; detailed routing from it gave the same routed database,
and the final database, the final netlist, the LEF abstract and the three Liberty models are equal too. The final
GDS differs from ``f05``'s only in the dates of its library and structure headers: read record by record, 354 of its
16,273,745 records differ, all of them ``BGNLIB`` or ``BGNSTR`` dates. The base's ECO stage again took one round.
The machine was slower than during ``f05`` (the placement, tree and routing stages took 1.7 to 2.3 times as long,
single-thread ones too): the base part of the make, from synthesis to the scan-input check, took 2 hours 41 minutes
(``f05``: 1 hour 33), and detailed routing 77 minutes (``f05``: 41).

``signoff run signoff/cloudbank_noc.toml --release -j 8`` (34 minutes, beside the ECO revision's first round) ended:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 827 s
   PASS  slack        42 of 42 items passed, 830 s
   PASS  lvs          11 of 11 items passed, 1456 s
   PASS  drc          3 of 3 items passed, 1727 s
   PASS  clocks       22 of 22 items passed, 1830 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cloudbank_noc: 31 passed; not applicable: frozen, rebuilt, levels

Its 100 figures in ``report.json`` equal those of ``f05``'s recorded run but one, the RTL simulation's run time
(7.9 s against 3.5 s). The record check compared the main figures with ``runs/signoff.csv``.

ECO revision
------------

``make eco`` started from the base's final database, equal to ``f05``'s, and took the same two rounds as run ``e03``
with the same counts:

.. code-block:: text

   repair: 461 nets miss a slew limit
   repair: sizing pass 1: 178 drivers upsized, 461 -> 282 nets
   repair: nets left by sizing: 282 buffered beside their driver, 0 split halfway to their loads
   repair: 423 cells added, 230 resized, 105 moved
   measure: eco_1 func: 6 nets miss a slew limit
   repair: 9 cells added, 3 resized, 2 moved
   measure: eco_2 func: clean
   measure: eco_2 shift: clean

Its final database and netlist have the same checksums as ``e03``'s, and its GDS differs only in 355 header dates
of 16,353,806 records. The rounds took 68 and 30 minutes (``e03``: 39 and 17), and the whole ECO revision, from the
base's final database to its own GDS, 2 hours. ``make eco-views`` then wrote both revisions' views; every view
file equals the one of ``e03`` (and of ``f05`` for the base) except the GDS and the SPEF files, whose only
differing line is the ``*DATE`` of the write. The views check passed on both folders, with the pin order of the two
revisions identical line for line (762 pins).

The flow's routed picture of the base (``build/flow/images/routed.png``) is byte for byte the one of ``f05``, so
``runs/f05_routed.png`` shows the release's base revision; the ECO revision's database equals ``e03``'s, which
``runs/e03_routed.png`` shows:

.. image:: f05_routed.png

.. image:: e03_routed.png

``signoff run signoff/cloudbank_noc_eco.toml --release -j 8``, the second attempt (22 minutes, beside
``make signoff``'s last own checks only), ended:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 426 s
   PASS  electrical   19 of 19 items passed, 572 s
   PASS  slack        42 of 42 items passed, 574 s
   PASS  lvs          11 of 11 items passed, 1125 s
   PASS  drc          3 of 3 items passed, 1204 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cloudbank_noc_eco: 32 passed; not applicable: rebuilt, levels

The goals check judged the 772 added, resized and moved cells against the goal of 4,281.

Sign-off in make signoff
------------------------

``scripts/signoff_revisions.sh build build/eco -j 8`` ran both configurations and each revision's own checks in 65
minutes. The base run's 100 figures and the ECO run's 106 figures in ``report.json`` equal those of the recorded
runs of ``f05`` and ``e03`` except the RTL simulation's run time. The hold-buffer share is 1,387 buffers, 1.13% of
the standard-cell area, in the base and 1,397, 1.13%, in the ECO revision; the scan shift simulation shifted all 8
chains of each final netlist, and the scan-input check passed on each.

Against the README
------------------

The README's targets table gives the base revision's figures from run ``f05`` and the ECO revision's from run
``e03``. Run ``r01`` built the same final databases and gave the same sign-off figures, so each figure of both
columns stands for release 1.0 as written; the release runs' record checks compared the main figures with
``runs/signoff.csv`` and passed.

What was not run
----------------

* The kit's extra DRC rules (``[decks] extra_rules = false``), as in every run of this block.
* No run other than ``r01`` has built from a clean checkout at ``6edac7b``; the continuous integration builds only
  through global placement.
