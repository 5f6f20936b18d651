Cloudbank-NOC integration notes
===============================

``cloudbank_noc`` is a flat hard block in IHP SG13G2 that fills the channel between the core cluster (north) and
the peripheral island (south). Its outline is a rectangle four times as wide as it is tall, 4,621.44 um by
1,168.02 um, fixed with the pin positions at RTL freeze from the frozen netlist (*Cloudbank-NOC design plan*,
section RTL freeze, ``doc/plan.rst``). The register map and the cycle-exact behaviour of the ports are given in the
*Cloudbank-NOC interface specification* (``doc/interface.rst``). These notes cover what the chip needs to connect
and place the block.

Clocks
------

===============  ==========  ==============================  =======================================================
Clock            Period      Pin                             Requirement at chip level
===============  ==========  ==============================  =======================================================
``clk_noc``      8.000 ns    south, in the gateway pin gap   the gigabit Ethernet MAC byte clock, the same clock as
                                                             the gateway and bridge link registers
``clk_host``     10.000 ns   north, between hosts 1 and 2    the core cluster clock, the same clock as the four AHB
                                                             masters
``pclk``         20.000 ns   west, with the APB pins         the APB clock
===============  ==========  ==============================  =======================================================

The three clocks are asynchronous to each other, and all crossings are inside the block. In scan shift all three
pins are driven by the tester at 25 MHz (40 ns). The outside port budgets, listed in the timing budget of the design
plan, are taken from the clock edge at the block's own clock pin. Clock skew between that pin and the partner's
registers comes out of the partner's share.

Resets
------

Each clock has an active-low reset. It may be asserted and released at any time, asynchronously to the clocks. Inside
the block both edges pass a two-stage synchronizer on the reset's own clock, so the domain enters and leaves reset at
the second or third rising edge of its clock after the pin changes. In scan mode (``scan_mode`` high) the
synchronizers are bypassed and the tester controls the resets directly. A reset of one domain alone does not leave a
port accepting a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Reset
     - What it does alone
     - What keeps running
   * - ``noc_rst_n``
     - Stops the schedule and clears the time, its fraction and the rate correction (``tref_time`` reads 0). Bank 0
       becomes active with an empty table until the next swap. All link outputs go low, ``*_in_ready``
       included, and the link inputs are ignored. NBW counters return to odd, and no host read is accepted until a
       new complete message arrives. Host accesses that need the NoC side end with an AHB error, and all APB
       accesses end with ``apb_pslverr``.
     - Host buffer reads, which return the buffer contents. The SRAM contents are kept.
   * - ``host_rst_n``
     - Resets the host side of all four interfaces. Slots that start from or to an interface move no words. A slot
       already under way completes at the source or is left uncommitted at the destination.
     - The time base, the schedule and the slots between the gateway and the bridge.
   * - ``presetn``
     - Resets the APB slave and its half of the handshake.
     - The schedule, the time base and all slots, because the schedule state lives in the NoC domain.

After a NoC reset no slot runs until a table has passed a new check, been swapped in and been started over APB. The
schedule SRAM keeps its contents through the reset.

Gateway and bridge slot contract
--------------------------------

The gateway (node 4) and the bridge (node 5) connect through two identical links on ``clk_noc``, ``gw_*`` and
``br_*``. There is no flow control inside the network, and each partner must keep to the slot contract below. Cycle
E0 is the first cycle of a slot, as defined in the interface specification.

When the partner is the source of a slot, the block pulses ``*_req_valid`` for one cycle, cycle E0 - 3, with the
source port on ``*_req_port`` and the length on ``*_req_length``. The partner drives the first word on ``*_in_data``
with ``*_in_valid`` high in cycle E0, three cycles after the request, and then one word per cycle, back to back,
for ``length`` cycles. A multicast slot produces one request.

