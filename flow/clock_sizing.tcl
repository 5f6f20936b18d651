# Clock buffer sizing

# The tree builder characterizes one buffer type, so every tree buffer comes out as sg13g2_buf_16,
# including the leaves that drive eight flops. Each tree buffer is given the smallest size that keeps
# its loads' transition and arrival at the slow corner within bounds. The kit's buffers share one
# delay table over a load scaled to their size, so a stage that drives pins rather than wire keeps its
# delay and transition at a quarter of the size and a quarter of the load. Buffers are sized from the
# leaves up, so that each one sees the input capacitance of the smaller buffers below it.
#
# A leaf (a buffer that drives only sinks) may take CBN_LEAF_SLEW at the register clock pins, for
# 150 ps at the typical corner, and its delay may grow by CBN_LEAF_DELAY, which delays every register
# alike. Any other buffer keeps its loads' transition within CBN_STAGE_SLEW of what it was, because a
# slower ramp would slow every stage below it, and their arrival within CBN_STAGE_DELAY.
set ::cbn_clock_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Split the tree nets over the fanout limit
#
# Where a small tree's clusters lie close together, the tree builder can hang up to 16 leaf buffers on
# one buffer, over the Liberty fanout limit of 8 that sign-off holds every tree net to. The loads of
# such a net are split by position into groups of at most CTS_CLUSTER_SIZE, each behind a new buffer at
# the group's centroid, before the sizing below.
proc cbn_pin_x {pin} {
  set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set fanout_limit $::env(CTS_CLUSTER_SIZE)
set fanout_inserted 0
set fanout_nets 0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach db_net [sta::find_all_clk_nets] {
  set net [get_nets -quiet [$db_net getName]]
  if {[llength $net] != 1} continue
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $loads] <= $fanout_limit} continue
  set sorted [lmap entry [lsort -integer -index 0 [lmap pin $loads { list [cbn_pin_x $pin] $pin }]] { lindex $entry 1 }]
  set groups [expr {($fanout_limit - 1 + [llength $sorted]) / $fanout_limit}]
  set size [expr {([llength $sorted] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $sorted]} {incr first $size} {
    set group [lrange $sorted $first [expr {$first + $size - 1}]]
    set x 0.0
    set y 0.0
    foreach pin $group {
      set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $group]}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $group]}]
    }
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $group -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name cbn_clock_fanout_$fanout_inserted -net_name cbn_clock_fanout_net_$fanout_inserted
    incr fanout_inserted
  }
  incr fanout_nets
}
estimate_parasitics -placement
puts "clock_sizing: $fanout_nets clock nets over a fanout of $fanout_limit, $fanout_inserted buffers inserted"

proc cbn_is_tree_buffer {inst} {
  set master [[sta::sta_to_db_inst $inst] getMaster]
  return [expr {[lsearch -exact $::cbn_clock_sizes [$master getName]] >= 0}]
}

# Find the tree buffers and the buffers each one drives
set clock_nets [dict create]
foreach db_net [sta::find_all_clk_nets] {
  set net [get_nets -quiet [$db_net getName]]
  if {[llength $net] == 1} { dict set clock_nets [get_full_name $net] 1 }
}
set tree_buffers [dict create]
foreach inst [get_cells -hierarchical *] {
  if {![cbn_is_tree_buffer $inst]} continue
  set output [get_pins -of_objects $inst -filter "direction == output"]
  set net [get_nets -quiet -of_objects $output]
  if {[llength $net] == 0 || ![dict exists $clock_nets [get_full_name $net]]} continue
  dict set tree_buffers [get_full_name $inst] [list $inst $net]
}
if {[dict size $tree_buffers] == 0} { error "clock_sizing: no tree buffer found" }

set children [dict create]
dict for {name entry} $tree_buffers {
  lassign $entry inst net
  set below {}
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set load_name [get_full_name [get_cells -of_objects $load]]
    if {[dict exists $tree_buffers $load_name]} { lappend below $load_name }
  }
  dict set children $name $below
}

# Order the buffers by height above the sinks
proc cbn_height {name} {
  if {[dict exists $::cbn_heights $name]} { return [dict get $::cbn_heights $name] }
  set height 0
  foreach child [dict get $::cbn_children $name] {
    set height [expr {max($height, [cbn_height $child] + 1)}]
  }
  dict set ::cbn_heights $name $height
  return $height
}
set ::cbn_heights [dict create]
set ::cbn_children $children
set ordered {}
foreach name [dict keys $tree_buffers] {
  lappend ordered [list [cbn_height $name] $name]
}
set ordered [lsort -integer -index 0 $ordered]

