# Clock tree insertion delay and skew

# Load one corner only, as sign-off does, so that arrivals do not mix corners
set corner slow
if {[info exists ::env(CBN_CORNER)]} { set corner $::env(CBN_CORNER) }
set temperature [dict get {slow 125C fast m40C} $corner]
set sram_temperature [dict get {slow 125C fast m55C} $corner]
set volts [dict get {slow 1p08V fast 1p32V} $corner]
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_${corner}_${volts}_${temperature}.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_${corner}_${volts}_${sram_temperature}.lib
}
read_db $::env(CBN_ODB)
# The flow's layer RC (flow/layer_rc.tcl, fitted to the sign-off extraction)
if {![info exists ::env(LAYER_PARASITICS_FILE)] || ![file readable $::env(LAYER_PARASITICS_FILE)]} {
  puts "[file rootname [file tail [info script]]]: FAIL LAYER_PARASITICS_FILE is not set or not readable"
  exit 1
}
# Take this corner's lines, without their -corner option, since this session has one unnamed corner
set handle [open $::env(LAYER_PARASITICS_FILE)]
set rc_lines 0
foreach line [split [read $handle] "\n"] {
  if {[string first "-corner $corner " $line] < 0} continue
  eval [string map [list "-corner $corner " ""] $line]
  incr rc_lines
}
close $handle
if {$rc_lines == 0} {
  puts "clock_report: FAIL no line for corner $corner in $::env(LAYER_PARASITICS_FILE)"
  exit 1
}
set ::clock_tree_built 1
# Judge the sign-off view of the mode, with scan held, not the flow's free scan
set ::env(CBN_SCAN_FREE) 0
read_sdc $::env(CBN_SDC)
# Take extracted parasitics where given (CBN_SPEF, this corner's), else the placement estimate
#
# The placement estimate reads release 1.1's long buf_16 nets up to 0.94 ns slower than extraction does, so
# each kind of parasitics has its own release 1.1 reference for the port-register means below.
set parasitics "placement parasitics"
set reference_name CBN_PORT_INSERTION
if {[info exists ::env(CBN_SPEF)] && $::env(CBN_SPEF) ne ""} {
  if {![file readable $::env(CBN_SPEF)]} {
    puts "clock_report: FAIL $::env(CBN_SPEF) is not readable"
    exit 1
  }
  # Read through a copy with the escaped names behind the clock gates restored, so that those trees are
  # annotated too
  source [file join [file dirname [info script]] extracted_spef.tcl]
  set spef_folder [exec mktemp -d]
  proc fail {message} { puts "clock_report: FAIL $message"; exit 1 }
  read_extracted_spef $::env(CBN_SPEF) $spef_folder clock_report
  file delete -force $spef_folder
  set parasitics "parasitics of [file tail $::env(CBN_SPEF)]"
  set reference_name CBN_PORT_INSERTION_EXTRACTED
} else {
  estimate_parasitics -placement
}

set failures 0
proc fail {message} {
  global failures
  puts "clock_report: FAIL $message"
  incr failures
}

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

puts "clock_report: stage $::env(CBN_STAGE), corner $corner, $parasitics"

proc report_insertion {clock label values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {$count == 0} return
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  set low [lindex $values 0]
  set high [lindex $values end]
  set p01 [lindex $values [expr {int(0.01 * ($count - 1))}]]
  set p99 [lindex $values [expr {int(0.99 * ($count - 1))}]]
  puts [format "clock_report: %-8s %-14s %6d sinks, insertion min %.3f mean %.3f max %.3f ns, skew %.3f ns (1%% to 99%%: %.3f ns)" \
    $clock $label $count $low [expr {$sum / $count}] $high [expr {$high - $low}] [expr {$p99 - $p01}]]
}

# Insertion delay and skew at the register clock pins of each clock, macros apart
#
# Registers behind the delay cells of flow/post_cts.tcl (read registers and early port registers) are
# late by design, so they are reported apart from the rest of the tree as well as with it.
foreach clock {clk_noc clk_host pclk} {
  set pins [all_registers -clock $clock -clock_pins]
  if {[llength $pins] == 0} {
    fail "$clock has no register clock pins"
    continue
  }
  set values {}
  set tree {}
  set delayed {}
  foreach pin $pins {
    # Macros are reported against their read registers below
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
    set value [arrival $pin]
    if {![string is double -strict $value]} {
      fail "$clock: no arrival at [get_full_name $pin]"
      continue
    }
    lappend values $value
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] && [string match *cbn_*_skew* [get_full_name $driver]]} {
      lappend delayed $value
    } else {
      lappend tree $value
    }
  }
  report_insertion $clock "all" $values
  report_insertion $clock "tree" $tree
  report_insertion $clock "delay cells" $delayed
}

source $::env(CBN_ROOT)/flow/sram_procs.tcl

