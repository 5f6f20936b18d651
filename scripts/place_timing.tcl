# Placed timing by clock and by unit

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CBN_ODB)
# The flow's layer RC (flow/layer_rc.tcl, fitted to the sign-off extraction)
if {![info exists ::env(LAYER_PARASITICS_FILE)] || ![file readable $::env(LAYER_PARASITICS_FILE)]} {
  puts "[file rootname [file tail [info script]]]: FAIL LAYER_PARASITICS_FILE is not set or not readable"
  exit 1
}
source $::env(LAYER_PARASITICS_FILE)
# Judge the sign-off view of the mode, with scan held, not the flow's free scan
set ::env(CBN_SCAN_FREE) 0
read_sdc $::env(CBN_SDC)
estimate_parasitics -placement

# Name a pin by its unit: the first two levels of the instance path
proc unit_of {pin} {
  set name [get_full_name $pin]
  set parts [split [regsub -all {\\} $name {}] "/"]
  if {[llength $parts] <= 2} { return top }
  set unit [lindex $parts 0]
  if {[llength $parts] > 3} { append unit "/" [lindex $parts 1] }
  return [regsub -all {\.} $unit "/"]
}

# Summarize each clock at the slow corner, and hold at both corners
foreach clock {clk_noc clk_host pclk} {
  set paths [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1000 -endpoint_path_count 1 -corner slow]
  set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < 0} { set total [expr {$total + $slack}]; incr failing }
  }
  puts [format "place_timing: %-8s setup wns %s ns, tns over the worst 1000 endpoints %.2f ns, %d failing" $clock $worst $total $failing]

  # Count the failing endpoints by start and end unit
  set counts [dict create]
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack >= 0} break
    set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
    if {![dict exists $counts $key]} { dict set counts $key [list 0 $slack] }
    lassign [dict get $counts $key] count least
    dict set counts $key [list [expr {$count + 1}] [expr {min($least, $slack)}]]
  }
  dict for {key value} $counts {
    puts [format "place_timing: %-8s %5d endpoints, worst %7.3f ns: %s" $clock {*}$value $key]
  }
}
foreach corner {slow fast} {
  set worst ""
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack; set endpoint [get_full_name [get_property $path endpoint]] }
  }
  puts "place_timing: hold wns at $corner $worst ns, at $endpoint"
}

# Print the worst path of each clock in full
foreach clock {clk_noc clk_host pclk} {
  report_checks -path_group $clock -corner slow -format full_clock_expanded -fields {fanout cap slew} -digits 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
