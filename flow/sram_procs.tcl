# Procedures for the SRAM read paths

# Find the registers that capture a macro's read data, through any gates between
proc cbn_read_registers {outputs} {
  set registers [dict create]
  set frontier $outputs
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next {}
    foreach pin $frontier {
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] == 0} continue
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[llength [get_pins -quiet -of_objects $cell -filter "is_clock == 1"]]} {
          dict set registers [get_full_name $cell] $cell
        } else {
          lappend next {*}[get_pins -quiet -of_objects $cell -filter "direction == output"]
        }
      }
    }
    set frontier $next
  }
  return [dict values $registers]
}

# Tell whether a register drives an output port, through any gates between
proc cbn_drives_port {cell} {
  set frontier [get_pins -quiet -of_objects $cell -filter "direction == output"]
  for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
    set next {}
    foreach pin $frontier {
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] == 0} continue
      if {[llength [get_ports -quiet -of_objects $net]]} { return 1 }
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set load_cell [get_cells -of_objects $load]
        if {[llength [get_pins -quiet -of_objects $load_cell -filter "is_clock == 1"]] == 0} {
          lappend next {*}[get_pins -quiet -of_objects $load_cell -filter "direction == output"]
        }
      }
    }
    set frontier $next
  }
  return 0
}

# Find the clock pins of the registers on port paths, through any gates between
#
# The scan inputs and the reset ports are left out: in func they reach no register but their
# synchronizers, and a search through the synchronizer bypass would reach every register of the domain.
# The scan outputs stay in, because the last register of each chain drives one in func too.
proc cbn_port_register_clock_pins {} {
  set block [ord::get_db_block]
  set found [dict create]
  set seen [dict create INPUT {} OUTPUT {}]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || ([string match scan_* $name] && ![string match scan_out* $name]) || [string match *rst_n $name] || $name eq "presetn"} continue
    if {[llength [get_clocks -quiet $name]]} continue
    set frontier [list [get_nets [$net getName]]]
    set side [$bterm getIoType]
    set forward [expr {$side eq "INPUT"}]
    while {[llength $frontier]} {
      set next {}
      foreach net $frontier {
        set direction [expr {$forward ? "input" : "output"}]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == $direction"] {
          set cell [get_cells -of_objects $pin]
          set key [get_full_name $cell]
          if {[dict exists $seen $side $key]} continue
          dict set seen $side $key 1
          set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"]
          if {[llength $clock_pin] == 1} {
            dict set found [get_full_name $clock_pin] $clock_pin
          }
          if {[llength $clock_pin]} continue
          set other [expr {$forward ? "output" : "input"}]
          foreach next_pin [get_pins -quiet -of_objects $cell -filter "direction == $other"] {
            set next_net [get_nets -quiet -of_objects $next_pin]
            if {[llength $next_net]} { lappend next $next_net }
          }
        }
      }
      set frontier $next
    }
  }
  return [dict values $found]
}
