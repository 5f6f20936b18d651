# Cloudbank-NOC constraints, base revision for the change's sessions

source [file join [file dirname [file normalize [info script]]] .. .. constraints cloudbank_noc.sdc]

# Transition on core nets, named for the measurement as the ECO revision's constraints name it
set core_max_transition 1.2
set_max_transition $core_max_transition [current_design]
