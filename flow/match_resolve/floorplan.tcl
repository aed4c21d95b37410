# Match resolve macros

set groups [instances_of table_group]
if {[llength $groups] != 4} {
  utl::error FLW 11 "expected 4 table groups, found [llength $groups]"
}

# Place the groups as two mirrored pairs
# West groups stay R0 and east groups are mirrored, so every group's pins face
# the spine. The pairs are flush with the die's outer edges.
set upper_y [expr {$group_height + $channel_height}]
set east_x [expr {$die_width - $group_width}]
set slots [list \
  [list 0 $upper_y R0] \
  [list $east_x $upper_y MY] \
  [list 0 0 R0] \
  [list $east_x 0 MY]]
foreach inst $groups slot $slots {
  lassign $slot x y orient
  puts "macros: [$inst getName] at $x $y $orient"
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

# Place the sensor at the die centre on the row grid
set sensor [lindex [instances_of vt_monitor] 0]
set sensor_master [$sensor getMaster]
set sensor_width [ord::dbu_to_microns [$sensor_master getWidth]]
set sensor_height [ord::dbu_to_microns [$sensor_master getHeight]]
set site_width 0.054
set row_height 0.27
set sensor_x [expr {$site_width * round(($die_width - $sensor_width) / 2 / $site_width)}]
set sensor_y [expr {$row_height * round(($die_height - $sensor_height) / 2 / $row_height)}]

# Move the sensor's pin row between two M6 strap pairs
# Its M5 pins on the north edge lie inside the keep-out, so the router can
# reach them only from M6, which a strap over the pin row closes. The sensor
# moves by whole rows, at most 10, until the row's middle is nearest the
# middle of the gap.
lassign [strap_span M6] strap_start strap_end strap_pitch
set gap_middle [expr {($strap_end + $strap_start + $strap_pitch) / 2}]
set pin_middle [expr {$sensor_height - 0.144}]
set best_offset ""
for {set rows -10} {$rows <= 10} {incr rows} {
  set y [expr {$sensor_y + $rows * $row_height + $pin_middle}]
  set offset [expr {abs(fmod($y - $gap_middle + 1.5 * $strap_pitch, $strap_pitch) - $strap_pitch / 2)}]
  if {$best_offset eq "" || $offset < $best_offset - 1e-6} {
    set best_offset $offset
    set best_rows $rows
  }
}
set sensor_y [expr {$sensor_y + $best_rows * $row_height}]
puts "macros: [$sensor getName] at $sensor_x $sensor_y R0"
place_macro -macro_name [$sensor getName] -location [list $sensor_x $sensor_y] -orientation R0

# Keep cells and routing below M6 off the sensor and its halo
set block [ord::get_db_block]
set halo [expr {round($sensor_halo * [$block getDbUnitsPerMicron])}]
set body [$sensor getBBox]
set keep_out [list [expr {[$body xMin] - $halo}] [expr {[$body yMin] - $halo}] \
  [expr {[$body xMax] + $halo}] [expr {[$body yMax] + $halo}]]
lassign $keep_out keep_left keep_bottom keep_right keep_top
odb::dbBlockage_create $block {*}$keep_out
foreach layer_name {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer_name] {*}$keep_out
}

# Cut the rows that cross the halo
# The taps are placed along every row, so rows inside the halo must go.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keep_bottom || [$box yMin] >= $keep_top
      || [$box xMax] <= $keep_left || [$box xMin] >= $keep_right} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  lassign [$row getOrigin] row_x row_y
  set west_sites [expr {($keep_left - $row_x) / $site_width}]
  set east_x [expr {$row_x + (($keep_right - $row_x + $site_width - 1) / $site_width) * $site_width}]
  set east_sites [expr {([$box xMax] - $east_x) / $site_width}]
  odb::dbRow_destroy $row
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $site_width
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $site_width
  }
}

# Keep cells clear of the group and sensor pins
set macro_halo 1.08
