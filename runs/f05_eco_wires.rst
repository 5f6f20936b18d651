f05 ECO: wires of the repaired nets
===================================

The ECO stage of run ``f05`` (``flow/eco.tcl``, session ``5_4_eco1`` on ``5_3_fillcell.odb`` with the
extraction tagged ``before``) resized 11 cells, swapped pins on 3 and added hold buffers, and then found no wire
to destroy on any of the nets that it had touched:

.. code-block:: text

   eco: 106991 cells locked during legalization, 66 nets to route again, 0 wires destroyed

The ECO revision's ``eco/repair.tcl`` follows the same pattern and finds a wire on every touched net that existed
before (``1449 nets to route again, 1026 wires destroyed`` in its first round, the other 423 nets being new). This
record finds where the wires of the base revision's nets went and whether the routed result holds. Nothing in
``flow/eco.tcl`` was changed.

Replay of the ECO round
-----------------------

``scripts/eco_wire_probe.tcl`` reads ``flow/eco.tcl``, splits it into its top-level commands and runs them one by
one up to ``global_route -end_incremental``. After each command that can edit the design it counts the nets that
had a wire at load and still have one, names the nets that lost theirs, and prints ``design_is_routed``. It runs
in ORFS's environment through ORFS's own ``run`` target, as ``eco_session`` in ``mk/flow.mk`` does, against a
scratch work folder outside ``build/``, so that nothing is written into the ``f05`` build. No target of the project's make files
runs it. You prepare the scratch folder from the build and start the replay like this:

.. code-block:: sh

   S=$(mktemp -d)
   R=results/ihp-sg13g2/cloudbank_noc/base
   mkdir -p $S/$R/eco
   rsync -a build/flow/inputs/ $S/inputs/
   cp build/flow/$R/5_3_fillcell.odb build/flow/$R/5_1_grt.sdc $S/$R/
   cp build/flow/$R/eco/before_slow.spef build/flow/$R/eco/before_fast.spef $S/$R/eco/
   make -j1 -C $FLOW_HOME DESIGN_CONFIG=$S/inputs/flow/config.mk FLOW_INPUTS=$S/inputs WORK_HOME=$S \
     NUM_CORES=4 run RUN_SCRIPT=$PWD/scripts/eco_wire_probe.tcl RUN_LOG_NAME_STEM=probe_base \
     CBN_ECO_IN=5_3_fillcell.odb CBN_ECO_SPEF=before CBN_ECO_OUT=5_4_eco1.odb \
     CBN_PROBE_NETS=$S/probe_base_nets.txt

The replay ran on 4 threads, while ``f05`` ran this stage on 10, so the repair could have chosen other cells.
The replay nevertheless printed the same repair tables, slacks and counts as ``f05``'s log, down to the line
above, and every net that it names is found in ``f05``'s output. Each replay took about 4 minutes.

===========================================================  ================  =========  ====================
Command of ``flow/eco.tcl``                                  Nets with a wire  Lost here  ``design_is_routed``
===========================================================  ================  =========  ====================
``load_design`` (106,314 nets)                               106,180                      1
``read_sdc``, ``remove_fillers``, estimate, ``read_spef``    106,180           0          1
``global_route -start_incremental``                          106,180           0          1
``cbn_strengthen_drivers`` (no edit)                         106,180           0          1
estimate, ``read_spef``, ``cbn_repair_design``               106,180           0          1
``repair_timing -setup``                                     106,147           33         0
``repair_timing -hold``                                      106,125           22         0
``cbn_repair_design``, second hold repair                    106,125           0          0
``detailed_placement``, ``check_placement``                  106,125           0          0
touched nets, wire destruction                               106,125           0          0
===========================================================  ================  =========  ====================

Because ``design_is_routed`` holds at load, the 134 nets without a wire there have fewer than two terminals. The replay's own lines at the two repairs and
at the end were these:

.. code-block:: text

   [INFO RSZ-0051] Resized 11 instances: 11 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 3 instances.
   probe: repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose: 106147 nets with a wire, 33 lost theirs here, 0 removed, routed 0
   [INFO RSZ-0032] Inserted 3 hold buffers.
   probe: repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose: 106125 nets with a wire, 22 lost theirs here, 0 removed, routed 0
   eco: 106991 cells locked during legalization, 66 nets to route again, 0 wires destroyed
   probe: 66 nets touched, 46 of them lost a wire that they had at load
   probe:   27 at repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
   probe:   19 at repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

The other 20 touched nets are new, and each is driven by a new hold buffer (``hold22130`` to ``hold22152``).
``RSZ-0032`` reports 3, which is what the ``f05`` record repeats. Nine nets lost their wires without being in the
script's touched set. Six of them are the input nets of the three cells whose pins were swapped (``_2976_``,
``_2854_`` and ``_4529_`` of the dispatcher), because a swap changes no master, place or pin count. The other three
(``tref_value[26]``, ``tref_value[28]`` and ``u_time_base/stage_two[89]``) carried hold buffers that the repair
inserted and took back. Their buffers' nets (``net22124``, ``net22140`` and ``net22138``) appear in the router's
dirty-net listing of the replay without pin swaps (section Mechanism) and are absent from the output.

Mechanism
---------

The wires are removed by OpenROAD's own timing repair. In this OpenROAD (26Q2) the ``repair_timing`` command
begins with this test, which you can read with ``info body repair_timing``:

.. code-block:: tcl

   if { [design_is_routed] } {
     est::set_parasitics_src "detailed_routing"
   }

At the setup repair of ``f05`` the block is wholly routed, because ``cbn_strengthen_drivers`` made no edit, so the
parasitics source becomes detailed routing. With that source each incremental parasitics update goes through the
incremental global router, which destroys the wire of every net that an edit has marked dirty (a resize,
a pin swap, an inserted buffer or a trial that was taken back), as ``GlobalRouter::updateDirtyNets`` does in the
OpenROAD source. It routes again in global routing only the nets whose
pins moved to other global-routing cells and keeps the guides of the rest. The source stays set after the setup
repair, so the hold repair removes wires in the same way, although the block is no longer routed by then. The
script's own destruction then finds nothing left, and ``detailed_route`` routes every net without a wire from its
guides. In the replay without pin swaps, run with ``CBN_PROBE_DEBUG_GRT=1``, the router printed
``[DEBUG GRT-incr] Dirty nets:`` 12 times in the setup repair and 28 times in the hold repair, and at no other
command.

Three variants of the replay single out the cause:

==========================================================  ===================  =======================
Variant (probe setting)                                     Lost in the repairs  Destroyed by the script
==========================================================  ===================  =======================
As ``flow/eco.tcl`` (none)                                  33 + 22              0 of 66 touched
Load as ``eco/load.tcl`` (``CBN_PROBE_LOAD=read_db``)       33 + 22              0 of 66 touched
No pin swaps (``CBN_PROBE_SKIP_PIN_SWAP=1``)                28 + 22              0 of 67 touched
One unrelated wire removed first (``CBN_PROBE_UNROUTE=1``)  0 + 0                51 of 81 touched
==========================================================  ===================  =======================

Loading the database with ``read_db`` and without ``5_1_grt.sdc`` gives the same probe lines, and leaving out the
pin swaps only changes which cells are resized. When the wire of one two-pin net (``net8``) is destroyed before
the setup repair, ``design_is_routed`` is false, the repair keeps the placement source and no repair step removes
a wire. The script then destroys the touched nets' wires itself:

.. code-block:: text

   probe: wire of net8 destroyed, routed 0
   eco: 106992 cells locked during legalization, 81 nets to route again, 51 wires destroyed

The repair chose differently on placement parasitics (7 buffers inserted, 10 cells resized and 23 hold buffers).
This is also why ``eco/repair.tcl`` finds its wires. It inserts buffers with ``insert_buffer`` before its timing
repair (282 in its first round), so the block is not wholly routed when ``repair_timing`` tests it. That
explanation is inferred from the command's test and the variant above, because ``eco/repair.tcl`` was not
replayed.

The routed result
-----------------

