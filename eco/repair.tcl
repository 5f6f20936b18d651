# ECO revision, one repair round

foreach name {CBN_ECO_IN CBN_ECO_SPEF CBN_ECO_OUT CBN_ECO_HOLD_MARGIN CBN_ECO_SLEW_MARGIN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "repair: $name is not set" }
}
set cbn_eco_db $::env(CBN_ECO_IN)
source [file join [file dirname [info script]] load.tcl]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Remove the fill cells before any estimate, as in the base ECO stage (EST-0104 in run f03)
remove_fillers

# Hold the clock tree
#
# Clock nets and the cells that only the clock reaches keep their wires, masters and places; the flags
# go on the database objects, because hierarchical names with brackets do not match as timer patterns.
# Registers and clock gates have data inputs, and repair_design stops on a net with a held load
# (RSZ-3006), so they are kept at their size by taking every size of their cells out of use instead.
set block [ord::get_db_block]
set clock_nets 0
set clock_cells 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  $net setDoNotTouch 1
  incr clock_nets
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || [$inst isDoNotTouch]} continue
    set only_clock 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] ne "CLOCK"} {
        set only_clock 0
      }
    }
    if {$only_clock} {
      $inst setDoNotTouch 1
      incr clock_cells
    }
  }
}
set held_stems [dict create]
foreach cell [all_registers] {
  if {[regexp {^(.*)_[0-9]+$} [get_property $cell ref_name] -> stem]} { dict set held_stems $stem 1 }
}
foreach stem {sg13g2_slgcp sg13g2_lgcp} { dict set held_stems $stem 1 }
foreach stem [dict keys $held_stems] {
  set_dont_use [get_lib_cells -quiet ${stem}_*]
}
puts "repair: $clock_nets clock nets and $clock_cells clock cells held, register cells out of use: [dict keys $held_stems]"

# Record the cells and nets before the edits
source $::env(FLOW_INPUTS)/flow/eco_route.tcl
cbn_eco_snapshot

global_route -start_incremental

# Buffer every data input that drives logic directly
#
# The flow buffers no input held by case analysis (scan_mode, with its antenna diodes on 1.3 mm of
# wire), and repair_design leaves such a net alone too. One strong buffer beside the port drives the
# net. This comes before the estimate, because a netlist edit between the estimate and the repair
# stops it (EST-0104).
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  set loads [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"]
  set logic 0
  foreach pin $loads {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]
        && ![string match sg13g2_antenna* $master]} {
      incr logic
    }
  }
  if {$logic == 0} continue
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  insert_buffer -buffer_cell sg13g2_buf_16 -net $name -location [list $x $y] -buffer_name ${name}_eco_buffer \
    -net_name ${name}_eco_buffered
  puts "repair: input $name with [llength $loads] loads buffered at ($x, $y)"
}

# Estimate, then read the extraction over it: placement estimates stay under the extracted values,
# so that the repair re-estimates each net that it changes. Transition is judged at the margin.
set margin_transition [cbn_eco_margin_transition]
proc cbn_annotate {} {
  estimate_parasitics -placement
  cbn_eco_read_spef $::env(CBN_ECO_SPEF)
  set_max_transition $::margin_transition [current_design]
}
cbn_annotate
puts [format "repair: transition judged at %.3f ns, %s%% under the limit of %.3f ns" $margin_transition \
  $::env(CBN_ECO_SLEW_MARGIN) $core_max_transition]

# Nets that miss a slew limit at either corner, by the timer's own report
proc cbn_slew_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set nets {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $name]
    }
    if {[llength $net]} { lappend nets [get_full_name $net] }
  }
  return [lsort -unique $nets]
}

# Upsize the drivers of the missing nets one step at a time, while the count falls
#
# The next drive strength of the same function is taken (nand2_1 to nand2_2), which keeps the
# repair to one resized cell a net. Registers and clock cells keep their size, and their nets are
# left to the buffering below.
proc cbn_next_size {master} {
  if {![regexp {^(.*)_([0-9]+)$} $master -> stem size] || [dict exists $::held_stems $stem]} { return "" }
  set sizes {}
  foreach lib_cell [get_lib_cells -quiet ${stem}_*] {
    set name [get_name $lib_cell]
    if {![regexp {_([0-9]+)$} $name -> other] || "${stem}_$other" ne $name || $other <= $size} continue
    set usable 1
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} { set usable 0 }
    }
    if {$usable} { lappend sizes $other }
  }
  if {[llength $sizes] == 0} { return "" }
  return ${stem}_[lindex [lsort -integer $sizes] 0]
}
set nets [cbn_slew_nets]
puts "repair: [llength $nets] nets miss a slew limit"
for {set pass 1} {$pass <= 3 && [llength $nets] > 0} {incr pass} {
  set resized 0
  foreach name $nets {
    set net [get_nets $name]
    if {[[sta::sta_to_db_net $net] isDoNotTouch]} continue
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $pin]
      if {[[sta::sta_to_db_inst $cell] isDoNotTouch]} continue
      set size [cbn_next_size [get_property $cell ref_name]]
      if {$size eq ""} continue
      replace_cell $cell [lindex [get_lib_cells $size] 0]
      incr resized
    }
  }
  set after [cbn_slew_nets]
  puts "repair: sizing pass $pass: $resized drivers upsized, [llength $nets] -> [llength $after] nets"
  if {$resized == 0 || [llength $after] >= [llength $nets]} break
  set nets $after
}

