# Final timing report

source flow/setup.tcl
read_db $build_dir/6_final.odb
set corner $::env(CORNER)
set mode $::env(MODE)
read_timing_views $corner

# Extract the routed parasitics
set spef $build_dir/6_final_[string tolower $corner].spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef $spef

# Read the constraints on the extracted wires
# The port budgets' reference register is picked as the SDC is read, and
# sign-off picks it with its parasitics loaded.
set ::clock_tree_built 1
read_constraints $mode

set name 6_report_${mode}_[string tolower $corner]
set report $build_dir/reports/$name.rpt
puts "report: writing $report"
utl::teeFileBegin $report

# Summary
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_clock_latency -clocks [all_clocks]
report_design_area

# Worst paths
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay min -digits 1

# Constraint checks
check_setup -verbose
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd

# Figures for the run table
set figures [open $build_dir/reports/6_figures_${mode}_[string tolower $corner].txt w]
puts $figures "${mode}_[string tolower $corner]_wns_ps [sta::format_time [sta::worst_slack_cmd max] 1]"
puts $figures "${mode}_[string tolower $corner]_tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 1]"
puts $figures "${mode}_[string tolower $corner]_hold_ps [sta::format_time [sta::worst_slack_cmd min] 1]"
close $figures

# Estimate the static drop at the typical corner
# The activity is the tool's default and not the workload's, so the figure
# only guides the grid. M8 and M9 get sign-off's resistance, which the
# technology LEF leaves out.
if {$corner eq "TT" && $mode eq "func"} {
  set_layer_rc -layer M8 -resistance 0.01
  set_layer_rc -layer M9 -resistance 0.01
  report_power

  # Feed a level that has supply bumps at their feed points, as sign-off does
  # Without them the grid is fed over every strap of its top layer.
  if {[file exists flow/$level/bumps.tcl]} {
    source flow/$level/bumps.tcl
  }
  set figures [open $build_dir/reports/6_figures_ir.txt w]
  foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? 0.70 : 0.0}]
    set sources {}
    if {[info procs bump_points] ne ""} {
      set source_file $build_dir/reports/6_ir_${net}_sources.csv
      set channel [open $source_file w]
      foreach point [bump_points $net] {
        puts $channel "[lindex $point 0],[lindex $point 1],0.5,0.5"
      }
      close $channel
      set sources [list -vsrc $source_file]
    }
    utl::redirectStringBegin
    analyze_power_grid -net $net {*}$sources -voltage_file $build_dir/reports/6_ir_$net.csv
    set messages [utl::redirectStringEnd]
    puts -nonewline $messages
    if {[regexp -line {Worstcase IR drop:\s*(\S+)\s*V} $messages -> drop]} {
      puts $figures "ir_[string tolower $net]_pct [format %.2f [expr {100.0 * $drop / 0.70}]]"
    }
  }
  close $figures
}
