include = "signoff/match_resolve.limits.toml"
design = "designs/match_resolve.json"

[files]
synth = "build/match_resolve/1_synth.v"
odb = "build/match_resolve/6_final.odb"
gds = "build/match_resolve/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/match_resolve.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/match_resolve.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "vt_monitor"
lef = "ip/vt_monitor/vt_monitor.lef"
lib = { slow = "ip/vt_monitor/vt_monitor_ss.lib", typical = "ip/vt_monitor/vt_monitor_tt.lib", fast = "ip/vt_monitor/vt_monitor_ff.lib" }
model = ["models/vt_monitor.sv"]

[[macro]]
name = "table_group"
lef = "build/table_group/views/table_group.lef"
gds = "build/table_group/6_final.gds"
lib = { slow = "build/table_group/views/table_group_ss.lib", typical = "build/table_group/views/table_group_tt.lib", fast = "build/table_group/views/table_group_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched into chains after synthesis"

# Activity of the sustained workload's measured window
[power]
workload = "test=workload,seed=1"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
