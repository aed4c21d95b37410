# Level views for the level above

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

# Keep the port delays aside
# They count from the mean register arrival and do not change the model. Each
# port's clock is kept, so that its setup and hold can be timed from the
# clock edge below.
set port_clocks [dict create]
proc record_port_delay {args} {
  set clock ""
  for {set index 0} {$index < [llength $args]} {incr index} {
    if {[lindex $args $index] eq "-clock"} {
      set clock [lindex $args [incr index]]
    }
  }
  foreach port [get_ports [lindex $args end]] {
    set name [get_full_name $port]
    if {$clock ne "" && ![dict exists $::port_clocks $name]} {
      dict set ::port_clocks $name $clock
    }
  }
}
rename set_input_delay sdc_set_input_delay
rename set_output_delay sdc_set_output_delay
proc set_input_delay {args} { record_port_delay {*}$args }
proc set_output_delay {args} { record_port_delay {*}$args }
read_constraints func
rename set_input_delay {}
rename set_output_delay {}
rename sdc_set_input_delay set_input_delay
rename sdc_set_output_delay set_output_delay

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

# Write the timing view of this corner
# The model is written before anything times the design. After a timing
# update, write_timing_model gave every clock-to-output of the final group
# of run table_group_10 27.5 ps more at SS than the nominal figure.
set liberty $build_dir/views/${design_name}_$suffix.lib
puts "views: writing $liberty"
write_timing_model -library_name ${design_name}_$suffix -cell_name $design_name $liberty

# Keep each input's load range
# write_timing_model gives an input one capacitance, the largest of its
# loads' rise and fall figures. The kit's cells give each a range, and the
# level above times its early paths at the low end: at scan_en the view's
# 14.8 fF against the netlist's 11.3 fF made the top's driver 7.5 ps slower,
# and the view's hold at SS 8.9 ps short of the netlist's (table_group_13g).
set scene [sta::cmd_scene]
set load_ranges [dict create]
foreach port [all_inputs] {
  set net [get_nets -quiet [get_full_name $port]]
  if {$net eq ""} {
    continue
  }
  set range {}
  foreach side {min max} {
    lappend range [expr {[sta::Net_capacitance $net $scene $side] * 1e15}]
  }
  dict set load_ranges [get_full_name $port] $range
}

# Write the registers' mean clock latency for the top's trunk
# The view's clock tree paths run from the SRAM clocks to the latest
# register, so they do not give the registers' own latency.
set latency $build_dir/views/${design_name}_latency_$suffix.txt
set channel [open $latency w]
puts $channel [format %.1f [mean_clock_arrival clk]]
close $channel
puts "views: register latency [format %.1f [mean_clock_arrival clk]] ps at $corner"

# Time each data input from its clock edge at several slews
# write_timing_model leaves out the derates, so its setup and hold are
# nominal, about 20 ps below the derated figures on the final group of run
# table_group_10 at SS, and it takes them at an ideal input slew. The level
# above derates the view's delay arcs but never its checks, so each check is
# replaced by a table of its derated figures over the input slew.
set clock_ports {}
set clock_port_of [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
    dict set clock_port_of [get_name $clock] [get_full_name $source]
  }
}
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# Drop the crossings while the checks are timed
# Each check belongs to its port's own clock, and the bound of a crossing
# would otherwise set it.
set clock_names {}
foreach clock [all_clocks] {
  lappend clock_names [get_name $clock]
}
foreach launch $clock_names {
  foreach capture $clock_names {
    if {$launch ne $capture} {
      set_false_path -from [get_clocks $launch] -to [get_clocks $capture]
    }
  }
}

set data_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  if {![dict exists $port_clocks $name]} {
    utl::error FLW 60 "input $name has no input delay, so its view checks cannot be timed"
  }
  set_input_delay 0 -clock [dict get $port_clocks $name] $port
  lappend data_inputs $port
}

