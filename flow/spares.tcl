# Spare cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_vt [lindex $vt_list 0]

# Masters of the spare types
# The kit has no 2:1 multiplexer, so AO22 stands in for one, with a spare
# inverter on the select.
set spare_masters {
  inverter INVx2 buffer BUFx2 nand2 NAND2x1 nor2 NOR2x1 mux2 AO22x1 flop DFFHQNx1
}
set tie_master [$db findMaster [vt_cell TIELOx1 $spare_vt]]

# Stop on settings that name an unknown type or clock
dict for {type count} $spare_cells {
  if {![dict exists $spare_masters $type]} {
    utl::error FLW 60 "spare type '$type' is unknown, use one of [dict keys $spare_masters]"
  }
  if {[$db findMaster [vt_cell [dict get $spare_masters $type] $spare_vt]] eq "NULL"} {
    utl::error FLW 61 "no master [vt_cell [dict get $spare_masters $type] $spare_vt] for spare $type"
  }
}
set clock_bterm [$block findBTerm $spare_clock]
if {$clock_bterm eq "NULL" || [$clock_bterm getNet] eq "NULL"} {
  utl::error FLW 62 "spare clock port $spare_clock has no net"
}
set clock_net [$clock_bterm getNet]

# Collect the macros and blockages with the floorplan's macro halo
set margin [expr {round(1.08 * $dbu)}]
set keep_out {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_out [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

# Keep the spares out of the pin patches
# The cells at the pins are the densest to route: the group's detailed route
# spent its last 30 iterations in the patch beside its slot inputs (run
# table_group_12c).
set pin_clearance [expr {round(10.0 * $dbu)}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend keep_out [list [expr {[$box xMin] - $pin_clearance}] [expr {[$box yMin] - $pin_clearance}] \
        [expr {[$box xMax] + $pin_clearance}] [expr {[$box yMax] + $pin_clearance}]]
    }
  }
}

proc in_keep_out {x y keep_out} {
  foreach box $keep_out {
    lassign $box left bottom right top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      return 1
    }
  }
  return 0
}

# Count the logic cells in each tile
set tile_size 20.0
set tile [expr {round($tile_size * $dbu)}]
set core [$block getCoreArea]
set tile_cells [dict create]
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isFixed] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {[in_keep_out $x $y $keep_out]} {
    continue
  }
  set column [expr {($x - [$core xMin]) / $tile}]
  set row [expr {($y - [$core yMin]) / $tile}]
  dict lappend tile_cells [list $row $column] [list $y $x]
  incr logic_cells
}
if {$logic_cells == 0} {
  utl::error FLW 63 "no logic cell lies outside the macros and blockages"
}

# Interleave the types
# Each type is spread evenly along the sequence, so every tile's share holds
# a mix of types.
set sequence {}
set order 0
dict for {type count} $spare_cells {
  for {set index 0} {$index < $count} {incr index} {
    lappend sequence [list [expr {($index + 0.5) / $count}] $order $type]
  }
  incr order
}
set sequence [lsort -real -index 0 [lsort -integer -index 1 $sequence]]
set total [llength $sequence]

# Share the spares among the tiles by their cell count
set quotas [dict create]
set remainders {}
set given 0
dict for {key cells} $tile_cells {
  set exact [expr {double($total) * [llength $cells] / $logic_cells}]
  dict set quotas $key [expr {int($exact)}]
  incr given [expr {int($exact)}]
  lappend remainders [list [expr {$exact - int($exact)}] $key]
}
foreach item [lrange [lsort -real -decreasing -index 0 [lsort -index 1 $remainders]] 0 [expr {$total - $given - 1}]] {
  dict incr quotas [lindex $item 1]
}

# Walk the tiles row by row, each row against the one before
set tiles {}
foreach key [dict keys $tile_cells] {
  lassign $key row column
  lappend tiles [list $row [expr {$row % 2 ? -$column : $column}] $key]
}
set tiles [lsort -integer -index 0 [lsort -integer -index 1 $tiles]]

# Create and tie the spares
# A tie cell serves at most 16 input pins of its own tile, so an ECO that
# cuts a pin off it stays local. Gates and ties are held at the end, so that
# repair and buffer removal keep them. Flops stay free, because a dont_touch
# flop stops the tree builder (ODB-0370).
set tie_loads 16
set report [open $build_dir/reports/spare_cells.rpt w]
set placed [dict create]
set held {}
set ties 0
set used_tiles 0
set next 0
foreach item $tiles {
  set key [lindex $item 2]
  set quota [dict get $quotas $key]
  if {$quota == 0} {
    continue
  }
  incr used_tiles
  set spots [lsort -integer -index 1 [lsort -integer -index 0 [dict get $tile_cells $key]]]
  set tie_net "NULL"
  set tie_pins 0
  for {set slot 0} {$slot < $quota} {incr slot} {
    set type [lindex $sequence $next 2]
    incr next
    lassign [lindex $spots [expr {int(($slot + 0.5) * [llength $spots] / $quota)}]] y x
    set master [$db findMaster [vt_cell [dict get $spare_masters $type] $spare_vt]]
    set number [expr {[dict exists $placed $type] ? [dict get $placed $type] : 0}]
    dict set placed $type [expr {$number + 1}]
    set name spare_${type}_$number
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED

    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {$type eq "flop" && [[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $clock_net
        continue
      }
      if {$tie_net eq "NULL" || $tie_pins >= $tie_loads} {
        set tie [odb::dbInst_create $block $tie_master spare_tie_$ties]
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        lappend held $tie
        set tie_net [odb::dbNet_create $block spare_tie_${ties}_low]
        [$tie findITerm L] connect $tie_net
        lappend held $tie_net
        set tie_pins 0
        incr ties
      }
      $iterm connect $tie_net
      incr tie_pins
    }
    if {$type ne "flop"} {
      lappend held $inst
    }
    puts $report [format "%-20s %-22s %9.3f %9.3f tile %s" $name [$master getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [join $key ,]]
  }
}
close $report
global_connect

# Hold the gates, ties and tie nets
# Dont_touch is set only now, because a dont_touch cell or net takes no new
# connection (ODB-0369).
foreach object $held {
  $object setDoNotTouch 1
}

# Report what was placed
dict for {type count} $placed {
  puts "spares: $count $type ([vt_cell [dict get $spare_masters $type] $spare_vt])"
}
puts "spares: $total cells and $ties tie cells in $used_tiles of [dict size $tile_cells]\
  tiles of $tile_size um, for $logic_cells logic cells"
