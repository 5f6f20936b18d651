# Scan chain stitching

set start [clock milliseconds]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set lockup_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set scan_enable [[$block findBTerm scan_en] getNet]
array unset ::scan_clock_root

# Trace a clock net back to its port through clock gates, buffers and inverters
proc scan_clock_root {net} {
  set first $net
  if {[info exists ::scan_clock_root([$first getId])]} { return $::scan_clock_root([$first getId]) }
  set inversions 0
  for {set step 0} {$step < 32} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set ::scan_clock_root([$first getId]) [list [$bterm getName] [expr {$inversions % 2 ? "fall" : "rise"}]]
        return $::scan_clock_root([$first getId])
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} {
      utl::error FLW 950 "scan: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -regexp -- $master {
      {^sg13g2_s?lgcp_} { set input CLK }
      {^sg13g2_(buf|dlygate)} { set input A }
      {^sg13g2_inv_} { set input A; incr inversions }
      default { utl::error FLW 951 "scan: clock net [$first getName] passes through [$inst getName] ($master)" }
    }
    set net [[$inst findITerm $input] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 952 "scan: clock input $input of [$inst getName] is open"
    }
  }
  utl::error FLW 953 "scan: clock net [$first getName] reaches no port within 32 cells"
}

# Order a pass of flop records along x, in narrow columns that alternate in y
proc scan_pass {records direction} {
  if {[llength $records] < 2} { return $records }
  set xs [lsort -real [lmap record $records { lindex $record 3 }]]
  set ys [lsort -real [lmap record $records { lindex $record 4 }]]
  set west [lindex $xs 0]
  set east [lindex $xs end]
  set width [expr {max($east - $west, 1.0)}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]

  # Size the columns to hold about as many flops as fit in a square pitch across the height
  set per_column [expr {max(1.0, sqrt([llength $records] * $height / $width))}]
  set column_width [expr {$width * $per_column / [llength $records]}]
  foreach record $records {
    set distance [expr {$direction eq "west" ? $east - [lindex $record 3] : [lindex $record 3] - $west}]
    lappend column([expr {int($distance / $column_width)}]) $record
  }
  set result {}
  set up 1
  foreach index [lsort -integer [array names column]] {
    lappend result {*}[lsort -real [expr {$up ? "-increasing" : "-decreasing"}] -index 4 $column($index)]
    set up [expr {!$up}]
  }
  return $result
}

# Collect the scan flops with their clock domain and place
set records {}
set falling 0
set first_stages 0
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data eq "NULL"} continue
  set name [$inst getName]
  if {[$scan_data getNet] ne "NULL" || [[$inst findITerm SCE] getNet] ne "NULL"} {
    utl::error FLW 954 "scan: $name already has its scan pins connected"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    utl::error FLW 955 "scan: $name has no clock"
  }
  lassign [scan_clock_root $clock_net] clock edge
  if {$edge eq "fall"} { incr falling }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set first_stage [regexp {(^|/)meta(\\?\[[0-9]+\\?\])?(\$|$)} $name]
  incr first_stages $first_stage
  lappend records [list $inst $clock $edge $x $y $first_stage]
  lappend domain_flops([list $clock $edge]) [lindex $records end]
}
set flop_count [llength $records]
if {$flop_count < $chain_count} {
  utl::error FLW 956 "scan: found $flop_count scan flops, fewer than $chain_count chains"
}
puts "scan: $flop_count scan flops, $falling on a falling clock edge, $first_stages synchronizer first stages"

# Split the flops into equal chains, domain after domain, falling edge before rising within a clock
set domains [lsort [array names domain_flops]]
set base [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set chain 0
set room [expr {$base + ($extra > 0)}]
foreach domain $domains {
  set left [llength $domain_flops($domain)]
  puts [format "scan: domain %-8s %-4s %6d flops" {*}$domain $left]
  while {$left > 0} {
    set take [expr {min($left, $room)}]
    lappend pieces($chain) [list $domain $take]
    lappend domain_chains($domain) [list $chain $take]
    incr left -$take
    incr room -$take
    if {$room == 0 && $chain < $chain_count - 1} {
      incr chain
      set room [expr {$base + ($chain < $extra)}]
    }
  }
}

# Give each chain a band of its domain's flops, south to north
foreach domain $domains {
  set sorted [lsort -real -index 4 $domain_flops($domain)]
  set next 0
  foreach share $domain_chains($domain) {
    lassign $share chain take
    set band([list $chain $domain]) [lrange $sorted $next [expr {$next + $take - 1}]]
    incr next $take
  }
}

# Order each chain from the east edge and back: the first piece runs west, middle pieces loop in the
# west, the last returns east, so that the domain changes lie in the west and both ends near the pins.
# The last flop of a piece is never a synchronizer's first stage, which would otherwise drive scan_out
# or a lockup latch into another domain.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order {}
  set count [llength $pieces($chain)]
  set side east
  for {set index 0} {$index < $count} {incr index} {
    set domain [lindex $pieces($chain) $index 0]
    set flops $band([list $chain $domain])
    set exit [expr {$index == $count - 1 ? "east" : "west"}]
    if {$side ne $exit} {
      set flops [scan_pass $flops $exit]
    } else {
      set flops [lsort -real -index 4 $flops]
      set half [expr {([llength $flops] + 1) / 2}]
      set away [expr {$side eq "east" ? "west" : "east"}]
      set flops [concat [scan_pass [lrange $flops 0 [expr {$half - 1}]] $away] \
        [scan_pass [lrange $flops $half end] $side]]
    }
    set last [llength $flops]
    while {$last > 0 && [lindex $flops [expr {$last - 1}] 5]} { incr last -1 }
    if {$last == 0} {
      utl::error FLW 957 "scan: chain $chain holds only synchronizer first stages in domain $domain"
    }
    if {$last < [llength $flops]} {
      set moved [lindex $flops [expr {$last - 1}]]
      set flops [lreplace $flops [expr {$last - 1}] [expr {$last - 1}]]
      lappend flops $moved
    }
    lappend order {*}$flops
    set side $exit
  }
  set chain_order($chain) $order
}

