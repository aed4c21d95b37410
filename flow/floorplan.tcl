# Floorplan

source flow/setup.tcl

# Read the netlist
read_lef $tech_lef
foreach lef [concat [cell_lefs] $macro_lefs] {
  read_lef $lef
}
read_timing_views SS
read_verilog $build_dir/1_synth.v
link_design $design_name
read_constraints func

# Make the rows and tracks
# The core fills the die, because the macros stand flush with its edges.
lassign [die_size] die_width die_height
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]

# Drop the rows on the north and south edges
# Their outer rails would straddle the die boundary and take no vias.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]} {
    odb::dbRow_destroy $row
  }
}
source $platform_dir/openRoad/make_tracks.tcl

# Place the macros and pins
source flow/$level/floorplan.tcl
check_macros
source flow/$level/pins.tcl

# Cut the rows around the macros and add the taps
tapcell -distance 25 \
  -tapcell_master [vt_cell TAPCELL [lindex $vt_list 0]] \
  -endcap_master [vt_cell TAPCELL [lindex $vt_list 0]] \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Report
report_design_area
check_constrained
write_checkpoint 2_1_floorplan
