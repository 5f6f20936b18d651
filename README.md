# Cloudbank-NOC

Cloudbank-NOC is the time-triggered network-on-chip switch of a four-core automotive controller, in IHP SG13G2.
It moves 32-bit words between four AHB-Lite communication interfaces (one per core, on `clk_host`, 100 MHz), the
Ethernet gateway and the memory-subsystem bridge through a 6x6 registered crossbar on `clk_noc` (125 MHz). Every
transfer happens in a slot that a checked, swappable schedule gives to one source and one destination at an instant
of a 64-bit global time, a guardian on each crossbar output blocks words outside their slot, and the first word of
every slot reaches its destination exactly 6 cycles after the slot instant. The APB register block runs on `pclk`
(50 MHz). Nine SRAM macros hold the message buffers and the schedule table. The block is implemented flat, as one
level `cloudbank_noc`, with OpenROAD-flow-scripts.

![Routed block, run f01](runs/f01_routed.png)

The design is **not signed off**. The RTL is frozen at commit `0faf2a6`, and run `f01` took it through scan
stitching, clock trees and routing to a GDS. The first whole sign-off run of `f01` (both modes, every check group) passed
every check that had ended except slack, electrical and clocks, whose misses are in `signoff/pending` and below;
LVS, equivalence, RTL match, gate simulation, crossings, routing, antennas, power and IR drop passed, and DRC had
not ended when the run was recorded (`runs/f01.rst`). The hand-off views and the ECO
revision are not started.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| `clk_noc` setup at the slow corner | 8.0 ns period, 0.24 ns uncertainty, 5% derate | +0.008 ns after placement repair (ideal clocks); met after the tree and at global routing | run f01 |
| `clk_host` setup at the slow corner | 10.0 ns, 0.30 ns uncertainty | -0.006 ns after placement repair (one path); -0.014 ns after the tree at the host reset synchronizer's input | run f01 |
| `pclk` setup at the slow corner | 20.0 ns, 0.60 ns uncertainty | +10.25 ns after placement | run f01 |
| Setup and hold at global routing | all clocks, both corners | worst setup +0.001 ns, worst hold +0.006 ns, no overflow | run f01 |
| Clock trees | fanout 8 at most, read registers clocked no earlier than their SRAM | insertion 3.26 to 4.72 ns (`clk_noc`), 2.69 to 4.06 ns (`clk_host`), 0.86 to 0.89 ns (`pclk`); every read register 50 ps or more after its SRAM | run f01, `scripts/clock_report.tcl` |
| Crossbar throughput | at least 5,625 words per 1,000 cycles | 5,625 | bench `workload`, sign-off bench check on `a9f0e7b` |
| Slot instant to first word | at most 6 cycles | 6 on all 36 source and destination pairs | bench `workload`, sign-off bench check on `a9f0e7b` |
| Mutants | 26 of 30, 14 of 20 in control logic | 28 of 30, 18 of 20 | sign-off mutants check on `a9f0e7b` |
| Coverage | 90% of lines and branches | 97.2% of lines, 93.6% of branches | sign-off coverage check on `a9f0e7b` |
| Starting utilization | 52% | 51.7% | run f01 |
| Outline | 4:1 rectangle, pin gaps at least 60 um | core 4,611.84 x 1,152.90 um, gaps 467.47 um (north) and 532.70 um (south) | run f01 |
| Size | about 31,000 instances, 8 to 24 message ports | 87,358 synthesized cells at 8 ports, see below | run f01 |
| Scan | eight chains, lockups between domains | 8 chains of 1,904 or 1,905 flops, 2 lockup latches | run f01 |
| Maximum transition | 1.2 ns core, Liberty limits at the SRAM pins | SRAM data inputs up to 1.92 ns against their 0.60 ns limit at global routing | run f01 |
| Sign-off timing, func | setup and hold at every corner | setup misses at 208 endpoints at the slow corner, worst -2.27 ns (a chain head) and -1.42 ns (time register to the dispatcher); hold -0.015 ns at one SRAM pin at the fast corner | run f01, sign-off slack |
| Sign-off timing, shift | setup, hold and recovery at 40 ns | recovery -10.5 ns and setup -10.2 ns from `host_rst_n` (an 8 ns bound meant for func) | run f01, sign-off slack |
| Slew and capacitance | Liberty and 1.2 ns | 1,474 pins over slew (SRAM data inputs up to 2.79 ns against 0.595 ns) and 124 over capacitance (SRAM outputs up to 130 fF against 64 fF) | run f01, sign-off electrical |
| Clock-pin slew | at most 150 ps at typical | 263 ps at 228 read registers behind delay cells | run f01, sign-off clocks |
| Routing | no router or antenna violation | 0 router violations and 0 antenna violations after three antenna rounds (83 diodes) and 1,024 diodes at the SRAM pins; 10.74 m of wire | run f01 |
| Scan shift | every chain shifts at its length | 8 of 8 chains pass on the final netlist (`make scan-sim`) | run f01 |
| Static IR drop | 3% per rail | sign-off ir check passes (workload activity, fed over the 61 TopMetal1 strap pins of each rail); the flow's own analysis gave 0.47% VDD and 0.75% VSS | run f01, sign-off |
| Hold buffers (ECO revision) | under 8% of cell area | not yet run | |

