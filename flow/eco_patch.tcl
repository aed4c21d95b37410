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

# Swap each slow driver of a net still over the slew limit to a faster flavour
# The patch's route can push the loads that stay on a buffered net over the
# limit (net5573 of match_resolve, 33 loads up to 326.2 ps at SS after the
# patch), and a faster flavour of the same outline needs no new wire. The
# flavours run from RVT (R) through LVT (L) to SLVT (SL).
proc slew_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set pins {}
  foreach line [split $text "\n"] {
    if {[string match "*(VIOLATED)*" $line]} {
      lappend pins [lindex $line 0]
    }
  }
  return [lsort -unique $pins]
}
set drivers [dict create]
foreach name [slew_violators] {
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin direction] ne "input"} {
    continue
  }
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  if {$driver ne ""} {
    dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
  }
}
foreach cell_name [dict keys $drivers] {
  set cell [get_cells $cell_name]
  set master [get_property $cell ref_name]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem flavour]} {
    puts "patch: $cell_name ($master) drives a net over the slew limit and has no faster flavour"
    continue
  }
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] \
    -filter "direction == input"]
  set load_names [lmap load $loads {get_full_name $load}]
  set chosen ""
  set speeds {R L SL}
  foreach faster [lrange $speeds [expr {[lsearch $speeds $flavour] + 1}] end] {
    replace_cell $cell $stem$faster
    set worst_slack 1e9
    foreach load $loads {
      set worst_slack [expr {min($worst_slack, [get_property $load slack_max], [get_property $load slack_min])}]
    }
    set over 0
    foreach name [slew_violators] {
      if {$name in $load_names} {
        incr over
      }
    }
    puts [format "patch: %s as %s%s leaves %d loads over the slew limit and %.2f ps of slack" \
      $cell_name $stem $faster $over $worst_slack]
    if {$over == 0 && $worst_slack >= 0} {
      set chosen $stem$faster
      break
    }
  }
  if {$chosen eq ""} {
    replace_cell $cell $master
    puts "patch: $cell_name kept as $master"
  } else {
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
