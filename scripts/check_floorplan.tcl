# Floorplan and scan check

# Faults are printed one to a line and counted
set faults 0
proc fault {text} {
  global faults
  puts "FAULT: $text"
  incr faults
}

proc microns {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

# Stop on a check that cannot run
# A crash or a missing input is a failure, never a pass.
proc abandon {text} {
  puts "FAULT: $text"
  puts "floorplan: check abandoned"
  exit 2
}

# Read the database
set root [file dirname [file dirname [file normalize [info script]]]]
if {![info exists ::env(DATABASE)] || $::env(DATABASE) eq ""} {
  abandon "name the placed database in DATABASE (an .odb or a .def)"
}
set database $::env(DATABASE)
if {![file readable $database]} {
  abandon "cannot read $database"
}
puts "floorplan: reading $database"
if {[file extension $database] eq ".def"} {
  if {![info exists ::env(FLOW_HOME)]} {
    abandon "FLOW_HOME is not set, so the kit's LEF files cannot be found"
  }
  set platform $::env(FLOW_HOME)/platforms/asap7/lef
  set lefs [list $platform/asap7_tech_1x_201209.lef]
  foreach tag {R L SL} {
    lappend lefs $platform/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  lappend lefs $platform/fakeram_256x128.lef $root/ip/vt_monitor/vt_monitor.lef
  if {[info exists ::env(EXTRA_LEFS)]} {
    lappend lefs {*}$::env(EXTRA_LEFS)
  }
  foreach lef $lefs {
    if {[catch {read_lef $lef} message]} {
      abandon "cannot read $lef: $message"
    }
  }
  if {[catch {read_def $database} message]} {
    abandon "cannot read $database: $message"
  }
} elseif {[catch {read_db $database} message]} {
  abandon "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  abandon "$database holds no block"
}
set tech [[ord::get_db] getTech]
set level [$block getName]
if {$level ni {table_group match_resolve}} {
  abandon "block $level is neither table_group nor match_resolve"
}
puts "floorplan: level $level"

# Read the level's settings
# Only plain values are taken, in a safe interpreter, so the flow's own
# procedures are not needed here.
set settings_file $root/flow/$level/config.tcl
if {[info exists ::env(SETTINGS)] && $::env(SETTINGS) ne ""} {
  set settings_file $::env(SETTINGS)
}
if {![file readable $settings_file]} {
  abandon "cannot read the settings $settings_file"
}
puts "floorplan: settings $settings_file"
set channel [open $settings_file]
set text [read $channel]
close $channel
set reader [interp create -safe]
set command ""
foreach line [split $text \n] {
  append command $line \n
  if {[info complete $command]} {
    catch {$reader eval $command}
    set command ""
  }
}
set settings [dict create]
foreach name {min_routing_layer max_routing_layer scan_chains} {
  if {[catch {$reader eval [list set $name]} value]} {
    abandon "the settings give no plain value for $name"
  }
  dict set settings $name $value
}
interp delete $reader

set die [$block getDieArea]
set core [$block getCoreArea]
puts "floorplan: die [microns [$die dx]] x [microns [$die dy]] um"

# Check the utilization
# Standard cells, taps and macros count, fillers do not.
if {$level eq "table_group"} {
  if {[$core dx] == 0 || [$core dy] == 0} {
    abandon "the block has no rows, so its core is empty"
  }
  set target 53.0
  set tolerance 3.0
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
  puts [format "check: utilization %.1f%% (target %.0f%% +-%.0f)" $utilization $target $tolerance]
  if {abs($utilization - $target) > $tolerance} {
    fault [format "utilization %.1f%% lies outside %.0f%% +-%.0f points" $utilization $target $tolerance]
  }
}

# Check the channels around the groups
# Every gap between a group and its neighbour or the die edge is a channel,
# except the side that faces the spine.
if {$level eq "match_resolve"} {
  set widest 12.0
  set groups {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "table_group"} {
      lappend groups $inst
    }
  }
  puts "check: channels around [llength $groups] groups (at most $widest um)"
  if {[llength $groups] != 4} {
    fault "found [llength $groups] table_group instances, not 4"
  }
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  foreach group $groups {
    set box [$group getBBox]
    set name [$group getName]
    if {[$box xMin] + [$box xMax] < 2 * $middle} {
      set gaps [dict create west [expr {[$box xMin] - [$die xMin]}]]
    } else {
      set gaps [dict create east [expr {[$die xMax] - [$box xMax]}]]
    }
    set north [expr {[$die yMax] - [$box yMax]}]
    set south [expr {[$box yMin] - [$die yMin]}]
    foreach other $groups {
      set other_box [$other getBBox]
      if {$other eq $group || [$other_box xMax] <= [$box xMin] || [$other_box xMin] >= [$box xMax]} {
        continue
      }
      if {[$other_box yMin] >= [$box yMax]} {
        set north [expr {min($north, [$other_box yMin] - [$box yMax])}]
      } elseif {[$other_box yMax] <= [$box yMin]} {
        set south [expr {min($south, [$box yMin] - [$other_box yMax])}]
      }
    }
    dict set gaps north $north
    dict set gaps south $south
    dict for {side gap} $gaps {
      puts "check: $name $side channel [microns $gap] um"
      if {$gap < 0 || [ord::dbu_to_microns $gap] > $widest} {
        fault "$name has a $side channel of [microns $gap] um, outside 0 to $widest um"
      }
    }
  }
}

# Check the sensor halo
# The halo ring must hold no cell and be covered by routing blockages on
# every layer from M1 to M5.
proc uncovered_area {outer inner rectangles} {
  lassign $outer outer_left outer_bottom outer_right outer_top
  lassign $inner inner_left inner_bottom inner_right inner_top
  set xs [list $outer_left $outer_right $inner_left $inner_right]
  set ys [list $outer_bottom $outer_top $inner_bottom $inner_top]
  foreach rectangle $rectangles {
    lappend xs [lindex $rectangle 0] [lindex $rectangle 2]
    lappend ys [lindex $rectangle 1] [lindex $rectangle 3]
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0.0
  foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
      set x [expr {($x0 + $x1) / 2.0}]
      set y [expr {($y0 + $y1) / 2.0}]
      if {$x < $outer_left || $x > $outer_right || $y < $outer_bottom || $y > $outer_top} {
        continue
      }
      if {$x > $inner_left && $x < $inner_right && $y > $inner_bottom && $y < $inner_top} {
        continue
      }
      set covered 0
      foreach rectangle $rectangles {
        lassign $rectangle left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
      }
    }
  }
  return $area
}