proc derated_check {port check edge} {
  set side [dict get {setup max hold min} $check]
  set slack [get_property $port slack_${side}_$edge]
  if {$slack eq "INF" || $slack eq "-INF" || abs($slack) > 1e6} {
    return ""
  }
  if {$check eq "setup"} {
    set period [get_property [get_clocks [dict get $::port_clocks [get_full_name $port]]] period]
    return [format %.5f [expr {$period - $slack}]]
  }
  return [format %.5f [expr {-$slack}]]
}

set check_slews {5.0 20.0 50.0 100.0}
set checks [dict create]
foreach slew $check_slews {
  set_input_transition $slew $data_inputs
  foreach port $data_inputs {
    set name [get_full_name $port]
    foreach check {setup hold} {
      foreach edge {rise fall} {
        dict lappend checks "$name $check $edge" [derated_check $port $check $edge]
      }
    }
  }
}
puts "views: [llength $data_inputs] data inputs timed at [join $check_slews {, }] ps of slew"

# Rewrite the view's checks and bound the slew at its data inputs
# The slew limit is the last slew of the check tables. On the top's first
# route a scan input arrived at 533 ps of slew, and flat timing read that
# path 90 ps worse than the view (run match_resolve_10).
set input_slew_limit [lindex $check_slews end]
set channel [open $liberty]
set text [read $channel]
close $channel
set limited 0
set ranged 0
set range_error 0.0
set replaced 0
set kept 0
set foreign 0
set shifts {}
set related ""
set lines {}
set pin ""
set check ""
foreach line [split $text \n] {
  if {[regexp {^\s*lu_table_template\(template_1\)} $line]} {
    lappend lines "  lu_table_template(check_slew) \{"
    lappend lines "    variable_1 : constrained_pin_transition;"
    lappend lines "    index_1(\"[join $check_slews {, }]\");"
    lappend lines "  \}"
  }
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set check ""
  } elseif {[regexp {^\s*bus\(} $line]} {
    set pin ""
  } elseif {[regexp {related_pin : "([^"]+)";} $line -> related]} {
  } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> check]} {
    if {![dict exists $port_clocks $pin] || [dict get $clock_port_of [dict get $port_clocks $pin]] ne $related} {
      set check ""
      incr foreign
    }
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set check ""
    set related ""
  } elseif {$check ne "" && [regexp {^(\s*)(rise|fall)_constraint\(scalar\)} $line -> indent edge]} {
    set constraint_edge $edge
    set constraint_line [llength $lines]
  } elseif {$check ne "" && [regexp {^(\s*)values\("([^"]+)"\);} $line -> indent value]} {
    set derated {}
    set key "$pin $check $constraint_edge"
    if {[dict exists $checks $key] && "" ni [dict get $checks $key]} {
      set derated [dict get $checks $key]
    }
    if {![llength $derated]} {
      incr kept
    } else {
      lappend shifts [list [expr {[lindex $derated 0] - $value}] "$check of $pin, data $constraint_edge"]
      lset lines $constraint_line [string map {(scalar) (check_slew)} [lindex $lines $constraint_line]]
      lappend lines "${indent}index_1(\"[join $check_slews {, }]\");"
      set line "${indent}values(\"[join $derated {, }]\");"
      incr replaced
    }
  }
  if {$pin ne "" && [dict exists $load_ranges $pin] && [regexp {^(\s*)capacitance : ([-\d.]+);} $line -> indent written]} {
    lassign [dict get $load_ranges $pin] low high
    set range_error [expr {max($range_error, abs($high - $written))}]
    lappend lines $line
    foreach edge {rise fall} {
      lappend lines [format "%s%s_capacitance_range (%.4f, %.4f);" $indent $edge $low $high]
    }
    incr ranged
    continue
  }
  lappend lines $line
  if {$pin ne "" && [regexp {^(\s*)direction : input;} $line -> indent] && $pin ni $clock_ports} {
    lappend lines "${indent}max_transition : $input_slew_limit;"
    incr limited
  }
}
set channel [open $liberty w]
puts -nonewline $channel [join $lines \n]
close $channel
if {![llength $shifts]} {
  utl::error FLW 61 "no setup or hold value of $liberty was replaced"
}
set sorted [lsort -real -decreasing -index 0 $shifts]
set mean_shift [expr {[tcl::mathop::+ {*}[lmap shift $shifts {lindex $shift 0}]] / [llength $shifts]}]
puts [format "views: %d setup and hold values made derated tables, which at %.0f ps of slew lie %+.1f ps above the nominal value on average" \
  $replaced [lindex $check_slews 0] $mean_shift]
