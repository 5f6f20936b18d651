# Cloudbank-NOC

Cloudbank-NOC is the time-triggered network-on-chip switch of a four-core automotive controller, in IHP SG13G2.
It moves 32-bit words between four AHB-Lite communication interfaces (one per core, on `clk_host`, 100 MHz), the
Ethernet gateway and the memory-subsystem bridge through a 6x6 registered crossbar on `clk_noc` (125 MHz). Every
transfer happens in a slot that a checked, swappable schedule gives to one source and one destination at an instant
of a 64-bit global time, a guardian on each crossbar output blocks words outside their slot, and the first word of
every slot reaches its destination exactly 6 cycles after the slot instant. The APB register block runs on `pclk`
(50 MHz). Nine SRAM macros hold the message buffers and the schedule table. The block is implemented flat, as one
level `cloudbank_noc`, with OpenROAD-flow-scripts.

![Routed block, run f05](runs/f05_routed.png)

The base revision is **signed off**. Run `f05`, a `make` from an empty build folder at commit `d58d6b8`, took the
RTL through scan stitching, clock trees, routing and the post-route ECO to a GDS, the hand-off views, the scan shift
simulation and the scan-input check. Its whole sign-off run at commit `30eaa5c` (both modes, every check group but
the kit's extra DRC rules, recorded in `runs/signoff.csv`) ended **SIGNOFF PASS** with 30 checks passed, among them
slack (setup +0.037 ns, hold +0.040 ns), clocks, electrical, DRC, LVS, equivalence, gate simulation, crossings,
power and IR drop (`runs/f05.rst`). The kit's extra DRC rules were not run, which sign-off allows for a block over
10,000 cells. The only later change to a flow stage's input moved the post-route ECO's rerouting into
`flow/eco_route.tcl`; run `b05` ran that stage again with it and wrote a database identical to `f05`'s
(`runs/b05.rst`).

The ECO revision (hold uncertainty 60 ps, transition 0.8 ns) is **signed off** with margins. Run `e04`,
`make eco-revision` at commit `71bd62f` on `f05`'s final database, repaired it in three rounds measured by
extraction until every net and port stayed under 0.72 ns and every hold path kept 0.03 ns (822 nets over 0.72 ns
to none, 1,041 cells added, resized or moved against a budget of 4,281), with no RTL change. Its whole sign-off run
at commit `4c529ca` ended **SIGNOFF PASS** with 31 checks passed, the frozen check among them, and was recorded in
`runs/signoff.csv` (`runs/e04.rst`). Run `e05` rebuilt it with the shared rerouting file and got the same
databases (`runs/b05.rst`).

**Release 1.0** is commit `6edac7b` (`doc/release.rst`), with the ECO revision of run `e03`. Run `r01`, one
`make signoff` from a fresh clone of it into an empty build folder, rebuilt both revisions and ended with both
signed off, and `signoff run --release` passed on both configurations (`runs/r01.rst`).

**Release 1.0.1** is commit `314e079` (`doc/release.rst`, "Release 1.0.1"), with the base revision of run `f05` and
the ECO revision of run `e04`. It corrects release 1.0: the ECO revision's margins, one source for the settings of
both sign-off configurations, generated IR feed points, build defaults that rebuild the release, coverage in CI and
two new tests. Run `r02`, one bare `make signoff` from a fresh clone of it into an empty build folder, rebuilt both
revisions into `f05`'s and `e04`'s final databases and ended with both signed off, and `signoff run --release`
passed on both configurations (`runs/r02.rst`).

## Releases

| Release | Commit | Base revision | ECO revision | Build and release bars |
|---|---|---|---|---|
| 1.0 | `6edac7b` | run `f05` | run `e03` (margins thin: 0.7999 ns, +0.020 ns) | run `r01`: `make signoff FLOW_THREADS=10 ECO_THREADS=6 SIGNOFF_ARGS="-j 8"` exit 0 in 5 h 51 min, both SIGNED OFF; `--release` SIGNOFF PASS on both configurations |
| 1.0.1 | `314e079` | run `f05` | run `e04` | run `r02`: `make signoff` (no arguments) exit 0 in 4 h 51 min, both SIGNED OFF; `--release` SIGNOFF PASS on both configurations |

`doc/release.rst` lists what each release contains, with the SHA-256 of the view files of run `r01` for release 1.0
and of run `r02` for release 1.0.1.

## Targets and results

The base revision's figures come from run `f05` (flow from commit `d58d6b8`, sign-off at `30eaa5c`, `runs/f05.rst`),
which release 1.0's run `r01` and release 1.0.1's run `r02` reproduced. The ECO revision's come from run `e04`
(`make eco-revision` at `71bd62f` on `f05`'s final database, sign-off at `4c529ca`, `runs/e04.rst`), which run `r02`
reproduced. Release 1.0's ECO revision is run `e03`'s, whose figures are in `runs/e03.rst` and `runs/r01.rst`.
Mutants and coverage come from `make ci`'s sign-off run at `a6917f8` (`doc/verification.rst`).

| Target | Specification | Base revision, run f05 | ECO revision, run e04 |
|---|---|---|---|
| Setup at placement | slow corner, 3% uncertainty, 5% derate, ideal clocks | -0.041 ns (`clk_noc`), -0.012 ns (`clk_host`) in `scripts/place_timing.tcl`, 3 endpoints | |
| Setup and hold at global routing | both corners, fitted estimate | setup -0.102 ns (-0.158 ns in all), hold +0.016 ns, no overflow after 7 extra iterations | |
| Setup and hold, extracted, through the ECO | both corners, the flow's extraction at sign-off's spread | setup -0.095 ns at 1 endpoint before, +0.037 ns after one round; hold +0.006, +0.024 ns; no slew miss before or after | round 0 (`f05`): 461 nets over 0.8 ns and 822 over 0.72 ns, setup +0.037 ns, hold +0.023 ns at 60 ps; rounds 1 and 2: 28 and 0 nets over 0.72 ns, 5 and 1 hold endpoints under 0.03 ns; round 3: every margin kept, setup +0.041 ns, hold +0.030 ns |
| Sign-off timing, func | setup and hold at every corner, 5% OCV | met: setup +0.037 ns at the slow corner (run request to a slot command register), hold +0.040 ns at the fast corner (`host0_haddr[11]`) | met: setup +0.041 ns (time register to the same slot command register), hold +0.030 ns at 60 ps (a host's write data into its message buffer) |
| Sign-off timing, shift | setup, hold and recovery at 40 ns | met: setup +1.140 ns, hold +0.040 ns | met: setup +1.080 ns, hold +0.030 ns |
| Slew and capacitance | Liberty, 1.2 ns (ECO: 0.8 ns) | met: no pin over at any corner, worst slew 1.173 ns | met with the 10% margin: no pin over 0.72 ns at any corner, worst 0.720 ns at `host3_hrdata[23]` |
| Clock-pin slew and port skew | 150 ps at typical, port registers within 0.5 ns of the mean | met: `clk_noc` port skew 0.205 ns (0 of 321 over), clock-pin slew 127 ps | met: `clk_noc` port skew 0.210 ns, clock-pin slew 126 ps |
| Clock trees | fanout 8 at most, read registers clocked no earlier than their SRAM | `clk_noc` tree 4.31 to 4.78 ns (0.29 ns from the 1st to the 99th percentile), delayed read registers 5.17 to 5.37 ns; clock-gated branches balanced against the free registers | frozen (sign-off frozen check: no change) |
| Routing | no router or antenna violation | 0 router and 0 antenna violations; 10.65 m of wire | 0 router and 0 antenna violations; 10.68 m of wire |
| Layout checks | DRC, LVS, routing, antennas | DRC 0 with the main deck (extra rules not run); LVS 11 of 11; routing 6 of 6; antenna check passes | DRC 0 with the main deck (extra rules not run); LVS 11 of 11; routing 6 of 6; antenna check passes |
| Equivalence | final netlist equal to the frozen netlist | passes | passes |
| Static IR drop | 3% per rail, fed at the chip grid's crossings | 0.124% on VDD, 0.106% on VSS (150.7 mW workload) | 0.124% on VDD, 0.106% on VSS (150.8 mW workload) |
| Instances touched by the ECO | at most 4% of the base's instances | | 1,041 of 4,281 (543 added, 342 resized, 156 moved) |
| Hold buffers | under 8% of standard-cell area | 1.13% (1,387 hold buffers) | 1.13% (1,400 hold buffers, `make eco-checks`) |
| Crossbar throughput | at least 5,625 words per 1,000 cycles | 5,625 (bench `workload`) | same netlist; bench 5,625 |
| Slot instant to first word | at most 6 cycles | 6 on all 36 source and destination pairs | same netlist; bench 6 |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 19 of 20 (28 of 30 and 19 of 20 by the bench alone, which binds at a release) | same RTL and bench |
| Coverage | 90% of lines and branches | 97.97% of lines, 94.95% of branches (94.80% by the bench alone) | same RTL and bench |
| Constraints | sdc, constrained, exceptions | all three pass (17 exceptions, 15,536 excepted endpoints, every bound 8 ns) | all three pass |
| Outline | 4:1 rectangle, die at most 5,400,000 um2, pin gaps at least 60 um | die 4,621.44 x 1,168.02 um (5,397,933 um2), gaps 467.47 um (north) and 532.70 um (south) | same outline (frozen check: no change) |
| Size | about 88,000 cells at 8 ports (at most 93,000) | 87,335 synthesized cells | same netlist |
| Scan | eight chains, lockups between domains, every chain shifts | 8 chains, 2 lockup latches; 8 of 8 chains shift on the final netlist (`make scan-sim`); `make scan-func` passes | 8 of 8 chains shift on the final netlist; scan-input check passes |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, pin order | written by `make views`; 762 port bits agree in the netlist, LEF, pin order and three Liberty models | written by `make eco-views`; 762 port bits agree, LEF and pin order identical to the base's |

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
| `make ci` | the test command of the continuous integration: sign-off's lock, design, bench, mutants and coverage checks, beside the flow through global placement, legalized, with the placement and floorplan checks, `signoff --early` on it, the four-state reset check, the IR feed point check and the cases of the views and scan-input checks, of the layer RC fit and of the ECO revision's checks |
| `make` | the whole flow to `build/flow/final.gds` with the ECO stage, the hand-off views in `build/views`, then the scan shift simulation and the scan-input check of the final netlist |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `route-eco`, `finish` | the flow up to that stage, each with its checks and reports (`doc/flow.rst`) |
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
| `make eco-views` | the hand-off views of the ECO revision in `build/eco_views`, with its own constraints, and the views check with the base's pin order compared line for line; the views of either revision are written again only when the content of their inputs changed |
| `make power-feeds` | the IR feed points of both sign-off configurations (`signoff/cloudbank_noc.power.toml`) from the power grid of `flow/pdn.tcl` and the chip grid (`doc/integration.rst`, "Power"); `make power-feeds-check` fails while the committed file differs from a fresh generation |
| `make signoff` | from a clean checkout: both revisions to GDS with their views, then `scripts/signoff_revisions.sh`: each revision's sign-off configuration, its scan shift simulation, scan-input check and hold-buffer share, the four-state reset check once on the shared RTL, and a verdict for each revision (`SIGNOFF_ARGS` goes to each signoff run) |
| `make signoff-base` | the whole sign-off run of the base revision alone, on what is built |

`scripts/fit_layer_rc.tcl` and `scripts/fit_layer_rc.py` fit the flow's layer RC to a routed database
(`doc/flow.rst`), and `scripts/worst_paths.py` writes the worst paths of a sign-off run (`runs/f05_paths.txt`).
`FLOW_THREADS` (10 unless given) and `ECO_THREADS` (6) set the thread counts of the flow and of the ECO revision.
Every figure below was built at these counts. The router gives other results at other counts, so a build at other
counts can differ from the figures here and then fails sign-off's record check. Make `build/` a link to a folder
under `/var/cache` if you want results to survive the work tree.

## Documents

The specification is in `doc/`: `plan.rst` (the design, its floorplan and clocking, with the main sizes derived),
`interface.rst` (every port and register, complete enough to verify from), `integration.rst`, `design_review.rst`,
`verification.rst`, `model.rst` and `flow.rst`; `release.rst` holds the notes of releases 1.0 and 1.0.1. Run records are in
`runs/`, with the run table `runs/runs.csv`.

## Open items

This is the project's one list of open items; `doc/release.rst` points here. Both revisions are signed off: the
base by run `f05` (`runs/f05.rst`), the ECO revision by run `e04` (`runs/e04.rst`), and release 1.0's pair (`f05`
and `e03`) again in its run `r01` (`runs/r01.rst`), release 1.0.1's pair (`f05` and `e04`) in its run `r02`
(`runs/r02.rst`). Open:

- The ECO revision keeps its margins at 6 threads (`ECO_THREADS`), the count of run `e04`. A build at another count
  routes differently, and its figures can differ from the recorded ones.
- The kit's extra DRC rules are left out of sign-off, as at a release. In run `f02` four of their six batches found no
  violation; the front-end and latch-up batches had not ended after more than four hours.
- The up-flag register after each peer-up synchronizer resolves within its path slack (0.52 ns at the worst, from
  run `f03`'s views) rather than through a further stage; no failure rate was computed, since the kit's Liberty
  gives no metastability constant.
- Two mutants survive, and at a release, where the extra bench does not count, a third (`&violations` in a
  guardian, caught only by the 212,000-cycle `guard_saturation` run); the bars are met either way
  (`doc/verification.rst`, "Mutants").
- In the `clk_host` cycle in which `NOC_UP` first reads 1 after a NoC reset, `NOC_RESETS` still holds the old count,
  so a `RING_CMD` judged in that cycle with the count from before the reset is accepted. The `resets` run shows it
  on all four hosts. The RTL is frozen, so it stands as a known weakness (`doc/verification.rst`).
- `eco/measure.tcl` repeats the report loop of `flow/eco_extract.tcl`, and now also judges the margins. Only the
  rerouting half is shared (`flow/eco_route.tcl`).
- The IR feed points are generated from `flow/pdn.tcl`, but the core outline that bounds them is typed into the
  `Makefile` (`POWER_CORE`) and the chip grid's rows into `scripts/power_feeds.py`; a change to either must be made
  there too.
- Run `e03`'s recorded sign-off judged the ECO size against 4,291 cells, 4% of run `f03`'s placed cells; the goal has
  since been 4,281, 4% of `f05`'s 107,023 placed cells, which runs `r01` and `e04` were judged against.
