# Cloudbank-NOC

Cloudbank-NOC is the time-triggered network-on-chip switch of a four-core automotive controller, in IHP SG13G2. A 6x6
registered crossbar on `clk_noc` (125 MHz) moves 32-bit words between four AHB-Lite communication interfaces (one per
core, on `clk_host`, 100 MHz), the Ethernet gateway and the memory-subsystem bridge. A checked, swappable schedule
gives every slot to one source and one destination at an instant of a 64-bit global time. A guardian on each crossbar
output blocks words outside their slot, and the first word of a slot arrives exactly 6 cycles after the slot instant.
The APB registers run on `pclk` (50 MHz), and nine SRAM macros hold the message buffers and the schedule table. The
block is implemented flat, as one level `cloudbank_noc`, with OpenROAD-flow-scripts.

![Routed base revision of release 1.1 (run xb1, whose database run r03 rebuilt)](runs/xb1_routed.png)

## Targets and results

Release 1.1 ships two revisions, each with the reset-count change (interface specification, "The rise of
`NOC_UP`"): the base revision, and the ECO revision with tighter hold and transition limits. The figures are those
of run `r03`, release 1.1's build at commit `099bd8e` ([runs/r03.rst](runs/r03.rst)), except where a cell names the
start run (`f05` for the base, `e04` for the ECO revision), which `r03` rebuilt byte for byte.

| Target | Specification | Base revision, release 1.1 | ECO revision, release 1.1 |
|---|---|---|---|
| Setup at placement | slow corner, 3% uncertainty, 5% derate, ideal clocks | `f05`: -0.041 ns (`clk_noc`), -0.012 ns (`clk_host`), 3 endpoints (`scripts/place_timing.tcl`) | |
| Setup and hold at global routing | both corners, fitted estimate | `f05`: setup -0.102 ns (-0.158 ns in all), hold +0.016 ns, no overflow after 7 extra iterations | |
| Setup and hold, extracted, through the ECO | both corners, the flow's extraction at sign-off's spread | `f05`: setup -0.095 ns (1 endpoint) before, +0.037 ns after one round; hold +0.006 ns, +0.024 ns; no slew miss | `e04`, from `f05`: 822 nets over 0.72 ns in round 0, 28 and 0 in rounds 1 and 2; round 3: every margin kept, setup +0.041 ns, hold +0.030 ns at 60 ps |
| Reset-count change, extracted | the revision's margins on the change's nets and paths | clean without a repair: +2.786 ns setup, +0.183 ns hold through the 44 touched nets | clean everywhere without a repair: +3.175 ns, +0.165 ns through the touched nets |
| Sign-off timing, func | setup and hold at every corner, 5% OCV | setup +0.037 ns (slow, run request to a slot command register), hold +0.040 ns (fast, `host0_haddr[11]`) | setup +0.041 ns (time register to the same slot command register), hold +0.030 ns at 60 ps (a host's write data into its message buffer) |
| Sign-off timing, shift | setup, hold and recovery at 40 ns | setup +1.140 ns, hold +0.040 ns | setup +1.080 ns, hold +0.030 ns |
| Slew and capacitance | Liberty, 1.2 ns (ECO: 0.8 ns) | no pin over at any corner, worst slew 1.173 ns | no pin over 0.72 ns (10% margin) at any corner, worst 0.720 ns (`host3_hrdata[23]`) |
| Clock-pin slew and port skew | 150 ps at typical, port registers within 0.5 ns of the mean | `clk_noc` port skew 0.205 ns (0 of 321 over) in func, clock-pin slew 127 ps | `clk_noc` port skew 0.211 ns (0 of 321 over), clock-pin slew 126 ps |
| Clock trees | fanout 8 at most, read registers clocked no earlier than their SRAM | `f05`'s trees (`clk_noc` 4.31 to 4.78 ns, delayed read registers 5.17 to 5.37 ns), kept by the frozen check | the same trees, kept by the frozen check |
| Routing | no router or antenna violation | 0 router, 0 antenna violations, 10.65 m of wire | 0 router, 0 antenna violations, 10.68 m of wire |
| Layout checks | DRC, LVS, routing, antennas | DRC 0 (main deck, extra rules not run), LVS 11 of 11, routing 6 of 6, antennas pass | the same |
| Equivalence | final netlist equal to the synthesized netlist | passes against the patched RTL's synthesis | passes against the patched RTL's synthesis |
| Static IR drop | 3% per rail, fed at the chip grid's crossings | 0.124% VDD, 0.106% VSS (150.7 mW workload) | 0.124% VDD, 0.106% VSS (150.8 mW workload) |
| Cells changed | ECO revision at most 4% of the base's placed cells; the change at most 48 (`doc/flow.rst`) | change: 4 added, 0 moved, resized or removed | ECO revision 1,041 of 4,281 (`e04`); change: 4 added, 0 moved, resized or removed |
| Hold buffers | under 8% of standard-cell area | 1.13% (1,387 buffers) | 1.13% (1,400 buffers) |
| Crossbar throughput | at least 5,625 words per 1,000 cycles | 5,625 (bench `workload`, patched RTL) | same RTL, 5,625 |
| Slot instant to first word | at most 6 cycles | 6 on all 36 source and destination pairs | same RTL, 6 |
| Mutants | 26 of 30, 14 of 20 in control logic | patched RTL: 29 of 30, 19 of 20; bench alone, which binds at a release: 28 of 30, 19 of 20 | same RTL and bench |
| Coverage | 90% of lines and branches | patched RTL: 97.98% lines, 94.96% branches (bench alone 94.81%) | same RTL and bench |
| Constraints | sdc, constrained, exceptions | all three pass (17 exceptions, 15,536 excepted endpoints, every bound 8 ns) | all three pass |
| Outline | 4:1 rectangle, die at most 5,400,000 um2, pin gaps at least 60 um | die 4,621.44 x 1,168.02 um (5,397,933 um2), gaps 467.47 um (north), 532.70 um (south), kept by the frozen check | the same |
| Size | about 88,000 cells at 8 ports (at most 93,000) | 87,335 synthesized cells from the frozen RTL (`runs/size.rst`), 87,722 from the patched RTL | the same |
| Scan | eight chains, lockups between domains, every chain shifts | 8 chains, 2 lockup latches, 8 of 8 shift, scan-input check passes | 8 of 8 shift, scan-input check passes |
| Workload power | sign-off's `power_mw` at most 128 mW (`workload` run, func, typical corner) | release 1.1: 150.7 mW (`r03`); release 1.2 RTL before the function repairs: 90.5 mW (`q05`, SIGNOFF PASS, [runs/q05.rst](runs/q05.rst)); main branch's RTL: 90.68 mW (`s02`, SIGNOFF PASS, [runs/s02.rst](runs/s02.rst)) | release 1.1: 150.8 mW (`r03`); release 1.2 RTL before the function repairs: 90.54 mW (`q05`'s ECO revision, SIGNOFF PASS, 914 of 4,096 cells changed); main branch's RTL: 90.74 mW (`s02`'s ECO revision, SIGNOFF PASS, 951 of 4,096 cells changed) |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, pin order | `make fix-base-views`: 762 port bits agree, LEF and pin order equal to release 1.0.1's | `make fix-eco-views`: the same against the 1.0.1 ECO revision's |

## Sign-off status

**Release 1.1 is commit `099bd8e` and is the last signed-off release.** Run `r03` ([runs/r03.rst](runs/r03.rst))
rebuilt it from a fresh clone with `make signoff` and signed off both revisions, SIGNOFF PASS in `make signoff` and
with the release bars. You rebuild it from its own commit ([Cloudbank-NOC releases](doc/release.rst)).

Release 1.2 cuts the workload power to at most 128 mW with release 1.1's function and limits, and mends the four
RTL defects listed under "Releases and known defects". The main branch holds its RTL, with the reset-count change,
clock gates on 7,231 flops and the function repairs, and its clock structure, with tree buffers sized for their
loads. The power breakdown and the saving plan are in [runs/q00.rst](runs/q00.rst), and the two measures saved
29.8 mW and 29.5 mW after the tree ([runs/q01.rst](runs/q01.rst), [runs/q02.rst](runs/q02.rst)). Run `q05` signed
off both revisions of the RTL before the function repairs, at 90.49 mW and 90.54 mW ([runs/q05.rst](runs/q05.rst)).
Run `s02` (flow from commit `46b9401`, sign-off at `dc7fc46`) implements both revisions of the repaired RTL
([runs/s02.rst](runs/s02.rst)), and `make signoff` signed off both: SIGNOFF PASS and own checks passing for the base
(90.68 mW, setup +0.132 ns, hold +0.044 ns) and for the ECO revision (90.74 mW, setup +0.169 ns, hold +0.022 ns at
60 ps, 951 of 4,096 cells changed, macros and power grid equal to the start database's). Both keep the LEF abstract
and pin order of release 1.1. `signoff run --release` passed on both. The release is not cut, since `s02` is not
one build of one commit from a fresh clone.
The figures in the table above are release 1.1's except in the power row.

## Releases and known defects

Releases 1.0 (`6edac7b`), 1.0.1 (`314e079`) and 1.1 (`099bd8e`) carry the RTL defects below, which the main branch
has mended ([Cloudbank-NOC releases](doc/release.rst)). Releases 1.0 and 1.0.1 also lack the reset-count change
(interface specification, "The rise of `NOC_UP`").

The scripts, patches, make targets and sign-off configurations of release 1.1's functional ECO, which the
implementation of the main branch no longer needs, stay in `eco/release_1_1` outside the build and CI, copied from
commit `099bd8e`, at which they run.

| Defect in releases 1.0 to 1.1 | Rule of the interface specification | Test that fails on them |
|---|---|---|
| A full receive event ring that is switched off and on again near its slot takes messages beyond its capacity and overwrites unread entries | "Configuration and enable", "Event rings" | bench `event_rings` |
| After a host reset, a slot decided before it goes on reading its TX buffer, so a message that the host writes after the release can be sent torn, mixed with the one before | "Source decision", "Resets of one domain" | bench `resets` |
| A swap accepted while a start is pending stays pending after `RUN` is written 0 before the start, until the next start | "Loader, swap, start and stop" | bench `swap` |
| With ordinary reset-tree skew, a NoC reset can end a waiting APB access with OKAY although it was never performed | "APB register block" | `make apb-reset` |

## Building and testing

You need the installed sign-off command `signoff`, OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in
`$PDK_ROOT`, Yosys with its slang frontend, Verilator, Icarus Verilog, Python 3, rsync and Debian's `rumur` (installed
by `.ci/run`). Only a run of `signoff` that ends in SIGNOFF PASS signs the block off.

| Command | What it does |
|---|---|
| `make ci` | the CI test: sign-off's function checks on the RTL (lock, design, bench, mutants, coverage), the flow through legalized global placement with `signoff --early`, the four-state reset check, the IR feed point check, and the cases of the project's own checks on good and broken inputs |
| `make signoff` | both revisions from a clean checkout: the base through the flow, the ECO revision from its final database, their views, and for each its sign-off configuration and own checks, ending in a verdict (`scripts/signoff_revisions.sh`) |
| `make` | the base flow to `build/flow/final.gds`, its views in `build/views`, the scan shift simulation and the scan-input check |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `route-eco`, `finish` | the flow up to that stage, with its checks and reports ([doc/flow.rst](doc/flow.rst)) |
| `make eco`, `eco-checks` | the ECO revision from the base's final database to `build/eco`, in rounds measured by extraction, and its own checks |
| `make views`, `eco-views` | the hand-off views of each revision and their port check, with the LEF and pin order compared with release 1.1's and the Liberty arcs that moved listed ([doc/integration.rst](doc/integration.rst)) |
| `make power`, `load-rates` | the workload power of a database from a gate-level run of its netlist, with tables by kind, unit and clock-tree level (`POWER_ODB`, `POWER_NETLIST`, `POWER_OUT`), and the register load rates of the workload on the RTL |
| `make early`, `bench`, `xprop`, `model`, `scan-sim`, `scan-func` | `signoff run --early` on the placed database, the testbench, the four-state reset check, the Murphi models (outside CI), the scan shift through all eight chains and the check that `scan_in` is ignored in func |
| `make power-feeds`, `power-feeds-check` | the IR feed points of both sign-off configurations (`signoff/cloudbank_noc.power.toml`) generated from `flow/pdn.tcl`, and the check that the committed file equals a fresh one |

`FLOW_THREADS` (10) and `ECO_THREADS` (6) set the thread counts of the flow and the ECO revision. Every figure here was built at these counts; the router gives other results at other counts. Make
`build/` a link to a folder under `/var/cache` if you want results to survive the work tree. The specification is
in `doc/` ([doc/index.rst](doc/index.rst)), and the run records are listed in [Run status](runs/status.rst).

## Open items

This is the project's one list of open items.

- Release 1.2 is not cut, and release 1.1 is the last signed-off release. Both revisions of the main branch's RTL,
  which mends the four defects of releases 1.0 to 1.1, are signed off by run `s02` ([runs/s02.rst](runs/s02.rst)),
  but `s02` ran placement and the tree at `46b9401` and its sign-off from a clone of `dc7fc46`, so the release build
  of one commit from a fresh clone with `make signoff` is still to come. `signoff run --release` passed on both of
  `s02`'s configurations.
- The ECO revision's repair round loads the `func` constraints only, so a `shift` hold endpoint under the 0.030 ns
  margin is measured but never repaired. Run `s02`'s ECO revision ended with two, on the host reset pin into
  `g_comm_if[2]`'s up-flag synchronizer (sign-off: +0.022 and +0.025 ns), and a repair round that changed nothing
  still ran its routing session.
- The port-register latency window of design review R19 is not met. With sign-off's extraction
  (`make clock-report-extracted`), run `s02`'s `clk_noc` port registers are clocked 0.27 ns and its `pclk` ones
  0.16 ns later than release 1.1's (run `q05`: 0.29 and 0.21 ns), while the placement estimate at the tree shows
  all three clocks within 0.073 ns. The cause is the tree
  builder's balance chains between the register tree and the tree of clock gates and SRAM clock pins
  ([runs/q05.rst](runs/q05.rst)). Run `t06` cut those chains after the tree (its change is described in
  [runs/t06.rst](runs/t06.rst) and is not in the repository), with
  extracted means predicted inside the window, but it went only to global routing, and the tree-stage clock report
  still judges the estimate against release 1.1's estimate figures, which this tree can't meet
  ([runs/t06.rst](runs/t06.rst)). Nearly every Liberty port arc moved
  against release 1.1 (up to about 1 ns at the slow corner), so chip-level timing must be closed again with release
  1.2's models ([doc/integration.rst](doc/integration.rst), "Moved arcs against release 1.1").
- Repeated code in the flow: `flow/eco_shift.tcl` repeats the loading and parasitics lines of `flow/eco.tcl`,
  `flow/post_cts.tcl` computes the port-register mean apart from its own mean-arrival procedure, and
  `flow/clock_sizing.tcl` walks the centroid loop twice. None is merged yet, since a change of a stage input
  restarts that stage and the merge needs a run to show that the stage's results stay the same.
- The ECO revision keeps its margins at 6 threads (`ECO_THREADS`), the count of run `e04`. At another count it routes
  differently, and its figures can differ from the recorded ones.
- The kit's extra DRC rules are left out of sign-off, as at a release. In run `f02` four of their six batches found no
  violation, and the front-end and latch-up batches had not ended after more than four hours.
- The up-flag register after each peer-up synchronizer resolves within its path slack (0.52 ns at the worst, run
  `f03`'s views), not through a further stage. No failure rate was computed, as the kit's Liberty has no metastability
  constant.
- Mutants: two mutants survive, `underrun` stuck at 0 in the flush of slot queue 1 and the idle term of the APB
  request capture in `cbn_sched_regs`. Neither can change the block in legal operation, and no test shows them. The
  bars are met (29 of 30, 19 of 20 in control logic; `doc/verification.rst`, "Mutants").
- The chip grid's rows are typed into `scripts/power_feeds.py`. A change to the chip grid must be made there too.
- The bank gate of `cbn_sched_regs` closes during reset, so in a Verilator run `bank_k` reads 0 instead of 6 until
  the first write of `SHADOW_K` (`doc/plan.rst`, "Clock gating"). The flop's asynchronous reset acts on its
  level, so the wrong value comes from a simulation that starts in reset with no falling reset edge, and the bench
  passes with it.
