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

# Ports that the design does not read
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are 32-bit words, so the byte offset within a word is ignored, as the interface specifies"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the APB slave acts on its registered PSEL and answers no earlier than the access cycle, so PENABLE carries nothing it needs"

# Clock-domain crossings
# Each handshake signal goes through a two-stage synchronizer of the reader.
[[crossing]]
scheme = "synchroniser"
from = ["core_request", "core_acknowledge", "control_request", "control_acknowledge", "sample_request", "sample_acknowledge"]
reason = "four-phase request and acknowledge handshakes between the APB, core and sensor clocks"

# Each asynchronous reset port reaches only its own reset synchronizer.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.first_stage"]
reason = "core reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.u_sync.first_stage"]
reason = "APB reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["sens_rst_n"]
to = ["u_sensor_reset.u_sync.first_stage"]
reason = "sensor reset, asserted asynchronously and released through its synchronizer"

# A domain reads another domain's synchronized reset as a level, through a
# synchronizer of its own, to know whether the other side is running.
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.synced_n", "u_apb_reset.synced_n", "u_sensor_reset.synced_n"]
reason = "the APB side waits for the core and sensor sides to leave reset, and the sensor side for the APB side"

# Words held stable by the sender while its request is up, and loaded by the
# reader only on a load enable or clock gate that follows from the
# synchronized request or acknowledge.
[[crossing]]
scheme = "qualified"
from = ["transfer_write", "transfer_region", "transfer_word", "transfer_write_data", "u_sensor_registers.write_enable"]
reason = "the APB transfer is frozen by the pin clock gate from the launch of the core request until it falls; the configuration master and spine registers act on it only after u_config_master.u_request_sync (u_sensor_registers.write_enable is the net of transfer_write_data[0])"

[[crossing]]
scheme = "qualified"
from = ["core_read_data", "core_error"]
reason = "the core response is loaded with the acknowledge and held until the next request; the APB side reads it only after u_apb_slave.u_core_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from = ["control_enable", "control_channel"]
reason = "the sensor controls are held while the control request is up; the sensor side loads them only after u_sensor_control.u_control_request_sync"

[[crossing]]
scheme = "qualified"
from = ["sample_word"]
reason = "the sample is held while the sample request is up; the APB side loads it only after u_sensor_registers.u_sample_request_sync"

