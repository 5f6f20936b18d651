f05: base revision signed off
=============================

Run ``f05`` is a clean ``make`` from an empty ``build/`` on 10 threads (``FLOW_THREADS=10``) at commit ``d58d6b8``.
It ran from synthesis to the hand-off views, the scan shift simulation and the scan-input check in 1 hour 33
minutes, and the ECO stage ran from the script (one round was enough). Its whole sign-off run ended
**SIGNOFF PASS** (30 checks passed, the rest not applicable). The commits after ``d58d6b8`` change no input of a
flow stage: ``e325f24`` renames the ECO stage's target to ``route-eco`` and adds the ECO revision's targets,
``3657713`` changes only ``eco/repair.tcl`` of the ECO revision, and ``30eaa5c`` empties ``signoff/pending``.

Its changes against ``f04``:

* ``flow/post_cts.tcl`` balances the clock-gated branches against the free registers (the tree's own spread);
* ``flow/pre_grt.tcl`` lifts the case analysis of the held inputs and gives every wire over 1.5 mm a repeater
  before global routing (the last 8 slew misses of ``f04``).

Trials on f04's database (t05, t06)
-----------------------------------

Both changes were judged at global routing before the run, in copies of ``f04``'s build folder. Trial ``t05`` ran
``make grt`` from ``f04``'s tree database with the new ``pre_grt.tcl`` alone. Its ``repair_design`` with
``scan_mode`` free found 85 wires over 1.5 mm, 123 slew, 79 fanout and 12 capacitance misses, and inserted 330
buffers in 220 nets (+0.2% area):

.. code-block:: text

   pre_grt: scan_mode buffered, 6 loads in 3 branches
   [INFO RSZ-0037] Found 85 long wires.
   [INFO RSZ-0038] Inserted 330 buffers in 220 nets.
   pre_grt: repair_design with scan_mode free and wires under 1500 um: 330 cells added

Trial ``t06`` ran ``make grt`` from ``f04``'s placed database with both changes. The gate balancing delayed 72
clock gates in its first pass, 36 in the second and 4 in the third (112 cells), and the tree's own spread at the
tree halved (``doc/flow.rst``, section Clock trees). Global routing was then judged against ``f04``:

====================================  ==================  ==================  ==================
After global routing, both corners    f04                 t05                 t06 (= f05)
====================================  ==================  ==================  ==================
Worst setup                           -0.122 ns           -0.091 ns           -0.102 ns
Total negative setup                  -0.203 ns           -0.371 ns           -0.158 ns
Worst hold                            +0.048 ns           +0.048 ns           +0.016 ns
Extra iterations to remove overflow   7                   8                   7
====================================  ==================  ==================  ==================

The hold slack of ``t06`` is lower, but the ECO stage repairs hold against the extraction with a 0.05 ns margin,
so both changes went into the run.

Synthesis to the ECO
--------------------

Synthesis gave 87,335 cells. The placement check read -0.041 ns (``clk_noc``) and -0.012 ns (``clk_host``), as in
``f04``, since nothing before the tree changed. The tree step put 112 delay cells on clock gates, 44 delay cells and
44 buffers on the read-register clocks and none on the port registers, and its repair inserted 1,278 hold buffers
(``f04``: 1,371). Global routing took 7 minutes and detailed routing 41 minutes (43,686 violations at the first
iteration, 0 at the end, one round of antenna repair with 55 diodes), for 10.65 m of wire. The ECO stage found one
setup miss and no slew miss in its first extraction, and its first round left the block clean, so no second round
ran:

.. code-block:: text

   eco_extract: before: 1 setup and 0 hold endpoints fail, 0 slew and 0 capacitance misses
   eco: extracted slew misses, 0 drivers resized, 0 buffered, 0 nets without a cell driver
   eco_extract: mid: 0 setup and 0 hold endpoints fail, 0 slew and 0 capacitance misses
   eco_extract: mid: clean

==========================  =====================  =====================
Extracted, both corners     before the ECO         after round 1
==========================  =====================  =====================
Worst setup                 -0.095 ns (1 end)      +0.037 ns
Worst hold                  +0.006 ns              +0.024 ns
Slew misses                 0                      0
==========================  =====================  =====================

The one setup miss is ``f04``'s worst path again, into the slot command register ``src_cmd[98]`` of the
dispatcher. The repair resized 11 cells and swapped pins on 3. Its hold repair reported 3 hold buffers
(``RSZ-0032``), but the database that it wrote has 20 new hold buffers and one antenna diode
(``runs/f05_eco_wires.rst``).

Sign-off
--------

The whole sign-off ran on the final database at commit ``30eaa5c`` (``signoff run signoff/cloudbank_noc.toml
--record -j 8``, 19 minutes, beside the ECO revision's first round on 6 threads) and was recorded in
``runs/signoff.csv``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 433 s
   PASS  slack        42 of 42 items passed, 435 s
   PASS  clocks       22 of 22 items passed, 983 s
   SIGNOFF PASS cloudbank_noc: 30 passed; not applicable: frozen, rebuilt, levels, record

====================================  ===========================================  ===========================================
Check                                 Run f04                                      Run f05
====================================  ===========================================  ===========================================
slack, func setup (slow)              +0.051 ns, time copy to a slot command       +0.037 ns, run request to a slot command
slack, hold (fast)                    +0.023 ns, ``br_in_data[31]`` input          +0.040 ns, ``host0_haddr[11]`` input
slack, shift setup (slow)             +0.407 ns                                    +1.140 ns
clocks, ``clk_noc`` port skew (slow)  0.421 ns (0 of 321 over)                     0.205 ns (0 of 321 over)
clocks, clock-pin slew (typ)          127 ps                                       127 ps
electrical, slew (slow)               8 pins over                                  0 pins over, worst 1.173 ns
IR drop, VDD / VSS                    0.124% / 0.107%                              0.124% / 0.106%
mutants, coverage                     28 of 30, 18 of 20; 97.97% / 94.80%          28 of 30, 18 of 20; 97.97% / 94.80%
DRC, LVS, routing, antenna            0, 11 of 11, 6 of 6, pass                    0, 11 of 11, 6 of 6, pass
wire, cell area                       10.65 m, 2,011,130 um2                       10.65 m, 2,010,140 um2
verdict                               FAIL (clocks, stale row), OPEN (electrical)  PASS
====================================  ===========================================  ===========================================

The worst paths of each mode, corner and check are in ``runs/f05_paths.txt``. The worst func setup path ends at
the same slot command register as in ``f04``; the worst slew pin is a crossbar slice register input at 1.173 ns,
27 ps under the limit.

Clock trees
-----------

``scripts/clock_report.tcl`` on the final database, slow corner, placement parasitics:

==============================================  =====================  =====================
Clock tree, delay-cell registers left out        f04                    f05
==============================================  =====================  =====================
``clk_noc`` insertion, min to max               4.034 to 4.781 ns      4.311 to 4.781 ns
``clk_noc`` skew, 1st to 99th percentile        0.622 ns               0.292 ns
``clk_host`` insertion, min to max              2.772 to 3.515 ns      3.049 to 3.515 ns
``clk_host`` skew, 1st to 99th percentile       0.636 ns               0.298 ns
``clk_noc`` delayed read registers              5.174 to 5.371 ns      5.174 to 5.371 ns
==============================================  =====================  =====================

The designed read delay is unchanged. What is left of the tree's own spread is the late gated branches (up to
4.78 ns against the free registers' 4.66 ns), which delay cells cannot bring forward.

What was not run
----------------

* The kit's extra DRC rules were not run (``[decks] extra_rules = false``), as sign-off allows for a block over
  10,000 cells.
* The run's times are those of a machine shared with the ECO revision's trial ``e02`` (4 threads) during the flow
  and with the ECO revision's first round (6 threads) during sign-off.
