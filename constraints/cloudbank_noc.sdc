# Cloudbank-NOC constraints

source /opt/signoff/sdc.tcl

# Mode: func (the default, and the flow's) or shift, from CBN_MODE
set mode func
if {[info exists ::env(CBN_MODE)]} { set mode $::env(CBN_MODE) }
if {[info exists ::CBN_MODE]} { set mode $::CBN_MODE }
if {$mode ni {func shift}} { error "cloudbank_noc.sdc: unknown mode $mode" }

# Periods and port budgets by mode (ns)
if {$mode eq "func"} {
  array set period {clk_noc 8.0 clk_host 10.0 pclk 20.0}
  array set budget {host 3.5 gateway 3.6 bridge 4.4 tref 3.2 apb 8.0 scan 2.0}
} else {
  array set period {clk_noc 40.0 clk_host 40.0 pclk 40.0}
  array set budget {host 10.0 gateway 10.0 bridge 10.0 tref 10.0 apb 10.0 scan 10.0}
}

# Clocks, with setup uncertainty at 3% of the period
foreach clock {clk_noc clk_host pclk} {
  create_clock -name $clock -period $period($clock) [get_ports $clock]
  set_clock_uncertainty -setup [expr {0.03 * $period($clock)}] [get_clocks $clock]
  set_clock_uncertainty -hold 0.04 [get_clocks $clock]
}

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan control
#
# The flow sets CBN_SCAN_FREE to leave scan_en unset, so that the functional and the shift paths are
# both timed at the functional clocks and the shift paths get their hold repair. scan_mode stays at 0,
# because with it free the raw reset pins would reach every reset pin through the synchronizer bypass.
# Sign-off holds both by mode.
if {[info exists ::env(CBN_SCAN_FREE)] && $::env(CBN_SCAN_FREE)} {
  puts "cloudbank_noc.sdc: scan_en left free for the flow"
  set_case_analysis 0 [get_ports scan_mode]
} elseif {$mode eq "func"} {
  # Hold scan_mode at 0: the reset synchronizers and clock gates take their functional inputs.
  set_case_analysis 0 [get_ports scan_mode]
  # Hold scan_en at 0: every scan flop captures its functional input.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Hold scan_mode at 1: the tester drives the resets directly and the clock gates pass the clock.
  set_case_analysis 1 [get_ports scan_mode]
  # Hold scan_en at 1: every scan flop takes its scan input, so the chains are the timed paths.
  set_case_analysis 1 [get_ports scan_en]
}

# Drivers, loads and transition
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_transition 1.2 [current_design]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets count from the mean clock arrival at the registers
set noc_arrival [at_mean_arrival clk_noc]
set host_arrival [at_mean_arrival clk_host]
set apb_arrival [at_mean_arrival pclk]

# Host ports (AHB-Lite and irq), clk_host
set host_inputs [get_ports -filter "direction == input" host*]
set host_outputs [get_ports -filter "direction == output" host*]
set_input_delay {*}$host_arrival -max $budget(host) $host_inputs
set_input_delay {*}$host_arrival -min 0.0 $host_inputs
set_output_delay {*}$host_arrival -max $budget(host) $host_outputs
set_output_delay {*}$host_arrival -min 0.0 $host_outputs

# Gateway link, clk_noc
set gateway_inputs [get_ports -filter "direction == input" gw_*]
set gateway_outputs [get_ports -filter "direction == output" gw_*]
set_input_delay {*}$noc_arrival -max $budget(gateway) $gateway_inputs
set_input_delay {*}$noc_arrival -min 0.0 $gateway_inputs
set_output_delay {*}$noc_arrival -max $budget(gateway) $gateway_outputs
set_output_delay {*}$noc_arrival -min 0.0 $gateway_outputs

# Bridge link, clk_noc
set bridge_inputs [get_ports -filter "direction == input" br_*]
set bridge_outputs [get_ports -filter "direction == output" br_*]
set_input_delay {*}$noc_arrival -max $budget(bridge) $bridge_inputs
set_input_delay {*}$noc_arrival -min 0.0 $bridge_inputs
set_output_delay {*}$noc_arrival -max $budget(bridge) $bridge_outputs
set_output_delay {*}$noc_arrival -min 0.0 $bridge_outputs

# Time reference, clk_noc
set tref_inputs [get_ports -filter "direction == input" tref_*]
set tref_outputs [get_ports -filter "direction == output" tref_*]
set_input_delay {*}$noc_arrival -max $budget(tref) $tref_inputs
set_input_delay {*}$noc_arrival -min 0.0 $tref_inputs
set_output_delay {*}$noc_arrival -max $budget(tref) $tref_outputs
set_output_delay {*}$noc_arrival -min 0.0 $tref_outputs

