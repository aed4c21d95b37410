# Routed repair route

source flow/setup.tcl
read_db $build_dir/$::env(ECO_INPUT).odb
set_routing_limits
set block [ord::get_db_block]
set output $::env(ECO_OUTPUT)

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

# Report the outcome to the repair stage
proc finish {output state} {
  set channel [open $::build_dir/reports/$output.route.txt w]
  puts $channel $state
  close $channel
}

# Route the changed nets over the kept wires
# A second detailed_route in one session crashed in pin access (signal 11,
# routed repair of table_group_13e), so each try is a session of its own.
# Where the router finds no access to a pin, the wires over its cell are
# removed, and where it stops with violations, the wires of their nets, and
# the stage starts another try from that database.
set violations $build_dir/reports/5_3_drc.rpt
set kept [wire_signatures $block]
utl::teeStringBegin
set failed [catch {
  detailed_route -output_drc $violations -output_maze $build_dir/reports/5_3_maze.log \
    -drc_report_iter_step 5 -verbose 1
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
  if {![dict size $insts]} {
    finish $output failed
    write_checkpoint ${output}_failed
    utl::error FLW 46 "detailed route stopped: $message"
  }
  puts "route: no pin access on [dict size $insts] cells,\
    wires of [clear_wires_over $block [dict keys $insts]] nets over them removed"
  write_checkpoint ${output}_retry
  finish $output retry
  exit
}
set nets [marker_nets $block $violations]
if {[llength $nets]} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "route: violations left on [llength $nets] nets, their wires removed"
  write_checkpoint ${output}_retry
  finish $output retry
  exit
}
if {![design_is_routed]} {
  finish $output failed
  write_checkpoint ${output}_failed
  utl::error FLW 43 "the design has unrouted nets"
}

# Count the nets that the route changed
set rerouted 0
set unchanged 0
dict for {net_name signature} [wire_signatures $block] {
  if {![dict exists $kept $net_name] || [dict get $kept $net_name] ne $signature} {
    incr rerouted
  } else {
    incr unchanged
  }
}
puts "route: 0 violations in $violations, $rerouted nets routed again, $unchanged wires kept"
write_checkpoint $output
finish $output clean
