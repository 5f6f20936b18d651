# Cloudbank-NOC, ECO revision with the reset-count change: the specification's limits
#
# Equal to the ECO revision's limits (hold uncertainty 0.06 ns, transition 0.8 ns on core nets).
# The change is functional only, so no bar moves.

kind = "block"
kit = "ihp-sg13g2"
cells = 62000                  # base limits: twice the planned 31,000 instances

[limits]
ir_drop_pct = 3.0              # base limits

[routing]
top_layer = "TopMetal1"        # base limits: TopMetal2 belongs to the chip grid
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 0.8              # mission-profile tightening (base: 1.2)
max_delay_ns = 8.0             # base limits: crossings and asynchronous inputs, one clk_noc period

# functional mode: periods and setup uncertainty from the base limits, hold uncertainty from the
# mission-profile tightening
[[timing.clock]]
name = "clk_noc"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.06, 0.24]

[[timing.clock]]
name = "clk_host"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.06, 0.30]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.06, 0.60]

# scan shift at 25 MHz on every clock pin, hold uncertainty as above
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.06, 1.20]

# port budgets, functional mode (base limits)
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

# port budgets, scan shift: a quarter of the shift period (base limits)
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# drivers and loads, every port and mode (base limits)
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# throughput: six outputs, back-to-back 30-word slots, two guard cycles (base limits)
[[goal]]
figure = "bench_xbar_words_per_kcycle"
min = 5625

# slot instant to first word at the destination (base limits)
[[goal]]
figure = "bench_slot_latency_cycles"
max = 6

# outline fixed at RTL freeze (base limits)
[[goal]]
figure = "die_area_um2"
max = 5400000
