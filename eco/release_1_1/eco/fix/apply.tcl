# Reset-count change on a routed database

foreach name {CBN_ECO_IN CBN_ECO_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "fix: $name is not set" }
}
set cbn_eco_db $::env(CBN_ECO_IN)
source [file join [file dirname [info script]] .. load.tcl]
source $::env(FLOW_INPUTS)/flow/eco_route.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set stem [file rootname $::env(CBN_ECO_OUT)]

# Netlist queries
#
# Registers keep their names through the flow. Gates and nets do not, so the gates of the change are found
# from the registers by walking the netlist. Buffers and delay cells are looked through.
proc cbn_fix_register {host name} {
  set full [format {g_comm_if\[%d\].u_comm_if/u_ahb/%s} $host $name]
  set inst [$::block findInst $full]
  if {$inst eq "NULL"} { error "fix: register $full not found" }
  return $inst
}

proc cbn_fix_is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc cbn_fix_is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master getType] ne "CORE"}]
}

proc cbn_fix_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

# Input pins that a net reaches through buffers
proc cbn_fix_leaf_loads {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[cbn_fix_is_buffer $inst]} {
      lappend leaves {*}[cbn_fix_leaf_loads [cbn_fix_output $inst]]
    } else {
      lappend leaves $iterm
    }
  }
  return $leaves
}

# Registers that a net reaches through logic
proc cbn_fix_registers_after {net} {
  set found [dict create]
  set seen [dict create]
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[cbn_fix_is_register $inst]} {
        dict set found [$inst getName] 1
        continue
      }
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      if {[dict size $seen] > 20000} { error "fix: the logic after [$net getName] is larger than expected" }
      set out [cbn_fix_output $inst]
      if {$out ne "NULL"} { lappend nets $out }
    }
  }
  return [dict keys $found]
}

# Fan-in of a net up to the registers: the registers (dict key registers) and the logic cells (key cells)
proc cbn_fix_fanin {net} {
  set found [dict create]
  set seen [dict create]
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[cbn_fix_is_register $inst]} {
        dict set found [$inst getName] 1
        continue
      }
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      if {[dict size $seen] > 20000} { error "fix: the logic before [$net getName] is larger than expected" }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend nets [$input getNet] }
      }
    }
  }
  return [dict create registers [dict keys $found] cells $seen]
}

# Driver of a net, and the net in front of any buffers that drive it
proc cbn_fix_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

proc cbn_fix_source_net {net} {
  while 1 {
    set driver [cbn_fix_driver $net]
    if {$driver eq "NULL" || ![cbn_fix_is_buffer $driver]} { return $net }
    set net [[$driver findITerm A] getNet]
  }
}

