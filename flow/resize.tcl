# High-fanout nets before repair

# Buffer the high-fanout nets (the synchronized resets reach up to 12,000 flops) with the fast
# fanout method first; repair_design alone spent over 40 minutes on such nets.
repair_design -pre_placement -match_cell_footprint
