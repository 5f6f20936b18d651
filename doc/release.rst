Cloudbank-NOC releases
======================

A release of ``cloudbank_noc`` is one commit from which ``make signoff`` rebuilds both revisions, the base and the ECO
revision, with their views. Its release run is that build from a fresh clone into an empty build folder, followed by
``signoff run --release`` on both sign-off configurations.

.. list-table::
   :header-rows: 1
   :widths: 8 10 12 20 50

   * - Release
     - Commit
     - Base revision
     - ECO revision
     - Build and release bars
   * - 1.0
     - ``6edac7b``
     - run ``f05``
     - run ``e03`` (margins thin: 0.7999 ns, +0.020 ns)
     - run ``r01``: ``make signoff FLOW_THREADS=10 ECO_THREADS=6 SIGNOFF_ARGS="-j 8"`` exit 0 in 5 h 51 min, both
       SIGNED OFF, ``--release`` SIGNOFF PASS on both configurations
   * - 1.0.1
     - ``314e079``
     - run ``f05``
     - run ``e04``
     - run ``r02``: ``make signoff`` (no arguments) exit 0 in 4 h 51 min, both SIGNED OFF, ``--release`` SIGNOFF
       PASS on both configurations
   * - 1.1
     - ``099bd8e``
     - run ``f05`` with the reset-count change (run ``xb1``)
     - run ``e04`` with the reset-count change (run ``xe1``)
     - run ``r03``: ``make signoff`` (no arguments) exit 0 in 5 h 40 min, both SIGNED OFF, ``--release``
       SIGNOFF PASS on both configurations

You rebuild a release from its own commit: clone the repository, check out the commit in the table into the clone,
link ``build/`` to an empty folder and run ``make signoff`` there. Later commits do not rebuild earlier releases.
Release 1.1 in particular needs its fixed configurations, the patches in ``eco/fix`` and the targets of
``mk/fix.mk``, which left the build once ``rtl/`` and ``tb/`` took the reset-count change. Copies of them stay in
``eco/release_1_1``, outside the build and CI; they run only at ``099bd8e``.

Release 1.0.1 corrects release 1.0 with the ECO revision's margins, one source for the settings of both sign-off
configurations, generated IR feed points, build defaults that rebuild the release, coverage in CI and two new tests.
Release 1.1 adds the reset-count change to both revisions of 1.0.1, as a functional ECO on their final databases.
Each release below lists its contents, with the SHA-256 of the view files of its release run (``r01``, ``r02`` and
``r03``).

Release 1.0
-----------

Release 1.0 of ``cloudbank_noc`` is commit ``6edac7b``. The repository holds the sources, constraints, flow and
checks; the layout and its views are not committed, and ``make signoff`` at that commit rebuilds them. Run ``r01``
(``runs/r01.rst``) is that build: one ``make signoff`` from a fresh clone into an empty build folder, followed by
``signoff run --release`` on both sign-off configurations. Both revisions ended signed off: SIGNOFF PASS on each
configuration, in ``make signoff`` and with the release bars, and each revision's own checks passing.

The commits from ``6edac7b`` to ``01f9a92`` changed only documents (this note, the README, ``doc/index.rst`` and
``doc/integration.rst``) and the run records in ``runs/``. The commits after ``01f9a92`` belong to release 1.0.1.

Contents
~~~~~~~~

Two revisions of one block, built from the same RTL (frozen at ``0faf2a6``, with the one change after freeze in
``971fdff``; *Cloudbank-NOC design plan*, section RTL freeze):

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - 
     - Base revision
     - ECO revision
   * - Limits
     - hold uncertainty 40 ps, maximum transition 1.2 ns (``signoff/cloudbank_noc.limits.toml``)
     - hold uncertainty 60 ps, maximum transition 0.8 ns, the rest as the base
       (``signoff/cloudbank_noc_eco.limits.toml``)
   * - Built by
     - ``make`` (synthesis to the post-route ECO stage and finishing)
     - ``make eco`` (repair rounds on the base's final database, ``eco/``)
   * - Sign-off configuration
     - ``signoff/cloudbank_noc.toml``
     - ``signoff/cloudbank_noc_eco.toml``, with the frozen check against the base's final database
   * - Views
     - ``build/views`` (``make views``)
     - ``build/eco_views`` (``make eco-views``)

Each view folder holds the GDS (``cloudbank_noc.gds``), the LEF abstract (``cloudbank_noc.lef``), a Liberty model
for each corner (``cloudbank_noc_slow.lib``, ``_typ.lib``, ``_fast.lib``, each written in an OpenROAD session of
its own), the SPEF of each corner, the final netlist (``cloudbank_noc.v``), the constraints of both modes
(``cloudbank_noc_func.sdc``, ``cloudbank_noc_shift.sdc``) and the pin order (``cloudbank_noc_pins.csv``). The views
check holds each folder to one port list of 762 bits, and the ECO revision's pin order to the base's line for line.
``doc/integration.rst`` says how the revisions differ, which to take while the approval of the tightened limits is
pending (the base), and the clock latencies, port timing, supply straps and model caveats that the views give.

The view files of run ``r01``, by ``sha256sum`` in its build folder. The GDS and the SPEF files carry the date they
were written, so a rebuild gives other sums for those two kinds; every other file of ``r01`` equals the one that
runs ``f05`` and ``e03`` wrote.

.. code-block:: text

   f5aa2d136b5cf49ccc891bc6f5b80c1a4932505e47cbf53dba8f752527d2ab7e  views/cloudbank_noc.gds
   2c6dac3b8786467f9867ed47bb15c60f82ac55fd1dd7b0e0e4c75557f9afda82  views/cloudbank_noc.lef
   94219c0f6b9ff58e42e263653f28a9f0c2409e3c4a6d5ca7973d1cc30e62121d  views/cloudbank_noc.v
   db8b1fbb825fcb488d368c78ab73a04f8ef6f02eb2cfece44b4a949c999a370d  views/cloudbank_noc_slow.lib
   d7871824e6f890d69e045663a0c216c16fc0b0a70468b069408ee25a05760fd6  views/cloudbank_noc_typ.lib
   633d59ab34b2daefcbc7a136e87d9d6f7e3e8cd3304081babd7a30d04e045e4a  views/cloudbank_noc_fast.lib
   393546fa7e5c08aa7238ad3694322c4c7be479c9306267ebbb710ddcab393ff7  views/cloudbank_noc_slow.spef
   12567a1567466157c8d0e26881e6c60106bd56ea9a66370d2558640c2f6aaf37  views/cloudbank_noc_typ.spef
   b8e13216bd7ea5867de049c3142206781a1081426a8b7995cd30191a71efeb40  views/cloudbank_noc_fast.spef
   3fc157582daf2019ea4cd869d1a21bb9d49d0bdc195b04af995c76329c3439f1  views/cloudbank_noc_func.sdc
   32f62f0b9467e862efbadaa44d5729cbd2440bb5e554c91a9ac167bc598754ec  views/cloudbank_noc_shift.sdc
   ee40a962233e21252a4c5e5a6d540449c36fce5ac6fa142bc31c0762b5dce05b  views/cloudbank_noc_pins.csv
   fed29b396d92693e56c2c17643df1bdd17e0ba5e209d9db9200c9f08770912d1  eco_views/cloudbank_noc.gds
   2c6dac3b8786467f9867ed47bb15c60f82ac55fd1dd7b0e0e4c75557f9afda82  eco_views/cloudbank_noc.lef
   54fc36f62ccb155945927581ab5487d14f5669b79b3896bcdd784aeb0ae9cb78  eco_views/cloudbank_noc.v
   fde3252d2f127fbeb901fd608cb33b295eb06e5b9c350cbf97c28ac12a1c497b  eco_views/cloudbank_noc_slow.lib
   e351e8b88da3e27c600f1c3d1aadd22903e13f821a1bba5b9e5f159f995b7f2d  eco_views/cloudbank_noc_typ.lib
   3e9b2a709a7128fd49998fb1b92047a07a8967e7055c65619d184c16fcaf7386  eco_views/cloudbank_noc_fast.lib
   ea2cb452023978b8e56d661741c258ab9e4717d6df7702d2389af89db8d73ce2  eco_views/cloudbank_noc_slow.spef
   db601db02d4eeea9dab9b716d7066852b181bbac1ce00733040a64aa3afaee95  eco_views/cloudbank_noc_typ.spef
   c58c3c4af9d2bd825f01d1aeb6921c1dcbf83891cde28e6f80e870d2a7c02e48  eco_views/cloudbank_noc_fast.spef
   8db4bca802af2e8a35d46a89e69fed19be5b97a330e1160361e283e5c39111b9  eco_views/cloudbank_noc_func.sdc
   ab206589b84cb5e46108cbb189a05e7268f7db1bf4c5de0d4f0165c376e921de  eco_views/cloudbank_noc_shift.sdc
   ee40a962233e21252a4c5e5a6d540449c36fce5ac6fa142bc31c0762b5dce05b  eco_views/cloudbank_noc_pins.csv

Signed off
~~~~~~~~~~

Run ``r01`` at commit ``6edac7b``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - 
     - Base revision
     - ECO revision
   * - ``make signoff``, sign-off configuration
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 32 checks (frozen and record among them)
   * - ``make signoff``, own checks
     - scan shift simulation (8 chains), scan-input check, hold-buffer share 1.13%: pass
     - scan shift simulation (8 chains), scan-input check, hold-buffer share 1.13%: pass
   * - ``signoff run --release``
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 32 checks
   * - Verdict of ``scripts/signoff_revisions.sh``
     - SIGNED OFF
     - SIGNED OFF

The four-state reset check passed once on the shared RTL. The figures (setup +0.037 ns and hold +0.040 ns in the
base, setup +0.024 ns, hold +0.020 ns at 60 ps and worst slew 0.7999 ns in the ECO revision, 772 cells of the
ECO's budget of 4,281, IR drop 0.124% and 0.122% on VDD, DRC 0, LVS 11 of 11) are those of runs ``f05`` and
``e03``, which ``r01`` reproduced. The README's targets table gives the base revision's, and ``runs/e03.rst``
and ``runs/r01.rst`` give the ECO revision's.

Open
~~~~

The items open at release 1.0 are those of the README's open items at ``6edac7b``. The current open list is the
README's (section Open items) and is kept nowhere else. Release 1.0.1 below says which of 1.0's items it closed.

Release 1.0.1
-------------

Release 1.0.1 of ``cloudbank_noc`` is commit ``314e079``. It corrects what release 1.0 hands over, with the same
RTL, frozen netlist, floorplan, pins, power grid and clock tree. Run ``r02`` (``runs/r02.rst``) is its build: one
bare ``make signoff`` from a fresh clone of ``314e079`` into an empty build folder, followed by
``signoff run --release`` on both sign-off configurations, one after the other. Both revisions ended signed off:
SIGNOFF PASS on each configuration, in ``make signoff`` and with the release bars, and each revision's own checks
passing. ``.ci/run`` passed on a clean clone of ``314e079`` with an empty ``HOME`` in 6 minutes 58 seconds.

The commits from ``314e079`` to ``e4e2191`` changed only documents (this note, the README) and the run records in
``runs/``. The reset-count change was begun after ``e4e2191`` and is not part of release 1.0.1.

Contents
~~~~~~~~

The same two revisions, folders and view files as release 1.0 (above, "Contents"). The base revision is run
``f05``'s, as in 1.0; the ECO revision is run ``e04``'s, built with the margins below, in place of run ``e03``'s.

The view files of run ``r02``, by ``sha256sum`` in its build folder. The GDS and SPEF files carry the date they
were written, so a rebuild gives other sums for those two kinds; every other file of ``r02`` equals the one that
runs ``f05`` (base) and ``e04`` (ECO revision) wrote, and the base's equal release 1.0's.

.. code-block:: text

   403f7c47f21b59415707bb5bca555957dfc94b0047359de4670661de6048e9b2  views/cloudbank_noc.gds
   2c6dac3b8786467f9867ed47bb15c60f82ac55fd1dd7b0e0e4c75557f9afda82  views/cloudbank_noc.lef
   94219c0f6b9ff58e42e263653f28a9f0c2409e3c4a6d5ca7973d1cc30e62121d  views/cloudbank_noc.v
   633d59ab34b2daefcbc7a136e87d9d6f7e3e8cd3304081babd7a30d04e045e4a  views/cloudbank_noc_fast.lib
   dfb7e579b7d0daa7ab86f6eddc7fc7f2730e89db241ac0f129e39705577e5f9d  views/cloudbank_noc_fast.spef
   3fc157582daf2019ea4cd869d1a21bb9d49d0bdc195b04af995c76329c3439f1  views/cloudbank_noc_func.sdc
   ee40a962233e21252a4c5e5a6d540449c36fce5ac6fa142bc31c0762b5dce05b  views/cloudbank_noc_pins.csv
   32f62f0b9467e862efbadaa44d5729cbd2440bb5e554c91a9ac167bc598754ec  views/cloudbank_noc_shift.sdc
   db8b1fbb825fcb488d368c78ab73a04f8ef6f02eb2cfece44b4a949c999a370d  views/cloudbank_noc_slow.lib
   1a750dcc432f64af14b59058dee78ee0fea89e59d1273abb8bb92c629d7fdc31  views/cloudbank_noc_slow.spef
   d7871824e6f890d69e045663a0c216c16fc0b0a70468b069408ee25a05760fd6  views/cloudbank_noc_typ.lib
   a58ad698203beb16413f7968233d65cf09e2abf8ce07d7a0dc620708f817645a  views/cloudbank_noc_typ.spef
   568f2a27354f6da53d094e02d40239400869d1c1c7c52abb0f9c73dec87a2312  eco_views/cloudbank_noc.gds
   2c6dac3b8786467f9867ed47bb15c60f82ac55fd1dd7b0e0e4c75557f9afda82  eco_views/cloudbank_noc.lef
   e995d0e573a63b14500b118407c36801d12662d15006f348b92e8ff04cf557a6  eco_views/cloudbank_noc.v
   45fecd97e8f064da25d253d2c72727245e84b70da8558c88cd80b1b7a1bdb52f  eco_views/cloudbank_noc_fast.lib
   f9f569585b9d9bae29bed544642738f4f2cfeb610d83a03c7b0e10336c157b7e  eco_views/cloudbank_noc_fast.spef
   8db4bca802af2e8a35d46a89e69fed19be5b97a330e1160361e283e5c39111b9  eco_views/cloudbank_noc_func.sdc
   ee40a962233e21252a4c5e5a6d540449c36fce5ac6fa142bc31c0762b5dce05b  eco_views/cloudbank_noc_pins.csv
   ab206589b84cb5e46108cbb189a05e7268f7db1bf4c5de0d4f0165c376e921de  eco_views/cloudbank_noc_shift.sdc
   1a5b52561555a34f5d602aeaada1368148a575f93b03f58fecbdae51a6b9b7cf  eco_views/cloudbank_noc_slow.lib
   a9ad78487f98be1d22e88b6b29700f8c98727220525f7a12b2e5d0227ef07bc1  eco_views/cloudbank_noc_slow.spef
   72f506adbf80f5c7d9427404c540145ca313b52cb427a1abbb54e17d8a67f2f9  eco_views/cloudbank_noc_typ.lib
   785bfcb7bb4559ac13c95dd06d3984cd2d2dbcac8e16ac5323924ec07bcc9532  eco_views/cloudbank_noc_typ.spef

Changes from 1.0
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Item
     - Change
     - Evidence
   * - ECO revision's IR feed
     - The ECO configuration was a drifted copy of the base's, without its ``[power]`` table, so sign-off fed the
       ECO revision over its whole TopMetal1 straps. Both configurations now include
       ``signoff/cloudbank_noc.common.toml`` for every shared setting and ``signoff/cloudbank_noc.power.toml`` for
       the feed points, and keep only their differences (``doc/verification.rst``, "Sign-off configurations"). The
       ECO configuration takes the base's current CFG crossing reason.
     - Run ``e03``'s database fed at the crossings: 0.124% on VDD, 0.106% on VSS. Run ``e04``'s whole sign-off: the
       same. The base gives ``f05``'s IR and power figures bit for bit with the shared files, and its whole sign-off on
       ``f05``'s database at ``3db4ad3`` ended SIGNOFF PASS with the record check passing (``runs/b05.rst``).
   * - Feed points
     - ``scripts/power_feeds.py`` writes the 1,891 points from ``flow/pdn.tcl``'s straps and the chip grid's rows
       (``make power-feeds``). ``make power-feeds-check`` is part of ``make ci``.
     - The generated points equal those of ``30eaa5c`` (run ``f05``'s sign-off) and ``6edac7b`` (run ``r01``) point
       for point and in order. The check fails on a copy with one point moved.
   * - ECO revision's margins
     - Every round keeps a 10% transition margin on every net and port and 0.03 ns of hold by the flow's
       extraction (``doc/flow.rst``, "ECO revision margins"). The ECO sessions read the constraints again after the
       extraction, so the port delays count from sign-off's reference pin.
     - Run ``e04`` (``runs/e04.rst``): worst transition 0.720 ns (was 0.7999 ns), hold +0.030 ns at 60 ps (was
       +0.020 ns), setup +0.041 ns, 1,041 of 4,281 ECO cells, SIGNOFF PASS, recorded.
   * - Thread counts
     - ``FLOW_THREADS`` defaults to 10 and ``ECO_THREADS`` to 6, the counts of runs ``f05``, ``e03``, ``r01`` and
       ``e04``, so a bare ``make signoff`` builds at them.
     - README, "Building and testing".
   * - Coverage in CI
     - ``make ci`` runs sign-off's coverage check.
     - ``.ci/run`` on a clean clone of ``b7627af`` with an empty ``HOME``: pass in 8 min 52 s; on ``314e079``, the
       release commit: pass in 6 min 58 s.
   * - Two surviving mutants
     - The ``guard_saturation`` run (an extra bench of both configurations) drives two guardians past 65,535
       blocked words. The ``resets`` run reads ``NOC_RESETS`` and judges ``RING_CMD`` in each ``clk_host`` cycle
       around the rise of ``NOC_UP``.
     - Mutants 29 of 30 and 19 of 20 (``doc/verification.rst``, "Mutants"). Each new test failed on its mutant
       applied to a copy of the RTL and passes on the RTL.
   * - "66 nets to route again, 0 wires destroyed"
     - ``repair_timing`` destroys the wires of the nets it edits when the block is wholly routed, and the router
       routed them again, connected (``runs/f05_eco_wires.rst``). The touched-net rule missed pin swaps. It now
       compares each net's pins by name, in ``flow/eco_route.tcl``, which holds the rerouting half that
       ``flow/eco.tcl`` and ``eco/repair.tcl`` shared.
     - Runs ``b05`` and ``e05`` (``runs/b05.rst``): the base's ECO stage and the ECO revision rebuilt with the shared
       file gave the same databases as ``f05`` and ``e04``.
   * - ``make eco-views``
     - It depends on the base views' files, which are written again only when the content of their inputs changed.
     - README, "Building and testing".

Release build
~~~~~~~~~~~~~

Run ``r02`` built the release commit once from a fresh clone into an empty build folder, with no arguments:

.. code-block:: sh

   make signoff
   signoff run signoff/cloudbank_noc.toml --release -j 8 --out build/signoff/release_base
   signoff run signoff/cloudbank_noc_eco.toml --release -j 8 --out build/signoff/release_eco

The two release runs went one after the other and never beside another whole sign-off run, because in run ``r01``
the out-of-memory killer stopped an ECO release run that ran beside ``make signoff``'s base sign-off. The base's
release run went beside the ECO revision's first round, as soon as the base was complete.

``make signoff`` took 4 hours 51 minutes and ended with exit 0; the base's release run took 23 minutes and the ECO
revision's 27 (``runs/r02.rst``).

Signed off
~~~~~~~~~~

Run ``r02`` at commit ``314e079``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - 
     - Base revision
     - ECO revision
   * - ``make signoff``, sign-off configuration
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 32 checks (frozen and record among them)
   * - ``make signoff``, own checks
     - scan shift simulation (8 chains), scan-input check, hold-buffer share 1.13%: pass
     - scan shift simulation (8 chains), scan-input check, hold-buffer share 1.13%: pass
   * - ``signoff run --release``
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 32 checks
   * - Verdict of ``scripts/signoff_revisions.sh``
     - SIGNED OFF
     - SIGNED OFF

The four-state reset check passed once on the shared RTL. The figures (setup +0.037 ns and hold +0.040 ns in the
base; setup +0.041 ns, hold +0.030 ns at 60 ps and worst transition 0.720 ns in the ECO revision; 1,041 cells of
the ECO's budget of 4,281; IR drop 0.124% on VDD and 0.106% on VSS in both, fed at the chip grid's crossings; DRC 0,
LVS 11 of 11) are those of runs ``f05`` and ``e04``, which ``r02`` reproduced; the README's targets table gives them
all. At the release bars, where the extra bench does not count, the mutant score is 28 of 30 and 19 of 20 and branch
coverage 94.80%.

Closed from 1.0's open items
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Release 1.0 was not made (at ``6edac7b``): run ``r01`` made it.
* The ECO revision's thin margins (worst slew 0.1 ps under 0.8 ns, hold +0.020 ns): run ``e04``'s margins,
  rebuilt by ``r02``.
* Four surviving mutants: two are now caught (``guard_saturation`` and the ``resets`` run), one of them only by the
  extra bench, which does not count at a release.
* ``eco/repair.tcl`` repeated the routing half of ``flow/eco.tcl``: both use ``flow/eco_route.tcl``. The repeated
  report loop of ``eco/measure.tcl`` stays open.

Open
~~~~

The open list is the README's (section Open items) and is kept nowhere else.

Release 1.1
-----------

Release 1.1 of ``cloudbank_noc`` is commit ``099bd8e``. It carries the reset-count change (interface specification,
"The rise of ``NOC_UP``") on both revisions of release 1.0.1, as a functional ECO on their final databases: one gate
and eight moved read pins in each host interface, with no start cell moved, resized or removed. Run ``r03``
(``runs/r03.rst``) is its build: one bare ``make signoff`` from a fresh clone of ``099bd8e`` into an empty build
folder, followed by ``signoff run --release`` on both fixed revisions' configurations, one after the other. Both
fixed revisions ended signed off: SIGNOFF PASS on each configuration, in ``make signoff`` and with the release bars,
and each revision's own checks passing. CI (``.ci/run``) passed on the landing of ``099bd8e`` in 8 minutes 43
seconds.

Contents
~~~~~~~~

Two revisions of one block, each release 1.0.1's with the change: the base revision (``build/fix_base``, views in
``build/fix_base_views``) and the ECO revision (``build/fix_eco``, views in ``build/fix_eco_views``), with the view
files of release 1.0 (above, "Contents"). The RTL that they carry is ``rtl/`` with ``eco/fix/reset_count.patch``
applied (``make fix-src``), and their equivalence reference is that copy's synthesis by the unchanged script. The
LEF and the pin order of both equal release 1.0.1's, and the Liberty arcs that moved are listed in ``arcs_slow.txt``,
``arcs_typ.txt`` and ``arcs_fast.txt`` of each view folder (at most 9.0 ps in the base and 11.6 ps in the ECO
revision).

The view files of run ``r03``, by ``sha256sum`` in its build folder. The GDS and SPEF files carry the date they were
written, so a rebuild gives other sums for those two kinds; every other file equals the one that runs ``xb1`` (base)
and ``xe1`` (ECO revision) wrote.

.. code-block:: text

   a220087efa4216142622f39ccbc596861ceff728216102c6caabde267b47a617  fix_base_views/cloudbank_noc.gds
   2c6dac3b8786467f9867ed47bb15c60f82ac55fd1dd7b0e0e4c75557f9afda82  fix_base_views/cloudbank_noc.lef
   8052b4f42f515d61b9e96ad7566cd3e59b3d26734dedca7cea88e17b77ea0feb  fix_base_views/cloudbank_noc.v
   75b6b8531fd57fcca2e83235959309a0bcdb44d4e13bc4bfa1d5e9aa3e5d131e  fix_base_views/cloudbank_noc_fast.lib
   463efc3c4b70b3cbdd428d18b3e57df089505b082b4969864c733c1ebebab667  fix_base_views/cloudbank_noc_fast.spef
   3fc157582daf2019ea4cd869d1a21bb9d49d0bdc195b04af995c76329c3439f1  fix_base_views/cloudbank_noc_func.sdc
   ee40a962233e21252a4c5e5a6d540449c36fce5ac6fa142bc31c0762b5dce05b  fix_base_views/cloudbank_noc_pins.csv
   32f62f0b9467e862efbadaa44d5729cbd2440bb5e554c91a9ac167bc598754ec  fix_base_views/cloudbank_noc_shift.sdc
   aab9b7fd25520fb24ae220bed41eaf6e98c6fada0ba82b43fdd91873e9958cd0  fix_base_views/cloudbank_noc_slow.lib
   cd4df701611bd13fc47fd1fee05c689ac5c9ba29ae127c8bf331cbd29d03e5c9  fix_base_views/cloudbank_noc_slow.spef
   12e29e455569be05fb8da0a5fa9ab30dae38c757d9fd6c2a21f172f091a7fd19  fix_base_views/cloudbank_noc_typ.lib
   871bd9af6c7eaf4794859c4b8bd839cc751ac81c5fc2522128b33b0c41bd7dc3  fix_base_views/cloudbank_noc_typ.spef
   ec1e8c095137b37c84f39174b171b18a7a971cd0bf1ac3806a2967d241e29d58  fix_eco_views/cloudbank_noc.gds
   2c6dac3b8786467f9867ed47bb15c60f82ac55fd1dd7b0e0e4c75557f9afda82  fix_eco_views/cloudbank_noc.lef
   bdaf58eaa040aba928e7d5f84512cf44cd1c53c81235f7a35a0b13d6c3e17c5a  fix_eco_views/cloudbank_noc.v
   4a0085f8b570f88d94fa754f2a069a0a081152c6fbb1ae11677e85ffc91e48af  fix_eco_views/cloudbank_noc_fast.lib
   e95c93f467df3abbb438d0af813023e1fec01010bf9b1ddad6e274d7af21f3db  fix_eco_views/cloudbank_noc_fast.spef
   8db4bca802af2e8a35d46a89e69fed19be5b97a330e1160361e283e5c39111b9  fix_eco_views/cloudbank_noc_func.sdc
   ee40a962233e21252a4c5e5a6d540449c36fce5ac6fa142bc31c0762b5dce05b  fix_eco_views/cloudbank_noc_pins.csv
   ab206589b84cb5e46108cbb189a05e7268f7db1bf4c5de0d4f0165c376e921de  fix_eco_views/cloudbank_noc_shift.sdc
   c3121cd11a851f2ceb43b1683379f8fabc28b24104cf43f484a667b59ac3b653  fix_eco_views/cloudbank_noc_slow.lib
   cfe5a98c9e713ba36679a974ebd574fbca8d60e6a6fb7415cd37fcfd86ae3bcb  fix_eco_views/cloudbank_noc_slow.spef
   180b01e4b52367955886b08f9f270250ce8f0a10fb7ff1d3576f74529c49a735  fix_eco_views/cloudbank_noc_typ.lib
   34f029c1884dda0a7deada83941ea151b526e77638897c7d6d1cf0faef480869  fix_eco_views/cloudbank_noc_typ.spef

Changes from 1.0.1
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Change
   * - RTL
     - ``eco/fix/reset_count.patch`` on the locked ``rtl/``: ``NBW`` and ``RING`` reads return the count register's
       next-state value, and every ``RING_CMD`` judged in the rise cycle of ``NOC_UP`` is refused
   * - Bench
     - ``eco/fix/bench_reset_count.patch``: the ``resets`` run checks the rise cycle on all four hosts. It fails on
       release 1.0.1's RTL and passes on the patched RTL (``doc/verification.rst``, "The rise of ``NOC_UP``")
   * - Models
     - ``model/ring_send.m``, a send event ring with the count and the up flag seen in separate steps, and the 1.0.1
       behaviour as a planted fault that ``make model-faults`` catches (``doc/model.rst``)
   * - Layout
     - ``make fix-base`` and ``make fix-eco``: one ``sg13g2_nor2b_1`` and eight moved read pins in each host
       interface, measured by extraction before and after (``doc/flow.rst``, "Reset-count change")
   * - Sign-off
     - ``signoff/cloudbank_noc_fix.toml`` and ``cloudbank_noc_eco_fix.toml`` with the locked limits of the fixed
       revisions, the patched design and synthesis, a frozen check that keeps placement and the clock tree, and a
       goal of 48 changed cells. The design, its netlist and the guardian bench moved out of the shared settings
   * - Build
     - ``make signoff`` builds and signs off the two fixed revisions, with release 1.0.1's databases built first as
       their starts; ``make signoff-101`` signs off the 1.0.1 pair as before. CI also runs the function checks on the
       patched copy (``make ci-fix``)
   * - Views
     - ``make fix-base-views`` and ``fix-eco-views``, with the LEF and pin order compared with release 1.0.1's and
       the moved Liberty arcs listed (``scripts/liberty_arcs.py``)
   * - Flow
     - ``flow/eco_extract.tcl`` and ``eco/measure.tcl`` share one worst-endpoint report (``cbn_report_worst`` in
       ``flow/extract.tcl``)

Release build
~~~~~~~~~~~~~

Run ``r03`` built the release commit once from a fresh clone into an empty build folder, with no arguments:

.. code-block:: sh

   make signoff
   signoff run signoff/cloudbank_noc_fix.toml --release -j 8 --out build/signoff/release_fix_base
   signoff run signoff/cloudbank_noc_eco_fix.toml --release -j 8 --out build/signoff/release_fix_eco

``make signoff`` built release 1.0.1's base, then the ECO revision beside the change on the base and its sign-off,
then the change on the ECO revision and its sign-off. It took 5 hours 40 minutes and ended with exit 0. The base's
release run went beside the ECO revision's second round, as soon as the fixed base's verdict was written, and took
23 minutes; the ECO revision's went after ``make signoff`` and took 25 minutes. Neither went beside another whole
sign-off run.

Signed off
~~~~~~~~~~

Run ``r03`` at commit ``099bd8e``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - 
     - Base revision with the change
     - ECO revision with the change
   * - Start, rebuilt in the same make
     - ``f05``'s final database, byte for byte
     - ``e04``'s final database, byte for byte
   * - ``make signoff``, sign-off configuration
     - SIGNOFF PASS, 32 checks (frozen and record among them)
     - SIGNOFF PASS, 32 checks (frozen and record among them)
   * - ``make signoff``, own checks
     - four-state reset check on the patched RTL, scan shift simulation (8 chains), scan-input check, hold-buffer
       share 1.13%: pass
     - the same: pass
   * - ``signoff run --release``
     - SIGNOFF PASS, 32 checks
     - SIGNOFF PASS, 32 checks
   * - Verdict of ``scripts/signoff_revisions.sh``
     - SIGNED OFF
     - SIGNED OFF
   * - Setup and hold, func
     - +0.037 ns, +0.040 ns
     - +0.041 ns, +0.030 ns at 60 ps
   * - Cells added, removed, resized, moved
     - 4, 0, 0, 0 (goal 48)
     - 4, 0, 0, 0 (goal 48)

The fixed databases are byte for byte those of the development runs ``xb1`` and ``xe1`` (below), and every other
figure (worst transition, IR drop, power, DRC 0, LVS 11 of 11) is theirs, which the README's targets table gives. At
the release bars, where the extra bench does not count, the mutant score is 28 of 30 and 19 of 20 and branch
coverage 94.81%.

Development runs
~~~~~~~~~~~~~~~~

Run ``g01`` rebuilt release 1.0.1's databases from a clean clone of ``e4e2191`` on a new machine (``make eco views
eco-views``, exit 0 in 4 hours 12 minutes beside other work). Its base and ECO revision ``final.odb`` and
``final.v`` have the SHA-256 of runs ``f05`` and ``e04``, and every view file has run ``r02``'s sum but for the
dated GDS and SPEF files. Runs ``xb1`` and ``xe1`` applied the change to them and signed each result off.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - 
     - Base with the change, run ``xb1``
     - ECO revision with the change, run ``xe1``
   * - Start
     - ``g01``'s base, equal to ``f05``
     - ``g01``'s ECO revision, equal to ``e04``
   * - Sign-off configuration, at ``af036d0``
     - SIGNOFF PASS, 31 checks (``--record``)
     - SIGNOFF PASS, 31 checks (``--record``)
   * - Own checks
     - four-state reset check on the patched RTL, scan shift (8 chains), scan-input check, hold-buffer share 1.13%:
       pass
     - the same: pass
   * - Verdict of ``scripts/signoff_revisions.sh``
     - SIGNED OFF
     - SIGNED OFF
   * - Setup and hold, func
     - +0.037 ns, +0.040 ns (as ``f05``)
     - +0.041 ns, +0.030 ns at 60 ps (as ``e04``)
   * - Cells added, removed, resized, moved
     - 4, 0, 0, 0 (goal 48)
     - 4, 0, 0, 0 (goal 48)
   * - LEF and pin order
     - equal to the base's
     - equal to the ECO revision's

Closed from 1.0.1's open items
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Releases 1.0 and 1.0.1 accepted a ``RING_CMD`` with the old ``NOC_RESETS`` in the cycle in which ``NOC_UP``
  first reads 1 after a NoC reset: both fixed revisions of run ``r03`` refuse it, and the patched ``resets`` run
  checks that cycle on all four hosts.
* ``eco/measure.tcl`` repeated the report loop of ``flow/eco_extract.tcl``: both use ``cbn_report_worst``.
* The README had grown long: the release history is here and the run-by-run status in ``runs/status.rst``.

The items that stay open are the README's (section Open items).

Release 1.2 (not cut)
---------------------

Release 1.2 cuts the workload power of both revisions to at most 128 mW, with release 1.1's function (the
reset-count change included), outline, pins and limits, and mends the four RTL defects that the README lists under
"Releases and known defects". It is a new implementation from ``rtl/``: clock gates on 7,231 registers, clock trees
sized for their loads and the function repairs. Release 1.2 is not cut yet, so it has no commit or release run in
the table above. Run ``q05`` (``runs/q05.rst``) signed off both revisions of the RTL before the function repairs, at
90.49 mW and 90.54 mW, with the LEF abstract and the pin order of release 1.1 and moved Liberty models
(``doc/integration.rst``, "Moved arcs against release 1.1"). Run ``s02`` (``runs/s02.rst``) implements both
revisions of the repaired RTL and is not signed off yet. The power tables below are ``q05``'s.

Power
~~~~~

The tables come from sign-off's per-instance power on the ``workload`` test (``func``, typical corner, extracted
parasitics), read by ``scripts/power_breakdown.py`` with the clock-tree table of each database
(``scripts/clock_tree_table.tcl``): run ``r03``'s base for release 1.1 (``runs/q00.rst``) and run ``q05`` for
release 1.2. Release 1.1's ECO revision took 150.8 mW and differs from its base by at most 0.12 mW a row. Release 1.2's ECO
revision took 90.54 mW, 0.05 mW over its base, and its breakdown was not computed.

By kind:

=================================  ============  ============  ============  ============
Kind                                Release 1.1   Release 1.1   Release 1.2   Release 1.2
                                          cells            mW         cells            mW
=================================  ============  ============  ============  ============
clock-tree buffers and inverters          3,545        73.573         3,950        36.108
clock-tree delay cells                       74         0.379            79         0.267
dummy loads                                 441         1.197             0         0.000
clock gates                                 131         0.237           281         0.541
registers (flops and latches)            15,258        62.488        15,258        41.061
combinational cells                      81,221         2.781        76,547         2.429
SRAM macros                                   9        10.081             9        10.080
total                                                 150.736                      90.486
=================================  ============  ============  ============  ============

By unit, with each clock-network cell counted in the unit whose register clock pins it reaches most:

============================  ===========  ===========  ================================================
Unit                          Release 1.1  Release 1.2  Release 1.2: clock, registers, logic, SRAM (mW)
                              mW           mW
============================  ===========  ===========  ================================================
``g_comm_if[0..3]``                75.260       54.321  22.044, 21.252, 1.163, 9.861
``u_sched``                        27.599        8.140  4.463, 3.080, 0.379, 0.219
``u_xbar``                         24.615       11.035  4.404, 6.292, 0.340, 0
``u_time_base``                    16.176       13.308  5.305, 7.841, 0.161, 0
both system links                   5.561        2.644  0.534, 2.036, 0.074, 0
``u_apb_regs``, top, resets         1.523        1.036  0.166, 0.559, 0.311, 0
total                             150.736       90.486  36.916, 41.061, 2.429, 10.080
============================  ===========  ===========  ================================================

The clock network fell from 75.4 mW to 36.9 mW and the registers from 62.5 mW to 41.1 mW. The macros and the logic
changed by less than 0.4 mW.
