# Constraints and repair after the clock tree

# Read the constraints again with the tree in place, so that the port budgets follow its latency
set ::clock_tree_built 1
read_sdc $::env(CBN_SDC)
estimate_parasitics -placement

# Size the tree buffers for their loads
source [file join [file dirname [info script]] clock_sizing.tcl]

# Balance the clock-gated branches against the free registers
#
# The tree builder balances the 131 clock-gated branches only coarsely: in run f04 the clk_noc registers
# behind a clock gate arrived from 4.03 to 4.78 ns at the slow corner and the free ones from 4.31 to
# 4.66 ns, so the early gated branches made most of the 0.75 ns spread of the tree. Each gate whose
# registers arrive on average more than CBN_GATE_LEAD ns before the mean of its clock's free registers
# gets delay cells on its own clock pin, in passes measured again after each one. A delay cell can only
# make a branch later, so the late branches stay as built.
set ::cbn_gate_lead 0.10
set ::cbn_gate_inserted 0

# Register clock pins of standard cells, leaving out the clock gates themselves and the SRAMs
proc cbn_register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match sg13g2_*lgcp* [get_property $cell ref_name]]} continue
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
    lappend pins $pin
  }
  return $pins
}

# Register clock pins that a clock gate's output reaches through the tree's buffers and inverters
proc cbn_gated_pins {gate} {
  set found {}
  set frontier [get_pins -of_objects $gate -filter "direction == output"]
  for {set depth 0} {$depth < 12 && [llength $frontier]} {incr depth} {
    set next {}
    foreach pin $frontier {
      foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set library [get_lib_cells -of_objects $cell]
        if {[get_property $library is_buffer] || [get_property $library is_inverter]} {
          lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
        } elseif {[get_property $load is_clock]} {
          lappend found $load
        }
      }
    }
    set frontier $next
  }
  return $found
}

