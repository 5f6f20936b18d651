f03: flow estimates fitted to the extraction, and a two-round ECO
=================================================================

Run ``f03`` is a clean ``make`` from an empty ``build/`` on 12 threads (``FLOW_THREADS=12``), after the constraint
correction that followed ``f02``. It decides whether estimates that match the sign-off extraction close what ``f02``
left open (func setup at the slow corner, slew and capacitance). Its changes against ``f02``:

* ``flow/layer_rc.tcl``, a layer RC fitted by ``scripts/fit_layer_rc.py`` to the typical extraction of ``f02``'s
  final database, in place of the platform's ``setRC.tcl`` (``LAYER_PARASITICS_FILE``). The platform gave Metal5
  0.086 fF/um against the extraction's 0.199, every metal 0.6 to 2.5 ohm/um against 0.44, and the vias 2 ohm
  against 20. The capacitance is written at each corner's spread, as sign-off scales its extraction;
* ``repair_design`` 20% inside the slew and capacitance limits (``SLEW_MARGIN``, ``CAP_MARGIN``);
* the func setup false path from ``scan_in`` moved into the main constraint file, so that every stage reads it;
* the ECO stage in up to two rounds, with an extraction between them.

Synthesis to the clock trees ran from commit ``f3127e9``, global and detailed routing from ``9a7e124`` (which
mends the clock report's reading of the layer RC, after the first attempt stopped there, and changes only the ECO
files besides), the first ECO round and its extraction from ``756e528``, and the second round onwards from
``3cb51de``, which changes ``flow/eco.tcl`` (below).

Synthesis to global routing
---------------------------

Synthesis gave the same netlist as ``f02`` (87,358 cells, 2,750,696 um2 with the macros, 51.7% utilization). The
first ``make route`` stopped after the clock trees, in the clock report: it loads one corner, and the fitted file
names both (``STA-0107 slow is not the name of a scene``). The report now takes its own corner's lines, and the
rerun went on from the saved tree.

With the fitted estimates the repairs worked on heavier wires than in ``f02``. Placement repair ended at +0.027 ns
(32 endpoints from -0.609 ns). The clock trees took 3 minutes; ``post_cts.tcl`` put 62 delay cells and 62 buffers on
the read-register clocks, the repair ended at -0.245 ns on 2 endpoints and met hold with 1,325 hold buffers:

.. code-block:: text

   clock_report: clk_noc   11611 sinks, insertion min 3.985 mean 4.324 max 5.470 ns, skew 1.484 ns (1% to 99%: 1.110 ns)
   clock_report: clk_host   3491 sinks, insertion min 2.863 mean 3.281 max 4.332 ns, skew 1.470 ns (1% to 99%: 1.209 ns)
   clock_report: pclk        135 sinks, insertion min 0.952 mean 0.981 max 0.997 ns, skew 0.046 ns (1% to 99%: 0.045 ns)

Global routing (16 minutes) ended with no overflow at the first attempt. Its repair inserted 167 buffers and 91 hold
buffers, and antenna repair 336 jumpers and 201 diodes:

.. code-block:: text

   Metal2          360117        208721           57.96%             0 /  0 /  0
   Metal3          761002        444998           58.48%             0 /  0 /  0
   Total          3572800       1476362           41.32%             0 /  0 /  0
   worst slack max -0.144
   worst slack min 0.050
   tns max -0.593

The placement check (``scripts/place_timing.tcl``) read the placed database at -0.825 ns (``clk_noc``) and
-1.007 ns (``clk_host``) where the flow's own repair ended at +0.027 ns; in ``f02`` both read the same figure. The
cause was not found in this run.

Detailed routing
----------------

Detailed routing took 56 minutes on 12 threads (46,188 violations at the first iteration, 0 at the eighth) and one
round of antenna repair (40 nets), with 10.80 m of wire.

ECO after routing
-----------------

Extracted at sign-off's spread, the routed block was close to the estimate this time:

.. code-block:: text

   eco_extract: before: 7 setup and 1 hold endpoints fail, 188 slew and 4 capacitance misses
   u_sched/u_dispatch/src_cmd[96]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_2)   10.586   10.683   -0.097 (VIOLATED)
   scan_out[2] (output)                    3.119    3.118   -0.001 (VIOLATED)
   worst slack max -0.097
   tns max -0.459

The first round's ``repair_design`` resized 114 cells and inserted 129 buffers (192 to 56 misses by its own count)
and then stopped gaining. Setup repair inserted 2 buffers and resized 4 cells, and hold repair 16 hold buffers; 621
nets were routed again, with two antenna rounds. Its extraction (``mid``):

.. code-block:: text

   eco_extract: mid: 2 setup and 0 hold endpoints fail, 58 slew and 0 capacitance misses
   u_sched/u_dispatch/src_cmd[96]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_2)   10.594   10.620   -0.026 (VIOLATED)
   worst slack max -0.026
   worst slack min 0.047

The second round then stopped at its first ``repair_design`` with ``EST-0104 inconsistent parasitics state``. The
first round had connected the supply pins of the fill cells that it placed, and ``eco.tcl`` removed the fill cells
after the parasitic estimate, so the estimator started the repair with changed nets. ``3cb51de`` removes them before
the estimate. The first round's input had fill cells with unconnected supply pins, so the order changes nothing
there; the first round was not run again to show that. The second round and the last extraction were run by hand
with the commands of the stage's recipe, and the stage's stamp was written from the committed files, so that
``make`` went on to finishing; a ``make`` at ``3cb51de`` or later runs the whole stage again.

