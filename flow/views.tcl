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

# Bound the slew at the data inputs
# write_timing_model gives each input's setup and hold as one number, taken
# at an ideal input slew, and no slew limit. On the top's first route a scan
# input arrived at 533 ps of slew, and flat timing read that path 90 ps worse
# than the view (run match_resolve_10). The limit keeps the top's drivers
# near the view's own slew, and sign-off checks it.
set input_slew_limit 100.0
set channel [open $liberty]
set text [read $channel]
close $channel
set limited 0
set lines {}
set pin ""
foreach line [split $text \n] {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  lappend lines $line
  if {[regexp {^(\s*)direction : input;} $line -> indent] && $pin ne "clk"} {
    lappend lines "${indent}max_transition : $input_slew_limit;"
    incr limited
  }
}
set channel [open $liberty w]
puts -nonewline $channel [join $lines \n]
close $channel
puts "views: $limited data inputs limited to $input_slew_limit ps of slew"
report_clock_latency -clocks [all_clocks]

# Write the abstract once
if {$corner eq "SS"} {
  puts "views: writing $build_dir/views/$design_name.lef"
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$design_name.lef
}