The size is over the plan's estimate of 31,000 instances. The first generic synthesis gave 112,803 cells at 16
message ports and 71,260 at 8, so `PORTS` is 8, the value nearest 31,000 within the accepted range
(`runs/size.rst`). The frozen netlist has 87,358 cells and 1,395,392 um2 of standard cells, which with the nine
macros (1.355 mm2) sets the core at 4,611.84 x 1,152.90 um for 52% utilization and a 4:1 shape (die
4,621.44 x 1,162.50 um). Most of the cells are per-port state in the four interfaces, the schedule engine's slot
queues and check, and the five-stage time broadcast.

## RTL freeze

The RTL is frozen at commit `0faf2a6` (the design plan, section "RTL freeze", gives the figures). After freeze an
RTL change needs a reason from a report, a review or a failing test, named in its commit.

## Building and testing

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2
kit in `$PDK_ROOT`, Yosys with its slang frontend, Verilator, Icarus Verilog and Debian's `rumur` (installed by
`.ci/run`). Only a run of `signoff` that ends in SIGNOFF PASS signs the block off.

| Command | What it does |
|---|---|
| `make ci` | the test command of the continuous integration (24 minutes on a clean clone beside a routing run): sign-off's lock, design, bench and mutants checks, beside the flow through global placement, legalized, with the placement and floorplan checks, `signoff --early` on it and the four-state reset check |
| `make` | the whole flow to `build/flow/final.gds`, then the scan shift simulation of the final netlist |
| `make bench` | the testbench on the RTL, as sign-off runs it (`tb/run_bench.sh` runs it on its own) |
| `make model` | the Murphi models of the NBW state port and the event ring (outside CI) |
| `make xprop` | the four-state reset check in Icarus |
| `make place`, `cts`, `grt`, `route`, `finish` | the flow up to that stage, each with its checks and reports (`doc/flow.rst`) |
| `make scan-sim` | the scan shift simulation through all eight chains of the final netlist; `make scan-cut` shows it failing on a cut chain |
| `make early` | `signoff run --early` on the placed database |
| `make signoff` | the whole sign-off run |

Make `build/` a link to a folder under `/var/cache` if you want results to survive the work tree.

## Documents

The specification is in `doc/`: `plan.rst` (the design, its floorplan and clocking, with the main sizes derived),
`interface.rst` (every port and register, complete enough to verify from), `integration.rst`, `design_review.rst`,
`verification.rst`, `model.rst` and `flow.rst`. Run records are in `runs/`, with the run table `runs/runs.csv`.

## Open items

Closed in this revision: the six cases of the plan's second review (P1 to P6 in `doc/design_review.rst`, fixed in
`0faf2a6` or already kept), the mutant check (28 of 30 and 18 of 20 on `a9f0e7b`), placed timing within 5% of each
period (run f01) and the scan chains (run f01). Open:

- Sign-off of run `f01` misses slack, electrical and clocks (`signoff/pending`). The next pass bounds the reset
  pins in func only, shortens or places the time register's path to the dispatcher, buffers the scan chain heads
  and the SRAM pin nets after routing as a scripted ECO stage, and puts a clock buffer after each delay cell.
- Global routing of `f01` needed more room on Metal3 and Metal5 because each group of SRAM read registers is placed
  on one spot; spreading them along their macro's data pins is the planned fix.
- Run `f01` was made stage by stage (the flow's own restarts are described in `runs/f01.rst`); a clean `make` from
  this commit has not been run to the GDS.
- Four mutants survive by design of the test length or because they change nothing at the ports
  (`doc/verification.rst`); the bars are met.
- Known weaknesses are listed in `doc/verification.rst`: the NoC engines read the host's CFG fields without a
  synchronizer (listed as a static crossing), the NBW counters share one synchronizer through a multiplexer, and the
  peer-up flags feed logic through one register.
- The hand-off views (Liberty, LEF, netlist) and the hold and transition ECO revision are not started.
