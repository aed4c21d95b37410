include = "signoff/table_group.limits.toml"
design = "designs/table_group.json"

[files]
synth = "build/table_group/1_synth.v"
odb = "build/table_group/6_final.odb"
gds = "build/table_group/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/table_group.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/table_group.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# The group is tested where it stands, so the top's monitor needs its model
[[macro]]
name = "vt_monitor"
lef = "ip/vt_monitor/vt_monitor.lef"
lib = { slow = "ip/vt_monitor/vt_monitor_ss.lib", typical = "ip/vt_monitor/vt_monitor_tt.lib", fast = "ip/vt_monitor/vt_monitor_ff.lib" }
model = ["models/vt_monitor.sv"]

# Port budgets of the partition, derived from the top level's wires
[[timing.port]]
name = "slot_*"
modes = ["func"]
input_pct = [0.0, 45.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "record_*"
modes = ["func"]
output_pct = [0.0, 55.0]
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Group testbench at the group's own ports, from random power-up starts
[[extra_bench]]
top = "table_group_tb"
files = ["tb/table_group_tb.sv"]
plusargs = [
  "+seed=1 +verilator+rand+reset+2 +verilator+seed+1",
  "+seed=2 +verilator+rand+reset+2 +verilator+seed+2",
  "+seed=3 +verilator+rand+reset+2 +verilator+seed+3",
  "+seed=4 +verilator+rand+reset+2 +verilator+seed+4",
  "+seed=5 +verilator+rand+reset+2 +verilator+seed+5",
  "+seed=6 +verilator+rand+reset+2 +verilator+seed+6",
  "+seed=7 +verilator+rand+reset+2 +verilator+seed+7",
  "+seed=8 +verilator+rand+reset+2 +verilator+seed+8",
  "+seed=9 +verilator+rand+reset+2 +verilator+seed+9",
  "+seed=10 +verilator+rand+reset+2 +verilator+seed+10",
  "+seed=11 +verilator+rand+reset+2 +verilator+seed+11",
  "+seed=12 +verilator+rand+reset+2 +verilator+seed+12"
]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched into chains after synthesis"

# Activity of the sustained workload's measured window, taken at u_group0
[power]
workload = "test=workload,seed=1"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
