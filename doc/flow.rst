Physical flow
=============

Cloudbank-NOC is placed flat in IHP SG13G2 with OpenROAD-flow-scripts (ORFS). The
stock flow does the work, and the project adds its own hooks for the outline, the
macro rows, the pins, the power grid, the scan flops, the read-register clocks and an
ECO on the routed block, and runs from the RTL to a GDS.

Running the flow
----------------

The top Makefile includes ``mk/flow.mk``, which provides a target for each stage.
Each one runs the stages before it when needed. ``make`` alone runs them all, writes
and checks the hand-off views (``make views``, see ``doc/integration.rst``), and then
runs the scan shift simulation and the scan-input check on the final netlist.

.. list-table::
   :header-rows: 1

   * - Target
     - Result in ``build/flow/``
     - Reports and logs
   * - ``make synth``
     - ``synth.v`` (mapped netlist)
     - ``reports/.../synth_stat.txt``, ``logs/.../1_*.log``
   * - ``make floorplan``
     - ``floorplan.odb`` (outline, macros, pin constraints, grid)
     - ``logs/.../2_*.log``
   * - ``make place``
     - ``placed.odb``, ``images/layout.png``, ``images/grid.png``,
       ``images/density.png`` and ``images/density.csv``
     - ``logs/.../3_*.log``, ``logs/.../3_place_timing.log``,
       ``logs/.../3_check_*.log``
   * - ``make cts``
     - ``cts.odb`` (clock trees, repaired)
     - ``logs/.../4_*.log``, ``logs/.../4_clock_report.log``
   * - ``make grt``
     - ``grt.odb`` (global routes, diodes)
     - ``logs/.../5_1_grt.log``, ``reports/.../congestion.rpt``
   * - ``make route``
     - ``routed.odb`` (detailed routes, fill cells)
     - ``logs/.../5_2_route.log``, ``reports/.../5_route_drc.rpt``
   * - ``make route-eco``
     - ``eco.odb`` (repaired against extracted parasitics, rerouted)
     - ``logs/.../5_4_eco_before.log``, ``5_4_eco1.log``, ``5_4_eco_mid.log``,
       ``5_4_eco2.log`` (where a second round ran), ``5_4_eco_after.log``,
       ``reports/.../5_eco_drc.rpt``
   * - ``make finish``
     - ``final.odb``, ``final.gds``, ``final.v``, ``images/routed.png``,
       ``images/clock.png``, ``images/congestion.png``
     - ``logs/.../6_*.log``, ``logs/.../6_clock_report.log``

The ORFS work area is ``build/flow`` itself, so the stage databases
(``1_synth.odb`` to ``6_final.odb``) stay in
``build/flow/results/ihp-sg13g2/cloudbank_noc/base``. The flow runs on
``FLOW_THREADS`` threads (10 unless given on the command line) and the ECO revision on
``ECO_THREADS`` (6). These are the counts that release 1.0 was built with. A run's record
names the counts it used, since results repeat exactly only at fixed counts.

A stage restarts only when the content of its inputs has changed. Before every run
the sources (``rtl/``, ``flow/``, ``constraints/``) are mirrored by content into
``build/flow/inputs``, and ORFS reads only that copy, so a file that was touched but
not changed restarts nothing. Each stage also keeps a checksum of the files that ORFS
does not track itself (the settings and the hooks) in ``build/flow/stamps``. When one
of them differs, that stage is cleaned and rerun, and the later stages follow.