The slew misses that ``repair_design`` leaves are of three kinds (``report_check_types`` on the extracted block):

* ``scan_mode``: the port drives 42 loads and the antenna diodes on 1.3 mm of wire with no buffer, up to 2.97 ns at
  the reset synchronizers' bypass gates. The flow buffers no input that is under case analysis, and ``scan_mode``
  is held at 0 in the flow;
* TX SRAM write data and read enables (``A_DIN``, ``B_REN``), whose Liberty limit is 0.595 ns at the slow corner,
  driven by ``sg13g2_buf_1`` fanout buffers at up to 2.29 ns;
* a few register outputs routed far from their loads (``tx_read`` of interface 2's AHB phase, up to 2.53 ns).

The second round (45 minutes) took setup and hold to met. Its ``repair_design`` resized 10 cells and inserted 15
buffers, by its own estimate, and left the 58 misses that the extraction counts; setup repair inserted 2 buffers and
resized 3 cells, hold repair 1 hold buffer, and 58 nets were routed again with two antenna rounds (5, then 1 net):

.. code-block:: text

   eco_extract: after: 0 setup and 0 hold endpoints fail, 58 slew and 0 capacitance misses
   worst slack max 0.009
   worst slack min 0.051
   tns max 0.000

==================================  ==============  ==============  ==============  ==============
Figure (extracted, both corners)    f02 after ECO   f03 before ECO  f03 mid         f03 after ECO
==================================  ==============  ==============  ==============  ==============
Worst setup slack                   -0.827 ns       -0.097 ns       -0.026 ns       +0.009 ns
Total negative setup slack          -8.715 ns       -0.459 ns       -0.029 ns       0
Failing setup endpoints             42              7               2               0
Worst hold slack                    +0.030 ns       -0.001 ns       +0.047 ns       +0.051 ns
Slew and capacitance misses         206 and 76      188 and 4       58 and 0        58 and 0
==================================  ==============  ==============  ==============  ==============

The fitted estimates removed most of what ``f02``'s ECO had to repair: before its ECO, ``f03`` missed setup by
0.097 ns at 7 endpoints where ``f02`` missed by 1.493 ns at 210.

Finishing, views and scan
-------------------------

Finishing took about 5 minutes. The flow's static IR analysis gave 6.73 mV (0.56%) on VDD and 7.96 mV (0.66%) on
VSS. ``clock_report`` on the final database passed, every read register 119 ps or more after its SRAM.

.. image:: f03_routed.png

``make views`` wrote the three timing models and SPEF files, the LEF abstract, both modes' SDC and the pin order,
and its check passed. ``make scan-sim`` and ``make scan-func`` passed on the final netlist:

.. code-block:: text

   check_views: PASS 762 port bits agree in the netlist, LEF, pin order and 3 Liberty models; SPEF, both modes' constraints and the GDS are present
   scan sim: 15235 scan flops, every one in the chain file
   scan sim: PASS 8 chains
   scan inputs: PASS 8 scan inputs
   scan func: PASS 8 chains
   scan func: control caught: loading scan_in in func changes the shifted state

The last line is ``make scan-func-control``, which loads ``scan_in`` in the random copy and must be caught.

Sign-off
--------

The first whole run (``-j 12``, started at the end of finishing) was ended by the out-of-memory killer after 19
minutes, with ``f02``'s run and a scan simulation compile beside it. The second, alone on the machine
(``signoff run signoff/cloudbank_noc.toml -j 12 --record``, 31 minutes, from ``d8b03b7`` with the slack row taken
out of ``signoff/pending``), recorded ``runs/signoff.csv``:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 818 s
   PASS  lvs          11 of 11 items passed, 1111 s
   PASS  drc          3 of 3 items passed, 1137 s
   OPEN  electrical   13 of 19 items passed, 1400 s
   PASS  slack        42 of 42 items passed, 1402 s
   FAIL  clocks       19 of 22 items passed, 1677 s
   PASS  sdc          24 of 24 items passed, 1678 s
   PASS  routing      6 of 6 items passed, 1852 s
   SIGNOFF FAIL cloudbank_noc (not signed off): 28 passed; failed: clocks; open: electrical; not applicable: frozen, rebuilt, levels, record

Every other check passed (lock, design, size, bench, structure, placement, antenna, crossings, coverage, equiv,
grid, gatesim, macros, power, mutants, ir, parasitics, corners, exceptions, constrained, goals, faults). ``drc`` ran
the main deck only (``extra_rules = false``). Slack is met in both modes at every corner: func setup +0.009 ns at the
slow corner and hold +0.042 ns at the fast one, shift setup +1.427 ns (``runs/f03_paths.txt``). The two misses:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 58 pins over; worst ANTENNA_27/A 2.97 ns (at most 1.2)
   fail port_skew/func/slow_1p08V_125C/clk_noc: 0.52046 ns (at most 0.5), g_comm_if[3].u_comm_if/u_noc_ports/g_port[1].nbw_bank[1]$_DFFE_PN0P_/CLK at 2.653, mean 3.174; 2 of 321 port registers over
   fail slew/func/typ_1p20V_25C: 199.29 ps (at most 150), u_sched/g_queue[4].u_queue/data[0][60]$_DFFE_PP_/CLK; 1 of 15237 pins over

``electrical`` stood on its pending row. The ``clocks`` misses are new in this run, since the fitted estimates gave
a different tree, and had no row when the run was recorded, so the run ends FAIL; the row was added after it. The
slew misses are the three kinds listed under the ECO. ``clocks`` was not run again.
