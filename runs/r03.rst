r03: release 1.1
================

Run ``r03`` is release 1.1's build: ``make signoff`` once, with no arguments, from a fresh clone of commit
``099bd8e`` into an empty build folder, so at the Makefile's default thread counts (``FLOW_THREADS=10``,
``ECO_THREADS=6``, ``FIX_THREADS=4``, ``SIGNOFF_ARGS="-j 8"``):

.. code-block:: text

   git clone ... && ln -s /var/cache/cloudbank_noc/r03 build      # empty folder
   make signoff

It built release 1.0.1's base revision from the RTL to its GDS and the patched copy's synthesis, then the ECO
revision from the base's final database beside the reset-count change on the base, its views and its sign-off, and
last the change on the ECO revision, its views and its sign-off. Nothing was done by hand between its steps.
``signoff run --release`` ran on each fixed revision in the same build folder, each in its own ``--out`` folder and
one after the other: the base's as soon as its verdict was written, beside the ECO revision's second round and
beside no other sign-off run; the ECO revision's once ``make signoff`` had ended.

``make signoff`` took 5 hours 40 minutes (21:26 to 03:06 UTC) and ended with exit 0:

.. code-block:: text

   signoff revisions: fix_base revision: SIGNED OFF (SIGNOFF PASS, own checks pass)
   signoff revisions: fix_eco revision: SIGNED OFF (SIGNOFF PASS, own checks pass)

The release bars passed on both configurations:

.. code-block:: text

   SIGNOFF PASS cloudbank_noc_fix: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS cloudbank_noc_eco_fix: 32 passed; not applicable: rebuilt, levels

Both fixed revisions came out equal to runs ``xb1`` and ``xe1``, and both starts equal to runs ``f05`` and
``e04``: the same final databases and netlists, every view file equal where the file carries no date, and every
sign-off figure equal but the RTL simulation's run time and, at the release bars, the two figures that leave out
the extra bench.

Timeline
--------

=============================================  =================  ==========================================
Step                                           UTC                Time
=============================================  =================  ==========================================
Base, synthesis to ``final.odb`` and picture   21:26 to 23:07     1 h 41 min (detailed routing 47 min)
Patched sources and their synthesis            23:07 to 23:08     1 min
Change on the base (``make fix-base``)         23:08 to 23:58     50 min, beside the ECO revision
Base views and fixed base views                23:58 to 00:08     10 min
Fixed base sign-off and own checks             00:08 to 00:33     25 min
Fixed base ``--release``                       00:33 to 00:56     23 min, beside the ECO revision
ECO revision (``make eco``)                    23:08 to 01:41     2 h 33 min, beside the four steps above
Change on the ECO revision (``make fix-eco``)  01:41 to 02:27     46 min
ECO views and fixed ECO views                  02:27 to 02:42     15 min
Fixed ECO sign-off and own checks              02:42 to 03:06     24 min
Fixed ECO ``--release``                        03:06 to 03:31     25 min, after ``make signoff``
=============================================  =================  ==========================================

Starts
------

The base's flow gave ``f05``'s databases. Its routed database equals run ``g01``'s byte for byte, and so do the
final database and netlist:

.. code-block:: text

   e134a64581b121a68942fdd07e17cc2be93c9a72a99ed0b5ee72938bf3ce9932  flow/final.odb      (f05: the same)
   94219c0f6b9ff58e42e263653f28a9f0c2409e3c4a6d5ca7973d1cc30e62121d  flow/final.v        (f05: the same)

The final GDS differs from ``g01``'s only in dates: read record by record, 354 of its 16,273,745 records differ, all
of them ``BGNLIB`` or ``BGNSTR``. The base views differ from ``g01``'s only in the GDS dates and the SPEF ``*DATE``
lines.

``make eco`` started from the base's final database and took the same three rounds as run ``e04``, with the same
counts:

.. code-block:: text

   measure: eco_0 func: 461 nets miss a slew limit, 822 with the margin
   measure: eco_1 func: 78 slew misses at 0.720 ns, 5 hold endpoints under 0.030 ns
   measure: eco_2 func: 0 slew misses at 0.720 ns, 1 hold endpoints under 0.030 ns
   measure: eco_3 func: 0 slew misses at 0.720 ns, 0 hold endpoints under 0.030 ns
   eco revision: round 3 is clean

Its final database and netlist have ``e04``'s SHA-256 (``fac72b33...`` and ``e995d0e5...``), and its GDS differs from
``g01``'s only in 355 ``BGNLIB`` and ``BGNSTR`` records of 16,363,125. Beside the change on the base and its two
sign-off runs, the rounds took 65, 44 and 30 minutes (``r02``: 58, 35 and 24), and the whole ECO revision 2 hours
33 minutes.