# Buffer the nets that sizing could not mend
#
# Trial e01 left register outputs routed far from their loads (tx_read[20] of interface 2 at 1.67 ns):
# a register keeps its size, and repair_design leaves the net because its own estimate of the wire is
# under the limit while the extraction is not. Such a net gets a sg13g2_buf_8 beside its driver, which
# then drives the wire. A net driven by a buffer or an inverter, which sizing has already taken as far
# as it helps, is split instead: the new buffer goes halfway to the middle of its loads, so that each
# part carries half the wire (trial e02 left output ports at 1.16 ns behind upsized output buffers).
# The estimate and the extraction are read again before this step and after it: an edit made outside
# the repair commands after another one leaves the estimator inconsistent (EST-0104 in trial e02).
proc cbn_buffer_slew_nets {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set beside 0
  set split 0
  foreach name [cbn_slew_nets] {
    set net [get_nets $name]
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net isDoNotTouch]} continue
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} continue
    set cell [get_cells -of_objects $drivers]
    set library [get_lib_cells -of_objects $cell]
    if {[get_property $library is_buffer] || [get_property $library is_inverter]} {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$db_net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      foreach bterm [$db_net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
      }
      if {$count == 0} continue
      lassign [[sta::sta_to_db_inst $cell] getLocation] x y
      set x [expr {($x + $sum_x / $count) / 2.0 / $dbu}]
      set y [expr {($y + $sum_y / $count) / 2.0 / $dbu}]
      incr split
    } else {
      lassign [[sta::sta_to_db_inst $cell] getLocation] x y
      set x [expr {double($x) / $dbu}]
      set y [expr {double($y) / $dbu}]
      incr beside
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -net $name -location [list $x $y] -buffer_name cbn_eco_slew_buffer \
      -net_name cbn_eco_slew_net
  }
  puts "repair: nets left by sizing: $beside buffered beside their driver, $split split halfway to their loads"
}
# Estimate and read the extraction again: the sizing edits, made outside the repair commands, leave
# the estimator's state inconsistent, which would stop repair_design (EST-0104). The sized nets keep
# their wires, so their extracted values still hold.
cbn_annotate
cbn_buffer_slew_nets
cbn_annotate

# Buffer what sizing left, while the count falls
proc cbn_electrical_misses {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
# Keep 5% under the capacitance limits. The transition margin is in the limit already.
proc cbn_repair_design {label} {
  set misses [cbn_electrical_misses]
  puts "repair: $label, $misses slew and capacitance misses"
  for {set pass 1} {$pass <= 4 && $misses > 0} {incr pass} {
    repair_design -slew_margin 0 -cap_margin 5 -verbose
    set after [cbn_electrical_misses]
    puts "repair: $label, repair_design pass $pass: $misses -> $after misses"
    if {$after >= $misses} break
    set misses $after
  }
}
cbn_repair_design "after sizing"

# Setup, then delay cells for hold
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -skip_pin_swap -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(CBN_ECO_HOLD_MARGIN) -verbose
cbn_repair_design "after the hold repair"

# Legalize only what changed
set locked [cbn_eco_legalize]

# Count the edits against the start of the round
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $::cbn_before_insts $name]} {
    incr added
    continue
  }
  lassign [dict get $::cbn_before_insts $name] master x y
  if {$master ne [[$inst getMaster] getName]} { incr resized }
  if {[list $x $y] ne [$inst getLocation]} { incr moved }
}
puts "repair: $added cells added, $resized resized, $moved moved"

# Route the touched nets again, none of them a clock net
set touched [cbn_eco_touched_nets]
set clock_touched {}
dict for {name net} $touched {
  if {[$net getSigType] eq "CLOCK"} { lappend clock_touched $name }
}
if {[llength $clock_touched]} {
  error "repair: the edits reach clock nets: [lrange $clock_touched 0 9]"
}
set stem [file rootname $::env(CBN_ECO_OUT)]
cbn_eco_reroute repair $touched $locked $::env(REPORTS_DIR)/congestion_$stem.rpt $::env(REPORTS_DIR)/${stem}_drc.rpt \
  $::env(RESULTS_DIR)/${stem}_maze.log $::env(REPORTS_DIR)/${stem}_antennas.log

# Write the round's database with the revision's own transition limit
set_max_transition $core_max_transition [current_design]
orfs_write_db $::env(RESULTS_DIR)/$::env(CBN_ECO_OUT)
orfs_write_sdc $::env(RESULTS_DIR)/$stem.sdc

puts "repair: done"
