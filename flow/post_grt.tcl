# Timing summary at global route

# Print the worst setup and hold slack of each clock at both corners, to judge the run here
foreach corner {slow fast} {
  foreach clock {clk_noc clk_host pclk} {
    set setup [find_timing_paths -path_group $clock -corner $corner -sort_by_slack -group_path_count 1]
    set hold [find_timing_paths -path_group $clock -corner $corner -path_delay min -sort_by_slack -group_path_count 1]
    set setup_slack [expr {[llength $setup] ? [get_property [lindex $setup 0] slack] : "none"}]
    set hold_slack [expr {[llength $hold] ? [get_property [lindex $hold 0] slack] : "none"}]
    puts "post_grt: $corner $clock setup $setup_slack ns, hold $hold_slack ns"
  }
}
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
