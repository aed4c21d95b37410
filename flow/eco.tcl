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

# Note every cell and its nets before the repair
set before [dict create]
set cell_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set before $name [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets [$net getName]
    }
  }
  dict set cell_nets $name $nets
}

# Repair what misses on the extracted wires
# The margins cover the second detailed route, which keeps the guides but
# not the wires, so every net's extraction moves a little.
set eco_slew_margin 15
set eco_setup_margin 10
set eco_hold_margin 5
global_route -start_incremental
free_scan_enable
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
hold_scan_enable 0
repair_timing -setup -repair_tns 100 -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# Legalize only the new and resized cells
# Every other cell is locked in place, so that the guides of its nets stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Collect the nets of every new, changed or removed cell
set changed 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    dict unset before $name
    continue
  }
  incr changed
  dict unset before $name
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] 1
    }
  }
}
foreach name [dict keys $before] {
  incr changed
  foreach net_name [dict get $cell_nets $name] {
    dict set touched $net_name 1
  }
}
puts "eco: $changed cells changed, [dict size $touched] nets changed"

# Route the whole block again from its guides
# Only the touched nets get new guides. A detailed route over the kept wires
# of the other nets ran into half a million violations in its first
# iteration, in this and an earlier run, so every wire is removed.
if {$changed} {
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental -congestion_report_file $build_dir/reports/5_3_congestion.rpt
if {$changed} {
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
}

report_design_area
write_checkpoint 5_3_eco
