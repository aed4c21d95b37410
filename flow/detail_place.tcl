# Detailed placement

source flow/setup.tcl
read_db $build_dir/3_2_scan_stitch.odb
source flow/spares.tcl
read_timing_views SS
read_constraints func
set_cell_dont_use
set_wire_parasitics
set_routing_limits
estimate_parasitics -placement

# Buffer the ports and repair slew, load and fanout
buffer_ports -inputs -outputs -buffer_cell [vt_cell BUFx2 [lindex $vt_list 0]]
free_scan_enable
repair_design
if {[buffer_far_inputs [vt_cell BUFx2 [lindex $vt_list 0]] 10.0]} {
  repair_design
}
hold_scan_enable 0

# Repair setup
estimate_parasitics -placement
repair_budgets
repair_timing -setup -repair_tns 100

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

global_connect
check_supplies
check_constrained
write_checkpoint 3_3_detail_place
write_verilog $build_dir/3_3_detail_place.v