# APB, pclk
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_arrival -max $budget(apb) $apb_inputs
set_input_delay {*}$apb_arrival -min 0.0 $apb_inputs
set_output_delay {*}$apb_arrival -max $budget(apb) $apb_outputs
set_output_delay {*}$apb_arrival -min 0.0 $apb_outputs

# Scan data
#
# Time each scan port against the clock of the chain element that it meets, found by following the
# port's net through buffers. Timing a port against all three clocks made cross-clock relations of a
# few nanoseconds that blocked the hold repair of the chain ends. Before the chains are stitched a port
# meets no register, and it is timed against all three clocks.
proc cbn_scan_clocks {port} {
  # follow loads forward from an input, drivers backward from an output
  if {[get_property $port direction] eq "input"} {
    set toward input
    set onward output
  } else {
    set toward output
    set onward input
  }
  set frontier [list $port]
  for {set depth 0} {$depth < 64 && [llength $frontier]} {incr depth} {
    set next {}
    foreach object $frontier {
      # a top-level port's net carries its name
      if {$depth == 0} {
        set net [get_nets -quiet [get_full_name $object]]
      } else {
        set net [get_nets -quiet -of_objects $object]
      }
      if {[llength $net] == 0} continue
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == $toward"] {
        set cell [get_cells -of_objects $pin]
        set clock_pins [get_pins -quiet -of_objects $cell -filter "is_clock == 1"]
        if {[llength $clock_pins]} {
          set clocks [get_property [lindex $clock_pins 0] clocks]
          if {[llength $clocks]} { return [get_full_name $clocks] }
        } else {
          lappend next {*}[get_pins -quiet -of_objects $cell -filter "direction == $onward"]
        }
      }
    }
    set frontier $next
  }
  return {clk_noc clk_host pclk}
}
array set scan_arrival [list clk_noc $noc_arrival clk_host $host_arrival pclk $apb_arrival]
foreach port [get_ports {scan_in* scan_out*}] {
  foreach clock [cbn_scan_clocks $port] {
    if {[get_property $port direction] eq "input"} {
      set_input_delay {*}$scan_arrival($clock) -max $budget(scan) -add_delay $port
      set_input_delay {*}$scan_arrival($clock) -min 0.0 -add_delay $port
    } else {
      set_output_delay {*}$scan_arrival($clock) -max $budget(scan) -add_delay $port
      set_output_delay {*}$scan_arrival($clock) -min 0.0 -add_delay $port
    }
  }
}

# A scan_in port's only load, through buffers, is the SCD input of the first flop of its chain. In func
# scan_en is held at 0, so that flop loads D and SCD is not sampled; make scan-func runs the final
# netlist in func with random data on scan_in in one copy and 0 in another, then shifts both out and
# finds every flop equal. The sg13g2 scan flop checks SCD whatever its enable is, so func would time the
# chain head at the 8 ns cycle, where the hold delay that the late-clocked first flop needs at the fast
# corner misses setup at the slow one (run f01: -2.27 ns at scan_in[1]). The hold check stays, so the
# flow, which leaves scan_en free, still repairs its hold; shift times the same path at its 40 ns cycle.
if {$mode eq "func"} {
  # func: setup from the scan inputs, whose only loads are unselected SCD inputs (reason above)
  set_false_path -setup -from [get_ports scan_in*]
}

# Asynchronous resets
# Each reset pin feeds the data input of its synchronizer's first stage, so it is given its own clock to
# make that stage a timed endpoint (host_rst_n has the host budget already). The bound below replaces the
# clock's requirement: the pins change at any time, and only their arrival is timed.
# In shift the tester drives them with the other inputs, so they take the shift budget there.
set reset_budget [expr {$mode eq "func" ? 0.0 : $budget(tref)}]
set_input_delay {*}$noc_arrival -max $reset_budget [get_ports noc_rst_n]
set_input_delay {*}$noc_arrival -min 0.0 [get_ports noc_rst_n]
set_input_delay {*}$apb_arrival -max $reset_budget [get_ports presetn]
set_input_delay {*}$apb_arrival -min 0.0 [get_ports presetn]
# In func, bound each reset input by one clk_noc period, since the resets are taken in through
# two-stage synchronizers on both edges. In shift, scan_mode takes the synchronizers out, and the
# reset pins are clocked inputs of the test cycle with its setup, recovery, hold and removal checks.
if {$mode eq "func"} {
  # reset inputs: asynchronous in func, bounded by one clk_noc period
  set_max_delay 8.0 -ignore_clock_latency -from [get_ports {noc_rst_n host_rst_n presetn}]
  # reset inputs: asynchronous in func, no hold relation with any clock
  set_false_path -hold -from [get_ports {noc_rst_n host_rst_n presetn}]
}

