# Group port budgets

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

# Hold the group outputs to their budgets too
# Flat timing holds the top's share after each group output to the group's
# output delay (scan_out[1] of u_group1 0.4 ps over it in match_resolve_17),
# while the view's clock-to-output, which has slack inside the group, lets
# the top's repair spend that share. Each output's late arrival is therefore
# moved to the latest time that its budget lets the group give it: the
# copy's reference plus the period, less the group's setup uncertainty and
# the budget. The reference lies after flat timing's mean (6.6 ps at SS),
# which makes this that much tighter than flat timing, so the margin only
# covers the wire inside the group between its driver and the pin.
set ::output_budget_margin_ps 2.0

# Read the group's port budgets from its constraints of the mode
# The constraints run in an interpreter of their own, which keeps each input
# and output delay with the names of its ports and no design behind them.
proc read_group_budgets {sdc inputs outputs} {
  set ::budget_ports [concat $inputs $outputs]
  set ::budget_inputs $inputs
  set ::budget_outputs $outputs
  set ::budget_values [dict create]
  set ::budget_output_values [dict create]
  set ::budget_setup_uncertainty ""
  set reader [interp create -safe]
  foreach command {set_propagated_clock set_case_analysis set_timing_derate set_driving_cell
      set_load source create_clock} {
    interp alias $reader $command {} list
  }
  foreach command {get_lib_cells get_clocks} {
    interp alias $reader $command {} list
  }
  interp alias $reader all_clocks {} list clk
  interp alias $reader at_mean_arrival {} list -clock
  interp alias $reader get_ports {} budget_sdc_ports
  interp alias $reader all_inputs {} budget_sdc_direction inputs
  interp alias $reader all_outputs {} budget_sdc_direction outputs
  interp alias $reader set_clock_uncertainty {} budget_sdc_uncertainty
  interp alias $reader set_input_delay {} budget_sdc_port_delay budget_values
  interp alias $reader set_output_delay {} budget_sdc_port_delay budget_output_values
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  if {[catch {interp eval $reader $text} message]} {
    utl::error FLW 70 "cannot read the port budgets of $sdc: $message"
  }
  interp delete $reader
  if {$::budget_setup_uncertainty eq ""} {
    utl::error FLW 73 "$sdc sets no setup uncertainty"
  }
  return $::budget_values
}

proc budget_sdc_direction {direction args} {
  return [set ::budget_$direction]
}

proc budget_sdc_uncertainty {args} {
  if {[lindex $args 0] eq "-setup"} {
    set ::budget_setup_uncertainty [expr {double([lindex $args 1])}]
  } elseif {[lindex $args 0] ne "-hold"} {
    error "set_clock_uncertainty $args is not read by the budget reader"
  }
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

proc budget_sdc_port_delay {table args} {
  set sides {}
  set positional {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {$word in {-clock -reference_pin}} {
      incr index
    } elseif {$word in {-max -min}} {
      lappend sides [string range $word 1 end]
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      error "port delay option $word is not read by the budget reader"
    } else {
      lappend positional $word
    }
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  lassign $positional value names
  set allowed [expr {$table eq "budget_values" ? $::budget_inputs : $::budget_outputs}]
  if {"max" in $sides} {
    foreach name $names {
      if {$name ni $allowed} {
        error "$name is not a group [expr {$table eq "budget_values" ? "input" : "output"}]"
      }
      dict set ::$table $name [expr {double($value)}]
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
  set outputs {}
  foreach pin [get_pins [get_full_name [lindex $instances 0]]/*] {
    if {[get_property $pin direction] eq "input"} {
      lappend ports [$pin port_name]
    } elseif {[get_property $pin direction] eq "output"} {
      lappend outputs [$pin port_name]
    }
  }
  set budgets [read_group_budgets constraints/table_group.func.sdc $ports $outputs]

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
  } else {
    hold_input_budgets $targets
  }
  hold_output_budgets $instances $latency
}

# Set each input bound so that its required time falls on the target
proc hold_input_budgets {targets} {
  global budget_margin_ps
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

# Move each group output's late arrival to the latest time its budget allows
# The view's clock-to-output arc gets a larger late delay, so every path
# from the output keeps its own clock checks. A path delay bound through the
# pin drops the reference latency of an output port's delay (455.8 ps on the
# top's built tree), and an input delay on the pin lost another
# 20 ps at scan_out[1] of u_group1, against the moved arc.
# The derates scale the added delay, so it is set, read and set once more.
# An arc that already arrives later than its budget is left alone. Before
# the tree is built the top's registers capture at the ideal edge while the
# view's arcs carry the group's own latency, so the outputs already arrive
# that much late, and a budget counted from that latency held the top's
# first repair 948.5 ps short: the outputs are left as they are until the
# tree is built.
proc hold_output_budgets {instances latency} {
  global output_budget_margin_ps
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    puts "budgets: the group outputs are held to their budgets once the tree is built"
    return
  }
  set period [get_property [get_clocks clk] period]
  set scenes [sta::scenes]
  set arcs {}
  foreach instance $instances {
    set name [get_full_name $instance]
    set clock_pin [get_pins $name/clk]
    set reference [expr {[get_property $clock_pin arrival_max_rise] + $latency}]
    dict for {port budget} $::budget_output_values {
      set pin [get_pins -quiet $name/$port]
      if {$pin eq ""} {
        continue
      }
      set target [expr {$reference + $period - $::budget_setup_uncertainty - $budget + $output_budget_margin_ps}]
      foreach edge [get_timing_edges -from $clock_pin -to $pin] {
        foreach arc [$edge timing_arcs] {
          set transition [$arc to_edge_name]
          set arrival [get_property $pin arrival_max_$transition]
          if {$arrival eq "" || $arrival in {INF -INF} || $arrival >= $target - 0.01} {
            continue
          }
          set delays {}
          foreach scene $scenes {
            lappend delays [$edge arc_delay $arc $scene max]
          }
          lappend arcs [list $pin $edge $arc $transition $arrival $target $delays]
        }
      }
    }
  }
  if {![llength $arcs]} {
    puts "budgets: every group output already arrives at or after the time its budget allows"
    return
  }

  # Add the difference, then scale it by what the derates made of it
  proc set_output_arcs {arcs scales} {
    foreach entry $arcs scale $scales {
      lassign $entry pin edge arc transition arrival target delays
      foreach scene [sta::scenes] delay $delays {
        sta::set_arc_delay $edge $arc $scene max [expr {$delay + ($target - $arrival) * $scale * 1e-12}]
      }
    }
  }
  set scales [lrepeat [llength $arcs] 1.0]
  set_output_arcs $arcs $scales
  set scales {}
  foreach entry $arcs {
    lassign $entry pin edge arc transition arrival target
    set moved [expr {[get_property $pin arrival_max_$transition] - $arrival}]
    if {$moved <= 0} {
      utl::error FLW 74 "[get_full_name $pin] did not move with its clock-to-output arc"
    }
    lappend scales [expr {($target - $arrival) / $moved}]
  }
  set_output_arcs $arcs $scales

  # Report the moved arrivals and the worst slack behind them
  set worst ""
  set off 0.0
  foreach entry $arcs {
    lassign $entry pin edge arc transition arrival target
    set off [expr {max($off, abs([get_property $pin arrival_max_$transition] - $target))}]
    set slack [get_property $pin slack_max_$transition]
    if {$slack eq "" || $slack in {INF -INF} || abs($slack) > 1e6} {
      continue
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack "[get_full_name $pin] $transition"]
    }
  }
  if {$off > 0.1} {
    utl::error FLW 75 [format "a moved group output arrives %.2f ps from its budget" $off]
  }
  puts [format "budgets: %d clock-to-output arcs of the group outputs moved to their budgets with %.1f ps of margin, worst slack %.1f ps at %s" \
    [llength $arcs] $output_budget_margin_ps {*}$worst]
}
