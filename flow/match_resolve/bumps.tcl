# Match resolve supply bumps

# Bump array over the block
# Each rail has a 16 um bump on a 43.2 um grid, two M9 strap pitches, so that
# every bump sits over one M9 strap of its own rail. The VSS array is offset
# by half a pitch in both directions. A VDD bump stands 5 um from the sensor's
# east edge, and VSS bumps lie just above and below its west end.
set bump_pitch 43.2
set bump_size 16.0
set bump_die {243.216 352.08}
set bump_columns {VDD {7.2 6} VSS {25.6 6}}
set bump_rows {VDD {3.24 9} VSS {24.84 8}}

# Feed points under each bump
# The feed points stand on the M9 strap under the bump, spread over the
# bump's height, because a single point per bump overstates the drop.
set bump_point_offsets {-6.0 -3.0 0.0 3.0 6.0}

proc bump_centres {net} {
  lassign [dict get $::bump_columns $net] x0 columns
  lassign [dict get $::bump_rows $net] y0 rows
  set centres {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      lappend centres [list [expr {$x0 + $column * $::bump_pitch}] [expr {$y0 + $row * $::bump_pitch}]]
    }
  }
  return $centres
}

proc bump_points {net} {
  lassign $::bump_die width height
  set points {}
  foreach centre [bump_centres $net] {
    lassign $centre x y
    foreach offset $::bump_point_offsets {
      set point_y [expr {$y + $offset}]
      if {$point_y >= 0.5 && $point_y <= $height - 0.5 && $x <= $width} {
        lappend points [list [format %.2f $x] [format %.2f $point_y]]
      }
    }
  }
  return $points
}

# Print the feed points for the sign-off configuration
if {[info exists argv0] && [file tail $argv0] eq "bumps.tcl"} {
  foreach net {VDD VSS} {
    set entries {}
    foreach point [bump_points $net] {
      lappend entries "\[\"M9\", [lindex $point 0], [lindex $point 1]\]"
    }
    puts "sources.$net = \[[join $entries {, }]\]"
  }
}