# Crossings between the asynchronous clocks
# In func every crossing ends in a two-stage synchronizer, or carries data that a handshake or a Gray
# pointer holds stable until it is sampled, so each path is bounded by one clk_noc period and has no
# hold relation. In shift the tester drives the three clocks in phase, so the chains that change
# domain through a lockup latch are timed as synchronous paths, with no exception.
if {$mode eq "func"} {
  # clk_noc to clk_host: bounded by one clk_noc period
  set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_noc] -to [get_clocks clk_host]
  # clk_noc to clk_host: asynchronous, no hold relation
  set_false_path -hold -from [get_clocks clk_noc] -to [get_clocks clk_host]
  # clk_host to clk_noc: bounded by one clk_noc period
  set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_host] -to [get_clocks clk_noc]
  # clk_host to clk_noc: asynchronous, no hold relation
  set_false_path -hold -from [get_clocks clk_host] -to [get_clocks clk_noc]
  # clk_noc to pclk: bounded by one clk_noc period
  set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_noc] -to [get_clocks pclk]
  # clk_noc to pclk: asynchronous, no hold relation
  set_false_path -hold -from [get_clocks clk_noc] -to [get_clocks pclk]
  # pclk to clk_noc: bounded by one clk_noc period
  set_max_delay 8.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_noc]
  # pclk to clk_noc: asynchronous, no hold relation
  set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_noc]
}

# Functional data inputs of the scan flops in shift
# The sg13g2 scan flops check setup and hold at D whatever their scan enable is, and the kit's Liberty
# gives those checks no condition. In shift scan_en is held at 1, so every scan flop loads SCD and its
# D input is not sampled; make scan-sim shifts a pattern through all eight chains of the final netlist
# with the functional logic running and checks that every chain delivers it unchanged. With the three
# clocks in phase in shift, the functional paths that cross between domains would be timed as
# synchronous paths between trees whose insertion delays differ by up to 3.9 ns. For each ordered
# clock pair, the cross-domain paths that end at a scan flop's D input lose their hold check and keep
# the func bound of one clk_noc period; chain links, lockup latches, SRAM pins and same-clock paths
# keep their checks. The enable input (GATE) of every clock gate is treated the same way, since in shift
# scan_en holds each gate's test enable at 1, which keeps its latch open whatever GATE is.
if {$mode eq "shift"} {
  # Collect the D inputs of each clock's scan flops
  foreach clock {clk_noc clk_host pclk} {
    set data_pins($clock) {}
    foreach cell [all_registers -edge_triggered -clock [get_clocks $clock]] {
      if {[string match sg13g2_sdf* [get_property $cell ref_name]]} {
        set pin [get_pins -of_objects $cell -filter "lib_pin_name == D"]
        lappend data_pins($clock) $pin
        set data_pin_clock($pin) $clock
      }
    }
  }

  # Collect the enable inputs of each clock's gates
  foreach cell [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
    set clock [get_property [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] clocks]
    if {[llength $clock] != 1} continue
    set clock [get_full_name $clock]
    if {$clock ni {clk_noc clk_host pclk}} continue
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == GATE"]
    lappend data_pins($clock) $pin
    set data_pin_clock($pin) $clock
  }

  # Find the D inputs that a path from another clock reaches
  # The exceptions name only these pins, as found by the timer before any exception is set. The other D
  # inputs give them nothing to act on, and the timer sorts every pin of an exception that starts at a
  # clock whenever it names a path on that clock's tree, which made a shift session of sign-off take
  # about 20 minutes with all 15,000 D inputs listed (run f03).
  foreach from_clock {clk_noc clk_host pclk} {
    set other_pins {}
    foreach to_clock {clk_noc clk_host pclk} {
      set crossing($from_clock,$to_clock) {}
      if {$to_clock ne $from_clock} { lappend other_pins {*}$data_pins($to_clock) }
    }
    if {[llength $other_pins] == 0} continue
    foreach end [find_timing_paths -from [get_clocks $from_clock] -to $other_pins -path_delay min_max \
                   -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set pin [get_property $end endpoint]
      lappend crossing($from_clock,$data_pin_clock($pin)) $pin
    }
  }

  foreach to_clock {clk_noc clk_host pclk} {
    foreach from_clock {clk_noc clk_host pclk} {
      if {$from_clock eq $to_clock} continue
      set pins [lsort -unique $crossing($from_clock,$to_clock)]
      if {[llength $pins] == 0} continue
      # shift: cross-domain functional data into unselected scan flop D and clock-gate enable inputs, bounded (reason above)
      set_max_delay 8.0 -ignore_clock_latency -from [get_clocks $from_clock] -to $pins
      # shift: cross-domain functional data into unselected scan flop D and clock-gate enable inputs, no hold (reason above)
      set_false_path -hold -from [get_clocks $from_clock] -to $pins
    }
  }
}