# Mean insertion delay at the port registers of each clock
#
# Chip integration closed its port timing on release 1.1's latencies, so each clock's mean at its port
# registers stays within 0.1 ns of release 1.1's at the slow corner (CBN_PORT_INSERTION: clock and
# figure pairs, measured by this script on release 1.1's final database, or CBN_PORT_INSERTION_EXTRACTED
# with release 1.1's sign-off SPEF).
set port_pins [dict create]
foreach pin [cbn_port_register_clock_pins] {
  set clock [get_property $pin clocks]
  if {[llength $clock] != 1} continue
  dict lappend port_pins [get_full_name $clock] [arrival $pin]
}
set port_reference [dict create]
if {$corner eq "slow"} {
  if {![info exists ::env($reference_name)] || [llength $::env($reference_name)] % 2} {
    fail "$reference_name is not set to clock and figure pairs"
  } else {
    set port_reference $::env($reference_name)
  }
}
foreach clock {clk_noc clk_host pclk} {
  if {![dict exists $port_pins $clock]} {
    fail "$clock has no port registers"
    continue
  }
  set values [dict get $port_pins $clock]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  if {![dict exists $port_reference $clock]} {
    puts [format "clock_report: %-8s %d port registers, mean insertion %.3f ns" $clock [llength $values] $mean]
    if {$corner eq "slow"} { fail "$clock has no release 1.1 figure in $reference_name" }
    continue
  }
  set reference [dict get $port_reference $clock]
  puts [format "clock_report: %-8s %d port registers, mean insertion %.3f ns, release 1.1 %.3f ns, moved %+.3f ns" \
    $clock [llength $values] $mean $reference [expr {$mean - $reference}]]
  if {abs($mean - $reference) > 0.1} {
    fail [format "%s port registers' mean insertion moved %+.3f ns from release 1.1's (at most 0.1)" $clock [expr {$mean - $reference}]]
  }
}

# Transition on every clock net, clock-gate outputs included
#
# The ECO revision may not touch the tree, yet holds every net to 0.8 ns with a 10% margin, so every
# clock net stays under 0.72 ns at the slow corner (CBN_CLOCK_NET_SLEW) from the tree on.
if {$corner eq "slow"} {
  set clock_net_limit 0.72
  if {[info exists ::env(CBN_CLOCK_NET_SLEW)]} { set clock_net_limit $::env(CBN_CLOCK_NET_SLEW) }
  set worst 0.0
  set worst_pin ""
  set over 0
  set fanout_over 0
  set nets [sta::find_all_clk_nets]
  foreach db_net $nets {
    set net [get_nets -quiet [$db_net getName]]
    if {[llength $net] != 1} {
      fail "clock net [$db_net getName] has no timing net"
      continue
    }
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 8} {
      incr fanout_over
      puts "clock_report: clock net [get_full_name $net] drives [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] pins, over the fanout limit of 8"
    }
    foreach pin [get_pins -quiet -of_objects $net] {
      set value [get_property $pin slew_max]
      if {![string is double -strict $value]} continue
      if {$value > $worst} {
        set worst $value
        set worst_pin [get_full_name $pin]
      }
      if {$value > $clock_net_limit} { incr over }
    }
  }
  if {[llength $nets] == 0} {
    fail "no clock net found"
  } else {
    puts [format "clock_report: %d clock nets, worst transition %.3f ns at %s, %d pins over %.2f ns" \
      [llength $nets] $worst $worst_pin $over $clock_net_limit]
    if {$over} { fail "$over clock-net pins over $clock_net_limit ns" }
    if {$fanout_over} { fail "$fanout_over clock nets over the fanout limit of 8" }
  }
}

# SRAM clock pins against the registers that capture their read data
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  foreach port {A B} {
    set clock_pin [get_pins -quiet "$name/${port}_CLK"]
    if {[llength $clock_pin] == 0} continue
    set macro_arrival [arrival $clock_pin]
    set outputs [get_pins -quiet "$name/${port}_DOUT*"]
    set earliest ""
    foreach cell [cbn_read_registers $outputs] {
      foreach register_clock [get_pins -of_objects $cell -filter "is_clock == 1"] {
        set value [arrival $register_clock]
        if {$earliest eq "" || $value < $earliest} { set earliest $value }
      }
    }
    if {$earliest eq ""} {
      puts [format "clock_report: %s port %s clock %.3f ns, no read register (port unread)" $name $port $macro_arrival]
      continue
    }
    set lead [expr {$earliest - $macro_arrival}]
    puts [format "clock_report: %s port %s clock %.3f ns, earliest read register %.3f ns, lead %.3f ns" \
      $name $port $macro_arrival $earliest $lead]
    if {$lead < 0} {
      fail "$name port $port: a read register is clocked [format %.3f [expr {-$lead}]] ns before the SRAM"
    }
  }
}

if {$failures} {
  puts "clock_report: $failures failures"
  exit 1
}
puts "clock_report: PASS"