Base with the change
--------------------

``make fix-base`` found the same four gates as run ``xb1`` and measured round 1 clean, so no repair ran:

.. code-block:: text

   fix: 4 cells added, 0 resized, 0 moved, 12 fill cells removed
   fix: 459351 cells locked during legalization, 44 nets to route again, 40 wires destroyed
   measure: fix_1 func fix: 44 touched nets, worst setup 2.786 ns, worst hold 0.183 ns through them
   measure: fix_1 func fix: clean
   measure: fix_1 shift fix: clean
   fix: round 1 is clean

Its final database and netlist are byte for byte ``xb1``'s, and its GDS differs from ``xb1``'s only in 354 date
records. Every file of ``build/fix_base_views`` equals ``xb1``'s but the dated GDS and SPEF files, although
``xb1``'s were written at 2 threads and ``r03``'s at 10. The views check passed with the pin order identical to the
base's, the LEF equals the base's, and ``scripts/liberty_arcs.py`` found 84, 73 and 28 arcs moved by more than 0.5 ps
at the slow, typical and fast corners, as in ``xb1``. The patched synthesis (87,722 cells) equals ``xb1``'s once the
build folder's name in its ``src`` attributes is replaced.

``scripts/signoff_revisions.sh`` ran ``signoff/cloudbank_noc_fix.toml`` with ``-j 8``, then the own checks:

.. code-block:: text

   signoff revisions: fix_base: SIGNOFF PASS cloudbank_noc_fix: 32 passed; not applicable: rebuilt, levels
   signoff revisions: fix_base four-state reset check (build/fix/src/rtl): pass
   signoff revisions: fix_base scan shift simulation: pass
   signoff revisions: fix_base scan-input check: pass
   signoff revisions: fix_base hold-buffer share: pass
   signoff revisions: fix_base revision: SIGNED OFF (SIGNOFF PASS, own checks pass)

The record check, which compares the main figures with ``xb1``'s row in ``runs/signoff.csv``, passed, which makes 32
checks against ``xb1``'s 31. The 106 figures of ``report.json`` equal ``xb1``'s but the RTL simulation's run time
(6.1 s against 5.2 s). The hold-buffer share is 1,387 buffers, 1.13% of the standard-cell area.

