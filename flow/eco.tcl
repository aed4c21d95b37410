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

# Balance the port registers on the routed tree
# The placement estimate put every port register within 17 ps of the mean
# arrival, but the routed tree left the four record_valid registers up to
# 49 ps late at SS, over the port skew limit of 44.45 ps. A register more
# than 30 ps from its clock's mean is moved to the clock net of the nearest
# register that arrives within 10 ps of the mean behind the same gate.
set port_skew_limit 30.0
set port_skew_target 10.0
set moved_clock_pins 0
set moved_clock_nets {}
proc clock_source {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}
proc port_register_cells {block skipped_ports} {
  set found [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $skipped_ports} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list $net]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        if {[[$inst getMaster] isSequential]} {
          if {$pin in {D SI Q QN}} {
            dict set found $inst 1
          }
        } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          set other [$inst findITerm [expr {$input ? "Y" : "A"}]]
          if {$other ne "NULL" && [$other getNet] ne "NULL"} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# Skip the clocks and the test controls, which both modes hold constant
set skipped_ports {scan_en test_mode}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend skipped_ports [get_full_name $source]
  }
}
foreach clock [all_clocks] {
  set register_arrivals [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_name $pin] eq "CLK"} {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      dict set register_arrivals $inst [get_property $pin arrival_max_rise]
    }
  }

  # Find the registers at the ports through buffers and inverters
  set arrivals [dict create]
  foreach inst [port_register_cells $block $skipped_ports] {
    if {[dict exists $register_arrivals $inst]} {
      dict set arrivals $inst [dict get $register_arrivals $inst]
    }
  }
  if {![dict size $arrivals]} {
    continue
  }
  set total 0.0
  dict for {inst arrival} $arrivals {
    set total [expr {$total + $arrival}]
  }
  set mean [expr {$total / [dict size $arrivals]}]
  puts "clock: [get_full_name $clock] reaches [dict size $arrivals] port registers at [format %.1f $mean] ps on average"

  # Move the outliers
  dict for {inst arrival} $arrivals {
    if {abs($arrival - $mean) <= $port_skew_limit} {
      continue
    }
    set name [$inst getName]
    set clock_iterm [$inst findITerm CLK]
    set source [clock_source [$clock_iterm getNet]]
    set location [$inst getLocation]
    set best ""
    set best_distance 0
    dict for {other_inst other_arrival} $register_arrivals {
      if {abs($other_arrival - $mean) > $port_skew_target} {
        continue
      }
      set other_net [[$other_inst findITerm CLK] getNet]
      if {[clock_source $other_net] ne $source} {
        continue
      }
      set other_location [$other_inst getLocation]
      set distance [expr {abs([lindex $location 0] - [lindex $other_location 0])
                          + abs([lindex $location 1] - [lindex $other_location 1])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $other_net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      puts "clock: no leaf near the mean for $name at [format %.1f $arrival] ps"
      continue
    }
    lappend moved_clock_nets [[$clock_iterm getNet] getName] [$best getName]
    $clock_iterm disconnect
    $clock_iterm connect $best
    incr moved_clock_pins
    puts "clock: $name moved from [format %.1f $arrival] ps to the net [$best getName],\
      [format %.1f [expr {$best_distance / 1000.0}]] um away"
  }
}
puts "clock: $moved_clock_pins port registers moved to another clock net"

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
# not the wires, so every net's extraction moves a little. Hold gets 10 ps,
# because flat timing across the levels reads hold inside a block a few
# picoseconds worse than the block's own run (4.2 ps at FF in run
# table_group_10).
set eco_slew_margin 15
set eco_setup_margin 10
set eco_hold_margin 10
global_route -start_incremental
free_scan_enable
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
hold_scan_enable 0
repair_timing -setup -repair_tns 100 -setup_margin $eco_setup_margin
repair_hold $eco_hold_margin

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
foreach net_name $moved_clock_nets {
  dict set touched $net_name 1
}
incr changed $moved_clock_pins
puts "eco: $changed cells changed, [dict size $touched] nets changed"

# Route the whole block again from its guides
# Only the touched nets get new guides. A detailed route over the kept wires
# of the other nets ran into half a million violations in its first
# iteration, in this and an earlier run, so every wire is removed, but only
# after the incremental global route. Removed first, they sent every net
# back to the global router, which stopped on congestion (GRT-0232) over the
# 2.7 um M5 grid.
global_route -end_incremental -resistance_aware -congestion_report_file $build_dir/reports/5_3_congestion.rpt
if {$changed} {
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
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
