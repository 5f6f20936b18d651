# Clock tree spacing

# The tree is built with sg13g2_buf_16 at every level, the only type that the tree builder then
# characterizes, and flow/clock_sizing.tcl gives each buffer its size afterwards. The trunk buffers
# are spaced at the distance that makes a repeated clock wire fastest, sqrt(2 Rd Cin / (r c)), from
# the buffer's drive and input capacitance and the clock wire's resistance and capacitance at the
# slow corner.
set trunk_buffer sg13g2_buf_16

# Read the clock wire, in ohm and fF per um
set scene [sta::find_scene slow]
set wire_resistance [expr {[est::wire_clk_resistance $scene] * 1e-6}]
set wire_capacitance [expr {[est::wire_clk_capacitance $scene] * 1e9}]
puts [format "clock_tree: clock wire %.3f ohm/um, %.4f fF/um" $wire_resistance $wire_capacitance]

# Read the buffer: drive in kohm (ns per pF) and input capacitance in fF
set output [lindex [get_lib_pins */$trunk_buffer/X] 0]
set input [lindex [get_lib_pins */$trunk_buffer/A] 0]
set drive [get_property $output drive_resistance]
set input_cap [expr {1000.0 * [get_property $input capacitance]}]

# Space the trunk buffers
set optimum [expr {sqrt(2.0 * $drive * 1000.0 * $input_cap / ($wire_resistance * $wire_capacitance))}]
set spacing [expr {10 * int($optimum / 10)}]
puts [format "clock_tree: %s drive %.3f kohm, input %.2f fF, fastest spacing %.0f um, used %d um" \
  $trunk_buffer $drive $input_cap $optimum $spacing]

# Hand the settings to the tree builder
#
# Dummy loads are left out: they balance a level with a cell that switches every cycle and drives
# nothing, which in release 1.1 took 1.2 mW. The clock-gate balancing of flow/post_cts.tcl evens out
# the branches instead.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -sink_clustering_buffer $trunk_buffer -root_buf $trunk_buffer -buf_list $trunk_buffer \
  -distance_between_buffers $spacing]
puts "clock_tree: clock_tree_synthesis $::env(CTS_ARGS)"