``signoff run signoff/cloudbank_noc_fix.toml --release -j 8 --out build/signoff/release_fix_base`` (00:33 to 00:56
UTC, beside the ECO revision's second round) ended:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 162 s
   PASS  coverage     3 of 3 items passed, 173 s
   PASS  frozen       6 of 6 items passed, 340 s
   PASS  slack        42 of 42 items passed, 559 s
   PASS  lvs          11 of 11 items passed, 1148 s
   PASS  drc          3 of 3 items passed, 1188 s
   PASS  mutants      2 of 2 items passed, 1350 s
           note: survivor 14 (all): .../fix/src/rtl/cbn_guardian.sv:131: '&violations' stuck at 0, ...
           note: survivor 16 (all): .../fix/src/rtl/cbn_sched.sv:203: u_sched.u_dispatch.underrun stuck at 0 in 'stop || underrun', ...
           note: survivor 91 (control): .../fix/src/rtl/cbn_guardian.sv:41: u_xbar.g_slice[4].u_guardian.command_line is never reset
   PASS  ir           2 of 2 items passed, 1391 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cloudbank_noc_fix: 32 passed; not applicable: rebuilt, levels

Its figures equal those of the run in ``make signoff`` but three: the RTL simulation's run time, and the mutant
score (28 of 30 against 29 of 30) and branch coverage (94.81% against 94.96%), because at a release the extra bench
(``guard_saturation``) does not count.

ECO revision with the change
----------------------------

``make fix-eco`` started from the ECO revision's final database as soon as it was written, found the same four
gates as run ``xe1`` and measured round 1 clean at the revision's margins, so no repair ran:

.. code-block:: text

   fix: 4 cells added, 0 resized, 0 moved, 12 fill cells removed
   fix: 456028 cells locked during legalization, 44 nets to route again, 40 wires destroyed
   measure: fix_1 func fix: 44 touched nets, worst setup 3.175 ns, worst hold 0.165 ns through them
   measure: fix_1 func fix: clean
   measure: fix_1 shift fix: clean
   fix: round 1 is clean

Its final database and netlist are byte for byte ``xe1``'s, and its GDS differs from ``xe1``'s only in 355 date
records. The ECO revision's views (``build/eco_views``) and the fixed ones (``build/fix_eco_views``) equal those of
``g01`` and ``xe1`` but the dated GDS and SPEF files. The views check passed with the pin order identical to the ECO
revision's, the LEF equals the ECO revision's, and ``scripts/liberty_arcs.py`` found 68, 66 and 29 arcs moved by
more than 0.5 ps, the largest the ``host0_hwdata[6]`` hold arc at the slow corner (-11.58 ps), as in ``xe1``.

``scripts/signoff_revisions.sh`` ran ``signoff/cloudbank_noc_eco_fix.toml`` with ``-j 8``, then the own checks:

.. code-block:: text

   signoff revisions: fix_eco: SIGNOFF PASS cloudbank_noc_eco_fix: 32 passed; not applicable: rebuilt, levels
   signoff revisions: fix_eco four-state reset check (build/fix/src/rtl): pass
   signoff revisions: fix_eco scan shift simulation: pass
   signoff revisions: fix_eco scan-input check: pass
   signoff revisions: fix_eco hold-buffer share: pass
   signoff revisions: fix_eco revision: SIGNED OFF (SIGNOFF PASS, own checks pass)

The record check against ``xe1``'s row passed. The 106 figures equal ``xe1``'s but the RTL simulation's run time
(5.3 s against 5.4 s): setup +0.041 ns, hold +0.030 ns at 60 ps, worst transition 0.72 ns (``host3_hrdata[23]``),
``clk_noc`` port skew 0.211 ns, clock-pin slew 126 ps, IR drop 0.124%, 150.8 mW, 4 cells added against the goal of
48. The hold-buffer share is 1,400 buffers, 1.13% of the standard-cell area.

``signoff run signoff/cloudbank_noc_eco_fix.toml --release -j 8 --out build/signoff/release_fix_eco``
(03:06 to 03:31 UTC, after ``make signoff`` had ended, beside nothing) ended:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 169 s
   PASS  frozen       6 of 6 items passed, 367 s
   PASS  slack        42 of 42 items passed, 591 s
   PASS  lvs          11 of 11 items passed, 1229 s
   PASS  drc          3 of 3 items passed, 1253 s
   PASS  mutants      2 of 2 items passed, 1369 s
           note: survivor 14 (all): .../fix/src/rtl/cbn_guardian.sv:131: '&violations' stuck at 0, ...
           note: survivor 16 (all): .../fix/src/rtl/cbn_sched.sv:203: u_sched.u_dispatch.underrun stuck at 0 in 'stop || underrun', ...
           note: survivor 91 (control): .../fix/src/rtl/cbn_guardian.sv:41: u_xbar.g_slice[4].u_guardian.command_line is never reset
   PASS  ir           2 of 2 items passed, 1460 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cloudbank_noc_eco_fix: 32 passed; not applicable: rebuilt, levels

Its figures equal those of the run in ``make signoff`` but the RTL simulation's run time, the mutant score (28 of
30) and branch coverage (94.81%), which leave out the extra bench at a release.

Layout
------

The fixed databases are byte for byte those of runs ``xb1`` and ``xe1``, so their pictures show release 1.1's two
revisions (the base in ``xb1_routed.png``, the ECO revision in ``xe1_routed.png``); ``r03`` drew none of its own.

.. image:: xb1_routed.png

.. image:: xe1_routed.png

Against the README
------------------

The README's targets table gives release 1.1's figures. Each sign-off figure in it (setup and hold in both modes,
worst transition, port skew, clock-pin slew, wire length, IR drop on both rails, power, cells changed, hold-buffer
share, throughput, slot latency, mutants and coverage, with the bench-alone figures of the release runs, the
constraint counts, die size and the patched synthesis's 87,722 cells) was compared with the ``report.json`` files of
``r03``'s four sign-off runs and agrees with them. The change's measurement rows agree with ``r03``'s ``fix-base``
and ``fix-eco`` logs. The flow-stage rows (placement, global routing, the base's ECO stage and the ECO revision's
rounds) are those of the starts ``f05`` and ``e04``, whose databases ``r03`` rebuilt byte for byte, and so are the
pin gaps, the frozen RTL's 87,335 cells and the scan structure; the ECO revision's round counts above are the
README's.

What was not run
----------------

* The kit's extra DRC rules (``[decks] extra_rules = false``), as in every run of this block.
* The comparisons above were made with scratch scripts over the build folders of ``r03``, ``g01`` and the
  development runs ``xb1`` and ``xe1`` (``cmp``, the two ``report.json`` files and a record-by-record reading of the
  GDS files). None of them is committed.
