# Cloudbank-NOC

Cloudbank-NOC is the time-triggered network-on-chip switch of a four-core automotive controller, in IHP SG13G2. A 6x6
registered crossbar on `clk_noc` (125 MHz) moves 32-bit words between four AHB-Lite communication interfaces (one per
core, on `clk_host`, 100 MHz), the Ethernet gateway and the memory-subsystem bridge. A checked, swappable schedule
gives every slot to one source and one destination at an instant of a 64-bit global time. A guardian on each crossbar
output blocks words outside their slot, and the first word of a slot arrives exactly 6 cycles after the slot instant.
The APB registers run on `pclk` (50 MHz), and nine SRAM macros hold the message buffers and the schedule table. The
block is implemented flat, as one level `cloudbank_noc`, with OpenROAD-flow-scripts.

![Routed block, run f05](runs/f05_routed.png)

## Targets and results

| Target | Specification | Base revision, run `f05` | ECO revision, run `e04` |
|---|---|---|---|
| Setup at placement | slow corner, 3% uncertainty, 5% derate, ideal clocks | -0.041 ns (`clk_noc`), -0.012 ns (`clk_host`), 3 endpoints (`scripts/place_timing.tcl`) | |
| Setup and hold at global routing | both corners, fitted estimate | setup -0.102 ns (-0.158 ns in all), hold +0.016 ns, no overflow after 7 extra iterations | |
| Setup and hold, extracted, through the ECO | both corners, the flow's extraction at sign-off's spread | setup -0.095 ns (1 endpoint) before, +0.037 ns after one round; hold +0.006 ns, +0.024 ns; no slew miss before or after | round 0 (`f05`): 461 nets over 0.8 ns, 822 over 0.72 ns, setup +0.037 ns, hold +0.023 ns at 60 ps; rounds 1 and 2: 28 and 0 nets over 0.72 ns, 5 and 1 hold endpoints under 0.03 ns; round 3: every margin kept, setup +0.041 ns, hold +0.030 ns |
| Sign-off timing, func | setup and hold at every corner, 5% OCV | setup +0.037 ns (slow, run request to a slot command register), hold +0.040 ns (fast, `host0_haddr[11]`) | setup +0.041 ns (time register to the same slot command register), hold +0.030 ns at 60 ps (a host's write data into its message buffer) |
| Sign-off timing, shift | setup, hold and recovery at 40 ns | setup +1.140 ns, hold +0.040 ns | setup +1.080 ns, hold +0.030 ns |
| Slew and capacitance | Liberty, 1.2 ns (ECO: 0.8 ns) | no pin over at any corner, worst slew 1.173 ns | no pin over 0.72 ns (10% margin) at any corner, worst 0.720 ns (`host3_hrdata[23]`) |
| Clock-pin slew and port skew | 150 ps at typical, port registers within 0.5 ns of the mean | `clk_noc` port skew 0.205 ns (0 of 321 over), clock-pin slew 127 ps | `clk_noc` port skew 0.210 ns, clock-pin slew 126 ps |
| Clock trees | fanout 8 at most, read registers clocked no earlier than their SRAM | `clk_noc` 4.31 to 4.78 ns (0.29 ns from 1st to 99th percentile), delayed read registers 5.17 to 5.37 ns, gated branches balanced against the free registers | frozen (frozen check: no change) |
| Routing | no router or antenna violation | 0 router, 0 antenna violations, 10.65 m of wire | 0 router, 0 antenna violations, 10.68 m of wire |
| Layout checks | DRC, LVS, routing, antennas | DRC 0 (main deck, extra rules not run), LVS 11 of 11, routing 6 of 6, antennas pass | DRC 0 (main deck, extra rules not run), LVS 11 of 11, routing 6 of 6, antennas pass |
| Equivalence | final netlist equal to the frozen netlist | passes | passes |
| Static IR drop | 3% per rail, fed at the chip grid's crossings | 0.124% VDD, 0.106% VSS (150.7 mW workload) | 0.124% VDD, 0.106% VSS (150.8 mW workload) |
| Instances touched by the ECO | at most 4% of the base's instances | | 1,041 of 4,281 (543 added, 342 resized, 156 moved) |
| Hold buffers | under 8% of standard-cell area | 1.13% (1,387 buffers) | 1.13% (1,400 buffers, `make eco-checks`) |
| Crossbar throughput | at least 5,625 words per 1,000 cycles | 5,625 (bench `workload`) | same netlist, 5,625 |
| Slot instant to first word | at most 6 cycles | 6 on all 36 source and destination pairs | same netlist, 6 |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 19 of 20 (bench alone, which binds at a release: 28 of 30, 19 of 20), `make ci` at `a6917f8` | same RTL and bench |
| Coverage | 90% of lines and branches | 97.97% lines, 94.95% branches (bench alone 94.80%), `make ci` at `a6917f8` | same RTL and bench |
| Constraints | sdc, constrained, exceptions | all three pass (17 exceptions, 15,536 excepted endpoints, every bound 8 ns) | all three pass |
| Outline | 4:1 rectangle, die at most 5,400,000 um2, pin gaps at least 60 um | die 4,621.44 x 1,168.02 um (5,397,933 um2), gaps 467.47 um (north), 532.70 um (south) | same (frozen check: no change) |
| Size | about 88,000 cells at 8 ports (at most 93,000) | 87,335 synthesized cells (derivation in `runs/size.rst`) | same netlist |
| Scan | eight chains, lockups between domains, every chain shifts | 8 chains, 2 lockup latches, 8 of 8 shift (`make scan-sim`), `make scan-func` passes | 8 of 8 shift, scan-input check passes |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, pin order | `make views`, 762 port bits agree in netlist, LEF, pin order and three Liberty models | `make eco-views`, 762 port bits agree, LEF and pin order equal to the base's |

## Sign-off status

**Base revision: signed off.** Run `f05` ([runs/f05.rst](runs/f05.rst)) is a `make` from an empty build folder at
`d58d6b8`, from the RTL to the GDS, the hand-off views, the scan shift simulation and the scan-input check. Its whole
sign-off at `30eaa5c` (both modes) ended SIGNOFF PASS with 30 checks and is recorded in `runs/signoff.csv`. The kit's
extra DRC rules were not run, which sign-off allows for a block over 10,000 cells.

**ECO revision: signed off.** The ECO revision has 60 ps of hold uncertainty and a 0.8 ns transition limit. Run `e04`
([runs/e04.rst](runs/e04.rst)) is `make eco-revision` at `71bd62f` on `f05`'s final database, with no RTL change, in
three rounds measured by extraction until every net and port stayed under 0.72 ns and every hold path kept 0.03 ns.
Its whole sign-off at `4c529ca` ended SIGNOFF PASS with 31 checks, the frozen check among them, and is recorded in
`runs/signoff.csv`.

<!-- release lines, newest first -->
**Release 1.1, in preparation: both revisions with the reset-count change, signed off in development.** The change
(`eco/fix/reset_count.patch`, interface specification "The rise of `NOC_UP`") makes `NOC_RESETS` change in the cycle
in which `NOC_UP` rises and refuses every `RING_CMD` judged in that cycle. It is a functional ECO of one gate and eight
moved pins per host interface on each released database (`make fix-base`, `make fix-eco`). Run `xb1`
([runs/xb1.rst](runs/xb1.rst)) on the base and run `xe1` ([runs/xe1.rst](runs/xe1.rst)) on the ECO revision, both at
`af036d0` and started from run `g01`'s rebuild of `f05` and `e04`, ended SIGNOFF PASS with 31 checks, every own check
passing, and the figures of `f05` and `e04` unchanged. Release 1.1 has no release commit or release build yet
([doc/release.rst](doc/release.rst), "Release 1.1").

**Release 1.0.1** is commit `314e079`, with the base revision of run `f05` and the ECO revision of run `e04`, rebuilt
from a fresh clone and signed off by run `r02`. [Cloudbank-NOC releases](doc/release.rst) describes every release.

## Building and testing

You need the installed sign-off command `signoff`, OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in
`$PDK_ROOT`, Yosys with its slang frontend, Verilator, Icarus Verilog, Python 3, rsync and Debian's `rumur` (installed
by `.ci/run`). Only a run of `signoff` that ends in SIGNOFF PASS signs the block off.

