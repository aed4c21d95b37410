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

# Rename the nets of the output ports
# A net named like its bus port loses the coupling to its inner nodes when
# the SPEF is read back (STA-1652, a thousand in the group), so it takes a
# name of its own. The netlist then joins it to the port by an assign.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getName] ne [$bterm getName]} {
    continue
  }
  set name [string map {[ _ ] {}} [$bterm getName]]_port
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 45 "cannot rename the net of [$bterm getName], $name is taken"
  }
  $net rename $name
}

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
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}

# Repair slew, setup and hold
global_route -start_incremental
free_scan_enable
repair_design
hold_scan_enable 0
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Collect the nets of every new, resized, moved or removed cell
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] eq $now} {
    dict unset before $name
    continue
  }
  dict unset before $name
  incr changed
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
dict for {name record} $before {
  incr changed
  foreach net_name [lindex $record 3] {
    dict set touched $net_name 1
  }
}

# Take the routes off those nets, so the router draws them again
set unrouted 0
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "eco: $changed cells changed, $unrouted nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/reports/5_3_congestion.rpt

# Route the changed nets
set violations $build_dir/reports/5_3_drc.rpt
detailed_route -output_drc $violations -output_maze $build_dir/reports/5_3_maze.log -verbose 1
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

report_design_area
write_checkpoint 5_3_eco