# Worst transition at a buffer's loads
proc cbn_load_slew {net} {
  set worst 0.0
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set value [get_property $load slew_max]
    if {[string is double -strict $value] && $value > $worst} { set worst $value }
  }
  return $worst
}

# Swap a buffer's cell and estimate its two nets again, since replace_cell drops their parasitics
proc cbn_resize {inst net size} {
  replace_cell $inst $size
  est::estimate_parasitic_net $net
  est::estimate_parasitic_net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
}

# Latest arrival at a buffer's loads
proc cbn_load_arrival {net} {
  set latest 0.0
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set value [get_property $load arrival_max_rise]
    if {[string is double -strict $value] && $value > $latest} { set latest $value }
  }
  return $latest
}

# Mean arrival at the register clock pins of each clock
proc cbn_register_means {} {
  set means {}
  foreach clock {clk_noc clk_host pclk} {
    set values {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set value [get_property $pin arrival_max_rise]
      if {[string is double -strict $value]} { lappend values $value }
    }
    if {[llength $values]} { lappend means [format "%s %.3f ns" $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]] }
  }
  return [join $means ", "]
}
puts "clock_sizing: mean register clock arrival before sizing: [cbn_register_means]"

# Size each buffer, smallest first
set resized [dict create]
foreach entry $ordered {
  lassign $entry height name
  lassign [dict get $tree_buffers $name] inst net
  set original [[[sta::sta_to_db_inst $inst] getMaster] getName]
  if {[llength [dict get $children $name]] == 0} {
    set target $::env(CBN_LEAF_SLEW)
    set limit [expr {[cbn_load_arrival $net] + $::env(CBN_LEAF_DELAY)}]
  } else {
    set target [expr {[cbn_load_slew $net] + $::env(CBN_STAGE_SLEW)}]
    set limit [expr {[cbn_load_arrival $net] + $::env(CBN_STAGE_DELAY)}]
  }
  foreach size $::cbn_clock_sizes {
    if {$size eq $original} break
    cbn_resize $inst $net $size
    if {[cbn_load_slew $net] <= $target && [cbn_load_arrival $net] <= $limit} break
  }
  if {$size eq $original} {
    cbn_resize $inst $net $original
  } else {
    dict incr resized "$original $size"
  }
}
set counts [dict create]
dict for {name entry} $tree_buffers {
  dict incr counts [[[sta::sta_to_db_inst [lindex $entry 0]] getMaster] getName]
}
dict for {change count} $resized {
  puts "clock_sizing: $count buffers from [lindex $change 0] to [lindex $change 1]"
}
puts "clock_sizing: [dict size $tree_buffers] tree buffers, [lsort -stride 2 -index 0 $counts]"
estimate_parasitics -placement
puts "clock_sizing: mean register clock arrival after sizing: [cbn_register_means]"

# Split the long clock wires
#
# Some tree nets run a long way to few loads (the macro trees, whose clusters span up to 1.6 mm, and the
# top of the H-tree), and ramp at over 0.7 ns at the slow corner even from sg13g2_buf_16. Each clock
# net over CBN_SPLIT_SLEW gets a buffer halfway between its driver and its loads, which quarters the
# RC of each half.
proc cbn_center {pin} {
  set port [get_ports -quiet [get_full_name $pin]]
  if {[llength $port]} {
    set box [[[ord::get_db_block] findBTerm [get_full_name $port]] getBBox]
  } else {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set ::cbn_split_inserted 0
for {set pass 1} {$pass <= 2} {incr pass} {
  set split 0
  foreach db_net [sta::find_all_clk_nets] {
    set net [get_nets -quiet [$db_net getName]]
    if {[llength $net] != 1 || [cbn_load_slew $net] <= $::env(CBN_SPLIT_SLEW)} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 0} { set driver [get_ports -quiet -of_objects $net] }
    if {[llength $driver] != 1} continue
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set x 0.0
    set y 0.0
    foreach load $loads {
      lassign [cbn_center $load] load_x load_y
      set x [expr {$x + $load_x / [llength $loads]}]
      set y [expr {$y + $load_y / [llength $loads]}]
    }
    lassign [cbn_center $driver] driver_x driver_y
    set location [list [expr {($x + $driver_x) / 2.0 / $dbu}] [expr {($y + $driver_y) / 2.0 / $dbu}]]
    set index $::cbn_split_inserted
    insert_buffer -buffer_cell sg13g2_buf_16 -net $net -location $location \
      -buffer_name cbn_clock_split_$index -net_name cbn_clock_split_net_$index
    incr ::cbn_split_inserted
    incr split
  }
  estimate_parasitics -placement
  puts "clock_sizing: split pass $pass, $split clock nets over $::env(CBN_SPLIT_SLEW) ns"
  if {$split == 0} break
}