proc cbn_mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc cbn_balance_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
      set gate [sta::find_instance [$inst getName]]
      if {$gate eq "NULL" || $gate eq ""} { error "post_cts: no timing instance for [$inst getName]" }
      lappend gates $gate
    }
  }
  if {[llength $gates] == 0} { error "post_cts: no clock gate found" }
  set gated_pins [dict create]
  set gate_clock [dict create]
  set gated_names [dict create]
  foreach gate $gates {
    set pins [cbn_gated_pins $gate]
    if {[llength $pins] == 0} continue
    dict set gated_pins [get_full_name $gate] $pins
    foreach pin [get_pins -of_objects $gate] {
      if {[get_property $pin lib_pin_name] eq "CLK"} { dict set gate_clock [get_full_name $gate] $pin }
    }
    if {![dict exists $gate_clock [get_full_name $gate]]} { error "post_cts: [get_full_name $gate] has no CLK pin" }
    foreach pin $pins { dict set gated_names [get_full_name $pin] 1 }
  }
  set free [dict create]
  foreach pin [cbn_register_clock_pins] {
    if {[dict exists $gated_names [get_full_name $pin]]} continue
    set clock [get_property $pin clocks]
    if {[llength $clock] != 1} continue
    dict lappend free [get_full_name $clock] $pin
  }
  set targets [dict create]
  dict for {clock pins} $free {
    dict set targets $clock [cbn_mean_arrival $pins]
    puts [format "post_cts: %s, %d free registers, mean clock arrival %.3f ns" $clock [llength $pins] [dict get $targets $clock]]
  }
  for {set pass 1} {$pass <= 3} {incr pass} {
    set delayed 0
    set worst 0.0
    dict for {name pins} $gated_pins {
      set clock [get_property [lindex $pins 0] clocks]
      if {[llength $clock] != 1 || ![dict exists $targets [get_full_name $clock]]} continue
      set lead [expr {[dict get $targets [get_full_name $clock]] - [cbn_mean_arrival $pins]}]
      if {$lead > $worst} { set worst $lead }
      if {$lead <= $::cbn_gate_lead} continue
      # About 0.2 ns for the delay cell and 0.1 ns for the buffer at the slow corner with one pin to drive
      set cell [expr {$lead > 0.25 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
      set index $::cbn_gate_inserted
      insert_buffer -buffer_cell $cell -load_pins [dict get $gate_clock $name] \
        -buffer_name cbn_gate_skew_$index -net_name cbn_gate_skew_net_$index
      incr ::cbn_gate_inserted
      incr delayed
    }
    puts [format "post_cts: gate balancing pass %d, earliest gated branch %.3f ns before its free registers, %d gates delayed" \
      $pass $worst $delayed]
    estimate_parasitics -placement
    if {$delayed == 0} break
  }
  puts "post_cts: $::cbn_gate_inserted delay cells on clock gate inputs"
}
cbn_balance_gates

# Clock the SRAM read registers late
#
# The macro's clock to output (7 ns at the slow corner) leaves too little of the 8 ns cycle for the
# wire to the read register, so each group of read registers gets delay cells on its own clock
# branch, aiming at a clock at least 50 ps after its SRAM with a margin on the read. The time comes
# from the register's next stage, so a group is delayed only as far as that stage keeps twice the
# margin, which can leave the 50 ps unmet; clock_report.tcl fails a register clocked before its SRAM.
source [file join [file dirname [info script]] sram_procs.tcl]
set ::cbn_skew_cell sg13g2_dlygate4sd3_1
set ::cbn_skew_margin 0.15
set ::cbn_skew_lead 0.05
set ::cbn_skew_step 0.5
set ::cbn_skew_inserted 0
set ::cbn_skew_buffer sg13g2_buf_4
set ::cbn_skew_buffered 0

proc cbn_worst_slack {paths} {
  if {[llength $paths] == 0} { return 1e9 }
  return [get_property [lindex $paths 0] slack]
}

proc cbn_delay_group {name port} {
  set outputs [get_pins -quiet "$name/${port}_DOUT*"]
  set macro_clock [get_pins -quiet "$name/${port}_CLK"]
  if {[llength $outputs] == 0 || [llength $macro_clock] == 0} return

  # Leave out registers that drive ports: their clock must stay near the mean for the port budgets
  set cells {}
  foreach cell [cbn_read_registers $outputs] {
    if {![cbn_drives_port $cell]} { lappend cells $cell }
  }
  if {[llength $cells] == 0} return

  # Delay far enough for the slack margin, and so that no read register is clocked before its SRAM
  set earliest ""
  foreach cell $cells {
    foreach clock_pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
      set value [get_property $clock_pin arrival_max_rise]
      if {$earliest eq "" || $value < $earliest} { set earliest $value }
    }
  }
  set lead [expr {$earliest - [get_property $macro_clock arrival_max_rise]}]
  set input [cbn_worst_slack [find_timing_paths -through $outputs -sort_by_slack -group_path_count 1]]
  set output [cbn_worst_slack [find_timing_paths -from $cells -sort_by_slack -group_path_count 1]]
  set for_slack [expr {int(ceil(($::cbn_skew_margin - $input) / $::cbn_skew_step))}]
  set for_lead [expr {int(ceil(($::cbn_skew_lead - $lead) / $::cbn_skew_step))}]
  set allowed [expr {int(floor(($output - 2.0 * $::cbn_skew_margin) / $::cbn_skew_step))}]
  set stages [expr {max(0, min(max($for_slack, $for_lead), $allowed))}]
  puts [format "post_cts: %s port %s, %d read registers, lead %.3f ns, input slack %.3f ns, output slack %.3f ns, %d delay cells" \
    $name $port [llength $cells] $lead $input $output $stages]

  # Split the group's clock pins by the tree net that drives them, and delay each part
  set nets [dict create]
  foreach cell $cells {
    foreach clock_pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
      dict lappend nets [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
    }
  }
  for {set stage 0} {$stage < $stages} {incr stage} {
    dict for {net pins} $nets {
      set index $::cbn_skew_inserted
      insert_buffer -buffer_cell $::cbn_skew_cell -load_pins $pins \
        -buffer_name cbn_read_skew_$index -net_name cbn_read_skew_net_$index
      incr ::cbn_skew_inserted
    }
  }
  # A buffer after the last delay cell drives the registers' clock pins: the delay cell's own output
  # ramps at about 4 ps/fF (typical corner) and broke the 150 ps clock-pin slew limit at eight registers.
  if {$stages > 0} {
    dict for {net pins} $nets {
      set index $::cbn_skew_buffered
      insert_buffer -buffer_cell $::cbn_skew_buffer -load_pins $pins \
        -buffer_name cbn_read_skew_buf_$index -net_name cbn_read_skew_buf_net_$index
      incr ::cbn_skew_buffered
    }
  }
}

foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach port {A B} {
    cbn_delay_group [$inst getName] $port
  }
}
puts "post_cts: $::cbn_skew_inserted delay cells and $::cbn_skew_buffered buffers on read register clocks"
estimate_parasitics -placement

# Bring the port registers into their window
#
# Sign-off holds every register on a port path within 500 ps of its clock's mean arrival there, and the
# tree builder does not balance that set on its own (run f03 had two clk_noc port registers 520 ps
# early at the slow corner). Each port register more than 250 ps early gets delay cells on its own clock
# pin, as many as bring it nearest the mean, and the rest of the window is left for routing. The scan
# ports are left out, because func holds them by case analysis.
set ::cbn_window 0.25
set ::cbn_window_inserted 0
set port_registers [dict create]
foreach pin [cbn_port_register_clock_pins] {
  set clock [get_property $pin clocks]
  if {[llength $clock] != 1} continue
  dict set port_registers [get_full_name $clock] [get_full_name $pin] $pin
}
dict for {clock pins} $port_registers {
  set sum 0.0
  dict for {name pin} $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  set mean [expr {$sum / [dict size $pins]}]
  set early 0
  set late 0
  dict for {name pin} $pins {
    set offset [expr {$mean - [get_property $pin arrival_max_rise]}]
    if {$offset < -$::cbn_window} { incr late }
    if {$offset <= $::cbn_window} continue
    set stages [expr {max(1, int(round($offset / $::cbn_skew_step)))}]
    for {set stage 0} {$stage < $stages} {incr stage} {
      set index $::cbn_window_inserted
      insert_buffer -buffer_cell $::cbn_skew_cell -load_pins $pin \
        -buffer_name cbn_port_skew_$index -net_name cbn_port_skew_net_$index
      incr ::cbn_window_inserted
    }
    incr early
  }
  puts [format "post_cts: %s, %d port registers, mean clock arrival %.3f ns, %d more than %.2f ns early, %d late" \
    $clock [dict size $pins] $mean $early $::cbn_window $late]
}
puts "post_cts: $::cbn_window_inserted delay cells on port register clocks"
estimate_parasitics -placement

# Put release 1.1's latency back at each clock's root
#
# The smaller tree reaches the registers earlier than release 1.1's, and chip integration closed its
# port timing on release 1.1's latencies (CBN_PORT_INSERTION, slow corner). The difference goes back as
# delay cells on the root net, ahead of every branch, so that launch and capture share it. A buffer
# after them drives the wire to the tree's roots, since a delay cell's own output ramps slowly.
set ::cbn_root_steps {sg13g2_dlygate4sd3_1 0.45 sg13g2_dlygate4sd1_1 0.20 sg13g2_buf_2 0.06}
set ::cbn_root_inserted 0

proc cbn_port_mean {pins} {
  set values {}
  foreach pin $pins { lappend values [get_property $pin arrival_max_rise] }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc cbn_root_insert {clock cell} {
  set port_net [get_nets [[[[ord::get_db_block] findBTerm $clock] getNet] getName]]
  set loads [get_pins -of_objects $port_net -filter "direction == input"]
  set x 0
  set y 0
  foreach load $loads {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $load]] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set location [list [expr {$x / [llength $loads] / double($dbu)}] [expr {$y / [llength $loads] / double($dbu)}]]
  set index $::cbn_root_inserted
  insert_buffer -buffer_cell $cell -net $port_net -location $location \
    -buffer_name cbn_root_delay_$index -net_name cbn_root_delay_net_$index
  incr ::cbn_root_inserted
  estimate_parasitics -placement
}

foreach {clock target} $::env(CBN_PORT_INSERTION) {
  if {![dict exists $port_registers $clock]} { error "post_cts: $clock has no port registers" }
  set pins [dict values [dict get $port_registers $clock]]
  set mean [cbn_port_mean $pins]
  puts [format "post_cts: %s port registers' mean insertion %.3f ns, release 1.1 %.3f ns" $clock $mean $target]
  if {$target - $mean < 0.03} continue
  cbn_root_insert $clock sg13g2_buf_8
  for {set count 0} {$count < 16} {incr count} {
    set mean [cbn_port_mean $pins]
    set shortfall [expr {$target - $mean}]
    if {$shortfall < 0.03} break
    set chosen ""
    foreach {cell step} $::cbn_root_steps {
      if {$step <= $shortfall + 0.01} { set chosen $cell; break }
    }
    if {$chosen eq ""} break
    cbn_root_insert $clock $chosen
  }
  puts [format "post_cts: %s root delay, port registers' mean insertion %.3f ns (%+.3f ns from release 1.1)" \
    $clock [cbn_port_mean $pins] [expr {[cbn_port_mean $pins] - $target}]]
}
puts "post_cts: $::cbn_root_inserted cells at the clock roots"

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
