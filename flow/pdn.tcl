# Power grid

source flow/setup.tcl
read_db $build_dir/2_1_floorplan.odb

# Build the grid
source flow/$level/grid.tcl
pdngen

# Check every supply
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS
write_checkpoint 2_2_pdn