foreach shift [lrange $sorted 0 2] {
  puts [format "views: %+.1f ps at the %s" {*}$shift]
}
puts "views: $kept checks kept nominal for want of a path, $foreign checks on another clock than their port's kept nominal"
puts "views: $limited data inputs limited to $input_slew_limit ps of slew"
puts [format "views: %d inputs given a load range, whose high end lies at most %.4f fF from the written capacitance" $ranged $range_error]
if {$ranged != [dict size $load_ranges] || $range_error > 0.01} {
  utl::error FLW 65 "[dict size $load_ranges] inputs have a load, $ranged were given a range, and a high end lies $range_error fF from the written capacitance"
}
report_clock_latency -clocks [all_clocks]

# Write the abstract once and check its pins
# Signal pins must lie on the level's edges and layers, and every supply on
# the layers that the level above joins.
if {$corner eq "SS"} {
  set abstract $build_dir/views/$design_name.lef
  puts "views: writing $abstract"
  write_abstract_lef -bloat_occupied_layers $abstract

  set pin_plan {
    table_group {edges {east} layers {M4} supplies {M6}}
    match_resolve {edges {north south} layers {M5 M7} supplies {M8 M9}}
  }
  set plan [dict get $pin_plan $level]
  set channel [open $abstract]
  set text [read $channel]
  close $channel
  if {![regexp {SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $text -> width height]} {
    utl::error FLW 62 "$abstract gives no size"
  }
  set misplaced {}
  set signal_pins 0
  set supply_layers [dict create VDD {} VSS {}]
  set name ""
  foreach line [split $text \n] {
    if {[regexp {^  PIN (\S+)} $line -> name]} {
      set use SIGNAL
      set layer ""
      continue
    }
    if {$name eq ""} {
      continue
    }
    if {[regexp {^  END } $line]} {
      if {$use eq "SIGNAL"} {
        incr signal_pins
      }
      set name ""
    } elseif {[regexp {USE (\S+) ;} $line -> use]} {
    } elseif {[regexp {LAYER (\S+) ;} $line -> layer]} {
      if {$use in {POWER GROUND} && [dict exists $supply_layers $name] && $layer ni [dict get $supply_layers $name]} {
        dict lappend supply_layers $name $layer
      }
    } elseif {$use eq "SIGNAL" && [regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
      set touched {}
      if {$x1 <= 0} { lappend touched west }
      if {$x2 >= $width} { lappend touched east }
      if {$y1 <= 0} { lappend touched south }
      if {$y2 >= $height} { lappend touched north }
      set on_edge 0
      foreach edge $touched {
        if {$edge in [dict get $plan edges]} {
          set on_edge 1
        }
      }
      if {!$on_edge || $layer ni [dict get $plan layers]} {
        lappend misplaced "$name ($layer at $x1 $y1)"
      }
    }
  }
  puts "views: $signal_pins signal pins in the abstract, [llength $misplaced] off the [join [dict get $plan edges] { and }] edges or off [join [dict get $plan layers] { and }]"
  if {[llength $misplaced]} {
    utl::error FLW 63 "[llength $misplaced] abstract pins lie off the plan, for example [lrange $misplaced 0 2]"
  }
  dict for {supply layers} $supply_layers {
    set missing {}
    foreach layer [dict get $plan supplies] {
      if {$layer ni $layers} {
        lappend missing $layer
      }
    }
    puts "views: supply $supply on [join [lsort $layers] {, }]"
    if {[llength $missing]} {
      utl::error FLW 64 "the abstract's $supply pin has no shape on [join $missing { and }]"
    }
  }
}
