# Cloudbank-NOC

Cloudbank-NOC is the time-triggered network-on-chip switch of a four-core automotive controller, in IHP SG13G2.
It moves 32-bit words between four AHB-Lite communication interfaces (one per core, on `clk_host`, 100 MHz), the
Ethernet gateway and the memory-subsystem bridge through a 6x6 registered crossbar on `clk_noc` (125 MHz). Every
transfer happens in a slot that a checked, swappable schedule gives to one source and one destination at an instant
of a 64-bit global time, a guardian on each crossbar output blocks words outside their slot, and the first word of
every slot reaches its destination exactly 6 cycles after the slot instant. The APB register block runs on `pclk`
(50 MHz). Nine SRAM macros hold the message buffers and the schedule table. The block is implemented flat, as one
level `cloudbank_noc`, with OpenROAD-flow-scripts.

![Routed block, run f04](runs/f04_routed.png)

The design is **not signed off**. Run `f04`, a `make` from an empty build folder at commit `1966a65` that stopped in
the ECO on a script fault and went on from the routed database after the fix (`48ac248`), took the RTL through scan
stitching, clock trees, routing and a two-round post-route ECO to a GDS, the hand-off views, the scan shift
simulation and the scan-input check. Its whole sign-off run (both modes, every check group but the kit's extra DRC
rules, recorded in `runs/signoff.csv`) passed 28 checks, slack among them (setup +0.051 ns, hold +0.023 ns), with
DRC, LVS, equivalence, gate simulation, crossings, power and IR drop. It ended SIGNOFF FAIL on `clocks`, whose
measured items all passed but whose stale pending row from run `f03` was still listed, and OPEN on `electrical`
(8 slew misses on the `scan_mode` tree and one scan output, listed in `signoff/pending`). The ECO revision
(hold uncertainty 60 ps, transition 0.8 ns) has scripts, constraints and its own sign-off configuration, and one
trial on run `f03` (`runs/e01.rst`); it has not been built from `f04` or signed off. The kit's extra DRC rules were
not run in any sign-off.

## Targets and results

The base revision's figures come from run `f04` (flow from commit `1966a65`, its ECO stage from `48ac248`, sign-off
from `48ac248`, `runs/f04.rst`). The ECO revision has only been tried, on run `f03`'s final database (trial `e01`,
`runs/e01.rst`); it is not built from `f04` yet.

| Target | Specification | Base revision, run f04 | ECO revision, trial e01 on f03 |
|---|---|---|---|
| Setup at placement | slow corner, 3% uncertainty, 5% derate, ideal clocks | -0.041 ns (`clk_noc`), -0.012 ns (`clk_host`) in `scripts/place_timing.tcl`, 3 endpoints | |
| Setup and hold at global routing | both corners, fitted estimate | setup -0.122 ns (-0.203 ns in all), hold +0.048 ns, no overflow after 7 extra iterations | |
| Setup and hold, extracted, through the ECO | both corners, the flow's extraction at sign-off's spread | setup -0.197 ns at 9 endpoints before, +0.051 ns after each round; hold -0.027, +0.028, +0.026 ns; slew misses 109, 4, 8 | |
| Sign-off timing, func | setup and hold at every corner, 5% OCV | met: setup +0.051 ns at the slow corner (dispatcher time copy to a slot command register), hold +0.023 ns at the fast corner (`br_in_data[31]`) | setup +0.084 ns, hold +0.021 ns at 60 ps (sign-off slack) |
| Sign-off timing, shift | setup, hold and recovery at 40 ns | met: setup +0.407 ns, hold +0.023 ns | passes |
| Slew and capacitance | Liberty, 1.2 ns (ECO: 0.8 ns) | 8 pins over slew at the slow corner (4 at typical and fast), none over capacitance: 7 on the `scan_mode` branch net (2.24 ns), 1 at `scan_out[7]` (1.84 ns) | 100 pins over 0.8 ns at the slow corner (26 nets) |
| Clock-pin slew and port skew | 150 ps at typical, port registers within 0.5 ns of the mean | met: `clk_noc` port skew 0.421 ns (0 of 321 over), clock-pin slew 127 ps; the check failed on a stale pending row only | not run |
| Clock trees | fanout 8 at most, read registers clocked no earlier than their SRAM | `clk_noc` tree 4.03 to 4.78 ns, delayed read registers 5.17 to 5.37 ns; every port register within 250 ps of its clock's mean after the tree | clock tree frozen (sign-off frozen check passes) |
| Routing | no router or antenna violation | 0 router and 0 antenna violations; 10.65 m of wire | not run |
| Layout checks | DRC, LVS, routing, antennas | DRC 0 with the main deck (extra rules not run); LVS 11 of 11; routing 6 of 6; antenna check passes | not run |
| Equivalence | final netlist equal to the frozen netlist | passes | passes |
| Static IR drop | 3% per rail, fed at the chip grid's crossings | 0.124% on VDD, 0.107% on VSS (150.4 mW workload) | not run |
| Instances touched by the ECO | at most 4% of the base's instances | | 654 of 4,291 (289 added, 242 resized, 123 moved) |
| Hold buffers | under 8% of standard-cell area | | 1.16% (`make eco-checks`) |
| Crossbar throughput | at least 5,625 words per 1,000 cycles | 5,625 (bench `workload`) | same netlist |
| Slot instant to first word | at most 6 cycles | 6 on all 36 source and destination pairs | same netlist |
| Mutants | 26 of 30, 14 of 20 in control logic | 28 of 30, 18 of 20 | |
| Coverage | 90% of lines and branches | 97.97% of lines, 94.80% of branches | |
| Constraints | sdc, constrained, exceptions | all three pass (17 exceptions, 15,536 excepted endpoints, every bound 8 ns) | |
| Outline | 4:1 rectangle, die at most 5,400,000 um2, pin gaps at least 60 um | die 4,621.44 x 1,168.02 um (5,397,933 um2), gaps 467.47 um (north) and 532.70 um (south) | same outline (frozen) |
| Size | about 88,000 cells at 8 ports (at most 93,000) | 87,344 synthesized cells | |
| Scan | eight chains, lockups between domains, every chain shifts | 8 chains, 2 lockup latches; 8 of 8 chains shift on the final netlist (`make scan-sim`); `make scan-func` passes | |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, pin order | written by `make views`; 762 port bits agree in the netlist, LEF, pin order and three Liberty models | not written |

The size is over the plan's estimate of 31,000 instances. The first generic synthesis gave 112,803 cells at 16
message ports and 71,260 at 8, so `PORTS` is 8, the value nearest 31,000 within the accepted range
(`runs/size.rst`). The frozen netlist has 87,358 cells and 1,395,392 um2 of standard cells, which with the nine
macros (1.355 mm2) sets the core at 4,611.84 x 1,152.90 um for 52% utilization and a 4:1 shape (die
4,621.44 x 1,168.02 um). Most of the cells are per-port state in the four interfaces, the schedule engine's slot
queues and check, and the five-stage time broadcast.

## RTL freeze

The RTL is frozen at commit `0faf2a6` (the design plan, section "RTL freeze", gives the figures). After freeze an
RTL change needs a reason from a report, a review or a failing test, named in its commit. One change has been made
since: the dispatcher reads the time's low bits from its own copy of the time register (commit `971fdff`), because
the shared register was placed a millimetre away and its path was the worst func path of run `f03` (+0.009 ns).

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
| `make eco` | the base to `build/flow/final.odb`, then the ECO revision from it (`make eco-revision` with that start) |
| `make eco-views` | the hand-off views of the ECO revision in `build/eco_views`, with its own constraints, and the views check with the base's pin order compared line for line |
| `make signoff` | from a clean checkout: both revisions to GDS with their views, then `scripts/signoff_revisions.sh`: each revision's sign-off configuration, its scan shift simulation, scan-input check and hold-buffer share, the four-state reset check once on the shared RTL, and a verdict for each revision (`SIGNOFF_ARGS` goes to each signoff run) |
| `make signoff-base` | the whole sign-off run of the base revision alone, on what is built |

`scripts/fit_layer_rc.tcl` and `scripts/fit_layer_rc.py` fit the flow's layer RC to a routed database
(`doc/flow.rst`), and `scripts/worst_paths.py` writes the worst paths of a sign-off run (`runs/f03_paths.txt`).
`FLOW_THREADS` sets the flow's thread count (8 unless given). Make `build/` a link to a folder under `/var/cache` if
you want results to survive the work tree.

## Documents

The specification is in `doc/`: `plan.rst` (the design, its floorplan and clocking, with the main sizes derived),
`interface.rst` (every port and register, complete enough to verify from), `integration.rst`, `design_review.rst`,
`verification.rst`, `model.rst` and `flow.rst`. Run records are in `runs/`, with the run table `runs/runs.csv`.

## Open items

Closed with run `f04` (`runs/f04.rst`): port skew by construction (every port register within 250 ps of its clock's
mean after the tree, scan outputs included), the placement check and the flow's repair reading the same figures (the
repair had run on the platform's wire RC), the read registers spread along their SRAM's data pins, the ECO's own slew
list taken from the extraction, 42 ps more setup margin on the time to dispatcher loop, the IR drop fed at the chip
grid's crossings, shift sign-off sessions in about a third of their time, and the three crossing weaknesses stated in
the specification with tests. Open:

- `electrical` (`signoff/pending`): 8 slew misses in run `f04`. Seven lie on the net from the new `scan_mode` port
  buffer to its branch buffers at the three reset synchronizers, up to 3.8 mm long, which the flow never repairs
  because `scan_mode` is held by case analysis in its constraints; one is the `scan_out[7]` port. Next: repeaters on
  the long branches of a held input, and the ECO's slew list taken with the scan ports not held.
- `clocks`: the recorded run failed only on `f03`'s pending row, now removed; `signoff run --only clocks` on the same
  database without it passes 22 of 22 items (`runs/f04.rst`). A whole run without the row has not been recorded.
- The `clk_noc` tree's own spread (4.03 to 4.78 ns, 1st to 99th percentile 0.62 ns) is larger than in `f03` and comes
  mostly from the branches behind the 131 clock gates; delay cells on early gated branches are the next step.
- Run `f04`'s `make` stopped once in the ECO (EST-0104) and went on from the routed database after the fix; one `make`
  from an empty folder at the closing commit has not been run.
- The kit's extra DRC rules are left out of sign-off, as at a release. In run `f02` four of their six batches found no
  violation; the front-end and latch-up batches had not ended after more than four hours.
- The ECO revision has only been tried on run `f03` (one round: 26 nets still over 0.8 ns, `runs/e01.rst`). Its
  measurement on run `f04` finds no hold miss at 60 ps and 413 nets over 0.8 ns, within the budget of 4% of 106,963
  cells. `make signoff` for both revisions, the views of the ECO revision and the release are not done.
- The up-flag register after each peer-up synchronizer resolves within its path slack (0.52 ns at the worst, from
  run `f03`'s views) rather than through a further stage; no failure rate was computed, since the kit's Liberty
  gives no metastability constant.
- Four mutants survive by design of the test length or because they change nothing at the ports
  (`doc/verification.rst`); the bars are met.
