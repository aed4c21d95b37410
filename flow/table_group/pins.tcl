# Table group pins

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# Split the east edge
# Slots enter at the north end and records leave at the south end, next to
# the spine registers that drive and take them.
set slot_ports [port_names {slot_flag* slot_index*}]
set record_ports [port_names {record_*}]
set middle_ports {}
foreach name [port_names *] {
  if {$name ne "clk" && [lsearch -exact [concat $slot_ports $record_ports] $name] < 0} {
    lappend middle_ports $name
  }
}
set south_end [expr {0.40 * $die_height}]
set north_start [expr {0.60 * $die_height}]
set_io_pin_constraint -region right:${north_start}-$die_height -pin_names $slot_ports
set_io_pin_constraint -region right:0-$south_end -pin_names $record_ports
set_io_pin_constraint -region right:${south_end}-$north_start -pin_names $middle_ports

# Put the clock at the middle on an M4 track
set pitch 0.048
set offset 0.012
set clock_y [expr {$offset + $pitch * round(($die_height / 2 - $offset) / $pitch)}]
place_pin -pin_name clk -layer M4 -location [list $die_width $clock_y] \
  -pin_size {0.024 0.024} -force_to_die_boundary

# Place the rest on M4
# A micron on either side of the clock pin stays free, because the clock
# net's double spacing rule reaches past the next track and met a signal
# pin there in the first route.
set clock_gap [list [expr {$clock_y - 1.0}] [expr {$clock_y + 1.0}]]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 \
  -exclude left:* -exclude top:* -exclude bottom:* -exclude right:[join $clock_gap -]
