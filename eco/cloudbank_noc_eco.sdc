# Cloudbank-NOC constraints, ECO revision

source [file join [file dirname [file normalize [info script]]] .. constraints cloudbank_noc.sdc]

# Hold uncertainty of every clock, raised from 40 ps by the mission-profile tightening
foreach clock {clk_noc clk_host pclk} {
  set_clock_uncertainty -hold 0.060 [get_clocks $clock]
}

# Transition on core nets, lowered from 1.2 ns by the same tightening
set core_max_transition 0.8
set_max_transition $core_max_transition [current_design]