if {$level eq "match_resolve"} {
  set halo [expr {round(5.0 * [$block getDbUnitsPerMicron])}]
  set sensors {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vt_monitor"} {
      lappend sensors $inst
    }
  }
  puts "check: halo of [llength $sensors] sensor (5 um, no cells, blockage on M1 to M5)"
  if {[llength $sensors] != 1} {
    fault "found [llength $sensors] vt_monitor instances, not 1"
  }
  foreach sensor $sensors {
    set box [$sensor getBBox]
    set body [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign $body left bottom right top
    set ring [list [expr {$left - $halo}] [expr {$bottom - $halo}] [expr {$right + $halo}] [expr {$top + $halo}]]

    # Look for cells in the halo
    set intruders {}
    foreach inst [$block getInsts] {
      if {$inst eq $sensor} {
        continue
      }
      set box [$inst getBBox]
      if {[$box xMin] < [lindex $ring 2] && [$box xMax] > [lindex $ring 0] \
        && [$box yMin] < [lindex $ring 3] && [$box yMax] > [lindex $ring 1]} {
        lappend intruders [$inst getName]
      }
    }
    puts "check: [llength $intruders] cells in the halo of [$sensor getName]"
    if {[llength $intruders]} {
      fault "[llength $intruders] cells lie in the sensor halo, for example [lrange $intruders 0 2]"
    }

    # Measure the blockage on each layer
    foreach layer_name {M1 M2 M3 M4 M5} {
      set rectangles {}
      foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $layer_name} {
          lappend rectangles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      set open [uncovered_area $ring $body $rectangles]
      set open_um2 [expr {$open / pow([$block getDbUnitsPerMicron], 2)}]
      puts [format "check: halo on %s has %.3f um2 without blockage" $layer_name $open_um2]
      if {$open > 0} {
        fault [format "the sensor halo has %.3f um2 on %s without a routing blockage" $open_um2 $layer_name]
      }
    }
  }
}

# Check the pin edges
proc edge_of {box die} {
  set edges {}
  if {[$box xMin] <= [$die xMin]} { lappend edges west }
  if {[$box xMax] >= [$die xMax]} { lappend edges east }
  if {[$box yMax] >= [$die yMax]} { lappend edges north }
  if {[$box yMin] <= [$die yMin]} { lappend edges south }
  return $edges
}

