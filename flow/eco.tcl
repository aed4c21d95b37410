# Repair on the routed parasitics

source flow/setup.tcl
read_db $build_dir/5_2_drt.odb
read_repair_views
set ::clock_tree_built 1
read_constraints func
set_cell_dont_use
set_wire_parasitics
set_routing_limits
set block [ord::get_db_block]

# Extract the routed parasitics for both corners
set spef $build_dir/5_3_eco.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
foreach corner $repair_corners {
  read_spef -corner $corner $spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout

# Note every cell before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Repair what misses on the extracted wires
# No margin is asked for here, because any change sends the whole block
# through detailed route again.
global_route -start_incremental
free_scan_enable
repair_design
hold_scan_enable 0
repair_timing -setup -repair_tns 100
repair_timing -hold
detailed_placement
check_placement -verbose

# Count the cells that changed
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    incr changed
  }
  dict unset before $name
}
incr changed [dict size $before]
puts "eco: $changed cells changed"

# Route the whole block again when a cell changed
# A second route over the kept wires ran into a million violations in its
# first iteration, so every wire goes and the router starts again from the
# updated guides.
if {$changed} {
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $build_dir/reports/5_3_congestion.rpt
  set violations $build_dir/reports/5_3_drc.rpt
  detailed_route -output_drc $violations -output_maze $build_dir/reports/5_3_maze.log \
    -drc_report_iter_step 5 -verbose 1
  if {![design_is_routed]} {
    utl::error FLW 43 "the design has unrouted nets"
  }
  set markers [regexp -all -line {^\s*violation type} [read [set channel [open $violations]]]]
  close $channel
  puts "route: $markers violations in $violations"
  if {$markers} {
    write_checkpoint 5_3_eco_failed
    utl::error FLW 44 "detailed route left $markers violations"
  }
} else {
  global_route -end_incremental
}

report_design_area
write_checkpoint 5_3_eco
