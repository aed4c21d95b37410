# Match resolve, scan shift mode

# Core clock at the shift rate
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]

# APB clock
set pclk_period 10000
create_clock -name pclk -period $pclk_period [get_ports pclk]

# Sensor reference clock
set sens_clk_period 10000
create_clock -name sens_clk -period $sens_clk_period [get_ports sens_clk]

# Uncertainty
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Hold scan shift on, so every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Hold the reset bypass on, as the tester drives each domain's reset directly in test mode
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Give the sensor twice the derate, because its three corner views carry one set of figures
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */vt_monitor]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */vt_monitor]

# Give the group views a deeper early derate
# Each view carries only the latest clock-to-output of each edge, and the
# group netlist's earliest came down to 0.891 of it at SS (run
# views_early_derate), so hold through a group output needs 0.88 in place of
# 0.95. Flat timing reads the groups as netlists, where the filter finds no
# leaf instance and their own cells keep the group's derates.
set group_macros [get_cells -filter {is_hierarchical == 0} {u_group0 u_group1 u_group2 u_group3}]
set_timing_derate -early -cell_delay 0.88 $group_macros

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# Clock drivers
# Leave the clocks undriven while a timing view is written, because
# write_timing_model would add the driver's delay to every arc of the view.
if {![info exists ::writing_timing_view] || !$::writing_timing_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk pclk sens_clk}]
}

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]
set sensor_outside [at_mean_arrival sens_clk]

# Core clock ports
# Chains 0 to 9 run on clk
set core_inputs [get_ports {hit_flag[*] hit_index[*] scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_outputs [get_ports {result_valid[*] result_action[*] result_instr[*] result_meter[*] result_stateful[*] result_next[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$outside -max [expr {0.5 * $clk_period}] $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max [expr {0.5 * $clk_period}] $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# APB clock ports
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] scan_in[10]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[10]}]
set_input_delay {*}$apb_outside -max [expr {0.5 * $pclk_period}] $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max [expr {0.5 * $pclk_period}] $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Sensor clock ports
set_input_delay {*}$sensor_outside -max [expr {0.5 * $sens_clk_period}] [get_ports {scan_in[11]}]
set_input_delay {*}$sensor_outside -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$sensor_outside -max [expr {0.5 * $sens_clk_period}] [get_ports {scan_out[11]}]
set_output_delay {*}$sensor_outside -min 0 [get_ports {scan_out[11]}]

# Core reset
# Start the core reset at an edge of clk, so the bound below has an arrival to time
set_input_delay 0 -clock clk [get_ports rst_n]
# Bound the core reset to one clk period, because in test mode it drives the clk registers' resets past the synchronizer
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
# Drop its hold check, because the reset is asynchronous to every clock
set_false_path -hold -from [get_ports rst_n]

# APB reset
# Start the APB reset at an edge of pclk, so the bound below has an arrival to time
set_input_delay 0 -clock pclk [get_ports presetn]
# Bound the APB reset to one pclk period, because in test mode it drives the pclk registers' resets past the synchronizer
set_max_delay -ignore_clock_latency -from [get_ports presetn] $pclk_period
# Drop its hold check, because the reset is asynchronous to every clock
set_false_path -hold -from [get_ports presetn]

# Sensor reset
# Start the sensor reset at an edge of sens_clk, so the bound below has an arrival to time
set_input_delay 0 -clock sens_clk [get_ports sens_rst_n]
# Bound the sensor reset to one sens_clk period, because in test mode it drives the sens_clk registers' resets past the synchronizer
set_max_delay -ignore_clock_latency -from [get_ports sens_rst_n] $sens_clk_period
# Drop its hold check, because the reset is asynchronous to every clock
set_false_path -hold -from [get_ports sens_rst_n]

# APB and core crossings
# Held address and data words are qualified by a request that takes two clk edges through its synchronizer, so one clk period lets every word settle before its request is seen
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $clk_period
# Drop hold between these asynchronous clocks, because the bound above keeps every path timed
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Held read words are qualified by an acknowledge that takes two pclk edges through its synchronizer, so one pclk period lets every word settle before its acknowledge is seen
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $pclk_period
# Drop hold between these asynchronous clocks, because the bound above keeps every path timed
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# APB and sensor crossings
# Held sensor controls are qualified by a request that takes two sens_clk edges through its synchronizer, so one sens_clk period lets every word settle before its request is seen
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks sens_clk] $sens_clk_period
# Drop hold between these asynchronous clocks, because the bound above keeps every path timed
set_false_path -hold -from [get_clocks pclk] -to [get_clocks sens_clk]
# Held samples are qualified by a request that takes two pclk edges through its synchronizer, so one pclk period lets every sample settle before its request is seen
set_max_delay -ignore_clock_latency -from [get_clocks sens_clk] -to [get_clocks pclk] $pclk_period
# Drop hold between these asynchronous clocks, because the bound above keeps every path timed
set_false_path -hold -from [get_clocks sens_clk] -to [get_clocks pclk]
