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

# Extract the routed wires in a session of their own
# Extraction rewrites every wire in the database as ordered paths and drops
# the router's patches. Read back that way, the kept wires broke half a
# million rules in the first iteration of the next detailed route, so they
# must never pass through extract_parasitics before the checkpoint.
set ::env(EXTRACT_DB) 5_2_drt
exec [info nameofexecutable] -exit -no_init -no_splash flow/extract.tcl >@ stdout 2>@ stderr
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/5_2_drt.spef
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
# After read_spef the resizer has no parasitics source of its own, so a net
# that it changes would be timed on the kit's wire load, which is no wire at
# all (EST-0027). The placement source gives such nets a Steiner estimate,
# while every other net keeps its extracted wires. The global routing and
# detailed routing sources both stop in repair_design (RSZ-0074), because
# the routes read back from the guides do not reach every pin.
# The margins cover that estimate on the changed nets. Hold gets 10 ps,
# because flat timing across the levels reads hold inside a block a few
# picoseconds worse than the block's own run (4.2 ps at FF in run
# table_group_10).
set eco_slew_margin 15
set eco_setup_margin 10
set eco_hold_margin 10
est::set_parasitics_src placement
free_scan_enable
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
hold_scan_enable 0
repair_timing -setup -repair_tns 100 -setup_margin $eco_setup_margin
repair_hold $eco_hold_margin

# Compare cell outlines and metal shapes
# A cell swapped for another flavour differs only in its implant layers, so
# its wires stay valid.
proc master_shapes {master} {
  set boxes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [$mterm getName] $box
      }
    }
  }
  foreach box [$master getObstructions] {
    lappend boxes OBS $box
  }
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach {owner box} $boxes {
    set layer [$box getTechLayer]
    if {[$layer getType] in {ROUTING CUT}} {
      lappend shapes [list $owner [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}
proc same_footprint {first second} {
  if {$first eq $second} {
    return 1
  }
  set db [ord::get_db]
  return [expr {[master_shapes [$db findMaster $first]] eq [master_shapes [$db findMaster $second]]}]
}

# Legalize only the new and resized cells
# Every other cell is locked in place, so that its wires stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [same_footprint [lindex [dict get $before $name] 0] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Collect the nets of every new, moved or removed cell
set changed 0
set swapped 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name]} {
    set was [dict get $before $name]
    dict unset before $name
    if {$was eq $now} {
      continue
    }
    if {[lrange $was 1 end] eq [lrange $now 1 end] && [same_footprint [lindex $was 0] [lindex $now 0]]} {
      incr changed
      incr swapped
      continue
    }
  }
  incr changed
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
puts "eco: $changed cells changed, $swapped of them swapped in place, [dict size $touched] nets changed"

# Remove the wires of the changed nets
# The incremental global route starts only now: started ahead of the repair,
# it stopped on a net whose kept route missed a pin (GRT-0703, routed repair
# of table_group_13d). Each changed net is connected again inside it, so
# that only these nets get new guides.
global_route -start_incremental
set removed 0
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
}
puts "eco: wires of $removed nets removed, every other wire kept"
global_route -end_incremental -resistance_aware -congestion_report_file $build_dir/reports/5_3_congestion.rpt

# Remove every wire where the level routes the whole block again
# A level whose route over kept wires does not converge sets eco_route_scope
# to all in its routed repair settings. The guides of the unchanged nets are
# kept.
set eco_route_iterations 20
set eco_route_scope changed
if {[file exists flow/$level/eco_settings.tcl]} {
  source flow/$level/eco_settings.tcl
}
if {$eco_route_scope eq "all"} {
  set removed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  set eco_route_iterations 64
  puts "eco: wires of every net removed ($removed), to route the whole block"

  # Route the whole block globally again
  # The incremental global route gave no guides to the 7 nets that the slew
  # repair made before it started, and the detailed route left them open
  # (table_group_13d).
  global_route -resistance_aware -congestion_report_file $build_dir/reports/5_3_congestion.rpt
}

