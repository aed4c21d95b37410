# Routed patch of the last misses

source flow/setup.tcl
read_db $build_dir/5_3_eco.odb
read_repair_views
set ::clock_tree_built 1
read_constraints func
set_cell_dont_use
set_wire_parasitics
set_routing_limits
set block [ord::get_db_block]
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/5_3_eco.spef
}
est::set_parasitics_src placement

# Load the global router before any edit
# See the routed repair round: a resize without it crashed in the router's
# database callback.
global_route -start_incremental
global_route -end_incremental

# Read the pins that a report marks as violated
proc violated_pins {command} {
  utl::teeStringBegin
  eval $command
  set text [utl::teeStringEnd]
  set pins {}
  foreach line [split $text "\n"] {
    if {[string match "*(VIOLATED)*" $line]} {
      lappend pins [lindex $line 0]
    }
  }
  return [lsort -unique $pins]
}

proc db_location {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] 1
}
set touched [dict create]
set inserted 0

# Drive each load over the slew limit from a buffer at its driver
# The routed repair buffers such a net on its Steiner estimate and the route
# misses the limit again (a scan input across the group, 372.8 ps at SS on
# table_group_13g), so the buffer drives the long wire from the driver's side.
set slew_loads [dict create]
foreach name [violated_pins {report_check_types -max_slew -violators}] {
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin direction] ne "input"} {
    continue
  }
  dict lappend slew_loads [get_full_name [get_nets -of_objects $pin]] $pin
}
dict for {net_name loads} $slew_loads {
  set driver [lindex [get_pins -of_objects [get_nets $net_name] -filter "direction == output"] 0]
  incr inserted
  insert_buffer -net [get_nets $net_name] -load_pins $loads -buffer_cell BUFx4f_ASAP7_75t_R \
    -location [db_location $driver] -buffer_name patch_slew_$inserted -net_name patch_slew_net_$inserted
  dict set touched $net_name 1
  puts "patch: [llength $loads] loads of $net_name driven from a buffer at its driver"
}

# Delay each input that misses hold by one buffer
# Its flavour is picked after the route, where the extracted wires give the
# slack. A group scan input in the functional mode has little setup slack,
# and HB4xp67, 185 ps at SS, mended hold there and missed setup by 78.9 ps.
set hold_pins [violated_pins {report_checks -path_delay min -group_path_count 100 -endpoint_path_count 1 -format end}]
foreach name $hold_pins {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  set net_name [get_full_name [get_nets -of_objects $pin]]
  incr inserted
  insert_buffer -net [get_nets $net_name] -load_pins [list $pin] -buffer_cell BUFx2_ASAP7_75t_R \
    -location [db_location $pin] -buffer_name patch_hold_$inserted -net_name patch_hold_net_$inserted
  dict set touched $net_name 1
  puts "patch: hold buffer ahead of $name"
}
set status [open $build_dir/reports/5_3_patch.txt w]
puts $status "inserted $inserted"
close $status
if {!$inserted} {
  puts "patch: nothing misses, the routed repair's database stands"
  exit
}

# Legalize only the new cells
set locked {}
foreach inst [$block getInsts] {
  if {![string match patch_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst [$block getInsts] {
  if {[string match patch_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] 1
      }
    }
  }
}

# Route the changed nets globally
# Each new net is made again inside the incremental route, so that it gets
# guides, as in the routed repair round.
global_route -start_incremental
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {![dict exists $nets_before $net_name]} {
    set fresh [odb::dbNet_create $block ${net_name}_eco]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $fresh
    }
    odb::dbNet_destroy $net
    $fresh rename $net_name
    continue
  }
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
}
global_route -end_incremental -resistance_aware -congestion_report_file $build_dir/reports/5_3_patch_congestion.rpt
puts "patch: [dict size $touched] nets routed globally again, every other wire kept"

# Stop on a net without guides
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [$net getWire] eq "NULL" && ![llength [$net getGuides]]} {
    utl::error FLW 48 "patch: net $net_name has neither wires nor guides"
  }
}
write_checkpoint 5_3_patch_guided
