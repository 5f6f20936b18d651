# Cloudbank-NOC

Cloudbank-NOC is the time-triggered network-on-chip switch of a four-core automotive controller, in IHP SG13G2.
It moves 32-bit words between four AHB-Lite communication interfaces (one per core, on `clk_host`, 100 MHz), the
Ethernet gateway and the memory-subsystem bridge through a 6x6 registered crossbar on `clk_noc` (125 MHz). Every
transfer happens in a slot that a checked, swappable schedule gives to one source and one destination at an instant
of a 64-bit global time, a guardian on each crossbar output blocks words outside their slot, and the first word of
every slot reaches its destination exactly 6 cycles after the slot instant. The APB register block runs on `pclk`
(50 MHz). Nine SRAM macros hold the message buffers and the schedule table. The block is implemented flat, as one
level `cloudbank_noc`, with OpenROAD-flow-scripts.

![Routed block, run f02](runs/f02_routed.png)

The design is **not signed off**. The RTL is frozen at commit `0faf2a6`. Run `f02`, made by `make` from an empty
build folder, took it through scan stitching, clock trees, routing and a post-route ECO to a GDS and the hand-off
views. Its whole sign-off run (both modes, every check group) passed LVS, routing, antennas, equivalence,
RTL match, gate simulation, crossings, power, IR drop, clocks and the function checks. It misses slack and
electrical, which are in `signoff/pending` with their figures, and it failed sdc and constrained on the first form
of this revision's scan and shift exceptions, which were corrected after the run (see below). DRC had not ended
when this revision landed, so `drc` and the checks that follow a whole run have no figure (`runs/f02.rst`). The
ECO revision is not started.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| `clk_noc` setup at the slow corner | 8.0 ns period, 0.24 ns uncertainty, 5% derate | +0.008 ns after placement repair (ideal clocks) | run f02 |
| `clk_host` setup at the slow corner | 10.0 ns, 0.30 ns uncertainty | -0.006 ns after placement repair (one path) | run f02 |
| `pclk` setup at the slow corner | 20.0 ns, 0.60 ns uncertainty | +10.25 ns after placement | run f02 |
| Setup and hold at global routing | all clocks, both corners, flow estimate | setup +0.008 ns, hold +0.006 ns, no overflow at the first attempt | run f02 |
| Setup and hold, extracted, before and after the ECO | both corners, the flow's extraction at sign-off's spread | setup -1.493 ns (210 endpoints) before, -0.827 ns (42 endpoints, -8.7 ns total) after; hold -0.185 ns before, +0.030 ns after | run f02, `flow/eco_extract.tcl` |
| Clock trees | fanout 8 at most, read registers clocked no earlier than their SRAM | insertion 3.26 to 4.79 ns (`clk_noc`), 2.69 to 4.14 ns (`clk_host`), 0.86 to 0.89 ns (`pclk`); every read register 50 ps or more after its SRAM | run f02, `scripts/clock_report.tcl` |
| Routing | no router or antenna violation | 0 router and 0 antenna violations after routing and after the ECO; 10.82 m of wire | run f02 |
| Crossbar throughput | at least 5,625 words per 1,000 cycles | 5,625 | bench `workload`, sign-off bench check on `a9f0e7b` |
| Slot instant to first word | at most 6 cycles | 6 on all 36 source and destination pairs | bench `workload`, sign-off bench check on `a9f0e7b` |
| Mutants | 26 of 30, 14 of 20 in control logic | 28 of 30, 18 of 20 | sign-off mutants check, run f02 |
| Coverage | 90% of lines and branches | 97.2% of lines, 93.6% of branches (the coverage check passes in run f02 on the same RTL and bench) | sign-off coverage check, run f01 |
| Sign-off timing, func | setup and hold at every corner | setup misses at 42 of 31,164 endpoints at the slow corner, worst -0.827 ns (time register to the dispatcher) and -0.499 ns (interface 1's AHB phase to its error counter), 8.715 ns in all; hold met at every corner (worst +0.057 ns) | run f02, sign-off slack |
| Sign-off timing, shift | setup, hold and recovery at 40 ns | met at every corner (setup +14.59 ns, hold +0.057 ns) | run f02, sign-off slack |
| Slew and capacitance | Liberty and 1.2 ns | 206 pins over slew and 76 over capacitance at the slow corner (worst 3.50 ns at the loads of a repair buffer driving 516 fF) | run f02, sign-off electrical |
| Clock-pin slew and port skew | at most 150 ps at typical | met; the clocks check failed only on its stale pending row from f01, now removed | run f02, sign-off clocks |
| Constraints | sdc, constrained, exceptions | exceptions passed; sdc and constrained failed on the first form of this revision's scan and shift exceptions. The corrected constraints pass all three in `signoff --early` on the placed and the final database of f02 | run f02, sign-off; `signoff --early` at `7afa04e` |
| Static IR drop | 3% per rail | sign-off ir check passes (workload activity, fed over the 61 TopMetal1 strap pins of each rail); the flow's own analysis gave 0.48% VDD and 0.74% VSS | run f02, sign-off |
| Layout checks | DRC, LVS, routing, antennas | LVS 11 of 11, routing 6 of 6 and antenna checks pass; DRC had not ended after 80 minutes: the main deck and four of its six batches of extra rules had finished with no violation | run f02, sign-off |
| Starting utilization | 52% | 51.7% | run f02 |
| Outline | 4:1 rectangle, pin gaps at least 60 um | core 4,611.84 x 1,152.90 um, gaps 467.47 um (north) and 532.70 um (south) | run f02 |
| Size | about 31,000 instances, 8 to 24 message ports | 87,358 synthesized cells at 8 ports, see below | run f02 |
| Scan | eight chains, lockups between domains | 8 chains of 1,904 or 1,905 flops, 2 lockup latches | run f02 |
| Scan shift | every chain shifts at its length | 8 of 8 chains pass on the final netlist (`make scan-sim`) | run f02 |
| Scan inputs in func | `scan_in` ignored with `scan_en` at 0 | each `scan_in` reaches only its chain's first `SCD`; two netlist copies with and without random `scan_in` end equal (`make scan-func`) | run f02 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, pin order | written by `make views`; 762 port bits agree in the netlist, LEF, pin order and three Liberty models | run f02, `tests/views/check_views.py` |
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
| `make ci` | the test command of the continuous integration: sign-off's lock, design, bench and mutants checks, beside the flow through global placement, legalized, with the placement and floorplan checks, `signoff --early` on it, the four-state reset check and the cases of the views and scan-input checks |
| `make` | the whole flow to `build/flow/final.gds` with the ECO stage, the hand-off views in `build/views`, then the scan shift simulation and the scan-input check of the final netlist |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `finish` | the flow up to that stage, each with its checks and reports (`doc/flow.rst`) |
| `make views` | the hand-off views (GDS, LEF, Liberty and SPEF per corner, netlist, SDC of both modes, pin order) and their port check (`doc/integration.rst`) |
| `make scan-sim` | the scan shift simulation through all eight chains of the final netlist; `make scan-cut` shows it failing on a cut chain |
| `make scan-func` | the check that `scan_in` is ignored in func (structure, then two netlist copies that must end equal); `make scan-func-control` shows the bench catching a loaded `scan_in` |
| `make bench` | the testbench on the RTL, as sign-off runs it (`tb/run_bench.sh` runs it on its own) |
| `make model` | the Murphi models of the NBW state port and the event ring (outside CI) |
| `make xprop` | the four-state reset check in Icarus |
| `make views-cases`, `scan-inputs-cases` | the views check and the scan-input check on small good and broken inputs |
| `make early` | `signoff run --early` on the placed database |
| `make signoff` | the whole sign-off run |

`FLOW_THREADS` sets the flow's thread count (8 unless given). Make `build/` a link to a folder under `/var/cache` if
you want results to survive the work tree.

## Documents

The specification is in `doc/`: `plan.rst` (the design, its floorplan and clocking, with the main sizes derived),
`interface.rst` (every port and register, complete enough to verify from), `integration.rst`, `design_review.rst`,
`verification.rst`, `model.rst` and `flow.rst`. Run records are in `runs/`, with the run table `runs/runs.csv`.

## Open items

Closed in this revision: the reset pins' bound in func only and the shift exceptions (shift now meets setup, hold
and recovery at every corner), the func exception for the scan inputs with its testbench check (`make scan-func`),
hold at every corner and the clock-pin slew of the delayed read registers (run f02), the scripted ECO stage on the
routed database, the hand-off views with their port check, and a clean `make` from an empty build folder to the
GDS (run f02). Open:

- Sign-off of run `f02` misses slack (func setup at 42 endpoints, -0.827 ns) and electrical (206 slew and 76
  capacitance pins), both in `signoff/pending`. The flow's estimates give the nets 25 to 60% less capacitance than
  the extraction that sign-off uses, so every repair before the ECO, and the ECO's own repair of the nets it
  changes, works on optimistic wires. Next: layer parasitics for the flow fitted to the kit's pattern rules, and a
  second repair round inside the ECO stage.
- Run `f02` failed sdc and constrained on the first form of this revision's scan and shift exceptions. The
  constraint file was corrected after the run (scan ports traced without a depth limit, the shift exceptions into
  `D` inputs bounded by 8 ns with only their hold cut, the reset pins timed as clocked test inputs in shift), and
  `signoff --early` passes on f02's placed and final databases. The whole sign-off run, and the shift timing of the
  reset pins' hold and removal checks, have not been run with it. Since the constraints are an input of synthesis
  in the flow, `make` at this commit runs the whole flow again; run f02's databases come from commits `7b92b8e` to
  `a35b349`.
- Global routing needs more room on Metal3 and Metal5 because each group of SRAM read registers is placed on one
  spot; spreading them along their macro's data pins is the planned fix.
- The shift timing sessions of sign-off took about 30 minutes each in run f02, against 2 for func. The shift
  exceptions, which name about 15,000 pins, are the likely cause; that was not measured apart.
- Four mutants survive by design of the test length or because they change nothing at the ports
  (`doc/verification.rst`); the bars are met.
- Known weaknesses are listed in `doc/verification.rst`: the NoC engines read the host's CFG fields without a
  synchronizer (listed as a static crossing), the NBW counters share one synchronizer through a multiplexer, and the
  peer-up flags feed logic through one register.
- The hold and transition ECO revision is not started.