if {$level eq "table_group"} {
  set plan {* east}
} else {
  set plan {hit_* north apb_* north clk north result_* south}
}
puts "check: pin edges ($plan)"
set misplaced 0
set unplanned {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set edge ""
  foreach {pattern side} $plan {
    if {[string match $pattern $name]} {
      set edge $side
      break
    }
  }
  if {$edge eq ""} {
    lappend unplanned $name
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    fault "pin $name is not placed"
    incr misplaced
    continue
  }
  set edges [edge_of [$bterm getBBox] $die]
  if {$edge ni $edges} {
    fault "pin $name lies on '[join $edges]', not on the $edge edge"
    incr misplaced
  }
}
puts "check: $misplaced pins off their planned edge"
if {[llength $unplanned]} {
  puts "check: [llength $unplanned] pins have no planned edge and were not judged"
}

# Check the macro orientations
if {$level eq "table_group"} {
  set rams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      lappend rams $inst
    }
  }
  puts "check: pins of [llength $rams] SRAMs face the spine (east)"
  if {[llength $rams] != 4} {
    fault "found [llength $rams] fakeram_256x128 instances, not 4"
  }
  foreach ram $rams {
    set box [$ram getBBox]
    set away 0
    foreach iterm [$ram getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[[$iterm getBBox] xMax] < [$box xMax]} {
        incr away
      }
    }
    puts "check: [$ram getName] [$ram getOrient] at [microns [$box xMin]] [microns [$box yMin]]"
    if {$away} {
      fault "[$ram getName] ([$ram getOrient]) has $away signal pins off its east edge"
    }
  }
} else {
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  puts "check: group orientations (west R0, east MY)"
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "table_group"} {
      continue
    }
    set box [$inst getBBox]
    set planned [expr {[$box xMin] + [$box xMax] < 2 * $middle ? "R0" : "MY"}]
    puts "check: [$inst getName] [$inst getOrient] at [microns [$box xMin]] [microns [$box yMin]]"
    if {[$inst getOrient] ne $planned} {
      fault "[$inst getName] is [$inst getOrient], not $planned"
    }
  }
}

# Check the routing layers
set lowest M1
set highest [expr {$level eq "table_group" ? "M6" : "M7"}]
set lowest_level [[$tech findLayer $lowest] getRoutingLevel]
set highest_level [[$tech findLayer $highest] getRoutingLevel]
puts "check: signal routing within $lowest to $highest"
foreach name {min_routing_layer max_routing_layer} {
  set layer [$tech findLayer [dict get $settings $name]]
  if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
    fault "$name [dict get $settings $name] is no routing layer"
  } elseif {[$layer getRoutingLevel] < $lowest_level || [$layer getRoutingLevel] > $highest_level} {
    fault "$name [dict get $settings $name] lies outside $lowest to $highest"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $highest_level} {
        fault "pin [$bterm getName] is on [$layer getName], above $highest"
      }
    }
  }
}
set wired 0
set high_nets {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
    continue
  }
  incr wired
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $highest_level} {
      lappend high_nets [$net getName]
      break
    }
  }
}
if {$wired} {
  puts "check: $wired routed signal nets"
} else {
  puts "check: no signal wires yet, so only the settings and pins were judged"
}
if {[llength $high_nets]} {
  fault "[llength $high_nets] signal nets are routed above $highest, for example [lrange $high_nets 0 2]"
}

# Trace the scan chains
# A chain runs from scan_in[i] through scan flip-flops (SI to QN), buffers,
# inverters and the chains of hardened groups to scan_out[i].
proc is_passthrough {master} {
  return [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
}

proc chain_steps {net} {
  set steps {}
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
      lappend steps [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend steps [list flop $inst]
    } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
      lappend steps [list block $inst $index]
    } elseif {[is_passthrough $master]} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend steps {*}[chain_steps [$output getNet]]
      }
    }
  }
  return $steps
}

proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
        break
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set master [$driver getMaster]
    if {[string match ICG* [$master getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_passthrough $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set planned_clock [dict create]
dict for {port chains} [dict get $settings scan_chains] {
  foreach chain $chains {
    dict set planned_clock $chain $port
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    incr scan_flops
  }
}
set chained 0
set chain_count 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  incr chain_count
  set net [$bterm getNet]
  set clocks {}
  set flops 0
  set segments 0
  set end ""
  set broken ""
  set visited [dict create]
  while {$end eq "" && $broken eq ""} {
    if {$net eq "NULL"} {
      set broken "an unconnected link"
      break
    }
    set steps [chain_steps $net]
    if {[llength $steps] != 1} {
      set broken "a net with [llength $steps] successors ([$net getName])"
      break
    }
    lassign [lindex $steps 0] kind target index
    switch $kind {
      port {
        set end $target
      }
      flop {
        if {[dict exists $visited $target]} {
          set broken "a loop at [$target getName]"
          break
        }
        dict set visited $target 1
        incr flops
        lappend clocks [clock_port [$target findITerm CLK]]
        set output [$target findITerm QN]
        if {$output eq "NULL"} {
          set output [$target findITerm Q]
        }
        set net [$output getNet]
      }
      block {
        incr segments
        lappend clocks [clock_port [$target findITerm clk]]
        set net [[$target findITerm "scan_out\[$index\]"] getNet]
      }
    }
  }
  set clocks [lsort -unique $clocks]
  set chained [expr {$chained + $flops}]
  puts "check: chain $chain holds $flops flip-flops and $segments group segments on '[join $clocks]', ends at '$end'"
  if {$broken ne ""} {
    fault "chain $chain breaks at $broken after $flops flip-flops"
    continue
  }
  if {$end ne "scan_out\[$chain\]"} {
    fault "chain $chain ends at $end, not scan_out\[$chain\]"
  }
  if {$flops + $segments == 0} {
    fault "chain $chain passes no flip-flop"
  }
  if {[llength $clocks] != 1 || [lindex $clocks 0] eq ""} {
    fault "chain $chain is clocked from '[join $clocks]', not from exactly one clock port"
  } elseif {[dict exists $planned_clock $chain] && [dict get $planned_clock $chain] ne [lindex $clocks 0]} {
    fault "chain $chain runs on [lindex $clocks 0], but the settings plan [dict get $planned_clock $chain]"
  }
}
dict for {chain port} $planned_clock {
  if {[$block findBTerm "scan_in\[$chain\]"] eq "NULL"} {
    fault "the settings plan chain $chain on $port, but there is no scan_in\[$chain\]"
  }
}
puts "check: $chained of $scan_flops scan flip-flops lie on $chain_count chains"
if {$chain_count == 0} {
  fault "the block has no scan_in ports"
}
if {$chained != $scan_flops} {
  fault "[expr {$scan_flops - $chained}] scan flip-flops lie on no chain"
}

# Count the spare cells
# The spares are placed at detailed placement, so they are counted only
# with SPARES=1 and left out for the stitched database.
set spare_minimum [dict create \
  table_group {inverter 40 buffer 32 nand2 40 nor2 40 mux2 24 flop 12} \
  match_resolve {inverter 32 buffer 24 nand2 32 nor2 32 mux2 20 flop 10}]
set spare_families {INV inverter BUF buffer NAND2 nand2 NOR2 nor2 AO22 mux2 DFFHQN flop TIELO tie}
set count_spares 0
if {[info exists ::env(SPARES)] && $::env(SPARES) ne ""} {
  set count_spares $::env(SPARES)
}
if {$count_spares ni {0 1}} {
  abandon "SPARES is '$count_spares', not 0 or 1"
}
if {!$count_spares} {
  puts "check: spare cells not counted (SPARES=1 counts them after detailed placement)"
} else {
  set spare_count [dict create]
  set spare_used [dict create]
  foreach type [dict keys [dict get $spare_minimum $level]] {
    dict set spare_count $type 0
    dict set spare_used $type 0
  }
  set blocked {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend blocked [$inst getBBox] [$inst getName]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend blocked [$blockage getBBox] "a placement blockage"
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^([A-Z0-9]+?)(x|xp)[0-9p]+_ASAP7} $master -> family]
        || ![dict exists $spare_families $family]} {
      fault "$name is a $master, which is no spare type"
      continue
    }
    set type [dict get $spare_families $family]
    if {![$inst isPlaced]} {
      fault "$name is not placed"
      continue
    }
    set box [$inst getBBox]
    foreach {other other_name} $blocked {
      if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
          && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
        fault "$name lies over $other_name"
      }
    }
    if {$type eq "tie"} {
      continue
    }
    if {$type eq "flop" && [clock_port [$inst findITerm CLK]] eq ""} {
      fault "$name is clocked from no clock port"
    }
    dict incr spare_count $type
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict incr spare_used $type
        break
      }
    }
  }
  dict for {type minimum} [dict get $spare_minimum $level] {
    set count [dict get $spare_count $type]
    puts "check: spare $type $count placed, [dict get $spare_used $type] in use (at least $minimum)"
    if {$count < $minimum} {
      fault "the level holds $count spare $type cells, fewer than $minimum"
    }
  }
}

# Report the verdict
if {$faults} {
  puts "floorplan: $faults faults"
  exit 1
}
puts "floorplan: pass"
exit 0