# Free a place for a new cell next to a cell that it drives
#
# Fill cells are the only start cells that give way. The nearest run of abutting fill cells in one row that is
# wide enough is removed and the new cell takes its left end, so no other cell moves. Filling after routing
# closes what is left of the run.
proc cbn_fix_place_beside {inst target} {
  set width [[$inst getMaster] getWidth]
  lassign [$target getLocation] target_x target_y
  set rows [dict create]
  foreach other [$::block getInsts] {
    if {[[$other getMaster] getName] ni $::env(FILL_CELLS)} continue
    lassign [$other getLocation] x y
    if {abs($y - $target_y) > 40 * $::dbu || abs($x - $target_x) > 60 * $::dbu} continue
    dict lappend rows $y [list $x [[$other getMaster] getWidth] $other]
  }
  set best {}
  set best_distance -1
  dict for {y fills} $rows {
    set fills [lsort -integer -index 0 $fills]
    for {set first 0} {$first < [llength $fills]} {incr first} {
      set run_x [lindex $fills $first 0]
      set end $run_x
      set run {}
      for {set next $first} {$next < [llength $fills]} {incr next} {
        lassign [lindex $fills $next] x fill_width fill
        if {$x != $end} break
        lappend run $fill
        set end [expr {$x + $fill_width}]
        if {$end - $run_x >= $width} break
      }
      if {$end - $run_x < $width} continue
      set distance [expr {abs($run_x - $target_x) + abs($y - $target_y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best_distance $distance
        set best [list $run_x $y [[lindex $run 0] getOrient] $run]
      }
    }
  }
  if {$best_distance < 0} { error "fix: no room for [$inst getName] near [$target getName]" }
  lassign $best x y orient run
  set names {}
  foreach fill $run {
    lappend names [$fill getName]
    odb::dbInst_destroy $fill
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts [format "fix: %s placed at (%.2f, %.2f), %.2f um from %s, in place of %s" [$inst getName] \
    [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] [expr {double($best_distance) / $::dbu}] \
    [$target getName] [join $names ", "]]
}

cbn_eco_snapshot
global_route -start_incremental

set gate_master [$db findMaster sg13g2_nor2b_1]
set fix_cells {}
for {set host 0} {$host < 4} {incr host} {

  # Move the count reads to the next-state value
  #
  # Each count bit has two reads (NBW and RING data), which reach only hrdata. The register's D net already
  # holds the next-state value that they need, so the change is two pins a bit and no cell.
  for {set bit 0} {$bit < 4} {incr bit} {
    set register [cbn_fix_register $host [format {noc_resets\[%d\]$_DFFE_PN0P_} $bit]]
    set count_net [[$register findITerm Q] getNet]
    set next_net [[$register findITerm D] getNet]
    set reads {}
    foreach iterm [cbn_fix_leaf_loads $count_net] {
      set inst [$iterm getInst]
      if {[cbn_fix_is_register $inst]} continue
      set reached [cbn_fix_registers_after [cbn_fix_output $inst]]
      set to_data 0
      foreach name $reached {
        if {[string match {*u_ahb/hrdata*} $name]} { incr to_data }
      }
      if {$to_data == 0} continue
      if {$to_data != [llength $reached]} {
        error "fix: [$inst getName] reads the count of host $host bit $bit for hrdata and for [llength $reached] other registers"
      }
      lappend reads $iterm
    }
    if {[llength $reads] != 2} {
      error "fix: host $host count bit $bit has [llength $reads] reads into hrdata, expected 2"
    }
    foreach iterm $reads {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      $iterm disconnect
      $iterm connect $next_net
      puts "fix: host $host count bit $bit: $name moved from [$count_net getName] to [$next_net getName]"
    }
  }

  # Refuse every ring command in the rise cycle
  #
  # The gate that drives apply_ring combines the phase, the command bit and one net that is high when the
  # command is refused on its port checks, NOC_UP or its count, and the same net reaches the response registers.
  # NOC_UP enters that net's logic in the AHB unit at one pin, where the refusal takes it as its own term (the
  # ring pointers behind the port checks read it too). NOC_UP there is replaced by NOC_UP and not noc_down_seen,
  # which refuses in the rise cycle too. Both inputs of the new gate come from registers, so it stays off the late
  # port-check paths into the refusal.
  set apply_ring [cbn_fix_register $host {apply_ring$_DFF_PN0_}]
  set driver [cbn_fix_driver [cbn_fix_source_net [[$apply_ring findITerm D] getNet]]]
  if {$driver eq "NULL"} { error "fix: the D net of [$apply_ring getName] has no driver" }
  set counts {}
  for {set bit 0} {$bit < 4} {incr bit} {
    lappend counts [[cbn_fix_register $host [format {noc_resets\[%d\]$_DFFE_PN0P_} $bit]] getName]
  }
  set refuse_net NULL
  foreach iterm [$driver getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set before [dict get [cbn_fix_fanin [$iterm getNet]] registers]
    set found 0
    foreach name $counts {
      if {$name in $before} { incr found }
    }
    if {$found == 4} {
      if {$refuse_net ne "NULL"} { error "fix: host $host: two inputs of [$driver getName] read the count" }
      set refuse_net [$iterm getNet]
    }
  }
  if {$refuse_net eq "NULL"} { error "fix: host $host: no input of [$driver getName] reads the count" }
  set refuse_net [cbn_fix_source_net $refuse_net]
  set reached [cbn_fix_registers_after $refuse_net]
  foreach name {apply_ring hresp hreadyout error_counted} {
    if {[lsearch -glob $reached "*u_ahb/$name\$*"] < 0} {
      error "fix: host $host: the refusal net [$refuse_net getName] does not reach $name"
    }
  }
  set cone [dict get [cbn_fix_fanin $refuse_net] cells]
  set up [$block findInst [format {g_comm_if\[%d\].u_comm_if/noc_up$_DFF_PN0_} $host]]
  if {$up eq "NULL"} { error "fix: host $host: the noc_up register is not found" }
  set up_pins {}
  set unit [format {g_comm_if\[%d\].u_comm_if/u_ahb/} $host]
  foreach iterm [cbn_fix_leaf_loads [[$up findITerm Q] getNet]] {
    set name [[$iterm getInst] getName]
    if {[dict exists $cone $name] && [string first $unit $name] == 0} { lappend up_pins $iterm }
  }
  if {[llength $up_pins] != 1} {
    error "fix: host $host: NOC_UP enters the refusal at [llength $up_pins] pins, expected 1"
  }
  set up_pin [lindex $up_pins 0]
  set target [$up_pin getInst]
  foreach name [cbn_fix_registers_after [cbn_fix_output $target]] {
    if {![regexp {u_ahb/(apply_ring|phase\\\[[0-9]+\\\]|hresp|hreadyout|error_counted)\$} $name]} {
      error "fix: host $host: [$target getName] also reaches $name"
    }
  }
  set down_seen [cbn_fix_register $host {noc_down_seen$_DFFE_PN0P_}]
  set up_net [$up_pin getNet]
  set gate [odb::dbInst_create $block $gate_master cbn_fix_ring_refuse_$host]
  set gated_net [odb::dbNet_create $block cbn_fix_ring_refuse_net_$host]
  $up_pin disconnect
  $up_pin connect $gated_net
  [$gate findITerm A] connect [[$down_seen findITerm Q] getNet]
  [$gate findITerm B_N] connect $up_net
  [$gate findITerm Y] connect $gated_net
  puts "fix: host $host: NOC_UP at [$target getName]/[[$up_pin getMTerm] getName] in the logic of\
    [$refuse_net getName] (read by [$driver getName]) gated with noc_down_seen by [$gate getName]"
  cbn_fix_place_beside $gate $target
  lappend fix_cells $gate
}

# Save the edited database, then legalize only the new cells
orfs_write_db $::env(RESULTS_DIR)/${stem}_edited.odb
set locked [cbn_eco_legalize]
orfs_write_db $::env(RESULTS_DIR)/${stem}_placed.odb

# Count the edits against the start
set added 0
set resized 0
set moved 0
set removed 0
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $::cbn_before_insts $name]} {
    incr added
    continue
  }
  lassign [dict get $::cbn_before_insts $name] master x y
  if {$master ne [[$inst getMaster] getName]} { incr resized }
  if {[list $x $y] ne [$inst getLocation]} { incr moved }
}
foreach name [dict keys $::cbn_before_insts] {
  if {![dict exists $present $name]} { incr removed }
}
puts "fix: $added cells added, $resized resized, $moved moved, $removed fill cells removed"

# Route the touched nets again
set touched [cbn_eco_touched_nets]
dict for {name net} $touched {
  if {[$net getSigType] eq "CLOCK"} { error "fix: the change reaches clock net $name" }
}
set handle [open $::env(RESULTS_DIR)/${stem}_nets.txt w]
puts $handle [join [lsort [dict keys $touched]] "\n"]
close $handle
cbn_eco_reroute fix $touched $locked $::env(REPORTS_DIR)/congestion_$stem.rpt $::env(REPORTS_DIR)/${stem}_drc.rpt \
  $::env(RESULTS_DIR)/${stem}_maze.log $::env(REPORTS_DIR)/${stem}_antennas.log

orfs_write_db $::env(RESULTS_DIR)/$::env(CBN_ECO_OUT)
orfs_write_sdc $::env(RESULTS_DIR)/$stem.sdc
puts "fix: done"
