# Repair on the routed parasitics

source flow/setup.tcl

# Repair in rounds
# Each round times the routed wires on their own extraction, repairs what
# misses and routes the changes, and a round that changes nothing ends the
# stage. The first round may route every net again (eco_route_scope all in
# the level's routed repair settings), and every later round routes only the
# nets that it changed, over the kept wires. A whole reroute moves the
# timing again by as much as it mends: on table_group_13d the repair met
# setup by 10.4 ps on the first route, and the whole reroute after it read
# -61.7 ps, -1.8 ps of hold and 25 slew misses.
# Repair, route and timing each run in a session of their own. Set
# ECO_START_ROUND to restart from the database of the round before it.
set eco_rounds 3
set route_tries 3
set first_round 1
if {[info exists ::env(ECO_START_ROUND)]} {
  set first_round $::env(ECO_START_ROUND)
}
proc run_session {script} {
  exec [info nameofexecutable] -exit -no_init -no_splash $script >@ stdout 2>@ stderr
}
proc read_status {file} {
  set channel [open $file]
  set text [string trim [read $channel]]
  close $channel
  return $text
}

set database [expr {$first_round == 1 ? "5_2_drt" : "5_3_eco_round[expr {$first_round - 1}]"}]
for {set round $first_round} {$round <= $eco_rounds} {incr round} {
  puts "eco: round $round from $database"
  set ::env(ECO_ROUND) $round
  set ::env(ECO_INPUT) $database
  run_session flow/eco_round.tcl
  set status [read_status $build_dir/reports/5_3_eco_round$round.txt]
  if {[lindex $status 1] == 0} {
    puts "eco: round $round changed nothing"
    break
  }
  if {[lindex $status 3] == 0} {
    set database 5_3_eco_round$round
    continue
  }

  # Route the round's changes
  set route_input 5_3_eco_round${round}_guided
  for {set try 1} {1} {incr try} {
    set ::env(ECO_INPUT) $route_input
    set ::env(ECO_OUTPUT) 5_3_eco_round$round
    run_session flow/eco_route.tcl
    set outcome [read_status $build_dir/reports/5_3_eco_round$round.route.txt]
    puts "eco: round $round route try $try: $outcome"
    if {$outcome eq "clean"} {
      break
    }
    if {$try == $route_tries} {
      utl::error FLW 44 "round $round: the route was not clean after $try tries"
    }
    set route_input 5_3_eco_round${round}_retry
  }
  set database 5_3_eco_round$round
}
puts "eco: the repair ends with $database"
file copy -force $build_dir/$database.odb $build_dir/5_3_eco.odb

# Time the repair on its own extraction
read_db $build_dir/5_3_eco.odb
read_repair_views
set ::clock_tree_built 1
read_constraints func
set spef $build_dir/5_3_eco.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
foreach corner $repair_corners {
  read_spef -corner $corner $spef
}
puts "timing: 5_3_eco on its extraction"
report_parasitic_annotation
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout
