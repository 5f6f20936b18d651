r02: release 1.0.1
==================

Run ``r02`` is release 1.0.1's build: ``make signoff`` once, with no arguments, from a fresh clone of commit
``314e079`` into an empty build folder, so at the Makefile's default thread counts (``FLOW_THREADS=10``,
``ECO_THREADS=6``, ``SIGNOFF_ARGS="-j 8"``):

.. code-block:: text

   git clone ... && ln -s /var/cache/cloudbank_noc/r02 build      # empty folder
   make signoff

It built the base revision from the RTL to its GDS, views, scan shift simulation, scan-input check and scan-input
func check, then the ECO revision from the base's final database to its GDS and views, and ended with
``scripts/signoff_revisions.sh``: both sign-off configurations and each revision's own checks. Nothing was done by
hand between its steps. ``signoff run --release`` ran on each revision's results in the same build folder, each in
its own ``--out`` folder and one after the other: the base's as soon as the base was complete, beside the ECO
revision's first round (and beside no other sign-off run); the ECO revision's once ``make signoff`` had ended.

``make signoff`` took 4 hours 51 minutes (04:40 to 09:31 UTC) and ended with exit 0:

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

Both revisions came out equal to runs ``f05`` and ``e04``: the same final databases and netlists, every view file
equal where the file carries no date, and every sign-off figure equal but the RTL simulation's run time and, at the
release bars, the two figures that leave out the extra bench.

Base revision
-------------

The base part of the make, from synthesis to the scan-input func check, took 1 hour 53 minutes (04:40 to 06:33
UTC); detailed routing took 52 minutes. Every stage's checksum in the flow's table equals run ``f05``'s but three:
the two synthesis steps (``1_1_yosys_canonicalize.rtlil`` and ``1_2_yosys.v``, which equal ``f05``'s once the build
folder's name is replaced, as for the synthesized netlist below) and global route, as in run ``r01``. Detailed
routing from the global-route database gave ``f05``'s routed database, and the ECO stage
(one round: no slew or capacitance miss before or after the timing repair, 72 nets routed again) and finishing gave
``f05``'s final database and netlist:

.. code-block:: text

   e134a64581b121a68942fdd07e17cc2be93c9a72a99ed0b5ee72938bf3ce9932  flow/final.odb      (f05: the same)
   94219c0f6b9ff58e42e263653f28a9f0c2409e3c4a6d5ca7973d1cc30e62121d  flow/final.v        (f05: the same)

The synthesized netlist differs from ``f05``'s only in the build folder's name inside its ``src`` attributes
(``.../cloudbank_noc/r02/flow/inputs/rtl/...`` for ``.../f05/...``); with that name replaced, the two files are
equal. The final GDS and the views' GDS differ from ``f05``'s only in dates: read record by record, 354 of their
16,273,745 records differ, all of them ``BGNLIB`` or ``BGNSTR`` dates. The three SPEF files differ from ``f05``'s
only in their ``*DATE`` line. Every other view file (LEF, netlist, three Liberty models, both modes' constraints,
pin order) has the SHA-256 that release 1.0's note lists for run ``r01``. The flow's routed picture
(``build/flow/images/routed.png``) is byte for byte ``f05``'s, so ``runs/f05_routed.png`` shows the release's base
revision.

``signoff run signoff/cloudbank_noc.toml --release -j 8 --out build/signoff/release_base`` (06:34 to 06:57 UTC,
23 minutes, beside the ECO revision's first round) ended:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 444 s
   PASS  slack        42 of 42 items passed, 446 s
   PASS  lvs          11 of 11 items passed, 999 s
   PASS  drc          3 of 3 items passed, 1084 s
   PASS  ir           2 of 2 items passed, 1140 s
   PASS  mutants      2 of 2 items passed, 1229 s
           note: survivor 14 (all): rtl/cbn_guardian.sv:131: '&violations' stuck at 0, ...
           note: survivor 16 (all): rtl/cbn_sched.sv:203: u_sched.u_dispatch.underrun stuck at 0 in 'stop || underrun', ...
           note: survivor 91 (control): rtl/cbn_guardian.sv:41: u_xbar.g_slice[4].u_guardian.command_line is never reset
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cloudbank_noc: 31 passed; not applicable: frozen, rebuilt, levels

Its 100 figures in ``report.json`` equal those of run ``b05``'s whole base sign-off at ``3db4ad3`` (the same
configuration on ``f05``'s database) but three: the RTL simulation's run time (4.17 s against 4.49 s), and the
mutant score (28 of 30 against 29 of 30) and branch coverage (94.80% against 94.95%), because at a release the
extra bench (``guard_saturation``) does not count. Its inputs have ``b05``'s sums except the GDS (dates) and the
synthesized netlist (folder name).

ECO revision
------------

``make eco`` started from the base's final database (``f05``'s) and took the same three rounds as run ``e04``, with
the same counts:

.. code-block:: text

   measure: eco_0 func: 461 nets miss a slew limit, 822 with the margin
   measure: eco_1 func: 78 slew misses at 0.720 ns, 5 hold endpoints under 0.030 ns
   measure: eco_2 func: 0 slew misses at 0.720 ns, 1 hold endpoints under 0.030 ns
   measure: eco_3 func: clean
   measure: eco_3 shift: clean
   eco revision: round 3 is clean

Each round's database has ``e04``'s checksum (``eco_1.odb`` ``d0815fd1...``, ``eco_2.odb`` ``aa2a8352...``,
``eco_3.odb`` ``fac72b33...``), and so have the final database and netlist:

.. code-block:: text

   fac72b337bb7044701c6c57e4012eebfdcd8d301a97a869ce2ab7193391d77d5  eco/final.odb      (e04: the same)
   e995d0e573a63b14500b118407c36801d12662d15006f348b92e8ff04cf557a6  eco/final.v        (e04: the same)

The final GDS and the views' GDS differ from ``e04``'s only in 355 ``BGNLIB`` and ``BGNSTR`` dates of 16,363,125
records, and the three SPEF files only in their ``*DATE`` line; every other file of ``build/eco_views`` has
``e04``'s SHA-256. The rounds took 58 minutes (with round 0's measurement), 35 and 24 minutes, and the whole ECO
revision, from the base's final database to its own GDS, 2 hours 8 minutes (``e04``: 2 hours 19 minutes);
``make eco-views`` took 4 minutes, the base views being current. The views check passed on both folders, with the
pin order of the two revisions identical line for line (762 pins). The ECO revision's database equals ``e04``'s,
which ``runs/e04_routed.png`` shows.

