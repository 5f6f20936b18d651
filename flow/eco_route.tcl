# ECO legalization and rerouting

# Record every cell's master and place and every net's pins before the edits
proc cbn_eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

proc cbn_eco_snapshot {} {
  set block [ord::get_db_block]
  set ::cbn_before_insts [dict create]
  foreach inst [$block getInsts] {
    dict set ::cbn_before_insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set ::cbn_before_pins [dict create]
  foreach net [$block getNets] {
    dict set ::cbn_before_pins [$net getName] [cbn_eco_net_pins $net]
  }
}

# Legalize only what changed: cells that kept their master stay where they are
proc cbn_eco_legalize {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::cbn_before_insts $name]
        && [lindex [dict get $::cbn_before_insts $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  return [llength $locked]
}

# Nets whose pins changed, or whose cells are new, resized or moved
#
# The pins are compared by cell and pin name, not by count, because a pin swap changes no master, place or
# pin count (runs/f05_eco_wires.rst).
proc cbn_eco_touched_nets {} {
  set block [ord::get_db_block]
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::cbn_before_insts $name]
        && [dict get $::cbn_before_insts $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $::cbn_before_pins $name] || [dict get $::cbn_before_pins $name] ne [cbn_eco_net_pins $net]} {
      dict set touched $name $net
    }
  }
  return $touched
}

# Route in detail, destroying the wires of nets that stop the router and routing again
#
# DRT-1010 (a wire read back as non-orthogonal) stopped the base ECO stage; DRT-1231 (a pin without
# an access point) can stop an ECO on nets that it did not touch. Either way the named nets lose
# their wires and are routed again from their guides.
proc cbn_detailed_route {prefix args} {
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$args} message]
    set log [utl::teeStringEnd]
    if {!$failed} return
    set names {}
    foreach line [split $log "\n"] {
      if {[regexp {DRT-(1010|1231)\].* net (\S+)} $line -> code name]} { lappend names [string trim $name "."] }
    }
    set names [lsort -unique $names]
    if {[llength $names] == 0} { error $message }
    set destroyed 0
    foreach name $names {
      set net [[ord::get_db_block] findNet $name]
      if {$net eq "NULL"} { error "$prefix: the router names net $name, which the database lacks" }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
      }
    }
    if {$destroyed == 0} { error $message }
    puts "$prefix: detailed routing attempt $attempt stopped on [llength $names] nets, $destroyed wires destroyed"
  }
  error "$prefix: detailed routing still stops after 5 attempts"
}

# Destroy the touched nets' wires, then route, repair antennas as the routing stage does, fill and connect
#
# The files are given as full paths: the congestion report, the router's violation report and maze log, and the
# antenna report.
proc cbn_eco_reroute {prefix touched locked congestion drc maze antennas} {
  set destroyed 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "$prefix: $locked cells locked during legalization, [dict size $touched] nets to route again, $destroyed wires destroyed"
  global_route -end_incremental -congestion_report_file $congestion

  set route_args [list -output_drc $drc -output_maze $maze -drc_report_iter_step 5 -verbose 1]
  cbn_detailed_route $prefix {*}$route_args
  set rounds 0
  while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    cbn_detailed_route $prefix {*}$route_args
    incr rounds
  }
  check_antennas -report_file $antennas
  if {![design_is_routed]} {
    error "$prefix: design has unrouted nets"
  }

  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
}
