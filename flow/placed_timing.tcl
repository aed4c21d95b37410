# Placed timing report

source flow/setup.tcl
read_db $build_dir/3_3_detail_place.odb
read_timing_views SS
set mode $::env(MODE)
read_constraints $mode
set_wire_parasitics
estimate_parasitics -placement

set report $build_dir/reports/3_4_placed_timing_$mode.rpt
puts "report: writing $report"
utl::teeFileBegin $report

# Summary
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_design_area
report_cell_usage

# Worst paths
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay min -digits 1

# Constraint checks
check_setup -verbose
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd

# Slack for the run table
set wns [sta::format_time [sta::worst_slack_cmd max] 1]
set tns [sta::format_time [sta::total_negative_slack_cmd max] 1]
set hold [sta::format_time [sta::worst_slack_cmd min] 1]

# Trial global route for the congestion figure
# The routes are only measured and are not kept.
set overflow ""
if {$mode eq "func"} {
  set_routing_limits
  utl::redirectStringBegin
  global_route -allow_congestion -verbose -congestion_report_file $build_dir/reports/3_4_congestion.rpt
  set messages [utl::redirectStringEnd]
  puts -nonewline $messages
  regexp -line {^Total.*\s(\d+)\s*$} $messages -> overflow
}

# Figures for the run table
set figures [open $build_dir/reports/3_4_placed_figures_$mode.txt w]
puts $figures "wns_ps $wns"
puts $figures "tns_ps $tns"
puts $figures "hold_ps $hold"
puts $figures "overflow $overflow"
dict for {key value} [design_figures] {
  puts $figures "$key $value"
}
close $figures
