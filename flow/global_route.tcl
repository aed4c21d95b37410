# Global route

source flow/setup.tcl
read_db $build_dir/4_1_cts.odb
read_repair_views
set_cell_dont_use
set_wire_parasitics
set_routing_limits

# Read the constraints on estimated wires
# The port budgets' reference register is picked as the SDC is read.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints func
rename_output_nets

# Route
# Overflow stops the stage, and the database is kept for the congestion map.
# The stock layer assignment routed a 62 um net of the group as a staircase
# of 167 M2 and M3 segments (-303 ps on the estimate after repair); with the
# resistance-aware assignment the same placement read -51 ps before repair,
# against -122 ps without it.
set congestion $build_dir/reports/5_1_congestion.rpt
if {[catch {global_route -resistance_aware -congestion_report_file $congestion -verbose} message]} {
  write_checkpoint 5_1_grt_failed
  utl::error FLW 40 "global route failed, see $congestion: $message"
}

# Repair slew and load on the routed wires
# The margins cover the extracted wires, which put a 131-load net 33% over
# the slew limit and the worst setup path 18 ps below this estimate.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
free_scan_enable
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
hold_scan_enable 0
global_route -start_incremental
detailed_placement
global_route -end_incremental -resistance_aware -congestion_report_file $congestion

# Repair setup, then hold
estimate_parasitics -global_routing
repair_budgets
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
repair_hold $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -resistance_aware -congestion_report_file $congestion

# Check antennas
# The kit's technology LEF has no antenna rules and no diode cell, so there
# is nothing to repair. The check stays to catch a kit that gains them.
check_antennas

# Report
estimate_parasitics -global_routing
check_placement -verbose
report_clock_latency -clocks [all_clocks]
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay max -group_path_count 20 -format end
report_design_area

global_connect
check_supplies
check_constrained
write_checkpoint 5_1_grt
