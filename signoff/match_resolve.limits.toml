# Match resolve top level: limits from the specification

kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

# APB and sensor reference clocks
[[timing.clock]]
name = ["pclk", "sens_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Hits from the abutting TCAM blocks
[[timing.port]]
name = "hit_*"
modes = ["func"]
input_ns = [0.0, 0.356]
driver = "BUFx2_ASAP7_75t_R"

# Results to the action unit across a channel
[[timing.port]]
name = "result_*"
modes = ["func"]
output_ns = [0.0, 0.445]
load_ff = 10.0

# APB at half its period
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Scan and test ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Sustained workload: one hit vector per cycle per table, fixed latency
[[goal]]
figure = "bench_lookups_per_cycle"
min = 1.0

[[goal]]
figure = "bench_latency_cycles"
max = 10

# Outline fixed at RTL freeze: four groups, the spine and the channel between the pairs
[[goal]]
figure = "die_area_um2"
max = 85631.5

[[goal]]
figure = "die_width_um"
min = 243.216
max = 243.216

[[goal]]
figure = "die_height_um"
min = 352.08
max = 352.08
