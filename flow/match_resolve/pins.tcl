# Match resolve pins

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# Keep every pin within the spine
# A micron stays free beside each group, whose abstract blocks the tracks up
# to its edge.
set spine_west [expr {$group_width + 1.0}]
set spine_east [expr {$die_width - $group_width - 1.0}]

# Results and scan outputs leave on the south edge
set south_ports [port_names {result_* scan_out*}]
set_io_pin_constraint -region bottom:${spine_west}-$spine_east -pin_names $south_ports

# Hits, APB, clocks, resets and scan controls enter on the north edge
set north_ports {}
foreach name [port_names *] {
  if {$name ne "clk" && [lsearch -exact $south_ports $name] < 0} {
    lappend north_ports $name
  }
}
set_io_pin_constraint -region top:${spine_west}-$spine_east -pin_names $north_ports

# Put the core clock at the middle of the spine on an M5 track
set pitch 0.048
set offset 0.012
set clock_x [expr {$offset + $pitch * round(($die_width / 2 - $offset) / $pitch)}]
place_pin -pin_name clk -layer M5 -location [list $clock_x $die_height] \
  -pin_size {0.024 0.024} -force_to_die_boundary

# Spread the rest over M5 and M7
# A micron on either side of the clock pin stays free for the clock net's
# double spacing rule.
set clock_gap [list [expr {$clock_x - 1.0}] [expr {$clock_x + 1.0}]]
set exclusions [list -exclude left:* -exclude right:* -exclude top:[join $clock_gap -]]

# Keep the pins off the M5 and M7 straps
# The straps run to the north and south edges, where a pin on one of them
# would short to the supply, so each strap pair and 0.1 um beside it is left
# out on both edges.
foreach layer {M5 M7} {
  lassign [strap_span $layer] strap_start strap_end strap_pitch
  set first [expr {int(floor(($spine_west - $strap_end) / $strap_pitch))}]
  set last [expr {int(ceil(($spine_east - $strap_start) / $strap_pitch))}]
  for {set index $first} {$index <= $last} {incr index} {
    set low [format %.3f [expr {$strap_start + $index * $strap_pitch - 0.1}]]
    set high [format %.3f [expr {$strap_end + $index * $strap_pitch + 0.1}]]
    lappend exclusions -exclude top:$low-$high -exclude bottom:$low-$high
  }
}
place_pins -hor_layers M4 -ver_layers {M5 M7} -corner_avoidance 1 {*}$exclusions
