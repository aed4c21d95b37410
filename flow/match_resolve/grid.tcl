# Match resolve power grid

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine rails and straps
# M5 and M6 match the group's grid. M7 crosses the groups and takes their M6
# pins, and the M8 and M9 mesh carries the bumps' current.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach layer {M5 M6 M7} {
  set strap [dict get $spine_straps $layer]
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's default vias above M6 break the cut spacing rules, so the cuts
# are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Group supplies
define_pdn_grid -name group -macro -cells table_group -voltage_domains CORE
add_pdn_connect -grid group -layers {M6 M7} -cut_pitch {0.34 0.08}

# Sensor supplies
# The sensor's M5 supply bars take vias from the M6 straps that cross it.
define_pdn_grid -name sensor -macro -cells vt_monitor -voltage_domains CORE
add_pdn_connect -grid sensor -layers {M5 M6}
