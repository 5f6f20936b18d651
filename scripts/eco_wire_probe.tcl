# ECO wire probe

proc probe_flag {name} {
  return [expr {[info exists ::env($name)] && $::env($name) eq "1"}]
}

# Read the settings of the replay
#
# CBN_PROBE_LOAD=read_db loads the database as eco/load.tcl does, in place of ORFS load_design with
# 5_1_grt.sdc. CBN_PROBE_SKIP_PIN_SWAP=1 passes -skip_pin_swap to the setup repair, as eco/repair.tcl
# does. CBN_PROBE_UNROUTE=1 destroys one unrelated wire before the setup repair, so that design_is_routed
# is false when repair_timing tests it. CBN_PROBE_DEBUG_GRT=1 has the global router list its dirty nets.
set probe_script [file normalize [file join [file dirname [info script]] .. flow eco.tcl]]
set probe_load orfs
if {[info exists ::env(CBN_PROBE_LOAD)] && $::env(CBN_PROBE_LOAD) ne ""} { set probe_load $::env(CBN_PROBE_LOAD) }
if {$probe_load ni {orfs read_db}} { error "probe: CBN_PROBE_LOAD must be orfs or read_db, not $probe_load" }
set probe_skip_pin_swap [probe_flag CBN_PROBE_SKIP_PIN_SWAP]
set probe_unroute [probe_flag CBN_PROBE_UNROUTE]
puts "probe: replaying $probe_script, load $probe_load, skip_pin_swap $probe_skip_pin_swap, unroute $probe_unroute"
if {[probe_flag CBN_PROBE_DEBUG_GRT]} {
  set_debug_level GRT incr 2
}

# Split the script into its top-level commands
set channel [open $probe_script]
set text [read $channel]
close $channel
set commands {}
set buffer ""
foreach line [split $text "\n"] {
  if {$buffer eq "" && [regexp {^\s*(#|$)} $line]} continue
  append buffer $line "\n"
  if {[info complete $buffer]} {
    lappend commands $buffer
    set buffer ""
  }
}
if {$buffer ne ""} { error "probe: $probe_script ends inside a command" }

# Stop before global routing ends, so that the replay never routes or writes a database
set probe_stop [lsearch -glob $commands "global_route -end_incremental*"]
if {$probe_stop < 0} { error "probe: $probe_script has no global_route -end_incremental to stop at" }
set commands [lrange $commands 0 [expr {$probe_stop - 1}]]

# Count wired nets, naming the cells that changed on a net that lost its wire
set probe_wired {}
set probe_masters {}
set probe_pins {}
set probe_lost {}
proc probe_inst_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    lappend pins [[$iterm getMTerm] getName] [$net getName]
  }
  return $pins
}
proc probe_wires {label} {
  set block [ord::get_db_block]
  if {[dict size $::probe_wired] == 0} {
    set nets 0
    foreach net [$block getNets] {
      incr nets
      if {[$net getWire] ne "NULL"} { dict set ::probe_wired [$net getName] 1 }
    }
    foreach inst [$block getInsts] {
      dict set ::probe_masters [$inst getName] [[$inst getMaster] getName]
      dict set ::probe_pins [$inst getName] [probe_inst_pins $inst]
    }
    puts "probe: $label: $nets nets, [dict size $::probe_wired] with a wire, routed [design_is_routed]"
    return
  }
  set wired 0
  set gone 0
  set lost {}
  dict for {name flag} $::probe_wired {
    if {!$flag} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      dict set ::probe_wired $name 0
      incr gone
      puts "probe:   net $name removed"
      continue
    }
    if {[$net getWire] ne "NULL"} {
      incr wired
      continue
    }
    dict set ::probe_wired $name 0
    lappend lost $name
    dict set ::probe_lost $name $label
  }
  puts "probe: $label: $wired nets with a wire, [llength $lost] lost theirs here, $gone removed,\
    routed [design_is_routed]"
  foreach name $lost {
    set changed {}
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      set before [expr {[dict exists $::probe_masters [$inst getName]] ? [dict get $::probe_masters [$inst getName]] : "new"}]
      if {$before ne [[$inst getMaster] getName]} {
        lappend changed "[$inst getName] ($before -> [[$inst getMaster] getName])"
      }
    }
    puts "probe:   lost $name, cells changed on it: [expr {[llength $changed] ? [join $changed {, }] : {none}}]"
  }
}

