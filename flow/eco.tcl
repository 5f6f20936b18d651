# ECO on the routed block: one round, from CBN_ECO_IN with the parasitics that eco_extract.tcl wrote
# under the tag CBN_ECO_SPEF, into CBN_ECO_OUT (database files in the results folder)

foreach name {CBN_ECO_IN CBN_ECO_SPEF CBN_ECO_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "eco: $name is not set" }
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CBN_ECO_IN) 5_1_grt.sdc

# Constraints as after the tree: port budgets follow the tree's latency
set ::clock_tree_built 1
read_sdc $::env(CBN_SDC)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Read the parasitics that eco_extract.tcl wrote in a session of its own. With the extraction in this
# session, the detailed router of run f02 read wires of 115 nets as non-orthogonal (DRT-1010) and then
# met 2 million shorts at its first iteration; extraction orders the routed wires for its own use, the
# suspected cause. Placement estimates go under the extracted values, so that the repair re-estimates
# each net that it changes.
# Remove the fill cells before the estimate: an earlier round connected their supply pins, and removing
# them after it left the estimator with changed nets, which stopped repair_design (EST-0104)
remove_fillers
estimate_parasitics -placement
foreach corner {slow fast} {
  set spef $::env(RESULTS_DIR)/eco/$::env(CBN_ECO_SPEF)_$corner.spef
  if {![file readable $spef]} { error "eco: $spef not found; eco_extract.tcl makes it" }
  read_spef -corner $corner $spef
}

# Record the cells and nets before the edits
source [file join [file dirname [info script]] eco_route.tcl]
cbn_eco_snapshot

# Repair against the extracted parasitics; nets that the repair makes are estimated (EST-0027)
#
# One repair_design pass leaves misses of its own: on the global-route database of run f02 a second
# pass took the slew, capacitance and fanout misses from 146 to 52, most of them at the fanout buffers
# that the first pass had made. So the pass repeats while the count falls, up to four times, before the
# timing repair and again after the hold buffers, which drive long wires at the SRAM pins.
# Count slew and capacitance misses only: sta::max_fanout_violation_count crashed OpenROAD here
proc cbn_electrical_misses {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
proc cbn_repair_design {label} {
  set misses [cbn_electrical_misses]
  puts "eco: $label, $misses slew and capacitance misses"
  for {set pass 1} {$pass <= 4 && $misses > 0} {incr pass} {
    repair_design_helper
    set after [cbn_electrical_misses]
    puts "eco: $label, repair_design pass $pass: $misses -> $after misses"
    if {$after >= $misses} break
    set misses $after
  }
}
# Strengthen the drivers of the nets that the extraction finds over their slew limit
#
# repair_design judges a net by its own estimate once it has touched it, and in run f03 it counted 58
# extracted slew misses as repaired in both rounds. A buffer or inverter on such a net takes the largest
# cell of its kind; any other driver gets a sg13g2_buf_8 beside it. Nets driven by ports are left to
# the buffers that pre_grt.tcl places.
proc cbn_extracted_slew_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set nets [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set port [[ord::get_db_block] findBTerm $name]
      if {$port eq "NULL"} { error "eco: slew report names $name, which is neither pin nor port" }
      set net [get_nets [[$port getNet] getName]]
    }
    if {[llength $net]} { dict set nets [get_full_name $net] $net }
  }
  return [dict values $nets]
}
proc cbn_strengthen_drivers {} {
  set resized 0
  set buffered 0
  set skipped 0
  foreach net [cbn_extracted_slew_nets] {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      incr skipped
      continue
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    set library [get_lib_cells -of_objects $cell]
    if {[get_property $library is_buffer] || [get_property $library is_inverter]} {
      regexp {^(.*)_[0-9]+$} $master -> family
      set strongest $master
      set drive 0
      foreach candidate [get_lib_cells -quiet */${family}_*] {
        set name [get_name $candidate]
        if {[get_property $candidate dont_use] || ![regexp {_([0-9]+)$} $name -> strength]} continue
        if {$strength > $drive} {
          set drive $strength
          set strongest $name
        }
      }
      if {$strongest ne $master} {
        replace_cell [get_full_name $cell] $strongest
        incr resized
        continue
      }
    }
    set loads [get_pins -of_objects $net -filter "direction == input"]
    lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name cbn_slew_buffer -net_name cbn_slew_net
    incr buffered
  }
  puts "eco: extracted slew misses, $resized drivers resized, $buffered buffered, $skipped nets without a cell driver"
}
global_route -start_incremental
cbn_strengthen_drivers

# Estimate and read the extraction again: cells replaced outside the repair commands leave the estimator
# inconsistent, and repair_design then stopped with EST-0104 (run f04). Resized drivers keep their wires,
# so the extracted values still hold for their nets.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco/$::env(CBN_ECO_SPEF)_$corner.spef
}
cbn_repair_design "before the timing repair"
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
cbn_repair_design "after the timing repair"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Legalize, then route the touched nets again
set locked [cbn_eco_legalize]
cbn_eco_reroute eco [cbn_eco_touched_nets] $locked $::env(REPORTS_DIR)/congestion_eco.rpt \
  $::env(REPORTS_DIR)/5_eco_drc.rpt $::env(RESULTS_DIR)/eco_maze.log $::env(REPORTS_DIR)/eco_antennas.log

# Write the database that finishing reads
orfs_write_db $::env(RESULTS_DIR)/$::env(CBN_ECO_OUT)
orfs_write_sdc $::env(RESULTS_DIR)/[file rootname $::env(CBN_ECO_OUT)].sdc

puts "eco: done"
