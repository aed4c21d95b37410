# Table group partition: limits from the specification

kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

# Scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Outline fixed at RTL freeze: two stacked SRAM columns and 53% utilization
[[goal]]
figure = "die_area_um2"
max = 16512.5

[[goal]]
figure = "die_width_um"
min = 96.768
max = 96.768

[[goal]]
figure = "die_height_um"
min = 170.64
max = 170.64