# Destroy the wire of a two-pin signal net that no repair reaches
proc probe_unroute {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || [llength [$net getITerms]] != 2} continue
    set name [$net getName]
    if {[string match "u_sched/*" $name] || [string match "u_time_base/*" $name]} continue
    odb::dbWire_destroy [$net getWire]
    puts "probe: wire of $name destroyed, routed [design_is_routed]"
    probe_wires "unroute $name"
    return
  }
  error "probe: no net to unroute"
}

# Run the commands, counting wires after each one that can edit the design
foreach command $commands {
  set label [string range [string trim [lindex [split $command "\n"] 0]] 0 69]
  if {$probe_load eq "read_db" && [string match "load_design *" $label]} {
    source_env_var_if_exists PLATFORM_TCL
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db $::env(RESULTS_DIR)/$::env(CBN_ECO_IN)
    source $::env(LAYER_PARASITICS_FILE)
    set command "# read_db in place of load_design\n"
  }
  if {$probe_skip_pin_swap && [string match "repair_timing -setup *" $label]} {
    set command [string map {"repair_timing -setup" "repair_timing -setup -skip_pin_swap"} $command]
    set label [string range [string trim $command] 0 69]
  }
  if {$probe_unroute && [string match "repair_timing -setup*" $label]} {
    probe_unroute
  }
  puts "probe: running $label"
  uplevel #0 $command
  regexp {^\S+} $label first
  if {$first in {proc set source if puts}} continue
  if {[ord::get_db_block] eq "NULL"} continue
  probe_wires $label
}

# Compare the round's touched nets with the losses
set wired_at_load 0
set lost_by_step {}
dict for {name net} $touched {
  if {![dict exists $probe_lost $name]} continue
  incr wired_at_load
  dict lappend lost_by_step [dict get $probe_lost $name] $name
}
puts "probe: [dict size $touched] nets touched, $wired_at_load of them lost a wire that they had at load"
dict for {step names} $lost_by_step {
  puts "probe:   [llength $names] at $step"
}

# Find the cells whose pins were swapped: same master, same nets, other pins
set swapped_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $probe_pins $name] || [dict get $probe_masters $name] ne [[$inst getMaster] getName]} continue
  set before [dict get $probe_pins $name]
  set after [probe_inst_pins $inst]
  if {$before eq $after || [lsort [dict values $before]] ne [lsort [dict values $after]]} continue
  dict for {pin net} $after {
    if {[dict get $before $pin] ne $net} { dict set swapped_nets $net $name }
  }
}
set swapped_wired 0
set swapped_touched 0
dict for {net_name inst_name} $swapped_nets {
  set net [[ord::get_db_block] findNet $net_name]
  set wire [expr {[$net getWire] ne "NULL"}]
  set in_touched [dict exists $touched $net_name]
  incr swapped_wired $wire
  incr swapped_touched $in_touched
  puts "probe:   swapped pin net $net_name at $inst_name: touched $in_touched, wire $wire"
}
puts "probe: [dict size $swapped_nets] nets on swapped pins, $swapped_touched of them touched, $swapped_wired still with a wire"

# Write the lost nets to CBN_PROBE_NETS for scripts/eco_wire_check.tcl
if {[info exists ::env(CBN_PROBE_NETS)] && $::env(CBN_PROBE_NETS) ne ""} {
  set channel [open $::env(CBN_PROBE_NETS) w]
  puts $channel "# Generated by scripts/eco_wire_probe.tcl (CBN_PROBE_NETS): net, touched by the round, command that lost its wire"
  dict for {name step} $probe_lost {
    puts $channel [list $name [dict exists $touched $name] $step]
  }
  close $channel
  puts "probe: [dict size $probe_lost] lost nets written to $::env(CBN_PROBE_NETS)"
}
puts "probe: done"
