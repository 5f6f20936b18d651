# Cloudbank-NOC

Cloudbank-NOC is the time-triggered network-on-chip switch of a four-core automotive controller, in IHP SG13G2.
It moves 32-bit words between four AHB-Lite communication interfaces (one per core, on `clk_host`, 100 MHz), the
Ethernet gateway and the memory-subsystem bridge through a 6x6 registered crossbar on `clk_noc` (125 MHz). Every
transfer happens in a slot that a checked, swappable schedule gives to one source and one destination at an instant
of a 64-bit global time, a guardian on each crossbar output blocks words outside their slot, and the first word of
every slot reaches its destination exactly 6 cycles after the slot instant. The APB register block runs on `pclk`
(50 MHz). Nine SRAM macros hold the message buffers and the schedule table. The block is implemented flat, as one
level `cloudbank_noc`, with OpenROAD-flow-scripts.

![Placed block, run p04](runs/p04_layout.png)

The design is **not signed off**. The RTL, the testbench and the flow through placement exist at full size; clock
trees, routing, GDS, the hand-off views and the ECO revision do not yet. What is open is listed below and in
`signoff/pending`.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| `clk_noc` setup at the slow corner | 8.0 ns period, 0.24 ns uncertainty, 5% derate | WNS -0.659 ns after placement and setup repair, ideal clocks (the send buffers' read path only) | run p04 |
| `clk_host` setup at the slow corner | 10.0 ns, 0.30 ns uncertainty | WNS -0.060 ns after placement and setup repair | run p04 |
| `pclk` setup at the slow corner | 20.0 ns, 0.60 ns uncertainty | WNS +10.81 ns after placement | run p04 |
| Hold, slow and fast corner | 40 ps uncertainty | -0.003 ns slow, +0.008 ns fast, ideal clocks, at SRAM inputs | run p04 |
| Crossbar throughput | at least 5,625 words per 1,000 cycles | 5,625 | bench `workload` in sign-off's bench check, RTL of commit c7a5d6e |
| Slot instant to first word | at most 6 cycles | 6 on all 36 source and destination pairs | bench `workload` in sign-off's bench check, RTL of commit c7a5d6e |
| Starting utilization | 52% | 51.8% at the floorplan | run p04 |
| Outline | 4:1 rectangle, pin gaps at least 60 um | core 4,566.24 x 1,141.56 um, gaps 456 um (north) and 510 um (south) | run p04 |
| Size | about 31,000 instances, 8 to 24 message ports | 92,270 placed instances at 8 ports, see below | run p04 |
| Maximum transition | 1.2 ns | set in the constraints, not yet measured after repair | |
| Static IR drop | 3% per rail | not yet run | |
| Hold buffers (ECO revision) | under 8% of cell area | not yet run | |

The size is over the estimate. The first generic synthesis gave 112,803 cells at 16 message ports and 71,260 at 8,
so `PORTS` is 8, the value nearest 31,000 within the accepted range. The mapped netlist of run p03 has
1,395,798 um2 of cells, and after the path fixes run p04 has 1,345,243 um2 (with the nine macros, 1.36 mm2,
this sets the outline at 52%). Most of the cells are
per-port state in the four interfaces, the schedule engine's slot queues and check, and the five-stage time broadcast
(`runs/size.rst`).

## Building and testing

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2
kit in `$PDK_ROOT`, Yosys with its slang frontend, Verilator, Icarus Verilog and Debian's `rumur` (installed by
`.ci/run`). Only a run of `signoff` that ends in SIGNOFF PASS signs the block off.

| Command | What it does |
|---|---|
| `make ci` | the test command of the continuous integration (31 minutes on a clean clone, over the 20-minute aim, because placement alone takes 24): sign-off's lock, design, bench and mutants checks, beside the flow through global placement with its checks, `signoff --early` on the placed database and the four-state reset check |
| `make bench` | the testbench on the RTL, as sign-off runs it (`tb/run_bench.sh` runs it on its own) |
| `make model` | the Murphi models of the NBW state port and the event ring (outside CI) |
| `make xprop` | the four-state reset check in Icarus |
| `make place` | synthesis, floorplan, power grid and placement, with the floorplan and placement checks |
| `make early` | `signoff run --early` on the placed database |
| `make signoff` | the whole sign-off run |

Make `build/` a link to a folder under `/var/cache` if you want results to survive the work tree.

## Documents

The specification is in `doc/`: `plan.rst` (the design, its floorplan and clocking, with the main sizes derived),
`interface.rst` (every port and register, complete enough to verify from), `integration.rst`, `design_review.rst`,
`verification.rst`, `model.rst` and `flow.rst`. Run records are in `runs/`, with the run table `runs/runs.csv`.

## Open items

- Placed `clk_noc` timing is 0.659 ns (8% of the period) short on the send buffers' read path alone: the macro
  takes 7.01 ns and the read register stands away from its pins. Placing the register at the pins and the clock
  tree's skew are the planned fixes (`runs/p04.rst`). `clk_host` is 0.060 ns short.
- The mutants check of sign-off fails before drawing mutants, because the testbench does not pass on the RTL as
  Yosys reads it (`signoff/pending`).
- Scan chains are not stitched: scan flops are swapped in and `scan_out` is tied low.
- Clock trees, routing, GDS, power, IR drop, hand-off views and the ECO revision are not started.