.. list-table::
   :header-rows: 1

   * - Stage
     - Inputs by content
   * - synth
     - ``rtl/*.sv``, ``flow/config.mk``, ``flow/synth.mk``, ``constraints/cloudbank_noc.sdc``
   * - floorplan
     - ``flow/floorplan.mk`` and the hooks ``outline.tcl``, ``floorplan.tcl``,
       ``pins.tcl``, ``rows.tcl``, ``pdn.tcl``, ``tracks.tcl``, ``fastroute.tcl``,
       and the layer RC ``layer_rc.tcl``
   * - place
     - ``flow/place.mk``, ``flow/resize.tcl``, ``flow/place.tcl``,
       ``flow/scan_stitch.tcl``, ``flow/place_sram.tcl``, ``flow/sram_procs.tcl``
   * - cts
     - ``flow/cts.mk``, ``flow/post_cts.tcl``, ``flow/sram_procs.tcl``
   * - grt and route
     - ``flow/route.mk``, ``flow/pre_grt.tcl``, ``flow/post_grt.tcl``
   * - eco
     - ``flow/eco.tcl``, ``flow/eco_shift.tcl``, ``flow/eco_extract.tcl``, ``flow/extract.tcl``,
       ``flow/layer_rc.tcl`` and the content of ``routed.odb``
   * - finish
     - ``flow/finish.mk``

You can run the flow on other sources, for example a test netlist, with
``make place FLOW_RTL=dir FLOW_BUILD=build/flow/other``.

Stages
------

Synthesis
~~~~~~~~~

Yosys reads the RTL through its slang frontend. Synthesis keeps the module
hierarchy (``SYNTH_HIERARCHICAL = 1``) and OpenROAD flattens it when it links the
netlist, so every cell name starts with its instance path (for example
``g_comm_if[0].u_comm_if/u_tx_buffer/u_macro``). The floorplan finds the macros by
that path. ABC maps with its area script (``ABC_AREA = 1``), which on this kit gives
faster logic than the speed script, and the buffers that ABC inserts are removed
before floorplanning (``REMOVE_ABC_BUFFERS = 1``). The generic ABC pass inside
Yosys's ``synth`` is skipped (``SYNTH_ARGS = -noabc``), because it folds the time
base's Kogge-Stone adder into a carry chain that the mapping pass cannot undo (run
``p02``). The SRAM Liberty views are read as black boxes. The clock gates are the
``sg13g2_slgcp_1`` cells that the RTL instantiates through ``cbn_clock_gate``, and
the flow infers none of its own.

Floorplan
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Hook
     - ORFS variable
     - Work
   * - ``flow/outline.tcl``
     - ``PRE_FLOORPLAN_TCL``
     - sizes the core from the synthesized netlist and prints the figures
   * - ``flow/tracks.tcl``
     - ``MAKE_TRACKS``
     - routing tracks on the cells' grid
   * - ``flow/fastroute.tcl``
     - ``FASTROUTE_TCL``
     - routing layers Metal2 to TopMetal1 and their capacity adjustment
   * - ``flow/floorplan.tcl``
     - ``POST_FLOORPLAN_TCL``
     - places the nine SRAMs, their halos and the pin-gap blockages, then swaps in
       the scan flops
   * - ``flow/pins.tcl``
     - ``IO_CONSTRAINTS``
     - pin regions by edge and gap
   * - ``flow/rows.tcl``
     - ``TAPCELL_TCL``
     - cuts the rows under each macro and its halo
   * - ``flow/pdn.tcl``
     - ``PDN_TCL``
     - the power grid

The macro placer of ORFS finds all nine macros fixed and skips its own placement.
``scan_replace`` runs in the floorplan step because it fails on this kit once the
power grid exists. The scan data inputs and enables of the new flops stay open until
the chains are stitched in placement (see `Scan chains`_).

Placement
~~~~~~~~~

Placement uses two corners. The slow corner reads the cells at ``slow_1p08V_125C``
and the SRAMs at the same corner. The fast corner reads the cells at
``fast_1p32V_m40C`` with the SRAMs at ``fast_1p32V_m55C``, because the PDK has no SRAM
view at -40 C. SRAM hold figures at the fast corner therefore rest on that pairing
and are estimates.

Global placement is routability driven and not timing driven
(``GPL_TIMING_DRIVEN = 0``) at a target density of 0.60. Ports are buffered. Then
``flow/resize.tcl`` buffers the high-fanout nets with ``repair_design
-pre_placement``. The stock ``repair_design`` estimates a net again after every
buffer it adds, and it spent over 40 minutes on the nets with the largest fanout
(the synchronized resets reach up to 12,000 flops, run ``p01``). The stock
``repair_design`` then fixes the remaining slew, capacitance and fanout, and detailed
placement legalizes. ``flow/place.tcl`` runs ``global_connect`` afterwards, because
the buffers that repair adds have no supply connection until then. The stock metrics
reports are skipped (``SKIP_REPORT_METRICS = 1``) because they took minutes a stage,
and ``scripts/place_timing.tcl`` reports the placed timing instead.

After global placement, ``flow/place_sram.tcl`` moves every register that captures an
SRAM's read data next to the data pin that feeds it, just outside the macro's halo, so
that the read registers of one port spread along its data pins. The macro's clock to
output is 7 ns of the 8 ns ``clk_noc`` cycle at the slow corner, and the placer
otherwise pulls these registers about a millimetre towards the logic that reads them
(run ``c01``). Up to run ``f03`` each port's registers went to the middle of its data
pins, where they crowded Metal3 and Metal5 in global routing. ``flow/place.tcl``
repairs setup with ideal clocks after detailed placement, so that the tree starts
from a placement whose timing is known. It sources ``LAYER_PARASITICS_FILE`` again
first, because the stock detailed placement step sources the platform's
``setRC.tcl`` after loading the design. Up to run ``f03`` that repair therefore ran on
the platform's wire figures, and ``scripts/place_timing.tcl``, which reads the fitted
ones, found the placed design 0.8 to 1.0 ns worse than the repair had left it.

Also after global placement, ``flow/apb_place.tcl`` moves the APB slave and its reset synchronizer into a box of 320 x 140 um at
the APB pins on the west edge, above the first RX buffer (``CBN_APB_BOX``), keeping their relative places.
Without it the placer pulled the slave's registers up to 1.5 mm east towards the schedule registers that
take its requests, and the ``pclk`` port registers were clocked 0.78 ns later than release 1.1's at the
tree stage (run ``s01``). A fence of the same size made the global placer diverge (GPL-0305).

At the end, ``make place`` writes the pictures (``scripts/place_images.tcl``), the
timing report (``scripts/place_timing.tcl``: slack per clock at the slow corner, the
failing endpoints counted by start and end unit, hold at both corners, and the worst
path of each clock in full), and runs the two checks described under `Checks`_. It
fails when either check fails.

Clock trees
~~~~~~~~~~~

``make cts`` builds the three trees with the stock tree builder and then sizes them.
Every tree net stays within the Liberty fanout limit of 8 (``CTS_CLUSTER_SIZE = 8``,
leaf clusters at most 50 um across). The tree builder characterizes one buffer type,
so ``flow/clock_tree.tcl`` builds the tree with ``sg13g2_buf_16`` and spaces the trunk
buffers at the distance that makes a repeated clock wire fastest, sqrt(2 Rd Cin / (r c)).
With the buffer's drive (0.39 kohm) and input capacitance (16.2 fF) and the clock wire's
2.56 ohm/um and 0.204 fF/um at the slow corner that is 156 um, used as 150 um (release
1.1 used 100 um). Dummy loads are left out, since they switch every cycle and drive
nothing. The clock stays on Metal2 to Metal5 like the signals, because the fitted RC of
those layers differs by under 1% in resistance (``flow/layer_rc.tcl``), and TopMetal1
carries the power grid.

In release 1.1 every tree buffer was ``sg13g2_buf_16``, and the 3,282 of them took 43 mW
of internal power and 57 pF of input capacitance. ``flow/clock_sizing.tcl`` now gives
each tree buffer the smallest of ``sg13g2_buf_2``, ``_4``, ``_8`` and ``_16`` that keeps
its loads within bounds at the slow corner, from the leaves up, so that each buffer sees
the smaller buffers below it. The kit's buffers share one delay table over a load scaled
to their size, so a stage that drives pins rather than wire keeps its delay and
transition at a quarter of the size and a quarter of the load.

* A leaf, which drives only sinks, may reach 0.18 ns of transition at the register
  clock pins (``CBN_LEAF_SLEW``, for the 150 ps limit at the typical corner), and its
  delay may grow by 0.08 ns (``CBN_LEAF_DELAY``), which delays every register alike.
* Any other buffer may not make its loads' transition or arrival later
  (``CBN_STAGE_SLEW`` and ``CBN_STAGE_DELAY`` of 0), because a slower ramp also slows
  every stage below it and the tree is over 20 stages deep. In run ``q01`` the sized
  tree reached the ``clk_noc`` registers 0.034 ns later than the unsized one.
* ``replace_cell`` drops the estimated parasitics of the swapped buffer's two nets, so
  both are estimated again after every swap. Judged without that, a smaller buffer
  looks fast (``runs/q01.rst``).
* Every clock net still over 0.55 ns at the slow corner (``CBN_SPLIT_SLEW``) gets an
  ``sg13g2_buf_16`` halfway between its driver and its loads. These are long nets to
  few loads, such as the macro trees, whose clusters span up to 1.6 mm.

The stock repair after the tree is skipped, and ``flow/post_cts.tcl`` does it
instead:

#. It reads the constraints again with ``clock_tree_built`` set, so that the port
   budgets count from the mean clock arrival of the built tree, and sizes the tree
   as above.
#. It balances the clock-gated branches against the free registers. For each clock gate
   it finds the registers behind it, through the tree's buffers, and compares their mean
   clock arrival at the slow corner with the mean of the clock's registers that no gate
   reaches. A gate whose registers lead by more than 0.10 ns gets an
   ``sg13g2_dlygate4sd1_1`` (about 0.2 ns) or, for a lead under 0.25 ns, an
   ``sg13g2_buf_2`` on its own clock pin, in up to three passes, each measured again. The
   tree builder balances the 131 gates only coarsely, so in run ``f04`` they made most of
   the tree's spread (next paragraphs). A delay cell only makes a branch later, so the late
   branches stay as built.
#. It delays the clock of each group of SRAM read registers with
   ``sg13g2_dlygate4sd3_1`` cells (about 0.55 ns each at the slow corner) until every
   read register is clocked at least 50 ps after its macro and the read path keeps
   0.15 ns, as far as the registers' own outputs keep twice that margin. The tree
   builder clocks the macros up to 0.7 ns after their read registers. An
   ``sg13g2_buf_4`` after the last delay cell of each branch drives the registers'
   clock pins, because the delay cell's own output ramps too slowly for the 150 ps
   clock-pin slew limit. Registers that drive a port are left alone, because their
   clock must stay near the mean arrival for the port budgets.
#. It brings every register on a port path within 250 ps of its clock's mean
   arrival at the slow corner, since sign-off allows 500 ps and the tree builder does
   not balance that set of its own. A register more than 250 ps early gets delay cells
   on its own clock pin, as many as bring it nearest the mean. The set is the registers
   reached from a data input or reaching an output through gates, with the scan
   inputs and the reset ports left out because ``func`` holds them (321 ``clk_noc``,
   341 ``clk_host`` and 80 ``pclk`` registers, as sign-off counts them). In run
   ``f03``, before this step, two chain-end registers that drive ``scan_out`` were
   clocked 520 ps early.
#. It puts release 1.1's latency back at each clock's root. Chip integration closed
   its port timing on release 1.1's mean insertion at the port registers
   (``CBN_PORT_INSERTION``: ``clk_noc`` 4.455 ns, ``clk_host`` 3.280 ns, ``pclk``
   1.001 ns at the slow corner, measured by ``scripts/clock_report.tcl`` on release
   1.1's final base with the placement estimate). With sign-off's extraction those means
   are 3.516, 2.937 and 0.749 ns, and run ``q03`` came out 0.30 ns late on ``clk_noc``
   there while the estimate showed 0.04 ns (``runs/q03.rst``), so this step does not yet
   hold the window on extracted wires. Where the sized tree is faster, an ``sg13g2_buf_8`` and delay
   cells go on the root net, ahead of every branch, until the mean is within 0.03 ns.
   The delay is common to launch and capture, so the derate's pessimism does not grow.
#. It repairs setup and hold at both corners (``HOLD_SLACK_MARGIN = 0.05``) and
   legalizes.

``scripts/clock_report.tcl`` then measures, at one corner, the insertion delay and
skew of the registers of each clock and the lead of every read register over its
macro. It fails when a read register is clocked before its macro, when a clock's mean
insertion at its port registers is more than 0.1 ns from release 1.1's, and when any
pin of a clock net, clock-gate outputs included, ramps slower than 0.72 ns at the
slow corner, since the ECO revision may not touch the tree but holds it to 0.8 ns
with a 10% margin. It reports the
registers behind the delay cells of ``flow/post_cts.tcl`` apart from the rest of the
tree, because their lateness is designed. In run ``f03`` the ``clk_noc`` insertion
spread over 3.985 to 5.470 ns at the slow corner. Of that, the 192 delayed read
registers lay between 5.025 and 5.470 ns, and the rest of the tree spanned 3.985 to
4.622 ns (0.468 ns from the 1st to the 99th percentile), so about 0.85 ns of the
spread was designed read delay and 0.64 ns was the tree's own skew. In run ``f04`` (commit ``1966a65``) the 160
delayed read registers lay between 5.17 and 5.37 ns and the rest of the tree between 4.03 and 4.78 ns. Most of
that tree spread sits behind the 131 clock gates, which the tree builder balances against the free branches only
coarsely: the free registers spanned 4.31 to 4.66 ns and the gated ones 4.03 to 4.78 ns.

The gate balancing step was added after run ``f04`` and judged at the tree and at global routing in trial
``t06``, which ran ``make grt`` from ``f04``'s placed database with the gate balancing and the long-wire repeaters of
``flow/pre_grt.tcl`` (see Routing). It delayed 72 gates in its first pass, 36 in the second and 4 in the third (112
cells). ``scripts/clock_report.tcl`` at the tree, slow corner, placement parasitics:

.. list-table::
   :header-rows: 1

   * - Tree part (delay-cell registers left out)
     - Run ``f04``
     - Trial ``t06``
   * - ``clk_noc`` insertion, min to max
     - 4.034 to 4.781 ns
     - 4.311 to 4.781 ns
   * - ``clk_noc`` skew, 1st to 99th percentile
     - 0.622 ns
     - 0.292 ns
   * - ``clk_host`` insertion, min to max
     - 2.772 to 3.515 ns
     - 3.049 to 3.515 ns
   * - ``clk_host`` skew, 1st to 99th percentile
     - 0.636 ns
     - 0.298 ns

The designed read delay is unchanged (160 ``clk_noc`` registers at 5.17 to 5.37 ns). What remains of the tree's
own spread is the late gated branches (up to 4.78 ns against the free registers' 4.66 ns), which no delay cell
can bring forward. After global routing ``t06`` read a worst setup slack of -0.102 ns (total -0.158 ns) and a worst
hold slack of +0.016 ns over both corners, against -0.122 ns (total -0.203 ns) and +0.048 ns in ``f04``. Run
``f05`` (commit ``d58d6b8``) then built the same trees from an empty folder, with the figures of the table above
on its final database, and signed off with a ``clk_noc`` port skew of 0.205 ns (``runs/f05.rst``).

Parasitic estimates
~~~~~~~~~~~~~~~~~~~

Every stage from the floorplan on, and the placement and clock checks, estimate wire
parasitics from ``flow/layer_rc.tcl`` (``LAYER_PARASITICS_FILE``) instead of the
platform's ``setRC.tcl``. The file is generated: ``scripts/fit_layer_rc.tcl`` writes,
for every routed signal and clock net of a database, the extracted wire capacitance and
resistance and the routed length on each layer, and ``scripts/fit_layer_rc.py`` fits
one capacitance and one resistance per um to each layer, and one resistance to each
via layer, by least squares over all nets. The capacitance is written at each
corner's spread (1.12 slow, 0.88 fast), as sign-off scales its extraction. The
present file comes from the final database of run ``f02`` (commit ``bab8346``) and its typical extraction
(``build/views/cloudbank_noc_typ.spef``) over 105,172 nets, with a capacitance error of
9.1% and a resistance error of 0.2% (sum of absolute errors over the sum):

.. list-table::
   :header-rows: 1

   * - Layer
     - Fitted (fF/um, ohm/um)
     - Platform ``setRC.tcl``
   * - Metal2
     - 0.151, 0.438
     - 0.169, 2.535
   * - Metal3
     - 0.200, 0.442
     - 0.183, 1.543
   * - Metal4
     - 0.188, 0.437
     - 0.166, 0.631
   * - Metal5
     - 0.199, 0.439
     - 0.086, 0.684
   * - Via1 to Via4
     - 20 ohm
     - 2 ohm

Routed run ``f02`` (commit ``bab8346``) had no wire on Metal1 or TopMetal2, so the file gives them no
figure. To fit it again from another routed run::

    CBN_ODB=build/flow/final.odb CBN_SPEF=build/views/cloudbank_noc_typ.spef \
      CBN_LIBS="<typical Liberty of the cells and both SRAMs>" CBN_CSV=nets.csv \
      openroad -no_init -exit scripts/fit_layer_rc.tcl
    python3 scripts/fit_layer_rc.py nets.csv flow/layer_rc.tcl --source "run NAME"

``repair_design`` aims 20% inside the slew and capacitance limits (``SLEW_MARGIN``,
``CAP_MARGIN``), since single nets still miss their extracted capacitance by 9% on
average (run ``f02``, commit ``bab8346``).

Routing
~~~~~~~

``make grt`` puts an ``sg13g2_antennanp`` diode beside every SRAM input that a gate
drives and beside every gate that an SRAM output drives (``flow/pre_grt.tcl``),
because the macro abstracts carry no antenna areas. It then buffers every data input
whose net is not a single buffer, because the stock port buffering leaves out inputs
held by case analysis. ``scan_mode`` reached the six bypass gates of the three reset
synchronizers over 1.3 mm without a buffer in run ``f03`` (2.97 ns of slew). Each unit
that such a port reaches gets an ``sg13g2_buf_4`` beside its loads (at most eight), and
one ``sg13g2_buf_8`` at the port drives them, so that the repair after global routing
can buffer the long wires like any other net. Then it lifts the case analysis of the
flow's constraints (read back from the session with ``write_sdc``, so ``scan_mode``)
and runs ``repair_design`` with a longest wire of 1.5 mm (``CBN_MAX_WIRE_LENGTH``),
before setting the case analysis again. Run ``f04`` ended with two pins' nets over the
slew limit after extraction, both 3.8 mm long: the ``scan_mode`` port buffer's net to
the branch at ``u_apb_reset`` (2.24 ns) and the output buffer of ``scan_out[7]``, which
placement put beside its register at the far end of the block (1.84 ns). The
placement estimate put both under the limit, and ``repair_design`` leaves a net that
case analysis holds constant. On ``f04``'s tree database (trial ``t05``) the step found
85 wires over 1.5 mm and 123 slew misses with ``scan_mode`` free, and inserted 330
buffers in 220 nets (+0.2% area). It then lowers the layer
adjustments of Metal3 and Metal5 to 0.4 and 0.05 for global routing only (placement
keeps the values of ``flow/fastroute.tcl``), and runs the stock global routing with
its repair and antenna repair. ``flow/post_grt.tcl`` prints the worst setup and hold
slack over both corners and the total negative slack, so that a run can be judged
there before detailed routing. ``make route`` runs detailed routing with up to three rounds of
antenna repair and fills the rows with ``sg13g2_fill_1`` and ``sg13g2_fill_2`` only,
since the decap cells break Metal1 spacing on this kit.

ECO on the routed block
~~~~~~~~~~~~~~~~~~~~~~~

``make route-eco`` repairs the routed and filled database (``5_3_fillcell.odb``) against
extracted parasitics. The repair before routing works on estimated wires, and in run
``f02`` the extracted block missed setup by up to 1.49 ns and slew or capacitance at
1,634 pins where the estimate after global routing gave setup as met
(``runs/f02.rst``). The stage runs OpenROAD sessions of its own, in this order:

#. ``flow/eco_extract.tcl`` extracts the routed wires with the kit's pattern rules
   (``IHP_rcx_patterns.rules``), scales the capacitance by 1.12 for the slow corner
   and 0.88 for the fast one, the spread that sign-off applies to the same rules,
   writes one SPEF per corner and reports the worst endpoints and the miss counts.
#. ``flow/eco.tcl`` reads the constraints as after the tree, removes the fill cells,
   and reads those SPEF files over placement estimates, so that every net that the
   repair changes is estimated again. The fill cells go first because a later round's
   input has fill cells with connected supply pins, and removing them after the
   estimate stops ``repair_design`` (EST-0104, run ``f03``). Every net that the
   extraction finds over its slew limit then gets a stronger driver: a buffer or
   inverter becomes the largest cell of its kind, and any other driver gets an
   ``sg13g2_buf_8`` beside it. ``repair_design`` judges a net by its own estimate once it
   has changed it, and in run ``f03`` it counted 58 extracted slew misses as repaired in
   both rounds, so that step works from the extracted report. The parasitics are then estimated and read
   again, because cells replaced outside the repair commands stop ``repair_design`` otherwise (EST-0104, run
   ``f04``). It repairs slew and capacitance
   (``repair_design``, repeated up to four passes while its misses fall, since one pass
   leaves misses at the fanout buffers that it makes), setup with a margin of 0.05 ns
   and hold with ``HOLD_SLACK_MARGIN``, then slew and hold once more. It locks every
   cell that kept its master, legalizes the new and resized cells, destroys the wires of
   every net whose pins changed or whose cells are new, resized or moved, and routes
   those nets globally (incremental) and in detail, with up to
   ``MAX_REPAIR_ANTENNAS_ITER_DRT`` rounds of antenna repair. It fills the rows again and
   writes ``5_4_eco1.odb``.
#. ``flow/eco_extract.tcl`` extracts and reports ``5_4_eco1.odb`` in the same way (tag
   ``mid``) and ends with a verdict: ``misses`` where any setup or hold endpoint, slew
   or capacitance pin still fails, else ``clean``.
#. On ``misses``, a second round of ``flow/eco.tcl`` repairs ``5_4_eco1.odb`` against
   the ``mid`` extraction into ``5_route.odb``; on ``clean``, ``5_4_eco1.odb`` is
   copied to ``5_route.odb``. Finishing reads ``5_route.odb``. A second round serves
   because the repair estimates every net that it changes, and run ``f02`` (one round)
   ended with misses at nets that its own repair had made.
#. ``flow/eco_extract.tcl`` extracts and reports ``5_route.odb`` (tag ``after``), so
   that the logs show the figures before and after.
#. ``flow/eco_shift.tcl`` times ``5_route.odb`` in ``shift`` (``CBN_MODE=shift``,
   ``CBN_SCAN_FREE=0``) on the ``after`` extraction and repairs every hold endpoint under
   ``HOLD_SLACK_MARGIN`` with the same legalization and rerouting. Every other stage times
   ``func`` with ``scan_en`` free, so the paths that ``func`` takes out of the hold check
   and ``shift`` times are repaired nowhere else: the reset pins and the crossings between
   the clocks. In run ``q03`` one of them missed sign-off by 0.4 ps (``host_rst_n`` into a
   ``clk_noc`` synchronizer's reset). The result, written as ``5_4_shift.odb``, becomes
   ``5_route.odb``, whose SDC stays the ``func`` one. In run ``q05`` it found nothing under
   the margin; on a copy of ``q03``'s routed database it added two hold buffers and one
   antenna diode and left no shift hold endpoint under 0.05 ns.

The extraction runs in sessions of its own because, with it inside the repair
session, the detailed router of run ``f02`` stopped on wires that it read back as
non-orthogonal (DRT-1010) and then met 2 million shorts at its first iteration.

The second half of a round is shared with the ECO revision's repair rounds in
``flow/eco_route.tcl``. It legalizes the changed cells with the others locked, destroys
the wires of every touched net and routes them again, with incremental global routing,
detailed routing and the antenna rounds of the routing stage, then fills and connects.
A net counts as touched when one of its cells is new, resized or moved or when its pins
changed, compared by cell and pin name so that a pin swap is seen. If the router stops
with DRT-1010 or DRT-1231 on some nets, their wires are destroyed and routed again, up
to five times.

Note that ``repair_timing`` removes wires itself when the block is wholly routed. It then
takes its parasitics as from detailed routing, and the incremental global router destroys
the wire of each net that an edit marks, so in run ``f05`` none of the 66 touched nets had
a wire left for ``eco.tcl`` to destroy, and the detailed router routed them from their
guides (``runs/f05_eco_wires.rst``). The three cells whose pins the setup repair swapped
were not counted then, since their masters, places and pin counts stayed the same; their
six nets had lost their wires to ``repair_timing`` as well. Compared by name, the same
round counts 72 nets and writes the same database (run ``b05``, ``runs/b05.rst``).

The stage reruns when ``flow/eco.tcl``, ``flow/eco_shift.tcl``, ``flow/eco_route.tcl``,
``flow/eco_extract.tcl``, ``flow/extract.tcl`` (the extraction that ``make views`` shares),
``flow/layer_rc.tcl`` or the content of ``routed.odb`` changed, or when ``5_route.odb`` is missing. A session whose log does
not end with its closing line fails and leaves no stamp.

Finishing
~~~~~~~~~

``make finish`` writes ``build/flow/final.odb``, ``final.gds`` (merged with the SRAM
layouts by KLayout) and ``final.v``, measures the clock trees again on the routed
database and draws ``images/routed.png``, ``clock.png`` and ``congestion.png``. No
metal density fill is added. ORFS merges the GDS again on every call of its finishing, which would give
``final.gds`` a new date after sign-off has read it, so the stage runs ORFS's finishing only when the
content of ``5_route.odb`` changed since its last run or a finished file is missing.

ECO revision
~~~~~~~~~~~~

The ECO revision meets the tightened hold uncertainty (60 ps) and transition limit (0.8 ns) on the base's final
database, with the base's netlist logic, outline, pins, power grid, macros and clock tree unchanged. ``make eco``
builds the base to ``build/flow/final.odb`` and then runs ``make eco-revision`` from it into ``build/eco``. The
constraints are ``eco/cloudbank_noc_eco.sdc``, which reads the base's and sets the two limits.

The ECO runs in rounds, each in OpenROAD sessions of its own. A round extracts its database at each corner's
spread (``eco/extract.tcl``), times it in ``func`` and in ``shift`` (``eco/measure.tcl``), and ends the ECO when
both modes are clean, or after ``ECO_ROUNDS`` (3) rounds. A mode is clean when no limit is missed and every
margin below is kept. Otherwise ``eco/repair.tcl`` repairs it into the next round's database against the
extracted parasitics:

#. The fill cells are removed. The clock nets and the cells that only the clock reaches are held, and every size
   of the register and clock-gate cells is taken out of use.
#. Every data input that still drives logic directly gets a ``sg13g2_buf_16`` beside its port (none in run
   ``e03``, since the base buffers every input).
#. Drivers of nets over the transition limit less its margin are upsized one step at a time while the count
   falls.
#. A net that sizing leaves gets a ``sg13g2_buf_8`` beside its driver, or halfway to its loads where the driver
   is a buffer or an inverter. ``repair_design`` leaves such a net, because its own estimate of the wire is under
   the limit while the extraction is not.
#. ``repair_design`` buffers what is left, setup repair follows with a 0.02 ns margin, and hold repair with delay
   cells at ``ECO_HOLD_MARGIN``. The repair session loads the ``func`` constraints only, so a ``shift`` endpoint
   under the hold margin is measured but not repaired, and the rounds then end at ``ECO_ROUNDS``.
#. Cells that kept their master are locked during legalization, the wires of every touched net are destroyed, and
   incremental global routing, detailed routing, antenna repair, fill and ``global_connect`` follow, in the same
   ``flow/eco_route.tcl`` as the base's ECO stage.

Each session is run again only when its scripts, its constraints, its database or its settings changed. The last round goes
through the stock finishing report and stream-out into ``build/eco/final.odb``, ``final.v`` and ``final.gds``.
``make eco-checks`` compares the macros and every supply shape with the base's database and measures the hold
buffers' share of the standard-cell area, and ``make eco-views`` writes the revision's views. Run ``e03`` took
``f05``'s 461 nets over 0.8 ns to none in two rounds, with 772 cells added, resized or moved
(``runs/e03.rst``).

ECO revision margins
~~~~~~~~~~~~~~~~~~~~

The ECO revision is handed over as a view-for-view replacement of the base, so its figures must survive the
chip's own extraction and port loads. Every round is therefore judged against margins, not the bare limits.
The sessions read the constraints again after the extraction, so the port delays count from the same
reference pin that sign-off chooses. Read before it, ``at_mean_arrival`` picked another pin, and run ``e03``'s
repair saw the hold path from ``host0_haddr[11]`` at +0.055 ns where sign-off found +0.020 ns.

.. list-table::
   :header-rows: 1

   * - Margin
     - Value
     - Covers
   * - Transition, ``ECO_SLEW_MARGIN``
     - 10% of 0.8 ns, so every net and port stays under 0.72 ns
     - port load and extraction, derived below
   * - Hold, ``ECO_HOLD_MARGIN``
     - 0.03 ns at 60 ps uncertainty
     - the flow's extraction against sign-off's and small changes of the routes

The transition margin is the sum of two terms.

* Port load. The constraints give every output 10 fF. An output port is driven through its wire by an output
  buffer, whose transition grows about in proportion to its load. In run ``e03`` the worst port was
  ``gw_out_valid``, driven by a ``sg13g2_buf_2`` with 244 fF of wire and port load at 0.78 ns. The cell's slow
  Liberty table gives 3.1 ns/pF there, so another 10 fF at the port (twice the assumed load) adds 31 ps, or 4% of
  the limit.
* Extraction. The flow extracts each corner at the kit's pattern rules scaled by 1.12 (slow) and 0.88 (fast).
  Sign-off and the flow agreed on the worst transition of run ``e03`` (0.7999 ns at ``gw_out_valid`` in both). A
  chip extraction sees wiring over the block that the block's extraction does not, which adds capacitance to its
  upper signal layers. Allowing 5% more wire capacitance on a wire-dominated net adds about 5% to its transition.

4% and 5% round up to 10%, or 80 ps. On run ``e03``'s database 578 pins (178 nets) lie between 0.72 and
0.8 ns by the flow's extraction (``eco/measure.tcl`` with the margin). The budget of 4,281 changed cells
leaves room for them.

The hold margin stays at 0.03 ns. On run ``e03``'s database, with the constraints read after the extraction,
the flow gives +0.0227 ns on the worst hold path and sign-off +0.0199 ns, so 3 ps of the margin is
the difference of the two extractions.

Reset-count change
------------------

Release 1.1 carries a functional change of the host interfaces (interface specification, "The rise of
``NOC_UP``"), made as an ECO on both released databases rather than a new implementation. The frozen RTL stays in
``rtl/``, and ``eco/fix/reset_count.patch`` holds the change. ``make fix-src`` applies it, with the bench patch, to a
copy in ``build/fix/src`` and writes ``build/fix/design.json`` for that copy. ``make fix-synth`` synthesizes the copy
with the unchanged synthesis script into ``build/fix/flow/synth.v``, the netlist that sign-off's equivalence check
compares the fixed revisions with.

=====================  ====================================  ==============================================
Target                 Start database                        Result
=====================  ====================================  ==============================================
``make fix-base``      base final (``build/flow``)           ``build/fix_base/final.odb``, ``.v``, ``.gds``
``make fix-eco``       ECO revision final (``build/eco``)    ``build/fix_eco/final.odb``, ``.v``, ``.gds``
=====================  ====================================  ==============================================

Netlist change
~~~~~~~~~~~~~~

The change was derived from the patch by hand, because the two synthesized netlists cannot be compared gate for
gate. ABC maps each interface's AHB unit afresh, and the patched synthesis differs from the frozen one by 110 to
190 cells in each of the four units (87,722 cells against 87,335), almost all of them on paths the patch does not
touch. Copying the changed registers' fan-in cones from the new netlist would replace most of each unit's
command and read logic. The patch instead needs only what the frozen netlist already has:

* The reads. Every count bit has exactly two read gates, one for ``NBW`` and one for ``RING`` data, which reach
  only ``hrdata``. The D input of the ``noc_resets`` register already carries its next-state value, so each read
  gate's pin moves from the register's output to its D net. That is eight pins and no cell per interface.
* The refusal. The gate that drives ``apply_ring`` combines the command phase, the command bit and one net that is
  high when a ring command is refused on its port checks, ``NOC_UP`` or its count. The same net reaches the
  refusal's response registers (``hresp``, ``hreadyout``, ``error_counted`` and ``phase``). Inside the AHB unit,
  ``NOC_UP`` enters that net's logic at exactly one gate pin, where the refusal takes it as its own term. A
  ``sg13g2_nor2b_1`` there gives ``NOC_UP`` and not ``noc_down_seen`` in its place, which refuses in cycle R too.
  That is one cell per interface. Both of its inputs come from registers, so it stays off the port-check paths,
  which are the late ones into the refusal.

A first version put an OR gate with ``noc_down_seen`` on the refusal net itself. On the routed database of the
base (before its ECO stage) that added 0.44 to 0.61 ns on the path from the address register through the ring
pointers to ``hresp`` and ``hreadyout``, which left setup at -0.077 and -0.090 ns in interfaces 2 and 3 at the
slow corner, because the OR gate took the refusal net's long wire behind a ``sg13g2_nand3_1`` with a 0.77 ns
transition. That trial also showed that the resizer can split the refusal net's loads behind a buffer, so the stage
works from the net's source, before any buffer.

``eco/fix/apply.tcl`` finds these by query, not by name. The registers keep their names through the flow, so it
starts from ``noc_resets``, ``noc_down_seen`` and ``apply_ring`` of each interface and walks the netlist, looking
through buffers and delay cells. It stops with an error when a count bit has other than two read gates, when a
read gate reaches any register besides ``hrdata``, when other than one input of the ``apply_ring`` driver reads
all four count bits, when that net misses one of the response registers, or when ``NOC_UP`` enters its logic in the
AHB unit at other than one pin, or through a gate that reaches any other register. The same walk on the synthesized netlist of interface 0, with the edit applied there,
gave a netlist that a 14-cycle bounded check from reset in Yosys (``sat -seq 14`` on a miter) found equal to the
patched synthesis at every output, while the unedited netlist differs from it within that depth. That check was a
scratch run and is not part of the flow.

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

Each new gate goes next to the gate that it drives. The nearest run of abutting fill cells in one row that is wide
enough is removed, and the gate takes its left end, so no start cell moves. ``cbn_eco_legalize`` then runs the
detailed placer with every start cell locked, and the touched nets are routed again through
``flow/eco_route.tcl``, which also places fill cells in what is left of the removed runs. The stage writes a
database after the edit (``fix_1_edited.odb``), after legalization (``fix_1_placed.odb``) and after routing
(``fix_1.odb``), with the list of touched nets (``fix_1_nets.txt``).

Measurement and repair
~~~~~~~~~~~~~~~~~~~~~~

The base's own post-route ECO round is not run again, because its 0.05 ns margins would edit paths that run
``f05`` left between +0.037 and +0.05 ns and that the change never touches. Instead the start and each fixed round
are extracted and measured by ``eco/measure.tcl`` at the revision's limits. The start's figures are printed for the
record. On a fixed round, every path through a touched net must keep 0.03 ns of setup and hold slack at both
corners, and every touched net must stay 10% under the revision's transition limit, which are the ECO revision's
margins (see "ECO revision margins"). The base revision uses the same margins on the change's own nets, although
its start keeps only the bare limits elsewhere. ``eco/fix/base.sdc`` names the base's transition limit for the
measurement.

Only where a round misses does ``eco/fix/repair.tcl`` run. It holds every net and cell but the touched nets and the
new gates, and repairs with no pin swap and no buffer removal, so a start cell is never resized, swapped or
removed.

Cell goal
~~~~~~~~~

Each fixed configuration bounds the cells added, resized or moved. The change itself adds four gates and moves no
cell, and it touches eleven nets in each interface: four D nets and four output-side nets of the count registers,
the ``NOC_UP`` net that loses the gated pin, the new gate's output and the ``noc_down_seen`` net. Allowing one antenna diode or repair
buffer on each of these 44 nets gives a goal of 48 cells.

Floorplan
---------

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - Macro
     - Copies
     - Width x height (um)
     - Pins
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist`` (TX and RX buffers)
     - 8
     - 685.49 x 219.77
     - Metal2, bottom edge
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (schedule table)
     - 1
     - 784.48 x 191.34
     - Metal2, bottom edge

The nine macros cover 1,355,304 um2. Their supply pins (``VDD!``, ``VDDARRAY!``,
``VSS!``) are upright Metal4 stripes over the full height, and their obstructions
cover Metal1 to Metal3.

Outline
~~~~~~~

The core holds the synthesized cell area *C* and the macro area *M* at 52%
utilization, and is four times as wide as it is tall:

.. math::

   A = \frac{C + M}{0.52}, \qquad H = \sqrt{A / 4}, \qquad W = 4H

*H* is rounded up to whole rows (3.78 um) and *W* to whole sites (0.48 um). The die
adds a margin of 4.8 um in x and 7.56 um in y (two rows) on each side for the pins.
``outline.tcl`` takes *C* and *M* from the netlist as loaded after synthesis and
prints them with the result, so the outline follows the netlist.

For the planning estimate of 0.55 mm2 of cells, *A* = 3.663 mm2, which gives a core of
about 3,828 by 957 um.

Macro rows and pin gaps
~~~~~~~~~~~~~~~~~~~~~~~

The macros stand in two rows, flush with the long core edges, and their pin edges
face the channel between the rows. The north row is in its own orientation (R0,
pins on the south side), and the south row is mirrored (MX, pins on the north side).

The north row holds the TX buffers of interfaces 0 to 3, each at the west end of its
quarter of the core. The host port's pins use the gap east of the buffer, which is
*W*/4 - 685.49 um wide (about 272 um at *W* = 3,828).

