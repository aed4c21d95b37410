# Table group, functional mode

# Core clock
set clk_period 889
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Propagate the clock once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Hold scan shift off, because the functional mode never shifts
set_case_analysis 0 [get_ports scan_en]
# Hold the reset bypass off, so the group's reset comes from its own register
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Give the SRAM twice the derate, because its Liberty is typical only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# Clock drivers
# Leave the clocks undriven while a timing view is written, because
# write_timing_model would add the driver's delay to every arc of the view.
if {![info exists ::writing_timing_view] || !$::writing_timing_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
}

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Slot vector
# The spine's stage 2 register reaches the farthest group pin over about 200 um
set slot_inputs [get_ports {slot_flag[*] slot_index[*]}]
set_input_delay {*}$outside -max [expr {0.45 * $clk_period}] $slot_inputs
set_input_delay {*}$outside -min 0 $slot_inputs

# Records
# An upper group's record crosses about 180 um of spine and the merge crossbar.
# The valid flag also passes the merge's request, priority and grant logic and
# a fanout to every field bit of a bus: on the top's first route (run
# match_resolve_10) that took 551 ps at SS from the group pin, and the result
# registers missed by 50 ps with the flag 497 ps after the group's clock pin.
# The flag therefore leaves the group within a quarter of the period after its
# mean clock arrival. The fields pass only the AND-OR select and get 40%.
set record_valid_outputs [get_ports {record_valid[*]}]
set record_outputs [get_ports {record_action[*] record_instr[*] record_meter[*] record_stateful[*] record_next[*]}]
set_output_delay {*}$outside -max [expr {0.75 * $clk_period}] $record_valid_outputs
set_output_delay {*}$outside -min 0 $record_valid_outputs
set_output_delay {*}$outside -max [expr {0.60 * $clk_period}] $record_outputs
set_output_delay {*}$outside -min 0 $record_outputs

# Configuration bus
# The configuration master in the middle of the spine is registered at both ends
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_err cfg_rdata[*]}]
set_input_delay {*}$outside -max [expr {0.5 * $clk_period}] $cfg_inputs
set_input_delay {*}$outside -min 0 $cfg_inputs
set_output_delay {*}$outside -max [expr {0.5 * $clk_period}] $cfg_outputs
set_output_delay {*}$outside -min 0 $cfg_outputs

# Reset, test and scan ports
# The spine's synchronized core reset and the scan inputs split the period
# evenly. A scan output crosses up to about 120 um of the top's repeaters to
# the die edge (194 ps at SS in run match_resolve_10), so it leaves the group
# within a quarter of the period after its mean clock arrival.
set other_inputs [get_ports {rst_n scan_en test_mode scan_in[*]}]
set other_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max [expr {0.5 * $clk_period}] $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set_output_delay {*}$outside -max [expr {0.75 * $clk_period}] $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs
