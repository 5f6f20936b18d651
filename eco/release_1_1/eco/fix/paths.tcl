# Worst paths through the reset-count change

set cbn_eco_db $::env(CBN_ECO_DB)
source [file join [file dirname [info script]] .. load.tcl]
cbn_eco_read_spef $::env(CBN_ECO_SPEF)
set block [ord::get_db_block]

# Report the worst paths through each new gate in full
set gates 0
foreach inst [$block getInsts] {
  if {![string match cbn_fix_* [$inst getName]]} continue
  incr gates
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [get_nets [[$iterm getNet] getName]]
    foreach {check delay} {setup max hold min} {
      foreach corner {slow fast} {
        puts "paths: worst $check path at $corner through [$inst getName]"
        report_checks -through $net -path_delay $delay -scenes $corner -fields {slew cap fanout} -digits 3
      }
    }
  }
}
if {$gates == 0} { puts "paths: no gate of the change in this database" }

# Report the worst endpoint through each count register's D net, which the reads now share
for {set host 0} {$host < 4} {incr host} {
  for {set bit 0} {$bit < 4} {incr bit} {
    set register [$block findInst [format {g_comm_if\[%d\].u_comm_if/u_ahb/noc_resets\[%d\]$_DFFE_PN0P_} $host $bit]]
    if {$register eq "NULL"} { error "paths: count register $host/$bit not found" }
    set net [get_nets [[[$register findITerm D] getNet] getName]]
    foreach {check delay} {setup max hold min} {
      puts "paths: host $host count bit $bit, worst $check endpoints through the next-state net"
      report_checks -through $net -path_delay $delay -group_path_count 3 -format end -digits 3
    }
  }
}
# Report the slack from each interface's NOC_UP register, which resolves a metastable sample within it
for {set host 0} {$host < 4} {incr host} {
  set up [$block findInst [format {g_comm_if\[%d\].u_comm_if/noc_up$_DFF_PN0_} $host]]
  if {$up eq "NULL"} { error "paths: noc_up register of host $host not found" }
  set pin [get_pins [$up getName]/CLK]
  puts "paths: host $host, worst setup endpoints from noc_up"
  report_checks -from $pin -path_delay max -group_path_count 3 -format end -digits 3
}
puts "paths: done"