``signoff run signoff/cloudbank_noc_eco.toml --release -j 8 --out build/signoff/release_eco`` (09:31 to 09:57 UTC,
27 minutes, after ``make signoff`` had ended, beside nothing) ended:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 466 s
   PASS  electrical   19 of 19 items passed, 624 s
   PASS  slack        42 of 42 items passed, 639 s
   PASS  ir           2 of 2 items passed, 1273 s
   PASS  drc          3 of 3 items passed, 1343 s
   PASS  lvs          11 of 11 items passed, 1444 s
   PASS  mutants      2 of 2 items passed, 1446 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cloudbank_noc_eco: 32 passed; not applicable: rebuilt, levels

Its 106 figures equal those of ``e04``'s recorded run but three: the RTL simulation's run time (6.6 s against
4.2 s), and the mutant score (28 of 30) and branch coverage (94.80%), which leave out the extra bench at a release.
Among the equal ones: setup +0.041 ns, hold +0.030 ns at 60 ps, 1,041 ECO cells against the goal of 4,281, IR
drop 0.124% (1.49 mV), 150.8 mW and clock-pin slew 126 ps.

Sign-off in make signoff
------------------------

``scripts/signoff_revisions.sh build build/eco -j 8`` ran the four-state reset check, both configurations and each
revision's own checks in 46 minutes (08:45 to 09:31 UTC): the base's sign-off 21 minutes, the ECO revision's 24.
The base run's 100 figures equal those of run ``b05``'s base sign-off, and the ECO run's 106 figures those of
``e04``'s recorded run, except the RTL simulation's run time in each. The hold-buffer share is 1,387 buffers, 1.13%
of the standard-cell area, in the base and 1,400, 1.13%, in the ECO revision; the scan shift simulation shifted all
8 chains of each final netlist, and the scan-input check passed on each.

Against the README
------------------

The README's targets table gives the base revision's figures from run ``f05`` and the ECO revision's from run
``e04``. Run ``r02`` built the same final databases and gave the same sign-off figures, so each figure of both
columns stands for release 1.0.1 as written; both release runs' record checks compared the main figures with
``runs/signoff.csv`` and passed. The comparisons above were made with a scratch script over the two
``report.json`` files (figures, input sums and check states) and a record-by-record reading of the GDS files; neither
is committed.

What was not run
----------------

* The kit's extra DRC rules (``[decks] extra_rules = false``), as in every run of this block.
* No run other than ``r02`` has built from a clean checkout at ``314e079``; the continuous integration builds only
  through global placement (``.ci/run`` on a clean clone of ``314e079``: pass in 6 minutes 58 seconds).
* The global-route database's difference from ``f05``'s was not examined, as in run ``r01``.
