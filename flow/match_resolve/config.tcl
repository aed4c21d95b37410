# Match resolve settings

set design_name match_resolve

# Macros and black boxes
# The groups are read as the abstract and timing views of the placed group.
set group_views [file dirname $build_dir]/table_group/views
set monitor_views ip/vt_monitor
# Slang still resolves the group's own RTL, so the SRAM's view is read too.
set black_boxes {table_group vt_monitor}
set synth_macro_liberty [list $ram_liberty]
set macro_lefs [list $group_views/table_group.lef $monitor_views/vt_monitor.lef]
set macro_liberty [dict create]
foreach {corner suffix} {SS ss TT tt FF ff} {
  dict set macro_liberty $corner [list \
    $group_views/table_group_$suffix.lib $monitor_views/vt_monitor_$suffix.lib]
}

# Outline
# Two groups and the channel set the height, and two groups and the spine
# the width. Both stay on the 0.432 um grid of sites and M5 tracks, and the
# group's own size is read from its abstract.
set spine_width 49.68
set channel_height 10.8
proc die_size {} {
  set group [[ord::get_db] findMaster table_group]
  set ::group_width [ord::dbu_to_microns [$group getWidth]]
  set ::group_height [ord::dbu_to_microns [$group getHeight]]
  set ::die_width [expr {2 * $::group_width + $::spine_width}]
  set ::die_height [expr {2 * $::group_height + $::channel_height}]
  return [list $::die_width $::die_height]
}

# Sensor keep-out
set sensor_halo 5.0

# Spine straps
# The grid builds them, and the floorplan keeps the port pins and the sensor's
# pins clear of them. Each strap pair is VSS then VDD, centred from the offset.
set spine_straps {
  M5 {offset 1.0 pitch 5.4 width 0.12 spacing 0.072}
  M6 {offset 0.513 pitch 5.4 width 0.288 spacing 0.096}
  M7 {offset 2.0 pitch 10.8 width 0.544 spacing 0.288}
}

# Give the span of a strap pair within its pitch, from the first strap's edge
proc strap_span {layer} {
  set strap [dict get $::spine_straps $layer]
  set width [dict get $strap width]
  set start [expr {[dict get $strap offset] - $width / 2}]
  return [list $start [expr {$start + 2 * $width + [dict get $strap spacing]}] [dict get $strap pitch]]
}

# Routing
set min_routing_layer M2
set max_routing_layer M7

# Placement
set place_density 0.60

# Clock tree
# Macro clock pins are hung on the trunk and not on the leaf clusters.
set clock_trunk_masters {table_group}
set clock_trunk_pin clk
set clock_root_buffer [vt_cell BUFx16f SLVT]
set clock_buffers [list [vt_cell BUFx4 SLVT] [vt_cell BUFx8 SLVT] [vt_cell BUFx12f SLVT] [vt_cell BUFx16f SLVT]]
set clock_delay_buffer [vt_cell BUFx2 LVT]
set clock_tree_args {}
set hold_margin 15

# Global route repair
set setup_margin 20
set slew_margin 20

# Scan chains per clock port
set scan_chains {clk {8 9} pclk {10} sens_clk {11}}

# The scan outputs sit on the south edge, so the chains of a clock split
# west and east and each runs north to south.
set scan_split_axis x

# Spare cells
# About 1% of the top's own 15,000 cells, for a metal-only ECO
set spare_cells {inverter 32 buffer 24 nand2 32 nor2 32 mux2 20 flop 10}
set spare_clock clk
