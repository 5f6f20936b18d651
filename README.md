# Cloudbank-NOC

Cloudbank-NOC is the time-triggered network-on-chip switch of a four-core automotive controller, in IHP SG13G2.
It moves 32-bit words between four AHB-Lite communication interfaces (one per core, on `clk_host`, 100 MHz), the
Ethernet gateway and the memory-subsystem bridge through a 6x6 registered crossbar on `clk_noc` (125 MHz). Every
transfer happens in a slot that a checked, swappable schedule gives to one source and one destination at an instant
of a 64-bit global time, a guardian on each crossbar output blocks words outside their slot, and the first word of
every slot reaches its destination exactly 6 cycles after the slot instant. The APB register block runs on `pclk`
(50 MHz). Nine SRAM macros hold the message buffers and the schedule table. The block is implemented flat, as one
level `cloudbank_noc`, with OpenROAD-flow-scripts.

![Routed block, run f03](runs/f03_routed.png)

The design is **not signed off**. The RTL is frozen at commit `0faf2a6`. Run `f03`, made by `make` from an empty
build folder (its second ECO round run by hand after a script fix, see the open items), took it through scan
stitching, clock trees, routing and a two-round post-route ECO to a GDS and the hand-off views, with the flow's
parasitic estimates fitted to the extraction that sign-off uses. Its stages ran from commits `f3127e9` to `3cb51de`
and its sign-off from `d8b03b7` (`runs/f03.rst`). The whole sign-off run (both modes, every check group, recorded in
`runs/signoff.csv`) passed 28 checks, slack among them (setup +0.009 ns, hold
+0.042 ns), with DRC, LVS, equivalence, RTL match, gate simulation, crossings, power and IR drop. It ended SIGNOFF
FAIL on `clocks` (a port skew 20 ps over and one clock pin 49 ps over, new in this run and listed in
`signoff/pending` only after it) and OPEN on `electrical` (58 slew misses, listed). Runs `f02` and `f03` are
recorded in `runs/`. The ECO revision is not started.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at placement, all clocks | slow corner, 3% uncertainty, 5% derate, ideal clocks | +0.027 ns after the flow's repair (the placement check reads -0.825 ns for `clk_noc` and -1.007 ns for `clk_host`, see open items) | run f03 |
| Setup and hold at global routing | all clocks, both corners, fitted estimate | setup -0.144 ns (-0.593 ns in all), hold +0.050 ns, no overflow at the first attempt | run f03 |
| Setup and hold, extracted, through the ECO | both corners, the flow's extraction at sign-off's spread | setup -0.097 ns at 7 endpoints before, -0.026 ns at 2 after the first round, +0.009 ns after the second; hold -0.001, +0.047, +0.051 ns | run f03, `flow/eco_extract.tcl` |
| Clock trees | fanout 8 at most, read registers clocked no earlier than their SRAM | insertion 3.99 to 5.47 ns (`clk_noc`), 2.86 to 4.33 ns (`clk_host`), 0.95 to 1.00 ns (`pclk`); every read register 119 ps or more after its SRAM | run f03, `scripts/clock_report.tcl` |
| Routing | no router or antenna violation | 0 router and 0 antenna violations after routing and after each ECO round; 10.80 m of wire | run f03 |
| Crossbar throughput | at least 5,625 words per 1,000 cycles | 5,625 | bench `workload`, sign-off bench check on `a9f0e7b` |
| Slot instant to first word | at most 6 cycles | 6 on all 36 source and destination pairs | bench `workload`, sign-off bench check on `a9f0e7b` |
| Mutants | 26 of 30, 14 of 20 in control logic | 28 of 30, 18 of 20 | sign-off mutants check, run f03 |
| Coverage | 90% of lines and branches | 97.2% of lines, 93.6% of branches (the coverage check passes in run f03 on the same RTL and bench) | sign-off coverage check, run f01 |
| Sign-off timing, func | setup and hold at every corner, 5% OCV | met: setup +0.009 ns at the slow corner (time register to the dispatcher), hold +0.042 ns at the fast corner | run f03, sign-off slack (`runs/f03_paths.txt`) |
| Sign-off timing, shift | setup, hold and recovery at 40 ns | met: setup +1.427 ns, hold +0.042 ns | run f03, sign-off slack |
| Slew and capacitance | Liberty and 1.2 ns | 58 pins over slew at the slow corner (14 at the fast), none over capacitance; the worst 2.97 ns on the unbuffered `scan_mode` port net | run f03, sign-off electrical |
| Clock-pin slew and port skew | at most 150 ps at typical | missed: `clk_noc` port skew 0.520 ns against 0.5 at the slow corner (2 of 321 port registers), one clock pin at 199 ps at typical | run f03, sign-off clocks |
| Constraints | sdc, constrained, exceptions | all three pass (17 exceptions, 15,536 excepted endpoints, every bound 8 ns) | run f03, sign-off |
| Layout checks | DRC, LVS, routing, antennas | DRC 0 with the main deck (extra rules left out, as at a release); LVS 11 of 11; routing 6 of 6; antenna check passes | run f03, sign-off |
| Static IR drop | 3% per rail | sign-off ir check passes (workload activity, fed over the 61 TopMetal1 strap pins of each rail); the flow's own analysis gave 0.56% on VDD and 0.66% on VSS | run f03 |
| Starting utilization | 52% | 51.7% | run f03 |
| Outline | 4:1 rectangle, pin gaps at least 60 um | core 4,611.84 x 1,152.90 um, gaps 467.47 um (north) and 532.70 um (south) | run f02 (same floorplan in f03) |
| Size | about 31,000 instances, 8 to 24 message ports | 87,358 synthesized cells at 8 ports, see below | run f03 |
| Scan | eight chains, lockups between domains | 8 chains of 1,904 or 1,905 flops, 2 lockup latches | run f03 |
| Scan shift | every chain shifts at its length | 8 of 8 chains pass on the final netlist (`make scan-sim`) | run f03 |
| Scan inputs in func | `scan_in` ignored with `scan_en` at 0 | each `scan_in` reaches only its chain's first `SCD`; two netlist copies with and without random `scan_in` end equal (`make scan-func`), and the control with a loaded `scan_in` is caught | run f03 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, pin order | written by `make views`; 762 port bits agree in the netlist, LEF, pin order and three Liberty models | run f03, `tests/views/check_views.py` |
| Hold buffers (ECO revision) | under 8% of cell area | not yet run | |

The size is over the plan's estimate of 31,000 instances. The first generic synthesis gave 112,803 cells at 16
message ports and 71,260 at 8, so `PORTS` is 8, the value nearest 31,000 within the accepted range
(`runs/size.rst`). The frozen netlist has 87,358 cells and 1,395,392 um2 of standard cells, which with the nine
macros (1.355 mm2) sets the core at 4,611.84 x 1,152.90 um for 52% utilization and a 4:1 shape (die
4,621.44 x 1,168.02 um). Most of the cells are per-port state in the four interfaces, the schedule engine's slot
queues and check, and the five-stage time broadcast.

## RTL freeze

The RTL is frozen at commit `0faf2a6` (the design plan, section "RTL freeze", gives the figures). After freeze an
RTL change needs a reason from a report, a review or a failing test, named in its commit.

## Building and testing

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2
kit in `$PDK_ROOT`, Yosys with its slang frontend, Verilator, Icarus Verilog, Python 3, rsync and Debian's `rumur`
(installed by `.ci/run`). Only a run of `signoff` that ends in SIGNOFF PASS signs the block off.

| Command | What it does |
|---|---|
| `make ci` | the test command of the continuous integration: sign-off's lock, design, bench and mutants checks, beside the flow through global placement, legalized, with the placement and floorplan checks, `signoff --early` on it, the four-state reset check and the cases of the views and scan-input checks, of the layer RC fit and of the ECO revision's checks |
| `make` | the whole flow to `build/flow/final.gds` with the ECO stage, the hand-off views in `build/views`, then the scan shift simulation and the scan-input check of the final netlist |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `finish` | the flow up to that stage, each with its checks and reports (`doc/flow.rst`) |
| `make views` | the hand-off views (GDS, LEF, Liberty and SPEF per corner, netlist, SDC of both modes, pin order) and their port check (`doc/integration.rst`) |
| `make scan-sim` | the scan shift simulation through all eight chains of the final netlist; `make scan-cut` shows it failing on a cut chain |
| `make scan-func` | the check that `scan_in` is ignored in func (structure, then two netlist copies that must end equal); `make scan-func-control` shows the bench catching a loaded `scan_in` |
| `make bench` | the testbench on the RTL, as sign-off runs it (`tb/run_bench.sh` runs it on its own) |
| `make model` | the Murphi models of the NBW state port and the event ring (outside CI) |
| `make xprop` | the four-state reset check in Icarus |
| `make eco-revision` | the ECO revision (hold uncertainty 60 ps, transition 0.8 ns) from the base's final database to `build/eco/final.odb`, `final.v` and `final.gds`, in rounds measured by extraction (`runs/e01.rst`); `make eco-checks` then checks its hold buffer area and that its macros and power grid equal the start's |
| `make views-cases`, `scan-inputs-cases`, `layer-rc-cases`, `eco-checks-cases` | the views check, the scan-input check, the layer RC fit and the ECO revision's checks on small good and broken inputs |
| `make early` | `signoff run --early` on the placed database |
| `make signoff` | the whole sign-off run |

`scripts/fit_layer_rc.tcl` and `scripts/fit_layer_rc.py` fit the flow's layer RC to a routed database
(`doc/flow.rst`), and `scripts/worst_paths.py` writes the worst paths of a sign-off run (`runs/f03_paths.txt`).
`FLOW_THREADS` sets the flow's thread count (8 unless given). Make `build/` a link to a folder under `/var/cache` if
you want results to survive the work tree.

## Documents

The specification is in `doc/`: `plan.rst` (the design, its floorplan and clocking, with the main sizes derived),
`interface.rst` (every port and register, complete enough to verify from), `integration.rst`, `design_review.rst`,
`verification.rst`, `model.rst` and `flow.rst`. Run records are in `runs/`, with the run table `runs/runs.csv`.

## Open items

Closed in this revision: the flow's parasitic estimates now come from a layer RC fitted to the sign-off extraction
(`flow/layer_rc.tcl`, written by `scripts/fit_layer_rc.py`), and the ECO stage repairs in up to two rounds with an
extraction between them. In run f03 sign-off's slack check passes in both modes at every corner, against -0.827 ns
at 42 endpoints in run f02, so its pending row is removed. The func exception for the scan inputs is in the main constraint file, which
every stage and sign-off read. Open:

- Sign-off of run `f03` misses electrical: 58 pins over the slew limit at the slow corner, in
  `signoff/pending`. The worst sit on the `scan_mode` port net, which the flow leaves unbuffered because the input is
  held by case analysis, and on TX SRAM data and enable pins behind `sg13g2_buf_1` fanout buffers. The ECO's
  `repair_design` counts them repaired by its own estimate while the extraction still finds them. Next: a buffer tree
  on `scan_mode` placed before global routing, and an ECO step that sizes or buffers the drivers of the pins that the
  extraction lists.
- Sign-off clocks misses in run `f03`: `clk_noc` port skew 0.520 ns against 0.5 (interface 3's NBW bank register
  clocked 0.52 ns before the mean of the port registers) and one clock pin at 199 ps against 150 ps at typical, both
  new with the tree that the fitted estimates gave. Next: repair those registers' and that leaf's clocks after the
  tree in `flow/post_cts.tcl`.
- Run f03's ECO stopped in its second round on a fault of `flow/eco.tcl` (fill cells removed after the parasitic
  estimate, EST-0104). The fix (`3cb51de`) changes nothing for the first round, whose input had no connected fill
  cells, but that was not shown by a rerun: the second round and the last extraction were run by hand with the
  stage's own commands. A clean `make` at this commit runs both rounds with the fixed script; that was not done.
- The placement check (`scripts/place_timing.tcl`) read run f03's placed database 0.8 to 1.0 ns worse than the
  flow's own repair did, where both agreed in run f02; the cause was not found.
- The kit's extra DRC rules are left out of sign-off, as at a release. In run f02 four of their six batches found no
  violation; the front-end and latch-up batches had not ended after more than four hours.
- Global routing needs more room on Metal3 and Metal5 because each group of SRAM read registers is placed on one
  spot; spreading them along their macro's data pins is the planned fix.
- The shift timing sessions of sign-off took about 20 minutes each in run f03, against under 2 for func. OpenSTA sorts
  every pin of an exception that starts at a clock whenever it names a path on that clock's tree, and sign-off reads
  the clock paths at each of the 15,254 register clock pins several times. The shift exceptions now name only the
  3,797 scan flop D inputs that a path from another clock reaches, instead of all 15,235. On run f03's layout a shift
  session of sign-off now takes 6.5 minutes instead of 20, with the same slack at every endpoint and corner. The rest
  of the difference to func comes from the 2,908 clk_host to clk_noc crossings, which are still listed.
- Four mutants survive by design of the test length or because they change nothing at the ports
  (`doc/verification.rst`); the bars are met.
- Known weaknesses are listed in `doc/verification.rst`: the NoC engines read the host's CFG fields without a
  synchronizer (listed as a static crossing), the NBW counters share one synchronizer through a multiplexer, and the
  peer-up flags feed logic through one register.
- The hold and transition ECO revision is not started.