When the partner is the destination, the words appear on ``*_out_data`` with ``*_out_valid`` from cycle E0 + 6 for
``length`` cycles. A slot from a host interface whose host domain enters reset while the slot is read stops early,
so the window then carries fewer valid words than ``length``, or none. Take such a window as no message.
``*_out_first`` marks cycle E0 + 6 and ``*_out_port`` carries the destination port. The partner must hold
``*_out_ready`` high through each slot in which it is the destination. It cannot stall the block.

====================================================  ==========================================================
Partner behaviour                                     Outcome
====================================================  ==========================================================
``*_in_valid`` low in cycle E0                        idle slot, nothing written or counted
``*_in_valid`` drops in a later cycle of the slot     short message, left uncommitted at an interface destination
                                                      and counted
words driven outside the partner's slots              blocked by the guardian of the output and counted
``*_out_ready`` low while a word is on the pins       word dropped, counted, and the time of the last loss kept
====================================================  ==========================================================

``*_in_ready`` is high whenever the NoC domain is out of reset. It tells the partner that the block is up, not that a
slot is open. While ``clk_noc`` logic is in reset all link outputs are low.

Time reference port
-------------------

The time reference port (``tref_*``) on ``clk_noc`` is driven by the gateway's time synchronization. An operation
is a one-cycle pulse on ``tref_valid`` with ``tref_op`` and a 64-bit ``tref_value``, and one operation can be given
per cycle.

* Set (``tref_op`` 2) loads the integer time. Give it once, while the schedule is stopped.
* Rate (``tref_op`` 0) replaces the rate correction, in units of 2^-32 tick per cycle. Values beyond plus or
  minus 2^-12 tick per cycle are refused and counted.
* Offset (``tref_op`` 1) is added once, in units of 2^-32 tick. An offset below one tick is accepted at any time,
  and a larger one only while the schedule is stopped.

In normal operation you steer the time with rate corrections and offsets below one tick. A step of a tick or more
while the schedule runs is refused, because it would skip or repeat slots. ``tref_time`` gives the global time as
the readers in the block hold it, and the receive timestamps and drop times are taken from the same value. The
gateway can use it for its Ethernet timestamps directly.

Pins
----

Pin positions within each gap follow the pin order file that ships with each revision.

.. list-table::
   :header-rows: 1
   :widths: 10 58 14 18

   * - Edge
     - Pins, west to east or south to north
     - Count
     - Layers
   * - north
     - ``host0_*`` to ``host3_*`` in core order, each in the gap east of its TX buffer. ``clk_host`` and
       ``host_rst_n`` sit at the east end of the host 1 gap.
     - 4 x 86, and 2
     - Metal2, Metal4
   * - south
     - Gateway gap in the west half with ``gw_*``, ``clk_noc`` and ``noc_rst_n``. Bridge gap in the east half with
       ``br_*``.
     - 94 and 92
     - Metal2, Metal4
   * - west
     - ``apb_*``, ``pclk``, ``presetn`` and ``tref_*``, in the channel between the macro rows
     - 81 and 131
     - Metal3, Metal5
   * - east
     - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 18
     - Metal3, Metal5

The block has 762 signal pins. Outputs are driven from registers, and inputs are registered before any logic that
depends on another input. No combinational path runs through the block. The bridge budget of 4.4 ns
outside reflects its position across the island.

Power
-----

The block uses Metal1 to TopMetal1. Its supply pins (``VDD``, ``VSS``) are the vertical TopMetal1 straps, 2.2 um
wide at a 75.6 um pitch, that run across the whole core, and it has nothing on TopMetal2. The chip grid owns
TopMetal2 over the block and connects to the TopMetal1 straps by vias wherever they cross. The block assumes
horizontal chip-grid straps on TopMetal2 at the same 75.6 um pitch, with ``VDD`` and ``VSS`` alternating 37.8 um
apart. A coarser chip grid must be checked again at its own crossings.

