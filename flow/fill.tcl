# Filler and decap cells

source flow/setup.tcl
read_db $build_dir/5_3_patch.odb

# Fill every gap, decaps first
# Their only metal is the M1 rails and shapes inside the cell, which the
# routed M2 and above never reach, so filling after the route is safe. Each
# flavour is offered, because a gap takes the implant of its neighbours.
set fill_cells {}
foreach vt $vt_list {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells [vt_cell $name $vt]
  }
}
filler_placement -prefix FILL_ $fill_cells
check_placement -verbose

# Count the empty sites that are left
set block [ord::get_db_block]
set covered 0
set sites 0
foreach row [$block getRows] {
  incr sites [$row getSiteCount]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "BLOCK"} {
    incr covered [expr {[$master getWidth] / $site_width}]
  }
}
puts "fill: $covered of $sites sites covered"

global_connect
check_supplies
report_design_area
write_checkpoint 5_4_fill
