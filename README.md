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

STATUS

## Targets and results

TABLE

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

OPEN
