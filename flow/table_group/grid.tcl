# Table group power grid

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
# The M6 straps are the group's supply pins, which the top reaches from M7.
# The M5 offset keeps every strap pair clear of the SRAM edges, where its vias
# to the SRAM's M4 bars would be cut short. At an M5 pitch of 5.4 um the thin
# rails between straps dropped 0.70% under the clock buffers at the east edge
# and in the SRAM channel, over the 0.5% budget, so the pitch is 2.7 um.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0

# Rows east of each SRAM column
# The strap beside each SRAM column falls inside its halo, so the rails there
# ran 2.2 to 2.4 um to their first strap, and the clock buffers at those row
# ends took the worst drop of the grid estimate on table_group_12c (0.50% on
# VSS). A strap pair right at each row start feeds them.
foreach row_start {17.82 52.704} {
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 \
    -offset [expr {$row_start + 0.1}] -number_of_straps 1
}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supplies
# The M4 supply bars of each SRAM take vias from the M5 straps that cross it.
define_pdn_grid -name ram -macro -cells $ram_master -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid ram -layers {M4 M5}
