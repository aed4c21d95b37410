# Supply drop estimate

# The grid is judged here before detailed routing. Every SRAM's gated clock
# is counted at the full clock rate, which is the case of a macro read in
# every cycle, and data nets toggle at a tenth of the clock. Sign-off's own
# IR check on the routed layout, with the bench's activity, stays the judge.
source flow/setup.tcl
set stage $::env(STAGE)
read_db $build_dir/$stage.odb
read_timing_views TT
set_wire_parasitics
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints func

# Set the activity
set_power_activity -global -activity 0.1
set_power_activity -input -activity 0.1
report_power

# Solve each rail
# The solver feeds each net over its top-layer straps, where the level's
# supply pins are.
set supply_volts 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  set voltages $build_dir/reports/${stage}_${net}_voltage.csv
  analyze_power_grid -net $net -voltage_file $voltages
  puts "grid: $net node voltages in $voltages"
}
