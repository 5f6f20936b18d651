# Workload power estimate

proc fail {message} {
  puts "power estimate: FAIL $message"
  exit 1
}

foreach name {CBN_ODB CBN_SAIF CBN_OUT FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set root [file normalize [file join [file dirname [info script]] ..]]
set sdc $root/constraints/cloudbank_noc.sdc
if {[info exists ::env(CBN_SDC)]} { set sdc $::env(CBN_SDC) }
set scope cbn_power_top/tb/dut
if {[info exists ::env(CBN_SAIF_SCOPE)]} { set scope $::env(CBN_SAIF_SCOPE) }
set spef ""
if {[info exists ::env(CBN_SPEF)]} { set spef $::env(CBN_SPEF) }
set libs [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib]
set rc_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
foreach file [concat $libs [list $::env(CBN_ODB) $::env(CBN_SAIF) $sdc $rc_file] \
                [expr {$spef eq "" ? {} : [list $spef]}]] {
  if {![file readable $file]} { fail "$file is not readable" }
}
file mkdir $::env(CBN_OUT)
set started [clock seconds]

# Read the typical views and the database
foreach lib $libs {
  puts "power estimate: reading [file tail $lib]"
  read_liberty $lib
}
puts "power estimate: reading $::env(CBN_ODB)"
read_db $::env(CBN_ODB)

# Read extracted parasitics as the database names nets
source [file join [file dirname [info script]] extracted_spef.tcl]

# Load the extracted parasitics, or estimate them from placement with the platform's wire RC
if {$spef ne ""} {
  read_extracted_spef $spef $::env(CBN_OUT) "power estimate"
  set parasitics spef
} else {
  puts "power estimate: estimating placement parasitics with [file tail $rc_file]"
  source $rc_file
  estimate_parasitics -placement
  set parasitics placement
}

# Count the nets that got parasitics
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_drivers]} {
  fail "cannot read report_parasitic_annotation: $annotation"
}
set nets [llength [[ord::get_db_block] getNets]]
puts "power estimate: $unannotated_drivers drivers of $nets nets without parasitics"
if {$unannotated_drivers > 0.02 * $nets} {
  fail "more than 2% of the drivers have no parasitics: is the SPEF of this database?"
}

# Read the func constraints with propagated clocks and scan held
set ::env(CBN_MODE) func
set ::env(CBN_SCAN_FREE) 0
set ::clock_tree_built 1
puts "power estimate: reading [file tail $sdc] in func"
read_sdc $sdc

# Rewrite the SAIF for the reader
#
# Verilator writes the bench's packages as further top scopes ("cbn_model_pkg::..."), which the reader
# cannot parse, and names the flat netlist's cells without the database's escapes ("\[", "\/"). Keep the
# path to the DUT, its ports and its cells' pins, and give each cell its database name in a quoted string.
puts "power estimate: rewriting $::env(CBN_SAIF) for the reader"
array set db_names {}
foreach inst [[ord::get_db_block] getInsts] {
  set db_names([string map {\\ {}} [$inst getName]]) [$inst getName]
}
array set port_names {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set port_names([string map {\\ {}} [$bterm getName]]) 1
}
set scope_parts [split $scope /]
set depth [llength $scope_parts]
set saif [file join $::env(CBN_OUT) activity_reader.saif]
set source [open $::env(CBN_SAIF)]
set target [open $saif w]
set stack {}
set path {}
set cells 0
set unknown {}
set unreadable {}
while {[gets $source line] >= 0} {
  set text [string trim $line]
  if {[string match "(INSTANCE *" $text]} {
    set name [string range $text 10 end]
    lappend path $name
    set level [llength $path]
    set keep 0
    if {$level <= $depth && $path eq [lrange $scope_parts 0 [expr {$level - 1}]]} {
      set keep 1
      puts $target $line
    } elseif {$level == $depth + 1 && [lrange $path 0 end-1] eq $scope_parts && [lindex $stack end 1]} {
      if {[info exists db_names($name)]} {
        set keep 1
        incr cells
        set indent [string range $line 0 [expr {[string first ( $line] - 1}]]
        puts $target "${indent}(INSTANCE \"[string map {\\ \\\\ \" \\\"} $db_names($name)]\" cell"
      } else {
        lappend unknown $name
      }
    }
    lappend stack [list instance $keep]
  } elseif {$text eq "(NET"} {
    set keep [expr {[lindex $stack end 1] && [llength $path] >= $depth}]
    if {$keep} { puts $target $line }
    lappend stack [list net $keep]
  } elseif {$text eq ")"} {
    if {[llength $stack] == 0} {
      puts $target $line
      continue
    }
    lassign [lindex $stack end] kind keep
    set stack [lrange $stack 0 end-1]
    if {$kind eq "instance"} { set path [lrange $path 0 end-1] }
    if {$keep} { puts $target $line }
  } elseif {[llength $stack] == 0} {
    puts $target $line
  } elseif {[lindex $stack end 1]} {
    # Keep the DUT's ports and the cells' pins; its other nets name no pin and may hold a "/" the reader rejects
    set name [lindex [split $text " "] 0]
    set name [string range $name 1 end]
    if {[llength $path] == $depth && ![info exists port_names([string map {\\ {}} $name])]} continue
    if {![regexp {^[A-Za-z_][A-Za-z0-9_$\[\]\\.]*$} $name]} {
      lappend unreadable $name
      continue
    }
    puts $target $line
  }
}
close $source
close $target
array unset db_names
array unset port_names
if {[llength $unknown]} {
  fail "[llength $unknown] cells of the SAIF are not in the database, such as [join [lrange $unknown 0 2] {, }]"
}
if {[llength $unreadable]} {
  fail "[llength $unreadable] pin names of the SAIF cannot be read, such as [join [lrange $unreadable 0 2] {, }]"
}
if {$cells == 0} { fail "no cell found under $scope in $::env(CBN_SAIF)" }
puts "power estimate: $cells cells under $scope"

# Read the workload activity
puts "power estimate: reading the activity at scope $scope"
sta::redirect_string_begin
read_saif -scope $scope $saif
set saif_report [sta::redirect_string_end]
if {![regexp {Annotated (\d+) pin activities} $saif_report -> saif_pins]} {
  fail "read_saif did not say how many pins it annotated: $saif_report"
}
file delete $saif

# Count the annotated signal pins and write each instance's power
set scene [sta::cmd_scene]
set pins 0
set annotated 0
set origins [dict create]
set table_file [file join $::env(CBN_OUT) instances.tsv]
file delete $table_file
set table [open $table_file.part w]
set missing [open [file join $::env(CBN_OUT) unannotated_pins.txt] w]
puts $table [join {instance cell internal_w switching_w leakage_w total_w} \t]
set instances 0
foreach inst [sta::network_leaf_instances] {
  set cell [$inst liberty_cell]
  if {$cell eq "NULL" || $cell eq ""} { fail "[get_full_name $inst] has no Liberty cell" }
  puts $table [join [list [get_full_name $inst] [get_name $cell] {*}[sta::instance_power $inst $scene]] \t]
  incr instances
  set iterator [$inst pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    set origin [lindex [get_property $pin activity] 2]
    dict incr origins $origin
    if {$origin eq "saif"} {
      incr annotated
    } else {
      puts $missing "[get_full_name $pin] $origin"
    }
  }
  $iterator finish
}
close $table
close $missing
set origin_text [join [lmap {origin count} $origins { string cat "$origin $count" }] ", "]
if {$pins == 0} { fail "no signal pin found" }
puts "power estimate: $instances instances, $pins signal pins, $saif_pins annotated by the reader"
puts "power estimate: activity used by origin: $origin_text"

# Judge the activity that the power is computed with: a clock pin that takes its clock's rate counts
# as annotated only where the SAIF gave it one
set share [expr {100.0 * $annotated / $pins}]
puts [format "power estimate: %d signal pins (%.1f%%) take their activity from the SAIF" $annotated $share]
if {$share < 90.0} {
  fail [format "only %.1f%% of the signal pins take their activity from the SAIF, 90%% needed" $share]
}

# Report the design's power by group
set report_file [file join $::env(CBN_OUT) power_report.txt]
report_power -digits 4 > $report_file
set values [sta::design_power $scene]
if {[llength $values] != 24} { fail "design_power gave [llength $values] values, 24 expected" }
set groups {total sequential combinational clock macro pad}
set figures [dict create]
foreach group $groups index {0 4 8 12 16 20} {
  dict set figures $group [lrange $values $index [expr {$index + 3}]]
}
lassign [dict get $figures total] internal switching leakage total
set json [file join $::env(CBN_OUT) power.json]
set handle [open $json w]
puts $handle "{"
puts $handle "  \"database\": \"$::env(CBN_ODB)\","
puts $handle "  \"saif\": \"$::env(CBN_SAIF)\","
puts $handle "  \"parasitics\": \"$parasitics\","
puts $handle "  \"spef\": \"$spef\","
puts $handle "  \"drivers_without_parasitics\": $unannotated_drivers,"
puts $handle "  \"signal_pins\": $pins,"
puts $handle "  \"annotated_pins\": $annotated,"
puts $handle [format "  \"internal_power_mw\": %.6f," [expr {$internal * 1e3}]]
puts $handle [format "  \"switching_power_mw\": %.6f," [expr {$switching * 1e3}]]
puts $handle [format "  \"leakage_power_mw\": %.6f," [expr {$leakage * 1e3}]]
foreach group [lrange $groups 1 end] {
  puts $handle [format "  \"%s_power_mw\": %.6f," $group [expr {[lindex [dict get $figures $group] 3] * 1e3}]]
}
puts $handle [format "  \"power_mw\": %.6f" [expr {$total * 1e3}]]
puts $handle "}"
close $handle
foreach group $groups {
  puts [format "power estimate: %-13s %9.3f mW" $group [expr {[lindex [dict get $figures $group] 3] * 1e3}]]
}

# Publish the instance table last, so that a failed run leaves none for make to take as done
file rename -force $table_file.part $table_file
puts "power estimate: wrote $json, $report_file and instances.tsv in [expr {[clock seconds] - $started}] s"
