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