The south row holds, from west to east, RX buffer 0, the gateway gap, RX buffer 1,
the schedule table, RX buffer 2, the bridge gap and RX buffer 3. RX buffers 0 and 3
are flush with the west and east core edges, and the three middle macros are 10 um
apart. Each of the two gaps is therefore

.. math::

   g = \frac{W - 4 \cdot 685.49 - 784.48 - 2 \cdot 10}{2} = \frac{W - 3546.44}{2}

which is about 141 um at *W* = 3,828. A gap must be at least 60 um wide, because 94
pins on Metal2 and Metal4 need about 45 um and the macro halos take 10 um on either
side. The minimum gap holds down to *W* = 3,666 um, that is a core of 3.36 mm2 or
0.39 mm2 of cells.

Every pin gap lies under a hard placement blockage from the core edge to the inner
edge of its row, so it carries routing only. Each macro has a 10 um halo, and the
rows are cut under the macro and its halo. The channel between the rows is
*H* - 2 x 219.77 um high (about 517 um) and holds all standard cells.

Pins
~~~~

Pins are placed by ``place_pins`` inside the regions that ``pins.tcl`` sets. It
finds the gaps from their blockages, so no coordinate is written by hand. Pins keep
5 um from the macros at each end of a gap.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, west to east or south to north
     - Layers
   * - North
     - ``host0_*`` to ``host3_*``, each in the gap east of its TX buffer;
       ``clk_host`` and ``host_rst_n`` at the east end of the host 1 gap
     - Metal2, Metal4
   * - South
     - ``gw_*``, ``clk_noc`` and ``noc_rst_n`` in the gateway gap; ``br_*`` in the
       bridge gap
     - Metal2, Metal4
   * - West
     - ``apb_*``, ``pclk`` and ``presetn`` in the lower half of the channel;
       ``tref_*`` in the upper half
     - Metal3, Metal5
   * - East
     - ``scan_*``, within the channel
     - Metal3, Metal5

