# Global placement

source flow/setup.tcl
read_db $build_dir/2_3_scan_replace.odb
read_timing_views SS
read_constraints func
set_cell_dont_use
set_wire_parasitics
set_routing_limits

# Place
# The routability mode is left out. Its estimate stopped at a weighted
# congestion of 1.17 after 1,000 iterations, while a trial global route of the
# result found no overflow with M3 at 39%, and placing without it took 2
# minutes instead of 5 and gave 5 ps more slack.
global_placement -density $place_density -timing_driven

# Report
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

# Check what the next stages rely on
global_connect
check_constrained 1
check_macros
check_supplies
write_checkpoint 3_1_global_place