``scripts/eco_wire_check.tcl`` compares ``5_3_fillcell.odb`` with ``5_4_eco1.odb``, which is also ``5_route.odb``
and the final database (the three files have the same checksum, and ``5_4_eco_mid.log`` ends ``eco_extract: mid:
clean``, so one round ran). For each net that the probe lists, and for each net that the output adds, it decides
whether the wire was kept or routed again and whether every pin lies on the wire with wire and pins in one
connected piece. It then compares the shapes of every wire in both databases and checks the other nets whose wires
changed in the same way. It needs no ORFS environment:

.. code-block:: sh

   F=build/flow/results/ihp-sg13g2/cloudbank_noc/base
   CBN_CHECK_BEFORE=$F/5_3_fillcell.odb CBN_CHECK_AFTER=$F/5_4_eco1.odb CBN_CHECK_NETS=$S/probe_base_nets.txt \
     openroad -no_init -no_splash -threads 1 -exit scripts/eco_wire_check.tcl

============================================  =====  ====================  =======================
Nets in ``5_4_eco1.odb``                      Count  Wire                  Pins on it, one piece
============================================  =====  ====================  =======================
Lost a wire, in the touched set               46     routed again          46
Lost a wire, not in the touched set           9      routed again          9
New, at hold buffers                          20     routed                20
Other nets whose wires changed                329    routed again          329
Two or more terminals and no wire             0
============================================  =====  ====================  =======================

The check counts 21 cells added, the 20 hold buffers and the antenna diode of ``GRT-0015``. Of the 106,180 wires
found in both databases, 384 changed. The 329 changes outside the probe's list are taken to be the router's repairs of the
1,038 violations of its first iteration, among them some gated clock nets (``count_clock`` and ``nbw_clock`` of the NoC ports).
Every resized cell's pins lie on wires that the router laid again, and no checked net is open.

To see that the check finds an open, ``CBN_CHECK_STALE=1`` checks the input's wires against the output's pins,
which is what an ECO that kept its wires would leave. It fails with ``62 listed nets open or without a wire``. Each
of the six swapped-pin nets is open at exactly the pin that it lost, for example
``u_sched/u_dispatch/_0001_ ... open off the wire: u_sched/u_dispatch/_2976_/B``.

The sign-off run of ``f05`` (``build/signoff/full/report.json``, on the database with the same checksum) agrees:
routing found ``0 of 106332 signal nets open``, 0 shorts and 0 violations, LVS found 0 opens and 0 shorts, and DRC
found 0 violations. The ECO's result is sound.

Hazard and what was not checked
-------------------------------

The touched-net rule of ``flow/eco.tcl`` compares each cell's master and place and each net's pin count, and a pin
swap changes none of them. In ``f05`` that did no harm, because the timing repair removed those wires itself. The
probe finds the swapped cells at the end (same master and nets, other pins) and reports their nets. With one
unrelated wire removed first, the repair swapped the same pins on placement parasitics, and the script left every
swapped net with its old wire:

.. code-block:: text

   probe: 6 nets on swapped pins, 0 of them touched, 0 still with a wire          (as flow/eco.tcl)
   probe: 6 nets on swapped pins, 0 of them touched, 6 still with a wire          (CBN_PROBE_UNROUTE=1)

The stale check shows that each such wire misses the pin that its net now has and still ends on the pin that the
partner net took over. The case arises whenever the block
is not wholly routed at the setup repair, for example after ``cbn_strengthen_drivers`` inserts a buffer, as it did
in the second round of ``f04``. Comparing each net's set of pins (cell and pin name) instead of its count, or
passing ``-skip_pin_swap`` as ``eco/repair.tcl`` does, would close it. ``flow/eco.tcl`` was left as it is. That
variant was not routed, so it is not known whether the detailed router would have mended such a wire, and
whether ``f04``'s second round swapped any pins cannot be told from the ``f05`` build.

The replays stopped before ``global_route -end_incremental``, so their global and detailed routing did not run.
The check joins a via to a wire or pin by the via's centre and takes pin shapes from the cells' routing layers. It
is a connectivity check and not a rule check, which the sign-off covers.
