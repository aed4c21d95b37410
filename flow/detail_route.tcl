# Detailed route

source flow/setup.tcl
read_db $build_dir/5_1_grt.odb
set_routing_limits

# Route
set violations $build_dir/reports/5_2_drc.rpt
detailed_route -output_drc $violations -output_maze $build_dir/reports/5_2_maze.log \
  -drc_report_iter_step 5 -verbose 1

# Stop on an open net or a rule violation
if {![design_is_routed]} {
  utl::error FLW 41 "the design has unrouted nets"
}
set markers [regexp -all -line {^\s*violation type} [read [set channel [open $violations]]]]
close $channel
puts "route: $markers violations in $violations"
if {$markers} {
  write_checkpoint 5_2_drt_failed
  utl::error FLW 42 "detailed route left $markers violations"
}

# Check antennas
check_antennas

report_design_area
write_checkpoint 5_2_drt
