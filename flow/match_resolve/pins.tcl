# Match resolve pins

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# Keep every pin within the spine
set spine_west $group_width
set spine_east [expr {$die_width - $group_width}]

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
place_pins -hor_layers M4 -ver_layers {M5 M7} -corner_avoidance 1 \
  -exclude left:* -exclude right:* -exclude top:[join $clock_gap -]