# Activity of the sustained workload's measured window
[power]
workload = "test=workload,seed=1"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Feed points on the M9 straps under the supply bumps
# Written by 'tclsh flow/match_resolve/bumps.tcl', which the flow's own drop
# estimate reads too.
sources.VDD = [["M9", 7.20, 3.24], ["M9", 7.20, 6.24], ["M9", 7.20, 9.24], ["M9", 7.20, 40.44], ["M9", 7.20, 43.44], ["M9", 7.20, 46.44], ["M9", 7.20, 49.44], ["M9", 7.20, 52.44], ["M9", 7.20, 83.64], ["M9", 7.20, 86.64], ["M9", 7.20, 89.64], ["M9", 7.20, 92.64], ["M9", 7.20, 95.64], ["M9", 7.20, 126.84], ["M9", 7.20, 129.84], ["M9", 7.20, 132.84], ["M9", 7.20, 135.84], ["M9", 7.20, 138.84], ["M9", 7.20, 170.04], ["M9", 7.20, 173.04], ["M9", 7.20, 176.04], ["M9", 7.20, 179.04], ["M9", 7.20, 182.04], ["M9", 7.20, 213.24], ["M9", 7.20, 216.24], ["M9", 7.20, 219.24], ["M9", 7.20, 222.24], ["M9", 7.20, 225.24], ["M9", 7.20, 256.44], ["M9", 7.20, 259.44], ["M9", 7.20, 262.44], ["M9", 7.20, 265.44], ["M9", 7.20, 268.44], ["M9", 7.20, 299.64], ["M9", 7.20, 302.64], ["M9", 7.20, 305.64], ["M9", 7.20, 308.64], ["M9", 7.20, 311.64], ["M9", 7.20, 342.84], ["M9", 7.20, 345.84], ["M9", 7.20, 348.84], ["M9", 50.40, 3.24], ["M9", 50.40, 6.24], ["M9", 50.40, 9.24], ["M9", 50.40, 40.44], ["M9", 50.40, 43.44], ["M9", 50.40, 46.44], ["M9", 50.40, 49.44], ["M9", 50.40, 52.44], ["M9", 50.40, 83.64], ["M9", 50.40, 86.64], ["M9", 50.40, 89.64], ["M9", 50.40, 92.64], ["M9", 50.40, 95.64], ["M9", 50.40, 126.84], ["M9", 50.40, 129.84], ["M9", 50.40, 132.84], ["M9", 50.40, 135.84], ["M9", 50.40, 138.84], ["M9", 50.40, 170.04], ["M9", 50.40, 173.04], ["M9", 50.40, 176.04], ["M9", 50.40, 179.04], ["M9", 50.40, 182.04], ["M9", 50.40, 213.24], ["M9", 50.40, 216.24], ["M9", 50.40, 219.24], ["M9", 50.40, 222.24], ["M9", 50.40, 225.24], ["M9", 50.40, 256.44], ["M9", 50.40, 259.44], ["M9", 50.40, 262.44], ["M9", 50.40, 265.44], ["M9", 50.40, 268.44], ["M9", 50.40, 299.64], ["M9", 50.40, 302.64], ["M9", 50.40, 305.64], ["M9", 50.40, 308.64], ["M9", 50.40, 311.64], ["M9", 50.40, 342.84], ["M9", 50.40, 345.84], ["M9", 50.40, 348.84], ["M9", 93.60, 3.24], ["M9", 93.60, 6.24], ["M9", 93.60, 9.24], ["M9", 93.60, 40.44], ["M9", 93.60, 43.44], ["M9", 93.60, 46.44], ["M9", 93.60, 49.44], ["M9", 93.60, 52.44], ["M9", 93.60, 83.64], ["M9", 93.60, 86.64], ["M9", 93.60, 89.64], ["M9", 93.60, 92.64], ["M9", 93.60, 95.64], ["M9", 93.60, 126.84], ["M9", 93.60, 129.84], ["M9", 93.60, 132.84], ["M9", 93.60, 135.84], ["M9", 93.60, 138.84], ["M9", 93.60, 170.04], ["M9", 93.60, 173.04], ["M9", 93.60, 176.04], ["M9", 93.60, 179.04], ["M9", 93.60, 182.04], ["M9", 93.60, 213.24], ["M9", 93.60, 216.24], ["M9", 93.60, 219.24], ["M9", 93.60, 222.24], ["M9", 93.60, 225.24], ["M9", 93.60, 256.44], ["M9", 93.60, 259.44], ["M9", 93.60, 262.44], ["M9", 93.60, 265.44], ["M9", 93.60, 268.44], ["M9", 93.60, 299.64], ["M9", 93.60, 302.64], ["M9", 93.60, 305.64], ["M9", 93.60, 308.64], ["M9", 93.60, 311.64], ["M9", 93.60, 342.84], ["M9", 93.60, 345.84], ["M9", 93.60, 348.84], ["M9", 136.80, 3.24], ["M9", 136.80, 6.24], ["M9", 136.80, 9.24], ["M9", 136.80, 40.44], ["M9", 136.80, 43.44], ["M9", 136.80, 46.44], ["M9", 136.80, 49.44], ["M9", 136.80, 52.44], ["M9", 136.80, 83.64], ["M9", 136.80, 86.64], ["M9", 136.80, 89.64], ["M9", 136.80, 92.64], ["M9", 136.80, 95.64], ["M9", 136.80, 126.84], ["M9", 136.80, 129.84], ["M9", 136.80, 132.84], ["M9", 136.80, 135.84], ["M9", 136.80, 138.84], ["M9", 136.80, 170.04], ["M9", 136.80, 173.04], ["M9", 136.80, 176.04], ["M9", 136.80, 179.04], ["M9", 136.80, 182.04], ["M9", 136.80, 213.24], ["M9", 136.80, 216.24], ["M9", 136.80, 219.24], ["M9", 136.80, 222.24], ["M9", 136.80, 225.24], ["M9", 136.80, 256.44], ["M9", 136.80, 259.44], ["M9", 136.80, 262.44], ["M9", 136.80, 265.44], ["M9", 136.80, 268.44], ["M9", 136.80, 299.64], ["M9", 136.80, 302.64], ["M9", 136.80, 305.64], ["M9", 136.80, 308.64], ["M9", 136.80, 311.64], ["M9", 136.80, 342.84], ["M9", 136.80, 345.84], ["M9", 136.80, 348.84], ["M9", 180.00, 3.24], ["M9", 180.00, 6.24], ["M9", 180.00, 9.24], ["M9", 180.00, 40.44], ["M9", 180.00, 43.44], ["M9", 180.00, 46.44], ["M9", 180.00, 49.44], ["M9", 180.00, 52.44], ["M9", 180.00, 83.64], ["M9", 180.00, 86.64], ["M9", 180.00, 89.64], ["M9", 180.00, 92.64], ["M9", 180.00, 95.64], ["M9", 180.00, 126.84], ["M9", 180.00, 129.84], ["M9", 180.00, 132.84], ["M9", 180.00, 135.84], ["M9", 180.00, 138.84], ["M9", 180.00, 170.04], ["M9", 180.00, 173.04], ["M9", 180.00, 176.04], ["M9", 180.00, 179.04], ["M9", 180.00, 182.04], ["M9", 180.00, 213.24], ["M9", 180.00, 216.24], ["M9", 180.00, 219.24], ["M9", 180.00, 222.24], ["M9", 180.00, 225.24], ["M9", 180.00, 256.44], ["M9", 180.00, 259.44], ["M9", 180.00, 262.44], ["M9", 180.00, 265.44], ["M9", 180.00, 268.44], ["M9", 180.00, 299.64], ["M9", 180.00, 302.64], ["M9", 180.00, 305.64], ["M9", 180.00, 308.64], ["M9", 180.00, 311.64], ["M9", 180.00, 342.84], ["M9", 180.00, 345.84], ["M9", 180.00, 348.84], ["M9", 223.20, 3.24], ["M9", 223.20, 6.24], ["M9", 223.20, 9.24], ["M9", 223.20, 40.44], ["M9", 223.20, 43.44], ["M9", 223.20, 46.44], ["M9", 223.20, 49.44], ["M9", 223.20, 52.44], ["M9", 223.20, 83.64], ["M9", 223.20, 86.64], ["M9", 223.20, 89.64], ["M9", 223.20, 92.64], ["M9", 223.20, 95.64], ["M9", 223.20, 126.84], ["M9", 223.20, 129.84], ["M9", 223.20, 132.84], ["M9", 223.20, 135.84], ["M9", 223.20, 138.84], ["M9", 223.20, 170.04], ["M9", 223.20, 173.04], ["M9", 223.20, 176.04], ["M9", 223.20, 179.04], ["M9", 223.20, 182.04], ["M9", 223.20, 213.24], ["M9", 223.20, 216.24], ["M9", 223.20, 219.24], ["M9", 223.20, 222.24], ["M9", 223.20, 225.24], ["M9", 223.20, 256.44], ["M9", 223.20, 259.44], ["M9", 223.20, 262.44], ["M9", 223.20, 265.44], ["M9", 223.20, 268.44], ["M9", 223.20, 299.64], ["M9", 223.20, 302.64], ["M9", 223.20, 305.64], ["M9", 223.20, 308.64], ["M9", 223.20, 311.64], ["M9", 223.20, 342.84], ["M9", 223.20, 345.84], ["M9", 223.20, 348.84]]
sources.VSS = [["M9", 25.60, 18.84], ["M9", 25.60, 21.84], ["M9", 25.60, 24.84], ["M9", 25.60, 27.84], ["M9", 25.60, 30.84], ["M9", 25.60, 62.04], ["M9", 25.60, 65.04], ["M9", 25.60, 68.04], ["M9", 25.60, 71.04], ["M9", 25.60, 74.04], ["M9", 25.60, 105.24], ["M9", 25.60, 108.24], ["M9", 25.60, 111.24], ["M9", 25.60, 114.24], ["M9", 25.60, 117.24], ["M9", 25.60, 148.44], ["M9", 25.60, 151.44], ["M9", 25.60, 154.44], ["M9", 25.60, 157.44], ["M9", 25.60, 160.44], ["M9", 25.60, 191.64], ["M9", 25.60, 194.64], ["M9", 25.60, 197.64], ["M9", 25.60, 200.64], ["M9", 25.60, 203.64], ["M9", 25.60, 234.84], ["M9", 25.60, 237.84], ["M9", 25.60, 240.84], ["M9", 25.60, 243.84], ["M9", 25.60, 246.84], ["M9", 25.60, 278.04], ["M9", 25.60, 281.04], ["M9", 25.60, 284.04], ["M9", 25.60, 287.04], ["M9", 25.60, 290.04], ["M9", 25.60, 321.24], ["M9", 25.60, 324.24], ["M9", 25.60, 327.24], ["M9", 25.60, 330.24], ["M9", 25.60, 333.24], ["M9", 68.80, 18.84], ["M9", 68.80, 21.84], ["M9", 68.80, 24.84], ["M9", 68.80, 27.84], ["M9", 68.80, 30.84], ["M9", 68.80, 62.04], ["M9", 68.80, 65.04], ["M9", 68.80, 68.04], ["M9", 68.80, 71.04], ["M9", 68.80, 74.04], ["M9", 68.80, 105.24], ["M9", 68.80, 108.24], ["M9", 68.80, 111.24], ["M9", 68.80, 114.24], ["M9", 68.80, 117.24], ["M9", 68.80, 148.44], ["M9", 68.80, 151.44], ["M9", 68.80, 154.44], ["M9", 68.80, 157.44], ["M9", 68.80, 160.44], ["M9", 68.80, 191.64], ["M9", 68.80, 194.64], ["M9", 68.80, 197.64], ["M9", 68.80, 200.64], ["M9", 68.80, 203.64], ["M9", 68.80, 234.84], ["M9", 68.80, 237.84], ["M9", 68.80, 240.84], ["M9", 68.80, 243.84], ["M9", 68.80, 246.84], ["M9", 68.80, 278.04], ["M9", 68.80, 281.04], ["M9", 68.80, 284.04], ["M9", 68.80, 287.04], ["M9", 68.80, 290.04], ["M9", 68.80, 321.24], ["M9", 68.80, 324.24], ["M9", 68.80, 327.24], ["M9", 68.80, 330.24], ["M9", 68.80, 333.24], ["M9", 112.00, 18.84], ["M9", 112.00, 21.84], ["M9", 112.00, 24.84], ["M9", 112.00, 27.84], ["M9", 112.00, 30.84], ["M9", 112.00, 62.04], ["M9", 112.00, 65.04], ["M9", 112.00, 68.04], ["M9", 112.00, 71.04], ["M9", 112.00, 74.04], ["M9", 112.00, 105.24], ["M9", 112.00, 108.24], ["M9", 112.00, 111.24], ["M9", 112.00, 114.24], ["M9", 112.00, 117.24], ["M9", 112.00, 148.44], ["M9", 112.00, 151.44], ["M9", 112.00, 154.44], ["M9", 112.00, 157.44], ["M9", 112.00, 160.44], ["M9", 112.00, 191.64], ["M9", 112.00, 194.64], ["M9", 112.00, 197.64], ["M9", 112.00, 200.64], ["M9", 112.00, 203.64], ["M9", 112.00, 234.84], ["M9", 112.00, 237.84], ["M9", 112.00, 240.84], ["M9", 112.00, 243.84], ["M9", 112.00, 246.84], ["M9", 112.00, 278.04], ["M9", 112.00, 281.04], ["M9", 112.00, 284.04], ["M9", 112.00, 287.04], ["M9", 112.00, 290.04], ["M9", 112.00, 321.24], ["M9", 112.00, 324.24], ["M9", 112.00, 327.24], ["M9", 112.00, 330.24], ["M9", 112.00, 333.24], ["M9", 155.20, 18.84], ["M9", 155.20, 21.84], ["M9", 155.20, 24.84], ["M9", 155.20, 27.84], ["M9", 155.20, 30.84], ["M9", 155.20, 62.04], ["M9", 155.20, 65.04], ["M9", 155.20, 68.04], ["M9", 155.20, 71.04], ["M9", 155.20, 74.04], ["M9", 155.20, 105.24], ["M9", 155.20, 108.24], ["M9", 155.20, 111.24], ["M9", 155.20, 114.24], ["M9", 155.20, 117.24], ["M9", 155.20, 148.44], ["M9", 155.20, 151.44], ["M9", 155.20, 154.44], ["M9", 155.20, 157.44], ["M9", 155.20, 160.44], ["M9", 155.20, 191.64], ["M9", 155.20, 194.64], ["M9", 155.20, 197.64], ["M9", 155.20, 200.64], ["M9", 155.20, 203.64], ["M9", 155.20, 234.84], ["M9", 155.20, 237.84], ["M9", 155.20, 240.84], ["M9", 155.20, 243.84], ["M9", 155.20, 246.84], ["M9", 155.20, 278.04], ["M9", 155.20, 281.04], ["M9", 155.20, 284.04], ["M9", 155.20, 287.04], ["M9", 155.20, 290.04], ["M9", 155.20, 321.24], ["M9", 155.20, 324.24], ["M9", 155.20, 327.24], ["M9", 155.20, 330.24], ["M9", 155.20, 333.24], ["M9", 198.40, 18.84], ["M9", 198.40, 21.84], ["M9", 198.40, 24.84], ["M9", 198.40, 27.84], ["M9", 198.40, 30.84], ["M9", 198.40, 62.04], ["M9", 198.40, 65.04], ["M9", 198.40, 68.04], ["M9", 198.40, 71.04], ["M9", 198.40, 74.04], ["M9", 198.40, 105.24], ["M9", 198.40, 108.24], ["M9", 198.40, 111.24], ["M9", 198.40, 114.24], ["M9", 198.40, 117.24], ["M9", 198.40, 148.44], ["M9", 198.40, 151.44], ["M9", 198.40, 154.44], ["M9", 198.40, 157.44], ["M9", 198.40, 160.44], ["M9", 198.40, 191.64], ["M9", 198.40, 194.64], ["M9", 198.40, 197.64], ["M9", 198.40, 200.64], ["M9", 198.40, 203.64], ["M9", 198.40, 234.84], ["M9", 198.40, 237.84], ["M9", 198.40, 240.84], ["M9", 198.40, 243.84], ["M9", 198.40, 246.84], ["M9", 198.40, 278.04], ["M9", 198.40, 281.04], ["M9", 198.40, 284.04], ["M9", 198.40, 287.04], ["M9", 198.40, 290.04], ["M9", 198.40, 321.24], ["M9", 198.40, 324.24], ["M9", 198.40, 327.24], ["M9", 198.40, 330.24], ["M9", 198.40, 333.24], ["M9", 241.60, 18.84], ["M9", 241.60, 21.84], ["M9", 241.60, 24.84], ["M9", 241.60, 27.84], ["M9", 241.60, 30.84], ["M9", 241.60, 62.04], ["M9", 241.60, 65.04], ["M9", 241.60, 68.04], ["M9", 241.60, 71.04], ["M9", 241.60, 74.04], ["M9", 241.60, 105.24], ["M9", 241.60, 108.24], ["M9", 241.60, 111.24], ["M9", 241.60, 114.24], ["M9", 241.60, 117.24], ["M9", 241.60, 148.44], ["M9", 241.60, 151.44], ["M9", 241.60, 154.44], ["M9", 241.60, 157.44], ["M9", 241.60, 160.44], ["M9", 241.60, 191.64], ["M9", 241.60, 194.64], ["M9", 241.60, 197.64], ["M9", 241.60, 200.64], ["M9", 241.60, 203.64], ["M9", 241.60, 234.84], ["M9", 241.60, 237.84], ["M9", 241.60, 240.84], ["M9", 241.60, 243.84], ["M9", 241.60, 246.84], ["M9", 241.60, 278.04], ["M9", 241.60, 281.04], ["M9", 241.60, 284.04], ["M9", 241.60, 287.04], ["M9", 241.60, 290.04], ["M9", 241.60, 321.24], ["M9", 241.60, 324.24], ["M9", 241.60, 327.24], ["M9", 241.60, 330.24], ["M9", 241.60, 333.24]]

# A fault at the sensor handshake that the bench must catch at the top's ports. A sensor
# side that acknowledges before it is armed sends a spurious acknowledge after every sensor
# reset, and the run's SENS_CTRL writes after a sensor reset wait for it.
[[fault]]
name = "sensor_unarmed_acknowledge"
patch = "tests/cases/sensor_unarmed_acknowledge.patch"
fails = "bench:run/test=sensor_reset,seed=7,verilator+rand+reset+2,verilator+seed+7"
