# Table group macros

set rams [instances_of $ram_master]
if {[llength $rams] != 4} {
  utl::error FLW 10 "expected 4 SRAMs, found [llength $rams]"
}
set ram_master_db [[lindex $rams 0] getMaster]
set ram_width [ord::dbu_to_microns [$ram_master_db getWidth]]
set ram_height [ord::dbu_to_microns [$ram_master_db getHeight]]

# Place two columns of two against the west edge
# Every SRAM is mirrored, so the pins on its left edge face the spine.
set inner_x [expr {$ram_width + $ram_channel}]
set north_y [expr {$die_height - $ram_height}]
set slots [list \
  [list $inner_x $north_y] \
  [list $inner_x 0] \
  [list 0 $north_y] \
  [list 0 0]]
foreach inst $rams slot $slots {
  puts "macros: [$inst getName] at $slot $ram_orient"
  place_macro -macro_name [$inst getName] -location $slot -orientation $ram_orient -exact
}

# Keep cells clear of the SRAM pins
set macro_halo 1.08
