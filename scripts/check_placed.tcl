# Placed design: constraints, macros and supplies

source $::env(SCRIPTS_DIR)/util.tcl
set ::failures {}
set mode $::env(CBN_MODE)

proc fail {message} {
  puts "check_placed: FAIL $message"
  lappend ::failures $message
}

# Load the placed database with both corners
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CBN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "check_placed: read $::env(CBN_ODB), mode $mode"

# Read the mode's constraints; any warning or error from them is a failure (a name that matches nothing)
set sdc $::env(CBN_SDC)
# Hold scan_en and scan_mode by mode, as sign-off does, even where the flow leaves them free
unset -nocomplain ::env(CBN_SCAN_FREE)
# The flow's layer RC (flow/layer_rc.tcl, fitted to the sign-off extraction)
if {![info exists ::env(LAYER_PARASITICS_FILE)] || ![file readable $::env(LAYER_PARASITICS_FILE)]} {
  puts "[file rootname [file tail [info script]]]: FAIL LAYER_PARASITICS_FILE is not set or not readable"
  exit 1
}
source $::env(LAYER_PARASITICS_FILE)
utl::teeStringBegin
set failed [catch {read_sdc $sdc} message]
set log [utl::teeStringEnd]
if {$failed} {
  fail "$mode: read_sdc stopped: $message"
}
foreach line [split $log "\n"] {
  if {[regexp {(WARNING|ERROR) STA-} $line]} { fail "$mode: $line" }
}
puts "check_placed: $mode constraints read"

# Look for unconstrained endpoints, unclocked registers and loops
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set log [string trim [utl::teeStringEnd]]

# Fail on every line that check_setup reports
set reported 0
foreach line [split $log "\n"] {
  set line [string trim $line]
  if {$line eq "" || [regexp {^Warning: There (is|are) [0-9]+ unconstrained endpoints?\.$} $line]} continue
  incr reported
  if {$reported <= 20} { fail "$mode: check_setup: $line" }
}
if {$reported > 20} { fail "$mode: check_setup: [expr {$reported - 20}] more lines" }
puts "check_placed: $mode endpoints checked"

# Follow a net back through buffers and inverters: the port and the inversion count, a cell name, or open
proc net_source {net} {
  if {$net eq "NULL"} { return open }
  set key [$net getId]
  if {[info exists ::net_source($key)]} { return $::net_source($key) }
  set result open
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set result [list [$bterm getName] 0] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set result [net_source [[$inst findITerm A] getNet]]
      if {[string match sg13g2_inv_* $master] && [llength $result] == 2} {
        set result [list [lindex $result 0] [expr {[lindex $result 1] + 1}]]
      }
    } else {
      set result [$inst getName]
    }
  }
  set ::net_source($key) $result
  return $result
}

# Check that every scan flop has a driven scan input and its enable on scan_en
set flops 0
set bad 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  incr flops
  set data [net_source [[$inst findITerm SCD] getNet]]
  set enable [net_source [[$inst findITerm SCE] getNet]]
  set problems {}
  if {$data eq "open"} { lappend problems "SCD is open or undriven" }
  if {[llength $enable] != 2 || [lindex $enable 0] ne "scan_en" || [lindex $enable 1] % 2} {
    lappend problems "SCE comes from $enable, not scan_en"
  }
  foreach problem $problems {
    if {$bad < 10} { fail "$mode: scan flop [$inst getName]: $problem" }
    incr bad
  }
}
if {$bad > 10} { fail "$mode: [expr {$bad - 10}] more scan pin faults" }
puts "check_placed: $mode scan pins of $flops flops checked ($bad faults)"

# Check the layout once, with the func run
if {$mode ne "func"} {
  if {[llength $::failures]} {
    utl::error FLW 930 "check_placed: [llength $::failures] failures in mode $mode"
  }
  puts "check_placed: PASS mode $mode (layout checked with func)"
  exit 0
}

# Check macros: fixed, inside the core, on the grid, apart from each other
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid at ($x, $y)"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}
puts "check_placed: [llength $macros] macros and the cell placement checked"

# Check that every supply pin is on a supply net, and that each net reaches its grid
set unconnected 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$unconnected < 10} { fail "supply pin [$inst getName]/[[$pin getMTerm] getName] is not on a $type net" }
      incr unconnected
    }
  }
}
foreach net {VDD VSS} {
  utl::teeStringBegin
  set failed [catch {check_power_grid -net $net} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    fail "check_power_grid $net: $message"
  }
  foreach line [split $log "\n"] {
    if {[regexp {(WARNING|ERROR) PSM-} $line]} { fail "$net: $line" }
  }
}
puts "check_placed: supplies checked ($unconnected unconnected pins)"

# Report and stop
if {[llength $::failures]} {
  utl::error FLW 930 "check_placed: [llength $::failures] failures in mode $mode"
}
puts "check_placed: PASS mode $mode"