# Stop on a net without guides
set unguided {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" && ![llength [$net getGuides]]
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  write_checkpoint 5_3_eco_failed
  utl::error FLW 47 "[llength $unguided] nets have neither wires nor guides, for example [lrange $unguided 0 4]"
}

# Remove the wires of the nets over the cells where pin access failed
proc clear_wires_over {block insts} {
  set boxes {}
  foreach inst $insts {
    lappend boxes [$inst getBBox]
  }
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
      continue
    }
    set over 0
    foreach guide [$net getGuides] {
      set guide_box [$guide getBox]
      foreach box $boxes {
        if {[$guide_box xMin] < [$box xMax] && [$guide_box xMax] > [$box xMin]
            && [$guide_box yMin] < [$box yMax] && [$guide_box yMax] > [$box yMin]} {
          set over 1
          break
        }
      }
      if {$over} {
        break
      }
    }
    if {$over} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  return $cleared
}

# Read the signal and clock nets of every violation in a report
proc marker_nets {block report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set nets [dict create]
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets $net 1
    }
  }
  return [dict keys $nets]
}

# Note the wires that the route may keep
proc wire_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set signatures [$net getName] [list [$wire length] [$wire count]]
    }
  }
  return $signatures
}

# Route the changed nets over the kept wires
# Where the router finds no access to a pin, the wires over its cell are
# removed, and where it stops with violations, the wires of their nets, and
# the route runs again, at most three times. A route over kept wires that
# has not converged in 20 iterations does not converge later.
set eco_route_rounds 3
set violations $build_dir/reports/5_3_drc.rpt
set kept [wire_signatures $block]
if {[dict size $touched]} {
  for {set round 1} {1} {incr round} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $violations -output_maze $build_dir/reports/5_3_maze.log \
        -drc_report_iter_step 5 -droute_end_iter $eco_route_iterations -verbose 1
    } message]
    set route_log [utl::teeStringEnd]
    if {$failed} {
      set insts [dict create]
      set pattern {Pin (\S+)/\S+ does not have access point|No access point for (\S+)/\S+}
      foreach {- first second} [regexp -all -inline -line $pattern $route_log] {
        set inst [$block findInst $first$second]
        if {$inst ne "NULL"} {
          dict set insts $inst 1
        }
      }
      if {![dict size $insts] || $round == $eco_route_rounds} {
        write_checkpoint 5_3_eco_failed
        utl::error FLW 46 "detailed route stopped in round $round: $message"
      }
      puts "route: round $round found no pin access on [dict size $insts] cells,\
        wires of [clear_wires_over $block [dict keys $insts]] nets over them removed"
      continue
    }
    set nets [marker_nets $block $violations]
    if {![llength $nets]} {
      break
    }
    if {$round == $eco_route_rounds} {
      write_checkpoint 5_3_eco_failed
      utl::error FLW 44 "detailed route left violations on [llength $nets] nets after $round rounds"
    }
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "route: round $round left violations on [llength $nets] nets, their wires removed"
  }
  if {![design_is_routed]} {
    write_checkpoint 5_3_eco_failed
    utl::error FLW 43 "the design has unrouted nets"
  }
}

# Count the nets that the route changed
set rerouted 0
dict for {net_name signature} [wire_signatures $block] {
  if {![dict exists $kept $net_name] || [dict get $kept $net_name] ne $signature} {
    incr rerouted
  }
}
puts "route: 0 violations in $violations, $rerouted nets routed again, [expr {[dict size $kept] - $rerouted}] wires kept"

report_design_area
write_checkpoint 5_3_eco

# Time the repair on its own extraction
# Extraction comes after the checkpoint, because it rewrites the wires.
set spef $build_dir/5_3_eco.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
foreach corner $repair_corners {
  read_spef -corner $corner $spef
}
report_parasitic_annotation
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout
