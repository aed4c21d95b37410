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

# Budgets measured by flat timing
# Each budget covers the top's share of the path, measured by flat timing on
# the detailed routes of table_group_12c and match_resolve_12 and on the
# final pair of match_resolve_11b, with margin. The figures are in the
# integration notes.

# Slot vector
# The spine's stage 2 register reaches the farthest group pin over about
# 200 um, up to 464 ps after the group's mean at SS. At FF the earliest bit
# arrives 2 ps after the mean.
set slot_inputs [get_ports {slot_flag[*] slot_index[*]}]
set_input_delay {*}$outside -max [expr {0.56 * $clk_period}] $slot_inputs
set_input_delay {*}$outside -min 0 $slot_inputs

# Records
# The valid flag passes the merge's request, priority and grant logic and a
# fanout to every field bit of a bus, and the top needs up to 682 ps of the
# period after the group pin for it at SS. The fields pass only the AND-OR
# select, up to 546 ps.
set record_valid_outputs [get_ports {record_valid[*]}]
set record_outputs [get_ports {record_action[*] record_instr[*] record_meter[*] record_stateful[*] record_next[*]}]
set_output_delay {*}$outside -max [expr {0.78 * $clk_period}] $record_valid_outputs
set_output_delay {*}$outside -min 0 $record_valid_outputs
set_output_delay {*}$outside -max [expr {0.64 * $clk_period}] $record_outputs
set_output_delay {*}$outside -min 0 $record_outputs

# Configuration bus
# The configuration master sits in the middle of the spine, registered at
# both ends. Its bits reach the nearer groups up to 9 ps before the group's
# mean at FF, and its register takes the answer up to 558 ps after the group
# pin at SS. The acknowledge also runs to a register that clocks late, which
# needs it held 40 ps after the mean.
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set cfg_acknowledge [get_ports cfg_ack]
set cfg_outputs [get_ports {cfg_err cfg_rdata[*]}]
set_input_delay {*}$outside -max [expr {0.5 * $clk_period}] $cfg_inputs
set_input_delay {*}$outside -min -10 $cfg_inputs
set_output_delay {*}$outside -max [expr {0.65 * $clk_period}] $cfg_acknowledge
set_output_delay {*}$outside -min -45 $cfg_acknowledge
set_output_delay {*}$outside -max [expr {0.65 * $clk_period}] $cfg_outputs
set_output_delay {*}$outside -min 0 $cfg_outputs

# Reset
# The spine's synchronized core reset reaches the farthest group 550 ps after
# its mean at SS.
set reset_inputs [get_ports rst_n]
set_input_delay {*}$outside -max [expr {0.65 * $clk_period}] $reset_inputs
set_input_delay {*}$outside -min 0 $reset_inputs

# Test and scan ports
# The scan ports cross up to about 120 um of the top's repeaters to the die
# edge, which took up to 619 ps of the period into a group and 653 ps out of
# one at SS, so the group keeps a quarter of the period for either.
set test_inputs [get_ports {scan_en test_mode}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max [expr {0.5 * $clk_period}] $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_input_delay {*}$outside -max [expr {0.75 * $clk_period}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max [expr {0.75 * $clk_period}] $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
