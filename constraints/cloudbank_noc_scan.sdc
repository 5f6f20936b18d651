# Cloudbank-NOC constraints: the scan inputs in func
#
# Read after cloudbank_noc.sdc, in the same mode, by sign-off in both modes, by the ECO on the routed
# block (flow/eco.tcl) and by make views. The stages up to detailed routing read cloudbank_noc.sdc alone.

set scan_sdc_mode func
if {[info exists ::env(CBN_MODE)]} { set scan_sdc_mode $::env(CBN_MODE) }
if {[info exists ::CBN_MODE]} { set scan_sdc_mode $::CBN_MODE }
if {$scan_sdc_mode ni {func shift}} { error "cloudbank_noc_scan.sdc: unknown mode $scan_sdc_mode" }

# A scan_in port's only load, through buffers, is the SCD input of the first flop of its chain. In func
# scan_en is held at 0, so that flop loads D and SCD is not sampled; make scan-func runs the final
# netlist in func with random data on scan_in in one copy and 0 in another, then shifts both out and
# finds every flop equal. The sg13g2 scan flop checks SCD whatever its enable is, so func would time the
# chain head at the 8 ns cycle, where the hold delay that the late-clocked first flop needs at the fast
# corner misses setup at the slow one (run f01: -2.27 ns at scan_in[1]). The hold check stays; shift
# times the same path at its 40 ns cycle.
if {$scan_sdc_mode eq "func"} {
  # func: setup from the scan inputs, whose only loads are unselected SCD inputs (reason above)
  set_false_path -setup -from [get_ports scan_in*]
}