The block's static drop limit is 3% of the supply per rail, measured from the crossings with the chip grid to the
cell and macro supply pins, with each crossing taken as an ideal source. Sign-off places these sources on TopMetal1
at the strap centres, at y = 21.16 um + n x 75.6 um for ``VSS`` and 37.8 um higher for ``VDD`` in block coordinates
(976 points on ``VSS`` and 915 on ``VDD``). The drop of the chip grid from the pads to the crossings adds to it, and
the chip budget must keep its share apart from the block's 3%.

The feed points are generated, not typed in. ``make power-feeds`` runs ``scripts/power_feeds.py``, which takes the
TopMetal1 strap width, pitch and offset from ``flow/pdn.tcl``, crosses the straps with the chip-grid rows above,
keeps the crossings inside the core and writes them to ``signoff/cloudbank_noc.power.toml``. Both sign-off
configurations include that file. The chip-grid rows are set in the generator, so a change of the chip grid is made
there. Run ``make power-feeds`` again after you change either grid. ``make power-feeds-check``, part of ``make ci``,
fails while the committed points differ from a fresh generation.

The block takes 90.5 mW on the workload (the ``workload`` test in ``func`` at the typical corner, sign-off's
``power`` check of run q05), against 150.7 mW in release 1.1. The clock network takes 36.9 mW of it, the registers
41.1 mW and the SRAMs 10.1 mW. The saving comes from a clock tree sized for its loads and from clock gates on 7,232
registers, and the function is that of release 1.1.

The drop figures below come from sign-off ir in the whole sign-off of run q05 (flow at commit 24d2a7e, sign-off at
171c0c0), on its final database at the workload's 90.5 mW.

======  ===============  ==========================================================================
Rail    Worst drop       Location (um)
======  ===============  ==========================================================================
VDD     1.65 mV (0.14%)  ``clkbuf_7_113_0_clk_noc_regs`` at (3339.6, 609.1)
VSS     1.08 mV (0.09%)  ``delaybuf_86_clk_noc`` at (1590.2, 582.4)
======  ===============  ==========================================================================

Release 1.1's base (run f05, commit 30eaa5c) dropped 1.49 mV on VDD and 1.27 mV on VSS at 150.7 mW, and its ECO
revision (run e04, commit 4c529ca) the same at 150.8 mW.

With the straps fed over their whole length, run f03's whole sign-off (commit d8b03b7) gave 1.45 mV and 1.41 mV, so
nearly all of the drop lies in the rails and via stacks below TopMetal1.

Revisions
---------

Two revisions ship, because the approval of the tightened hold and transition limits is pending at netlist freeze.
Both are signed off. The base revision (run f05, commit d58d6b8) meets the base limits of 40 ps hold uncertainty
and 1.2 ns maximum transition. The ECO revision of run e04 (from f05's final database) meets 60 ps and 0.8 ns with
margins: every net and port stays under 0.72 ns and every hold path keeps +0.030 ns, by sign-off's extraction at
the constraints' 10 fF port load (``doc/flow.rst``, "ECO revision margins"). It is the base revision repaired by
ECO, with 543 cells added, 342 resized and 156 moved, and the same netlist logic, outline, pins, pin order, power
grid, macros and clock tree.

Release 1.1 (``doc/release.rst``, commit ``099bd8e``, run ``r03``) ships both revisions with the reset-count change
of the interface specification ("The rise of ``NOC_UP``"): one gate and eight moved read pins in each host
interface, with no other cell moved, resized or removed. ``make fix-base-views`` and ``make fix-eco-views`` write
their views into ``build/fix_base_views`` and ``build/fix_eco_views``. Their LEF abstract and pin order equal
release 1.0.1's byte for byte, so release 1.1 replaces 1.0.1 view for view. Their Liberty arcs moved by at most 9.0
ps in the base and 11.6 ps in the ECO revision, because 44 nets were routed again (each view folder lists the moved
arcs in ``arcs_slow.txt``, ``arcs_typ.txt`` and ``arcs_fast.txt``). The port timing tables below come from the views
of runs f05 and e04 (release 1.0.1), so check chip-level timing again with release 1.1's models.

Release 1.2 is a new implementation of both revisions from the gated RTL, with release 1.1's function, outline,
pins and limits and the workload power cut from 150.7 mW to 90.5 mW. It is not cut yet. Its base revision is run
q05, and its ECO revision is built from q05's final database in the same run, with 437 cells added, 307 resized
and 170 moved (914 of the budget of 4,096). Its LEF abstract and pin order equal
release 1.1's byte for byte, so it replaces release 1.1 at the floorplan without a change. Its timing does not: the
new clock trees moved nearly every port arc of the Liberty models (section "Moved arcs against release 1.1"), so
chip-level timing must be closed again with release 1.2's models.

Take the base revision while the approval is pending. The ECO revision replaces it view for view without a change
at chip level, since its LEF abstract and pin order are those of the base. Its timing differs by a few tens of
picoseconds at the ports (tables below), and its hold slack is 10 ps lower than the base's, as the higher
uncertainty asks. Chip-level timing must be closed again with the ECO revision's models when it is taken.

Clock latency and port timing
-----------------------------

The Liberty models give each clock's insertion delay from the clock pin to the registers, and each port's setup
and hold or clock-to-output time against its clock pin. A negative setup time means that the data may arrive after
the clock edge at the pin, because the block's clock tree delays the capture. The tables come from
``scripts/views_timing.py`` on each revision's views. Setup is the worst at the slow corner, hold the worst at the
fast corner, and clock-to-output is given at the constraints' 10 fF load. Reset inputs show their recovery time as
setup. The scan ports are timed in ``func`` with ``scan_en`` and ``scan_mode`` low.

Base revision of release 1.2 (run q05), clock insertion delay, min to max:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``clk_host``
     - 2.381 to 3.853
     - 1.523 to 2.457
     - 1.051 to 1.666
   * - ``clk_noc``
     - 3.327 to 4.609
     - 2.153 to 2.983
     - 1.487 to 2.045
   * - ``pclk``
     - 0.882 to 1.026
     - 0.555 to 0.653
     - 0.375 to 0.435

Base revision of release 1.2 (run q05), port timing:

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Clock to output, fast min (ns)
     - Clock to output, slow max (ns)
   * - ``apb``
     - ``pclk``
     - 0.109
     - 0.268
     - 0.591
     - 1.636
   * - ``br``
     - ``clk_noc``
     - -1.719
     - 1.350
     - 1.852
     - 5.242
   * - ``gw``
     - ``clk_noc``
     - -1.886
     - 1.341
     - 1.792
     - 5.178
   * - ``host0``
     - ``clk_host``
     - -0.881
     - 0.829
     - 1.443
     - 3.889
   * - ``host1``
     - ``clk_host``
     - -0.721
     - 0.972
     - 1.434
     - 4.169
   * - ``host2``
     - ``clk_host``
     - -0.853
     - 0.886
     - 1.378
     - 4.142
   * - ``host3``
     - ``clk_host``
     - -0.703
     - 0.838
     - 1.434
     - 4.043
   * - ``host_rst_n``
     - ``clk_host``
     - -1.920
     - 
     - 
     - 
   * - ``noc_rst_n``
     - ``clk_noc``
     - -2.377
     - 
     - 
     - 
   * - ``presetn``
     - ``pclk``
     - -0.339
     - 
     - 
     - 
   * - ``scan``
     - ``clk_host``
     - 
     - -0.521
     - 1.464
     - 3.335
   * - ``scan``
     - ``clk_noc``
     - 
     - 1.286
     - 1.898
     - 5.252
   * - ``scan``
     - ``pclk``
     - 
     - 
     - 1.220
     - 2.987
   * - ``tref``
     - ``clk_noc``
     - -2.207
     - 1.305
     - 1.812
     - 4.489

The ECO revision of release 1.2 (built from run q05's final database, in run q05) has the same clock insertion
delays as its base within 4 ps, since its repair keeps the clock tree and only the router's moves of neighbouring
wires change the clock nets' parasitics. Its port timing:

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Clock to output, fast min (ns)
     - Clock to output, slow max (ns)
   * - ``apb``
     - ``pclk``
     - 0.109
     - 0.268
     - 0.591
     - 1.636
   * - ``br``
     - ``clk_noc``
     - -1.699
     - 1.333
     - 1.851
     - 5.254
   * - ``gw``
     - ``clk_noc``
     - -2.077
     - 1.379
     - 1.792
     - 5.189
   * - ``host0``
     - ``clk_host``
     - -0.879
     - 0.830
     - 1.444
     - 3.885
   * - ``host1``
     - ``clk_host``
     - -0.738
     - 0.965
     - 1.437
     - 4.073
   * - ``host2``
     - ``clk_host``
     - -0.833
     - 0.884
     - 1.379
     - 4.151
   * - ``host3``
     - ``clk_host``
     - -0.700
     - 0.837
     - 1.436
     - 3.894
   * - ``host_rst_n``
     - ``clk_host``
     - -1.918
     - 
     - 
     - 
   * - ``noc_rst_n``
     - ``clk_noc``
     - -2.385
     - 
     - 
     - 
   * - ``presetn``
     - ``pclk``
     - -0.339
     - 
     - 
     - 
   * - ``scan``
     - ``clk_host``
     - 
     - -0.521
     - 1.464
     - 3.334
   * - ``scan``
     - ``clk_noc``
     - 
     - 1.285
     - 1.897
     - 5.254
   * - ``scan``
     - ``pclk``
     - 
     - 
     - 1.221
     - 2.988
   * - ``tref``
     - ``clk_noc``
     - -2.217
     - 1.324
     - 1.809
     - 4.489

Moved arcs against release 1.1
------------------------------

Every Liberty model of release 1.2's base is compared arc by arc with release 1.1's, and the arcs that moved by
more than 0.5 ps are listed in ``arcs_slow.txt``, ``arcs_typ.txt`` and ``arcs_fast.txt`` of the view folder. Of
3,002 arcs, 2,897 moved at the slow corner, 2,839 at the typical and 2,766 at the fast one. The LEF abstract and
the pin order did not change.

Two effects move them. The mean insertion delay at the port registers, read with sign-off's slow-corner
extraction, grew by 0.29 ns on ``clk_noc`` and 0.21 ns on ``pclk`` and stayed within 0.01 ns on ``clk_host``
(``runs/q05.rst``). On top of that, each port register now sits on another branch of a new tree, so its own
insertion differs from release 1.1's by up to about 1 ns in either direction. Where a pin's setup arc grew and its
hold arc fell by as much, its port register is now clocked earlier, and the reverse means later. At the fast corner the moves lie
between -0.37 and +0.41 ns. The table gives the slow corner's moves by interface, from run q05's ``arcs_slow.txt``
(``scripts/arcs_by_interface.py``).

.. list-table::
   :header-rows: 1

   * - Interface
     - Arc
     - Moved arcs
     - Least move (ps)
     - Largest move (ps)
   * - ``apb``
     - clock to output
     - 108
     - -283
     - +413
   * - ``apb``
     - hold
     - 90
     - -157
     - +601
   * - ``apb``
     - setup
     - 90
     - -598
     - +157
   * - ``br``
     - clock to output
     - 224
     - -519
     - +728
   * - ``br``
     - hold
     - 68
     - -371
     - +752
   * - ``br``
     - setup
     - 68
     - -754
     - +375
   * - ``clk_host``
     - max insertion delay
     - 2
     - +10
     - +110
   * - ``clk_host``
     - min insertion delay
     - 2
     - +194
     - +238
   * - ``clk_noc``
     - max insertion delay
     - 2
     - +262
     - +278
   * - ``clk_noc``
     - min insertion delay
     - 2
     - +433
     - +445
   * - ``gw``
     - clock to output
     - 231
     - -337
     - +1000
   * - ``gw``
     - hold
     - 68
     - -417
     - +759
   * - ``gw``
     - setup
     - 68
     - -759
     - +415
   * - ``host0``
     - clock to output
     - 130
     - -434
     - +429
   * - ``host0``
     - hold
     - 100
     - -715
     - +442
   * - ``host0``
     - setup
     - 100
     - -704
     - +709
   * - ``host1``
     - clock to output
     - 135
     - -441
     - +819
   * - ``host1``
     - hold
     - 100
     - -639
     - +736
   * - ``host1``
     - setup
     - 100
     - -789
     - +643
   * - ``host2``
     - clock to output
     - 124
     - -475
     - +782
   * - ``host2``
     - hold
     - 100
     - -630
     - +371
   * - ``host2``
     - setup
     - 100
     - -492
     - +562
   * - ``host3``
     - clock to output
     - 131
     - -526
     - +775
   * - ``host3``
     - hold
     - 100
     - -856
     - +70
   * - ``host3``
     - setup
     - 99
     - -132
     - +860
   * - ``pclk``
     - max insertion delay
     - 2
     - +246
     - +289
   * - ``pclk``
     - min insertion delay
     - 2
     - +189
     - +211
   * - ``resets``
     - setup
     - 6
     - -415
     - +38
   * - ``scan``
     - clock to output
     - 32
     - -32
     - +1051
   * - ``scan``
     - hold
     - 16
     - -37
     - +611
   * - ``tref``
     - clock to output
     - 229
     - -253
     - +590
   * - ``tref``
     - hold
     - 134
     - -141
     - +892
   * - ``tref``
     - setup
     - 134
     - -903
     - +141

Close chip-level timing again with release 1.2's models. The ECO revision keeps the base's clock tree, and its
comparison gives 2,913, 2,859 and 2,794 moved arcs at the three corners.

Hand-off views
--------------

Each revision ships the views below. ``make views`` writes the base revision's into ``build/views`` and ``make
eco-views`` the ECO revision's into ``build/eco_views``, with its own constraints (``eco/cloudbank_noc_eco.sdc``),
which add the two tightened limits to the base's.

Each corner's Liberty model and SPEF come from an OpenROAD session of their own with only that corner loaded, since
a session with several corners gives the fast model the slow clock-to-output. The parasitics are extracted with the
kit's pattern rules, with the capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one. The models
leave out the input drivers and the clock source latency, which the chip's constraints give, and list ``VDD`` and
``VSS`` as pins without timing arcs. ``make views`` ends with ``tests/views/check_views.py``, which fails unless
the netlist, the LEF, the pin order and the three Liberty models name the same signal port bits with the same
directions, each corner has a SPEF and each mode's SDC creates the three clocks. For the ECO revision it also fails
unless the pin order equals the base's line for line.

==========================================  ===========================================================================
File                                        Contents
==========================================  ===========================================================================
``cloudbank_noc.gds``                       full layout of ``cloudbank_noc``, macros included
``cloudbank_noc.lef``                       LEF abstract: outline, pins, supply pins on TopMetal1, obstructions
``cloudbank_noc_{slow,typ,fast}.lib``       timing model of the top level at ``slow_1p08V_125C``, ``typ_1p20V_25C``
                                            and ``fast_1p32V_m40C``
``cloudbank_noc.v``                         gate-level Verilog, with the scan chains stitched
``cloudbank_noc_{slow,typ,fast}.spef``      extracted parasitics, one file per corner
``cloudbank_noc_{func,shift}.sdc``          constraints of the ``func`` and ``shift`` modes after the clock tree
``cloudbank_noc_pins.csv``                  pin order: side, port, direction, layer and centre of each pin, in order
                                            along each side
==========================================  ===========================================================================

The fast-corner figures in the Liberty model rest on SRAM data at ``fast_1p32V_m55C``, because the macros have no
view at ``fast_1p32V_m40C``. The SRAMs' hold figures at the fast corner are therefore estimates, for both revisions.
