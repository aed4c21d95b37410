# Table group, scan shift mode

# Core clock at the shift rate
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Propagate the clock once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Hold scan shift on, so every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Hold the reset bypass on, as the tester drives the reset directly in test mode
set_case_analysis 1 [get_ports test_mode]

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

# Scan ports
# A scan bit crosses the top's repeaters between the die edge and the group
# in up to 5.24 ns of the 10 ns shift period, so the scan ports take 60% of
# it and leave the group 40%.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max [expr {0.6 * $clk_period}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max [expr {0.6 * $clk_period}] $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# Other ports
# The configuration bits reach the nearer groups up to 9 ps before the mean
# at FF, and the acknowledge must be held 40 ps after it, as in the
# functional mode.
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set cfg_acknowledge [get_ports cfg_ack]
set other_inputs [get_ports {slot_flag[*] slot_index[*] rst_n scan_en test_mode}]
set other_outputs [get_ports {cfg_err cfg_rdata[*] record_*}]
set_input_delay {*}$outside -max [expr {0.5 * $clk_period}] $cfg_inputs
set_input_delay {*}$outside -min -10 $cfg_inputs
set_input_delay {*}$outside -max [expr {0.5 * $clk_period}] $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set_output_delay {*}$outside -max [expr {0.5 * $clk_period}] $cfg_acknowledge
set_output_delay {*}$outside -min -45 $cfg_acknowledge
set_output_delay {*}$outside -max [expr {0.5 * $clk_period}] $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs
