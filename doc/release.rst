Cloudbank-NOC release 1.0
=========================

Release 1.0 of ``cloudbank_noc`` is commit ``6edac7b``. The repository holds the sources, constraints, flow and
checks; the layout and its views are not committed, and ``make signoff`` at that commit rebuilds them. Run ``r01``
(``runs/r01.rst``) is that build: one ``make signoff`` from a fresh clone into an empty build folder, followed by
``signoff run --release`` on both sign-off configurations. Both revisions ended signed off: SIGNOFF PASS on each
configuration, in ``make signoff`` and with the release bars, and each revision's own checks passing.

Commits after ``6edac7b`` change only documents (this note, the README, ``doc/index.rst`` and
``doc/integration.rst``) and the run records in ``runs/``; no input of the flow, the ECO revision, the views or
sign-off.

Contents
--------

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
----------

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
``e03``, which ``r01`` reproduced; the README's targets table gives them all.

Open
----

The same items as the README's open items:

* The kit's extra DRC rules are not part of sign-off, which allows that for a block over 10,000 cells. In run
  ``f02`` four of their six batches found no violation; the front-end and latch-up batches had not ended after more
  than four hours.
* The ECO revision's margins are thin: worst slew 0.7999 ns against 0.8 ns (``gw_out_valid``), hold +0.020 ns at
  60 ps. ``r01`` reproduced them exactly; a build at another thread count routes differently and may need the third
  repair round that ``make eco`` allows.
* The up-flag register after each peer-up synchronizer resolves within its path slack (0.52 ns at the worst, from
  run ``f03``'s views) rather than through a further stage; no failure rate was computed, since the kit's Liberty
  gives no metastability constant.
* Run ``e03``'s recorded sign-off judged the ECO size against 4,291 cells, 4% of run ``f03``'s placed cells, which
  stood in ``signoff/cloudbank_noc_eco.toml`` then; the goal is now 4,281, 4% of ``f05``'s placed cells, and
  ``r01``'s release run judged the same 772 cells against it.
* Four mutants survive (``doc/verification.rst``); the mutant bars are met.
* ``make eco-views`` writes the base views again each time, because it depends on the phony ``views`` target.
* ``eco/repair.tcl`` repeats the routing half of ``flow/eco.tcl`` and ``eco/measure.tcl`` the report loop of
  ``flow/eco_extract.tcl``; merging them changes an input of the base's ECO stage.
* The base's ECO round reports "66 nets to route again, 0 wires destroyed" after resizing 11 cells and adding 3 hold
  buffers: none of the touched nets had a wire left when the script came to destroy it. Where the wires went was
  not found (a ``replace_cell`` under incremental global routing kept them in a scratch session on the same
  database). Sign-off's routing, DRC and LVS checks pass on the result.
