# Timing summary at global route

# Print the worst setup and hold slack over both corners, to judge the run before detailed routing.
# Slack read from path objects crashed OpenROAD here, so only the report commands are used.
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "post_grt: timing summary done"