| Command | What it does |
|---|---|
| `make ci` | the CI test: sign-off's lock, design, bench, mutants and coverage checks, the flow through legalized global placement with the placement and floorplan checks and `signoff --early`, the four-state reset check, the IR feed point check, the cases of the views, scan-input, layer RC fit, ECO and Liberty arc checks on small good and broken inputs (`make views-cases`, `scan-inputs-cases`, `layer-rc-cases`, `eco-checks-cases`, `liberty-arcs-cases`), and the function checks on the patched RTL of release 1.1 (`make ci-fix`) |
| `make` | the flow with the ECO stage to `build/flow/final.gds`, the views in `build/views`, the scan shift simulation and the scan-input check |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `route-eco`, `finish` | the flow up to that stage, with its checks and reports ([doc/flow.rst](doc/flow.rst)) |
| `make views`, `eco-views` | the hand-off views of the base (`build/views`) or ECO revision (`build/eco_views`, own constraints, pin order compared with the base's line for line) and their port check ([doc/integration.rst](doc/integration.rst)) |
| `make eco-revision`, `eco`, `eco-checks` | the ECO revision from the base's final database to `build/eco/final.odb`, `final.v` and `final.gds`, in rounds measured by extraction (`make eco` builds the base first), and its checks: hold buffer area, macros and power grid against the start's |
| `make signoff` | from a clean checkout, release 1.1: release 1.0.1's two revisions as starts, the change on each (`fix-base` beside the ECO revision), their views, then for each fixed revision `scripts/signoff_revisions.sh`: its sign-off configuration, the four-state reset check on the patched RTL, scan shift simulation, scan-input check, hold-buffer share and a verdict (`SIGNOFF_ARGS` goes to each `signoff` run); `make signoff-101` signs off the 1.0.1 pair, `make signoff-base` the base alone on what is built |
| `make fix-src`, `fix-synth`, `fix-bench`, `fix-base`, `fix-eco`, `fix-base-views`, `fix-eco-views` | the reset-count change: the patched copy of `rtl/`, `model/` and `tb/` with its `design.json`, its synthesis, the bench on it, the change on each released database measured before and after, and the views compared with 1.0.1's ([doc/flow.rst](doc/flow.rst), "Reset-count change") |
| `make early`, `bench`, `xprop`, `model` | `signoff run --early` on the placed database, the testbench as sign-off runs it (`tb/run_bench.sh` alone), the four-state reset check in Icarus, the Murphi models (outside CI) |
| `make scan-sim`, `scan-func` | the scan shift through all eight chains, and the check that `scan_in` is ignored in func; `scan-cut` and `scan-func-control` show each failing |
| `make power-feeds` | the IR feed points of both sign-off configurations (`signoff/cloudbank_noc.power.toml`); `make power-feeds-check` fails while the committed file differs from a fresh one |

`FLOW_THREADS` (10 unless given) and `ECO_THREADS` (6) set the thread counts of the flow and the ECO revision. Every
figure here was built at these counts. The router gives other results at other counts, so such a build can differ and
then fails sign-off's record check. The views of either revision are written again only when the content of their
inputs changed. Make `build/` a link to a folder under `/var/cache` if you want results to survive the work tree.

The specification is in `doc/` ([doc/index.rst](doc/index.rst)), with the main sizes derived in the design plan
([doc/plan.rst](doc/plan.rst)). The run records are in `runs/`, listed with their history in
[Run status](runs/status.rst).

## Open items

This is the project's one list of open items, and `doc/release.rst` points here.

- The ECO revision keeps its margins at 6 threads (`ECO_THREADS`), the count of run `e04`. At another count it routes
  differently, and its figures can differ from the recorded ones.
- The kit's extra DRC rules are left out of sign-off, as at a release. In run `f02` four of their six batches found no
  violation, and the front-end and latch-up batches had not ended after more than four hours.
- The up-flag register after each peer-up synchronizer resolves within its path slack (0.52 ns at the worst, run
  `f03`'s views), not through a further stage. No failure rate was computed, as the kit's Liberty has no metastability
  constant.
- Two mutants survive, and at a release, where the extra bench does not count, a third (`&violations` in a guardian,
  caught only by the 212,000-cycle `guard_saturation` run). The bars are met either way (`doc/verification.rst`,
  "Mutants").
- Release 1.1 is not made: its bare `make signoff` from a clean clone and the two `--release` runs have not run, and
  its build time (about 5.5 hours by its parts) is not measured.
- Releases 1.0 and 1.0.1 accept a `RING_CMD` with the old `NOC_RESETS` in the cycle in which `NOC_UP` first reads 1
  after a NoC reset, so a send ring can send a stale entry. The fixed revisions of runs `xb1` and `xe1` are signed off
  without it, and the item closes when release 1.1 is built and signed off.
- After a host reset, a slot of a send event port that was decided before it keeps reading an entry that the host may
  rewrite, so a long slot can send a torn message. The send ring model shows it, and no rule or bench run covers it
  (`doc/verification.rst`, "Known weaknesses").
- The IR feed points are generated from `flow/pdn.tcl`, but the core outline that bounds them is typed into the
  `Makefile` (`POWER_CORE`) and the chip grid's rows into `scripts/power_feeds.py`. A change to either must be made
  there too.
- Run `e03`'s recorded sign-off judged the ECO size against 4,291 cells, 4% of run `f03`'s placed cells. The goal has
  since been 4,281, 4% of `f05`'s 107,023 placed cells, which runs `r01` and `e04` were judged against.
