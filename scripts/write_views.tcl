# Hand-off views of the finished block

proc fail {message} {
  puts "write_views: FAIL $message"
  exit 1
}

foreach name {CBN_ODB CBN_SDC CBN_CORNER CBN_VIEWS CBN_RULES CBN_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set corner $::env(CBN_CORNER)
set views $::env(CBN_VIEWS)
array set spread {slow 1.12 typ 1.0 fast 0.88}
if {![info exists spread($corner)]} { fail "unknown corner $corner" }
file mkdir $views

foreach lib $::env(CBN_LIBS) {
  if {![file readable $lib]} { fail "Liberty file $lib not found" }
  read_liberty $lib
}
read_db $::env(CBN_ODB)
set block [ord::get_db_block]

# Constraints after the tree; a session with CBN_VIEW_MODE = shift writes only the shift constraints
set mode func
if {[info exists ::env(CBN_VIEW_MODE)] && $::env(CBN_VIEW_MODE) ne ""} { set mode $::env(CBN_VIEW_MODE) }
set ::clock_tree_built 1
set ::CBN_MODE $mode
read_sdc $::env(CBN_SDC)
set_propagated_clock [all_clocks]
if {$mode eq "shift"} {
  write_sdc -no_timestamp $views/cloudbank_noc_shift.sdc
  puts "write_views: wrote $views/cloudbank_noc_shift.sdc"
  puts "write_views: done shift constraints"
  exit 0
} elseif {$mode ne "func"} {
  fail "unknown mode $mode"
}

# Parasitics: the kit's pattern rules at this corner's capacitance spread, as sign-off extracts them
source [file join [file dirname [info script]] .. flow extract.tcl]
if {[catch {cbn_extract_corners $::env(CBN_RULES) $views cloudbank_noc [list $corner $spread($corner)]} files]} {
  fail $files
}
set spef [dict get $files $corner]
read_spef $spef

# Write the func constraints once, before the model's own settings below
if {$corner eq "typ"} {
  write_sdc -no_timestamp $views/cloudbank_noc_func.sdc
}

# Write the model with this corner alone loaded: with several, the fast model took the slow
# clock-to-output. The integrator's constraints give the drivers and the source latency, so the model leaves both out
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name cloudbank_noc_$corner $views/cloudbank_noc_$corner.lib
puts "write_views: wrote $views/cloudbank_noc_$corner.lib and $spef"

if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $views/cloudbank_noc.lef

  # Pin order: every port with its side, layer and centre, in um, ordered along each side
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} continue
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list \
      north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}] \
      east [expr {[$die xMax] - $x}] west [expr {$x - [$die xMin]}]]
    set side north
    set nearest ""
    foreach {name distance} $distances {
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set side $name
      }
    }
    set along [expr {$side in {north south} ? $x : $y}]
    lappend rows [list $side $along [$bterm getName] [string tolower [$bterm getIoType]] \
      [[$box getTechLayer] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  set handle [open $views/cloudbank_noc_pins.csv w]
  puts $handle "# pin order of cloudbank_noc, written by scripts/write_views.tcl from the final database"
  puts $handle "side,port,direction,layer,x_um,y_um"
  foreach side {north east south west} {
    foreach row [lsort -index 1 -integer [lsearch -all -inline -index 0 $rows $side]] {
      lassign $row side along name direction layer x y
      puts $handle [format "%s,%s,%s,%s,%.3f,%.3f" $side $name $direction $layer $x $y]
    }
  }
  close $handle
  puts "write_views: wrote the LEF abstract, the func constraints and the pin order of [llength $rows] ports"
}
puts "write_views: done $corner"
