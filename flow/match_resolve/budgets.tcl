# Group input budgets

# Bound the group inputs to their budgets during setup repair
# A view's setup at an input is the group's own path from it, which often has
# slack beyond the budget, so the top's repair left rst_n of two copies and
# slot_index[11] of one up to 11.0 ps over their budgets in flat timing
# (match_resolve_16). Each input whose budget is tighter than its view check
# gets a path delay bound at the copy's clock pin arrival, plus the view's
# register latency and the budget. The 15 ps margin covers the view's
# latency, which lay 6.6 ps after flat timing's mean at SS, and the group's
# wire from the pin. Before the tree is built every clock is ideal, so the
# budget counts from zero. Sign-off and the views take the constraints as
# written.
set ::budget_margin_ps 15.0

# Read the group's input budgets from its constraints of the mode
# The constraints run in an interpreter of their own, which keeps each input
# delay with the names of its ports and no design behind them.
proc read_group_budgets {sdc ports} {
  set ::budget_ports $ports
  set ::budget_values [dict create]
  set reader [interp create -safe]
  foreach command {set_propagated_clock set_case_analysis set_timing_derate set_driving_cell
      set_load source create_clock set_clock_uncertainty set_output_delay} {
    interp alias $reader $command {} list
  }
  foreach command {get_lib_cells get_clocks} {
    interp alias $reader $command {} list
  }
  interp alias $reader all_clocks {} list clk
  interp alias $reader at_mean_arrival {} list -clock
  interp alias $reader get_ports {} budget_sdc_ports
  interp alias $reader all_inputs {} budget_sdc_ports *
  interp alias $reader all_outputs {} list
  interp alias $reader set_input_delay {} budget_sdc_input_delay
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  if {[catch {interp eval $reader $text} message]} {
    utl::error FLW 70 "cannot read the input budgets of $sdc: $message"
  }
  interp delete $reader
  return $::budget_values
}

proc budget_sdc_ports {args} {
  set names {}
  foreach pattern [concat {*}$args] {
    set glob [string map {[ \\[ ] \\]} $pattern]
    foreach name $::budget_ports {
      if {[string match $glob $name]} {
        lappend names $name
      }
    }
  }
  return $names
}

proc budget_sdc_input_delay {args} {
  set sides {}
  set positional {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {$word in {-clock -reference_pin}} {
      incr index
    } elseif {$word in {-max -min}} {
      lappend sides [string range $word 1 end]
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      error "set_input_delay $word is not read by the budget reader"
    } else {
      lappend positional $word
    }
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  lassign $positional value names
  if {"max" in $sides} {
    foreach name $names {
      dict set ::budget_values $name [expr {double($value)}]
    }
  }
}

# Take the tightest required time at a pin over both edges
proc budget_required {pin} {
  set found ""
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_max_$edge]
    set slack [get_property $pin slack_max_$edge]
    if {$arrival eq "" || $slack eq "" || $slack in {INF -INF} || $arrival in {INF -INF}
        || abs($slack) > 1e6 || abs($arrival) > 1e6} {
      continue
    }
    set time [expr {$arrival + $slack}]
    set found [expr {$found eq "" ? $time : min($found, $time)}]
  }
  return $found
}

# Bound the group inputs whose budget is tighter than their view's check
proc hold_group_budgets {} {
  global budget_margin_ps
  if {[info exists ::budget_pins] && [llength $::budget_pins]} {
    unset_path_exceptions -setup -to $::budget_pins
  }
  set ::budget_pins {}
  set instances {}
  foreach cell [get_cells u_group*] {
    if {[get_property $cell ref_name] eq "table_group"} {
      lappend instances $cell
    }
  }
  if {[llength $instances] != 4} {
    utl::error FLW 71 "found [llength $instances] group views, not 4"
  }
  set latency_file $::build_dir/../table_group/views/table_group_latency_ss.txt
  set channel [open $latency_file]
  set latency [string trim [read $channel]]
  close $channel
  set ports {}
  foreach pin [get_pins [get_full_name [lindex $instances 0]]/*] {
    if {[get_property $pin direction] eq "input"} {
      lappend ports [$pin port_name]
    }
  }
  set budgets [read_group_budgets constraints/table_group.func.sdc $ports]

  # Find the inputs whose budget sets the earlier required time
  set targets [dict create]
  foreach instance $instances {
    set name [get_full_name $instance]
    set reference 0.0
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set reference [expr {[get_property [get_pins $name/clk] arrival_max_rise] + $latency}]
    }
    dict for {port budget} $budgets {
      set pin [get_pins -quiet $name/$port]
      if {$pin eq ""} {
        continue
      }
      set required [budget_required $pin]
      if {$required eq ""} {
        continue
      }
      set target [expr {$reference + $budget - $budget_margin_ps}]
      if {$target < $required} {
        dict set targets [get_full_name $pin] $target
      }
    }
  }
  if {![dict size $targets]} {
    puts "budgets: every group input's view check is tighter than its budget"
    return
  }

  # Set each bound so that its required time falls on the target
  set pins [get_pins [dict keys $targets]]
  set_max_delay 0 -to $pins
  set bounds [dict create]
  set worst ""
  dict for {name target} $targets {
    set pin [get_pins $name]
    set required [budget_required $pin]
    if {$required eq ""} {
      utl::error FLW 72 "$name has no required time under a path delay bound"
    }
    dict set bounds $name [expr {$target - $required}]
  }
  unset_path_exceptions -setup -to $pins
  dict for {name bound} $bounds {
    set_max_delay $bound -to [get_pins $name]
    lappend ::budget_pins [get_pins $name]
  }
  foreach pin $::budget_pins {
    set slack [expr {min([get_property $pin slack_max_rise], [get_property $pin slack_max_fall])}]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name $pin]]
    }
  }
  puts [format "budgets: %d group inputs bound to their budgets less %.1f ps, worst slack %.1f ps at %s" \
    [llength $::budget_pins] $budget_margin_ps {*}$worst]
}
