# Routed repair round

source flow/setup.tcl
set eco_round $::env(ECO_ROUND)
read_db $build_dir/$::env(ECO_INPUT).odb
read_repair_views
set ::clock_tree_built 1
read_constraints func
set_cell_dont_use
set_wire_parasitics
set_routing_limits
set block [ord::get_db_block]
set eco_route_scope changed
if {[file exists flow/$level/eco_settings.tcl]} {
  source flow/$level/eco_settings.tcl
}

# Extract a routed checkpoint in a session of its own and time it
# Extraction rewrites every wire in the database as ordered paths and drops
# the router's patches. Read back that way, the kept wires broke half a
# million rules in the first iteration of the next detailed route, so the
# wires of this session never pass through extract_parasitics before the
# stage's checkpoint.
proc time_extraction {name} {
  set ::env(EXTRACT_DB) $name
  exec [info nameofexecutable] -exit -no_init -no_splash flow/extract.tcl >@ stdout 2>@ stderr
  foreach corner $::repair_corners {
    read_spef -corner $corner $::build_dir/$name.spef
  }
  report_parasitic_annotation
  puts "timing: $name on its extraction"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout
}

time_extraction $::env(ECO_INPUT)

# Balance the port registers in the first round only
set moved_clock_pins 0
set moved_clock_nets {}
if {$eco_round == 1} {
  source flow/eco_ports.tcl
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

# Note every cell and its nets before the repair
set nets_before [dict create]
set wired_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] 1
  if {[$net getWire] ne "NULL"} {
    dict set wired_before [$net getName] 1
  }
}
proc pin_nets {inst} {
  set pins [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return $pins
}
set before [dict create]
set pins_before [dict create]
set cell_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set before $name [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  dict set pins_before $name [pin_nets $inst]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets [$net getName]
    }
  }
  dict set cell_nets $name $nets
}

# Load the global router before the repair
# On a database whose last route was incremental, the first resize crashed
# in the router's database callback (signal 11 in addDirtyNet, round 3 of
# table_group_13e and table_group_13f). Kept open through the repair, the
# incremental route stops instead on a net whose kept wire misses the pin of
# a new buffer (GRT-0703), so it is opened and closed at once.
global_route -start_incremental
global_route -end_incremental

free_scan_enable
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
hold_scan_enable 0
repair_budgets
repair_timing -setup -repair_tns 100 -setup_margin $eco_setup_margin
repair_hold $eco_hold_margin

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
set rewired 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name]} {
    set was [dict get $before $name]
    dict unset before $name

    # Touch the nets of every pin that changed net, as a pin swap does
    set moved_pins 0
    set pins_now [pin_nets $inst]
    set pins_was [dict get $pins_before $name]
    foreach pin [lsort -unique [concat [dict keys $pins_was] [dict keys $pins_now]]] {
      set net_was [expr {[dict exists $pins_was $pin] ? [dict get $pins_was $pin] : ""}]
      set net_now [expr {[dict exists $pins_now $pin] ? [dict get $pins_now $pin] : ""}]
      if {$net_was ne $net_now} {
        incr moved_pins
        foreach net_name [list $net_was $net_now] {
          if {$net_name ne ""} {
            dict set touched $net_name 1
          }
        }
      }
    }
    if {$was eq $now} {
      if {$moved_pins} {
        incr changed
        incr rewired
      }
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
if {$eco_round == 1} {
  foreach net_name $moved_clock_nets {
    dict set touched $net_name 1
  }
  incr changed $moved_clock_pins
}

# Count the nets that lost their wires
# A flavour swap in place removed the wires of the swapped cell's four nets,
# although outline and metal are the same (record
# table_group_14_incremental_first_round). Their guides stay, so the round's
# detailed route picks them up, and a round with no other change must route
# them too.
set unwired 0
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" && [dict exists $wired_before [$net getName]]} {
    incr unwired
  }
}
if {$unwired} {
  puts "eco: round $eco_round: $unwired nets lost their wires in the repair"
}
puts "eco: round $eco_round: $changed cells changed, $swapped of them swapped in place,\
  $rewired only connected again, [dict size $touched] nets changed"
set status [open $build_dir/reports/5_3_eco_round$eco_round.txt w]
puts $status "changed $changed nets [expr {[dict size $touched] + $unwired}]"
close $status
if {!$changed} {
  exit
}
if {![dict size $touched] && !$unwired} {
  puts "eco: round $eco_round changed only cells of the same outline and metal, every wire kept"
  write_checkpoint 5_3_eco_round$eco_round
  exit
}

# Remove the wires of the changed nets
# Each changed net is connected again, so that the incremental route gives
# it new guides. A net that the repair made was unknown to the incremental
# route when it started after the repair, which gave 28 of them no guide
# (round 2 of table_group_13e), so each is made again under the same name.
set scope [expr {$eco_round == 1 ? $eco_route_scope : "changed"}]
global_route -start_incremental
set removed 0
set created 0
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
  if {![dict exists $nets_before $net_name]} {
    incr created
    set fresh [odb::dbNet_create $block ${net_name}_eco]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $fresh
    }
    foreach bterm [$net getBTerms] {
      $bterm disconnect
      $bterm connect $fresh
    }
    odb::dbNet_destroy $net
    $fresh rename $net_name
    continue
  }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
}
puts "eco: round $eco_round: wires of $removed nets removed, $created new nets made again, every other wire kept"
global_route -end_incremental -resistance_aware -congestion_report_file $build_dir/reports/5_3_congestion.rpt

# Remove every wire where the level routes the whole block again
# A level whose route over kept wires does not converge sets eco_route_scope
# to all in its routed repair settings, for the first round only.
if {$scope eq "all"} {
  set removed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  puts "eco: round $eco_round: wires of every net removed ($removed), to route the whole block"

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
  write_checkpoint 5_3_eco_round${eco_round}_failed
  utl::error FLW 47 "round $eco_round: [llength $unguided] nets have neither wires nor guides,\
    for example [lrange $unguided 0 4]"
}


# Keep the guides for the route session
write_checkpoint 5_3_eco_round${eco_round}_guided
