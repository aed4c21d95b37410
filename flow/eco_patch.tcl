# Routed patch of the last misses

source flow/setup.tcl

# Patch, route and time in sessions of their own
# The routed repair ends with the misses that its repair commands leave
# (RSZ-0064 on a scan input that missed hold by 3.9 ps, and a scan input over
# the slew limit, on table_group_13g). This stage mends them with single
# buffers placed by hand and routes only their nets over the kept wires.
proc run_session {script} {
  exec [info nameofexecutable] -exit -no_init -no_splash $script >@ stdout 2>@ stderr
}
proc read_status {file} {
  set channel [open $file]
  set text [string trim [read $channel]]
  close $channel
  return $text
}

run_session flow/eco_patch_edit.tcl
if {[lindex [read_status $build_dir/reports/5_3_patch.txt] 1] == 0} {
  file copy -force $build_dir/5_3_eco.odb $build_dir/5_3_patch.odb
  file copy -force $build_dir/5_3_eco.spef $build_dir/5_3_patch.spef
  exit
}

# Route the patch
set route_input 5_3_patch_guided
for {set try 1} {1} {incr try} {
  set ::env(ECO_INPUT) $route_input
  set ::env(ECO_OUTPUT) 5_3_patch
  run_session flow/eco_route.tcl
  set outcome [read_status $build_dir/reports/5_3_patch.route.txt]
  puts "patch: route try $try: $outcome"
  if {$outcome eq "clean"} {
    break
  }
  if {$try == 3} {
    utl::error FLW 49 "patch: the route was not clean after $try tries"
  }
  set route_input 5_3_patch_retry
}

# Time the patch on its own extraction
read_db $build_dir/5_3_patch.odb
read_repair_views
set ::clock_tree_built 1
read_constraints func
# Extract in a session of its own
# Extraction rewrites every wire as ordered paths and drops the router's
# patches, and this session may write the database after a flavour swap.
set ::env(EXTRACT_DB) 5_3_patch
run_session flow/extract.tcl
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/5_3_patch.spef
}

# Pick each hold buffer's flavour on the extracted wires
# The flavours share one outline and metal, so the wires stay valid.
set swapped 0
foreach cell [get_cells -quiet patch_hold_*] {
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] \
    -filter "direction == input"]
  set best ""
  foreach flavour {SL L R} {
    replace_cell $cell BUFx2_ASAP7_75t_$flavour
    set score 1e9
    foreach load $loads {
      set score [expr {min($score, [get_property $load slack_max], [get_property $load slack_min])}]
    }
    puts [format "patch: [get_full_name $cell] as BUFx2_ASAP7_75t_%s leaves %.2f ps" $flavour $score]
    if {$best eq "" || $score > $best_score} {
      set best BUFx2_ASAP7_75t_$flavour
      set best_score $score
    }
  }
  replace_cell $cell $best
  if {$best ne "BUFx2_ASAP7_75t_R"} {
    incr swapped
  }
}
if {$swapped} {
  write_db $build_dir/5_3_patch.odb
}
puts "timing: 5_3_patch on its extraction"
report_parasitic_annotation
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout
report_checks -path_delay min -group_path_count 5 -format end
