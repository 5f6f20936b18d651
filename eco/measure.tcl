# ECO measurement of one mode

set tag $::env(CBN_ECO_TAG)
set mode $::env(CBN_MODE)
set cbn_eco_db $::env(CBN_ECO_DB)
source [file join [file dirname [info script]] load.tcl]
cbn_eco_read_spef $::env(CBN_ECO_SPEF)

# Report the worst endpoints of each corner
source $::env(FLOW_INPUTS)/flow/extract.tcl
cbn_report_worst "measure: $tag $mode" 5

# Count hold endpoints by slack band at each corner
#
# Endpoints that meet the raised uncertainty by less than the hold margin count as misses of the round,
# as the ones that a small change in the layout or the extraction can make fail.
set hold_margin $::env(CBN_ECO_HOLD_MARGIN)
set hold_close 0
foreach corner {slow fast} {
  set fail 0
  set close 0
  set ends [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $hold_margin]
  foreach path $ends {
    set slack [get_property $path slack]
    if {$slack < 0} { incr fail } else { incr close }
  }
  incr hold_close $close
  puts [format "measure: %s %s %s: %d hold endpoints below 0, %d from 0 to %.3f ns" $tag $mode $corner $fail $close \
    $hold_margin]
}

# Count the pins and nets that miss a transition or capacitance limit, at the limit and at the margin
proc cbn_electrical_nets {report} {
  report_check_types -max_slew -max_capacitance -violators > $report
  set handle [open $report]
  set section ""
  set nets [dict create slew {} capacitance {}]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^max slew} $line]} { set section slew }
    if {[regexp {^max capacitance} $line]} { set section capacitance }
    if {$section ne "" && [regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
      } else {
        set net [get_nets -quiet $name]
      }
      if {[llength $net]} { dict lappend nets $section [get_full_name $net] }
    }
  }
  close $handle
  return $nets
}
set limit_nets [cbn_electrical_nets $::env(REPORTS_DIR)/measure_${tag}_${mode}_electrical.rpt]
set counts [list [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
puts [format "measure: %s %s: %d setup and %d hold endpoints fail, %d slew and %d capacitance misses" $tag $mode {*}$counts]

set margin_transition [cbn_eco_margin_transition]
set_max_transition $margin_transition [current_design]
set margin_nets [cbn_electrical_nets $::env(REPORTS_DIR)/measure_${tag}_${mode}_margin.rpt]
foreach section {slew capacitance} {
  puts [format "measure: %s %s: %d nets miss a %s limit, %d with the margin" $tag $mode \
    [llength [lsort -unique [dict get $limit_nets $section]]] $section [llength [lsort -unique [dict get $margin_nets $section]]]]
}
set margin_slew [sta::max_slew_violation_count]
puts [format "measure: %s %s: %d slew misses at %.3f ns, %d hold endpoints under %.3f ns" $tag $mode $margin_slew \
  $margin_transition $hold_close $hold_margin]
set_max_transition $core_max_transition [current_design]

# Verdict of the round: clean only with every margin kept
puts "measure: $tag $mode: limits [expr {[tcl::mathop::+ {*}$counts] > 0 ? "missed" : "met"}]"
puts "measure: $tag $mode: [expr {[tcl::mathop::+ {*}$counts] + $margin_slew + $hold_close > 0 ? "misses" : "clean"}]"
puts "measure: done $tag $mode"
