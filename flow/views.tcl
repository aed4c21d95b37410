# Group views for the top

source flow/setup.tcl
read_db $build_dir/6_final.odb
set corner $::env(CORNER)
read_timing_views $corner

# Read the constraints without drivers
# write_timing_model would count an input's driving cell, the clock's too,
# into every arc, and the top sets its own drivers.
set ::clock_tree_built 1
set ::writing_timing_view 1
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_constraints func

# Free the scan enable, so the scan arcs stay in the view for the top's shift
# mode. The reset bypass stays off: in test mode it feeds every reset flop
# straight from rst_n, which would set an 800 ps setup time on rst_n in the
# functional view.
free_scan_enable

# Extract the routed parasitics
file mkdir $build_dir/views
set suffix [string tolower $corner]
set spef $build_dir/views/${design_name}_$suffix.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
puts "views: writing $spef"
write_spef $spef
read_spef $spef

# Write the registers' mean clock latency for the top's trunk
# The view's clock tree paths run from the SRAM clocks to the latest
# register, so they do not give the registers' own latency.
set latency $build_dir/views/${design_name}_latency_$suffix.txt
set channel [open $latency w]
puts $channel [format %.1f [mean_clock_arrival clk]]
close $channel
puts "views: register latency [format %.1f [mean_clock_arrival clk]] ps at $corner"

# Write the timing view of this corner
set liberty $build_dir/views/${design_name}_$suffix.lib
puts "views: writing $liberty"
write_timing_model -library_name ${design_name}_$suffix -cell_name $design_name $liberty
report_clock_latency -clocks [all_clocks]

# Write the abstract once
if {$corner eq "SS"} {
  puts "views: writing $build_dir/views/$design_name.lef"
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$design_name.lef
}