# Return the net on an output pin, creating one when the pin is open
proc scan_output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Stitch the chains and write the chain file
set report $::env(REPORTS_DIR)/scan_chains.txt
set stream [open $report w]
puts $stream "# scan chains of [$block getName], written by flow/scan_stitch.tcl"
puts $stream "# chain position kind clock edge instance (scan_in\[chain\] feeds position 0, the last drives scan_out\[chain\])"
set lockup_total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set previous [$port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $previous
  }
  set position 0
  set lockups 0
  set wire 0.0
  set longest 0.0
  set last_record {}
  foreach record $chain_order($chain) {
    lassign $record inst clock edge x y

    # Insert a lockup latch where the chain changes clock on the same edge. It is clocked by the
    # launching flop's own clock pin and open while that is low, so it holds the launched bit over
    # the capture edge and adds no shift cycle.
    if {$last_record ne ""} {
      lassign $last_record last_inst last_clock last_edge last_x last_y
      if {$last_clock ne $clock && $last_edge eq $edge} {
        set label "scan_lockup_${chain}_$lockups"
        if {[$block findInst $label] ne "NULL"} {
          utl::error FLW 958 "scan: $label exists already"
        }
        set latch [odb::dbInst_create $block $lockup_master $label]
        set tie [odb::dbInst_create $block $tie_master "${label}_tie"]
        foreach cell [list $latch $tie] {
          $cell setOrient [$last_inst getOrient]
          $cell setLocation {*}[$last_inst getLocation]
          $cell setPlacementStatus PLACED
        }
        set tie_net [odb::dbNet_create $block "${label}_reset_b"]
        [$tie findITerm L_HI] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm GATE_N] connect [[$last_inst findITerm CLK] getNet]
        [$latch findITerm D] connect $previous
        set previous [odb::dbNet_create $block "${label}_q"]
        [$latch findITerm Q] connect $previous
        puts $stream "$chain $position lockup $last_clock $last_edge $label"
        incr position
        incr lockups
      }
      set hop [expr {abs($x - $last_x) + abs($y - $last_y)}]
      set wire [expr {$wire + $hop}]
      set longest [expr {max($longest, $hop)}]
    }

    # Connect the flop and move on to its output
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set previous [scan_output_net [$inst findITerm Q] "scan_q_[$inst getId]"]
    puts $stream "$chain $position flop $clock $edge [$inst getName]"
    incr position
    set last_record $record
  }

  # Replace the tie on scan_out by the chain's last flop
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  if {$old ne "NULL"} {
    set ties [$old getITerms]
    foreach iterm $ties {
      set master [[[$iterm getInst] getMaster] getName]
      if {$master ni {sg13g2_tielo sg13g2_tiehi}} {
        utl::error FLW 959 "scan: scan_out\[$chain\] reaches [[$iterm getInst] getName] ($master), expected only a tie cell"
      }
    }
    $port disconnect
    if {[llength [$old getBTerms]] == 0} {
      foreach iterm $ties { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $old
    }
  }
  $port connect $previous
  incr lockup_total $lockups
  puts [format "scan: chain %d  %5d flops  %d lockup latches  %s  wire %.0f um, longest hop %.0f um" \
    $chain [llength $chain_order($chain)] $lockups \
    [join [lmap piece $pieces($chain) { format "%s/%s %d" {*}[lindex $piece 0] [lindex $piece 1] }] ", "] \
    $wire $longest]
}
close $stream
puts [format "scan: %d flops in %d chains, %d lockup latches, chain file %s, %.1f s" \
  $flop_count $chain_count $lockup_total $report [expr {([clock milliseconds] - $start) / 1000.0}]]
