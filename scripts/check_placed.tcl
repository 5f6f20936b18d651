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
set sdc $::env(CBN_ROOT)/constraints/cloudbank_noc.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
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

# Scan pins of unstitched chains float until stitching: count them apart, fail on anything else
set unstitched 0
set reported 0
foreach line [split $log "\n"] {
  set line [string trim $line]
  if {$line eq "" || [regexp {^Warning: There (is|are) [0-9]+ unconstrained endpoints?\.$} $line]} continue
  if {[regexp {^(.+)/(SCD|SCE)$} $line -> name pin]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst ne "NULL" && [[$inst findITerm $pin] getNet] eq "NULL"} {
      incr unstitched
      continue
    }
  }
  incr reported
  if {$reported <= 20} { fail "$mode: check_setup: $line" }
}
if {$reported > 20} { fail "$mode: check_setup: [expr {$reported - 20}] more lines" }
puts "check_placed: $mode endpoints checked ($unstitched open scan pins left out)"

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