Power grid
----------

``pdn.tcl`` builds the grid with pdngen. The block's supply pins are its TopMetal1
straps, and nothing is drawn on TopMetal2, which belongs to the chip grid.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Connects
   * - Metal1
     - rails along the cell rows, 0.44 um
     - cells, by stacked vias to TopMetal1
   * - Metal5
     - horizontal straps over every SRAM, 3.0 um wide at a 20 um pitch
     - the SRAMs' Metal4 supply stripes below, TopMetal1 above
   * - TopMetal1
     - vertical straps across the whole core, 2.2 um wide at a 75.6 um pitch
     - block supply pins

``global_connect`` joins ``VDD!`` and ``VDDARRAY!`` to ``VDD`` and ``VSS!`` to
``VSS``. Every Metal5 strap crosses all of a macro's supply stripes, so each of them
reaches the grid. The check after placement proves this with ``check_power_grid``.

Constraints
-----------

``constraints/cloudbank_noc.sdc`` holds both modes. The mode comes from
``CBN_MODE`` (``func`` or ``shift``, as a Tcl or an environment variable). The flow
sets no mode and so times ``func``, but with ``CBN_SCAN_FREE`` set it leaves
``scan_en`` free (``scan_mode`` stays at 0), so that the shift paths are timed at the
functional clocks and get their hold repair. Sign-off sets the mode for each of its
sessions and holds both scan controls. Every stage, check and view reads this one
file, the func exception for the scan inputs included. The file works before and after the clock
tree. The clocks are ideal until ``::clock_tree_built`` is set, and then propagated.
The port delays come from ``at_mean_arrival`` (``/opt/signoff/sdc.tcl``), which gives
``-clock`` before the tree and adds a reference pin at the mean register arrival
after it. After the tree, ``flow/post_cts.tcl`` sets ``::clock_tree_built`` and reads
the file again before timing repair.

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period func / shift (ns)
     - Setup uncertainty func / shift (ns)
   * - ``clk_noc``
     - ``clk_noc``
     - 8.0 / 40.0
     - 0.24 / 1.20
   * - ``clk_host``
     - ``clk_host``
     - 10.0 / 40.0
     - 0.30 / 1.20
   * - ``pclk``
     - ``pclk``
     - 20.0 / 40.0
     - 0.60 / 1.20

