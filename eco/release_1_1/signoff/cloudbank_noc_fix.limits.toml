# Cloudbank-NOC, base revision with the reset-count change: the specification's limits
#
# Equal to the base revision's limits. The change is functional only, so no bar moves.

kind = "block"
kit = "ihp-sg13g2"
cells = 62000                  # twice the planned 31,000 instances

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "TopMetal1"        # TopMetal2 belongs to the chip grid
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 1.2              # core nets, base revision
max_delay_ns = 8.0             # crossings and asynchronous inputs: one clk_noc period

# functional mode
[[timing.clock]]
name = "clk_noc"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.04, 0.24]

[[timing.clock]]
name = "clk_host"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.04, 0.30]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.04, 0.60]

# scan shift at 25 MHz on every clock pin
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.04, 1.20]

# port budgets, functional mode
[[timing.port]]
name = "host*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "gw_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "br_*"
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

[[timing.port]]
name = "tref_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# port budgets, scan shift: a quarter of the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# drivers and loads, every port and mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# throughput: six outputs, back-to-back 30-word slots, two guard cycles
[[goal]]
figure = "bench_xbar_words_per_kcycle"
min = 5625

# slot instant to first word at the destination
[[goal]]
figure = "bench_slot_latency_cycles"
max = 6

# outline fixed at RTL freeze: 52% starting utilization of the frozen netlist
# (core 4,611.84 x 1,152.90 um, die 4,621.44 x 1,168.02 um = 5,397,933 um2)
[[goal]]
figure = "die_area_um2"
max = 5400000
