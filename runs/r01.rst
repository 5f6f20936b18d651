r01: release 1.0
================

Run ``r01`` is release 1.0's build: ``make signoff`` once, from a fresh clone of commit ``6edac7b`` into an empty
build folder, with the thread counts of runs ``f05`` and ``e03``:

.. code-block:: text

   git clone ... && ln -s /var/cache/cloudbank_noc/r01 build      # empty folder
   make signoff FLOW_THREADS=10 ECO_THREADS=6 SIGNOFF_ARGS="-j 8"

It built the base revision from the RTL to its GDS, views, scan shift simulation and scan-input check, then the ECO
revision from the base's final database to its GDS and views, and ended with ``scripts/signoff_revisions.sh``: both
sign-off configurations and each revision's own checks. ``signoff run --release`` then ran on each revision's
results, each as soon as that revision's final database was written (base beside the ECO revision's rounds, ECO
revision beside its views and ``scripts/signoff_revisions.sh``). Nothing was done by hand between the steps.

Status at this commit: both revisions are built and equal to runs ``f05`` and ``e03``; the base's release run
passed; ``make signoff``'s last step and the ECO revision's release run are still running.

Base revision
-------------

Every stage's database up to the routed one has the same checksum as in run ``f05`` (``d58d6b8``; no flow-stage
input has changed since), and so have the final database, the final netlist, the LEF abstract and the three Liberty
models. The final GDS differs from ``f05``'s only in the dates of its library and structure headers: read record by
record, 354 of its 16,273,745 records differ, all of them ``BGNLIB`` or ``BGNSTR`` dates. The base's ECO stage again
took one round. The machine was slower than during ``f05`` (every stage took 1.7 to 2.3 times as long, single-thread
ones too): the base part of the make, from synthesis to the scan-input check, took 2 hours 41 minutes (``f05``: 1
hour 33), and detailed routing 77 minutes (``f05``: 41).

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
base's final database to its own GDS, 2 hours.


What was not run
----------------

* The kit's extra DRC rules (``[decks] extra_rules = false``), as in every run of this block.
* No run other than ``r01`` has built from a clean checkout at ``6edac7b``; the continuous integration builds only
  through global placement.