Hold uncertainty is 0.04 ns on every clock. Cells and nets are derated by 5%, early
and late. Every input is driven by ``sg13g2_buf_4``, every output drives 10 fF, and the
maximum transition is 1.2 ns.

Interfaces
~~~~~~~~~~

Input and output delays count from the mean clock arrival at the registers. Every
``-min`` delay is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``-max`` func (ns)
     - ``-max`` shift (ns)
   * - ``host*``
     - ``clk_host``
     - 3.5
     - 10.0
   * - ``gw_*``
     - ``clk_noc``
     - 3.6
     - 10.0
   * - ``br_*``
     - ``clk_noc``
     - 4.4
     - 10.0
   * - ``tref_*``
     - ``clk_noc``
     - 3.2
     - 10.0
   * - ``apb_*``
     - ``pclk``
     - 8.0
     - 10.0
   * - ``scan_in*``, ``scan_out*``
     - all three
     - 2.0
     - 10.0

Each scan port is timed against the clock of the flop at its end of the chain,
found by following its net through buffers (up to 64 levels, since hold repair puts
eight or more on a chain head's net), and against all three clocks before the chains
are stitched. In ``func`` they carry no data, since ``scan_en`` is held at 0.

Exceptions
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Exception
     - Mode
     - Reason
   * - ``set_case_analysis 0`` on ``scan_mode`` and ``scan_en``
     - func
     - The tester drives them only in test. The reset synchronizers, clock gates and
       scan flops then take their functional inputs.
   * - ``set_case_analysis 1`` on ``scan_mode`` and ``scan_en``
     - shift
     - The tester drives the resets directly, the clock gates pass the clock, and
       every scan flop takes its scan input, so the chains are the timed paths.
   * - ``set_max_delay 8.0 -ignore_clock_latency`` from ``noc_rst_n``,
       ``host_rst_n`` and ``presetn``, with ``set_false_path -hold``
     - func
     - The resets are asserted asynchronously and released through two-stage
       synchronizers, so only their arrival is bounded, by one ``clk_noc`` period, and
       they have no hold relation with a clock. In shift ``scan_mode`` takes the
       synchronizers out, and the reset pins are clocked inputs of the 40 ns test cycle
       with the shift budget of 10 ns and all their checks. In run f01 (from commit d5992a8 on) the bound also
       applied in shift and failed by 10.5 ns at the synchronizer bypass, which the flow
       (func only) never repairs.
   * - ``set_max_delay 8.0 -ignore_clock_latency`` with ``set_false_path -hold``, from
       each clock to the ``D`` pins of the other clocks' scan flops that a path from it
       reaches (four pairs, 3,797 pins in run f03, commit 1966a65)
     - shift
     - The sg13g2 scan flops check setup and hold at ``D`` whatever ``SCE`` is, and
       the kit's Liberty gives those checks no condition. With ``scan_en`` held at 1
       every scan flop loads ``SCD``, so ``D`` is not sampled. With the clocks in
       phase in shift, functional paths between domains whose trees differ by up to
       3.9 ns in insertion delay were timed as synchronous and missed hold by up to
       1.43 ns in run f01 (from commit d5992a8 on). Only the hold check of cross-domain paths into ``D`` is
       removed, and they keep the func bound of one ``clk_noc`` period, which sign-off
       requires of every crossing; chain links, lockup latches, SRAM pins and same-clock
       paths keep their checks. ``make scan-sim`` shifts a pattern through every chain
       of the final netlist with the resets released, so that the functional logic
       drives every ``D`` from the shifted state, and checks that each chain delivers
       the pattern unchanged. The pins are found by the timer before the exceptions are
       set. Listing all 15,235 scan flop ``D`` pins, most of which no other clock
       reaches, times the same paths but made a shift session of sign-off take 20
       minutes instead of 6.5 (run f03's layout, commit 1966a65).
   * - ``set_max_delay 8.0 -ignore_clock_latency`` between ``clk_noc`` and
       ``clk_host`` and between ``clk_noc`` and ``pclk``, both ways, each with
       ``set_false_path -hold``
     - func
     - The clocks are asynchronous. Every crossing ends in a two-stage synchronizer
       or carries data that a handshake or a Gray pointer holds stable until it is
       sampled, so each path is bounded by one ``clk_noc`` period and has no hold
       relation.

There are no clock groups and no other false paths but the one below, in the scan
port section of the same file:

.. list-table::
   :header-rows: 1

   * - Exception
     - Mode
     - Reason
   * - ``set_false_path -setup`` from ``scan_in*``
     - func
     - Each ``scan_in`` reaches, through buffers, only the ``SCD`` of its chain's first
       flop, which ``scan_en`` at 0 leaves unselected. Timed at the 8 ns cycle, the
       hold delay that a late-clocked chain head needs at the fast corner missed setup
       at the slow one (run f01 from commit d5992a8 on, -2.27 ns at ``scan_in[1]``). The hold check stays, and
       shift times the same path at its 40 ns cycle. ``make scan-func`` is the
       testbench check (``doc/verification.rst``).

In ``shift`` the tester drives the three clocks in phase, so the paths between them
that the chains use (chains that change domain through a lockup latch) are timed as
synchronous, with no exception. ``clk_host`` and ``pclk`` have no path between them,
so they carry no exception.

Scan chains
-----------

Every flop is a scan flop (``sg13g2_sdfrbpq_1``) from the floorplan on.
``flow/scan_stitch.tcl`` (``POST_GLOBAL_PLACE_SKIP_IO_TCL``) links them into eight
chains, from ``scan_in[i]`` to ``scan_out[i]``, right after global placement without
pins. The pins are placed after that, so ``place_pins`` puts each scan pin on the east
edge next to its chain's end. ``scan_out`` is tied low in the RTL, and the hook
removes the tie cell and drives the port from the last flop. Every ``SCE`` goes to
``scan_en``, which then reaches every flop and clock gate. The resize step of
placement buffers it like the other high-fanout nets.

Each flop's clock domain is found by tracing its clock pin back through clock gates,
buffers and inverters to a clock port. A domain is a port and an edge, and an odd
number of inverters makes it a falling-edge domain. The flops are sorted by domain,
with a clock's falling-edge flops ahead of its rising-edge ones, and the sorted list
is cut into eight chains whose lengths differ by at most one. A chain therefore
changes domain only where the list does, at most once per domain boundary.

Within a chain each domain's share is a band of that domain's flops, taken from south
to north. The first band runs west from the pins, any middle band loops in the west,
and the last band returns east, so that domain changes lie in the west and both chain
ends lie near the east edge. A band is walked in narrow columns that alternate in y.
When the last flop of a band is the first stage of a synchronizer (``meta`` in
``cbn_sync`` or ``cbn_reset_sync``), the closest earlier flop is moved to the end, so
such a stage never drives ``scan_out`` or a lockup latch.

Lockup latches
~~~~~~~~~~~~~~

Where a chain passes from one clock to another on the same edge, an
``sg13g2_dllrq_1`` is inserted after the launching flop, placed on top of it and
legalized with the rest. Its ``GATE_N`` is on the launching flop's own clock pin, so
it is transparent while that clock is low and holds the launched bit over the capture
edge. It adds no shift cycle. Its ``RESET_B`` is tied high by its own
``sg13g2_tiehi``. A change of edge needs no latch, since the capture then comes half a
period after the launch. The current netlist has no falling-edge flop.

Chain file
~~~~~~~~~~

The hook writes ``scan_chains.txt`` into the flow's reports folder
(``build/flow/reports/ihp-sg13g2/cloudbank_noc/base``) and prints each chain's
length, domains, lockup latches and estimated wire length. The file has one line per
chain element, in shift order, after two comment lines:

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - 1
     - chain (0 to 7)
   * - 2
     - position, from 0 at ``scan_in``
   * - 3
     - ``flop`` or ``lockup``
   * - 4, 5
     - clock port and edge (``rise`` or ``fall``); for a latch, those of the launching flop
   * - 6
     - instance name as in the database

On a copy of the current floorplan database, after global placement without pins
(a trial, not a flow run), the hook took 1.9 s and gave:

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Domains, in order
     - Lockup latches
   * - 0
     - 1,858
     - ``clk_host``
     - 0
   * - 1
     - 1,858
     - ``clk_host`` 1,368, ``clk_noc`` 490
     - 1
   * - 2 to 4
     - 1,858 each
     - ``clk_noc``
     - 0
   * - 5, 6
     - 1,857 each
     - ``clk_noc``
     - 0
   * - 7
     - 1,857
     - ``clk_noc`` 1,722, ``pclk`` 135
     - 1

The links add up to about 283 mm from flop to flop (19 um on average), before the
wires to the pins.

Shift simulation
~~~~~~~~~~~~~~~~

``make scan-sim`` flushes the chains of a gate netlist in Verilator. It takes
``build/flow/final.v`` and the chain file by default. Set ``SCAN_NETLIST`` and
``SCAN_CHAINS`` to check another netlist, for example one written by
``write_verilog`` from a stitched database. ``tests/scan/run_scan_sim.sh`` first
reads the chain file and works out each chain's latency from the clock edges, then
checks that the netlist's scan flops and the file's flops are the same set. The cells
are modelled from the Liberty view by Yosys's ``read_liberty``, the clock gate by
``tests/scan/sg13g2_slgcp_1.v`` (``read_liberty`` leaves it out), and the SRAMs by
the PDK's models. The kit's own cell models are not used, because in Icarus their
flops lose bits behind a zero-delay clock tree.

The bench ``tests/scan/cbn_scan_tb.sv`` holds ``scan_mode`` and ``scan_en`` at 1,
pulses the three resets, and runs the three clocks in phase at 40 ns. At every
falling edge it samples ``scan_out`` and drives the next bit of a pseudo-random
pattern into each ``scan_in``. The shift runs for the longest latency plus 512
cycles, and each bit must come out of its chain exactly the chain's latency later.
For a chain of rising-edge flops the latency is the number of flops, and lockup
latches add nothing. The run fails with the chain, the latency the output really
shows, or the first wrong cycle when no latency fits. It also fails when a tool, the
netlist or the chain file is missing, or when the chain file has a line it cannot
read.

On the trial database above, compiling took about 2 minutes on 4 threads and the
shift well under a second, and all eight chains passed. ``make scan-cut``
(``tests/cases/scan_cut_link.sh``) writes a copy of the netlist to
``build/scan_cut/`` with the ``SCD`` of the middle flop of chain 3 opened, and passes
only when the simulation fails on that chain. It did, with ``FAIL chain 3: 255 of 512
bits wrong from cycle 1858, no delay reproduces the pattern``. A chain file with one
flop moved from chain 2 to chain 3 failed with ``FAIL chain 2: bits come out after
1858 cycles, the chain file gives 1857``. A trial with 20 ``pclk`` flops moved to the
falling edge by inverters passed, with chain 7 at 1,856 cycles for 1,857 flops.

Checks
------

``make place`` ends with two checks on ``build/flow/placed.odb``. Each prints its
progress and its findings and fails with an error when any finding remains.

``scripts/check_placed.tcl`` runs once for each mode. It reads the constraints, and
fails on any warning or error that they raise (a name that matches nothing). It
fails on every endpoint that ``check_setup`` reports unconstrained, on unclocked
registers and on combinational loops. It holds ``scan_en`` and ``scan_mode`` by
mode, as sign-off does, even where the flow leaves them free (``CBN_SCAN_FREE``). It
fails on every scan flop whose ``SCD`` is open or undriven, and on every ``SCE`` that
does not come from ``scan_en`` through buffers. The run in ``func`` then checks the
layout. It fails on a macro that is not fixed, lies
outside the core, is off the manufacturing grid or overlaps another, on any
``check_placement`` violation, on a supply pin that is not on a supply net, and on
any ``check_power_grid`` finding for ``VDD`` or ``VSS``.

``scripts/check_floorplan.tcl`` holds the design and the settings to the floorplan and
scan targets. It fails when the utilization at the floorplan (the synthesized area
from ``synth_stat.txt`` over the core area) is more than one point from 52%, when the
core is not four times as wide as tall (within 2%), when a macro is out of its row or
order, when a macro's signal pins do not face the channel, when neighbours are less
than 10 um apart, when a halo is missing or under 10 um or a row enters it, when a pin
gap is not under a blockage, is under 60 um wide or holds a cell, when a pin is on
the wrong edge, outside its gap, in the wrong order along the north edge or on the
wrong layer, when any flop is not a scan flop, and when the routing layers are not
Metal2 to TopMetal1, a wire or pin is on TopMetal2, or a supply pin is not on
TopMetal1.

Both checks were seen to fail on bad input:

- ``check_placed.tcl`` failed on a placement of a test netlist before ``place.tcl``
  existed, with 7,714 supply pins of repair buffers on no net (``FAIL supply pin
  .../fanout7023/VDD is not on a POWER net``). It failed again on a scratch copy of
  the ``p02`` database in which ``VDDARRAY!`` of RX buffer 1 was disconnected by
  ``[$inst findITerm VDDARRAY!] disconnect``: ``FAIL supply pin
  g_comm_if\[1\].u_comm_if/u_rx_buffer/u_macro/VDDARRAY! is not on a POWER net``.
  On a stitched test database with the ``SCD`` of one flop disconnected and the
  ``SCE`` of another moved to a tie cell, it failed in ``shift`` with ``FAIL shift:
  scan flop g_comm_if\[3\].u_comm_if/u_ahb/address_q\[7\]$_DFF_PN0_: SCD is open
  or undriven`` and ``... SCE comes from bad_tie, not scan_en``.
- ``check_floorplan.tcl`` failed on a test netlist that was floorplanned at 48%
  (``CBN_UTILIZATION=0.48`` on the command line): ``FAIL setting CBN_UTILIZATION is
  0.48, expected 0.52`` and ``FAIL utilization at the floorplan 48.0%, target 52%``.

Results
-------

``runs/runs.csv`` lists every placement run, and ``runs/p01.rst`` to
``runs/p03.rst`` record what each one decided. The figures below are from run
``p03`` (commit ``5297e39``, ``PORTS = 8``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Planning estimate
     - Run ``p03``
   * - Synthesized cell area (um2)
     - 550,000
     - 1,395,798 (88,614 cells, 14,810 flops)
   * - Core (um)
     - 3,828 x 957
     - 4,611.84 x 1,152.90
   * - Die (um)
     -
     - 4,621.44 x 1,168.02
   * - Utilization at the floorplan
     - 52%
     - 51.7%
   * - Host pin gaps (um)
     - 272
     - 467.47
   * - Gateway and bridge pin gaps (um)
     - 141
     - 532.70
   * - Channel height (um)
     - 517
     - 713.36
   * - Placed instances, design area (um2)
     -
     - 96,463, 2,914,138

Placed timing at the slow corner, with placement parasitics, ideal clocks and no
setup repair, is far from the target of 5% of each period:

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup WNS (ns)
     - Failing endpoints
     - Worst path, by unit
   * - ``clk_noc``
     - -2.752
     - 570
     - ``u_rx`` to ``u_noc_ports`` in ``g_comm_if[0]``
   * - ``clk_host``
     - -0.591
     - 68
     - ``u_ahb`` through ``u_host_ports`` to ``u_ahb`` in ``g_comm_if[2]``
   * - ``pclk``
     - +10.757
     - 0
     - APB input to ``u_apb_regs``

Hold before the tree misses by 0.696 ns at the slow corner, all at SRAM data and
address inputs. A trial of ORFS's ``place_repair_timing`` step on the same database
(``runs/p03.rst``) brought ``clk_noc`` to -0.681 ns, ``clk_host`` to -0.035 ns and
hold to +0.006 ns. What it left on ``clk_noc`` is the TX buffer read, whose read
register is placed too far from the SRAM's pins. The placer's congestion estimate
left 0.82% of the routing tiles overflowed.
``signoff run --early`` on the ``p02`` database passed ``sdc``, ``constrained`` and
``exceptions`` (SIGNOFF PARTIAL).

What was not run
----------------

The figures at the fast corner pair the cells at -40 C with the SRAMs at -55 C and
are estimates for the SRAM paths. The run records in ``runs/`` say, for each run,
which stages and checks ran and which did not.
