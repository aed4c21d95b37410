# Match resolve clock trunk

set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set trunk_step 60.0

# Keep the roots of the spine's own tree apart from the group pins
# They stay on the clock port, because the spine's tree alone is deeper than
# the trunk, and a delay chain below brings them to the groups' arrival.
set spine_roots {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend spine_roots [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set root_iterm $iterm
  }
}

# Put the group clock pins back on the clock port
set group_pins [dict create]
foreach {iterm net} $trunk_pins {
  $iterm connect $clock_net
  dict lappend group_pins [[$iterm getBBox] yMin] \
    [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
set group_iterm [lindex $trunk_pins 0]

# Run the trunk down the middle of the spine to the die centre
# insert_buffer numbers the nets it makes, so each new net is found from a
# group pin that it drives.
set port_box [$clock_port getBBox]
set trunk_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set station_y [expr {[ord::dbu_to_microns [$port_box yMin]] - 3.0}]
set centre_y [expr {[ord::dbu_to_microns [[$block getDieArea] yMax]] / 2}]
set trunk_net $clock_net
set station 0
while {1} {
  set station_x $trunk_x
  if {$station_y <= $centre_y} {
    # Stand beside the sensor's keep-out, which covers the die centre
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      set x [ord::microns_to_dbu $station_x]
      set y [ord::microns_to_dbu $station_y]
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set station_x [expr {[ord::dbu_to_microns [$box xMin]] - 2.0}]
      }
    }
  }
  insert_buffer -buffer_cell $clock_root_buffer -net [get_nets [$trunk_net getName]] \
    -load_pins [concat {*}[dict values $group_pins]] -location [list $station_x $station_y] \
    -buffer_name clock_trunk_$station -net_name clock_trunk_$station
  set trunk_net [$group_iterm getNet]
  if {$station_y <= $centre_y} {
    break
  }
  set station_y [expr {max($centre_y, $station_y - $trunk_step)}]
  incr station
}
puts "clock: trunk of [expr {$station + 1}] buffers from the port to the die centre"

# Branch up and down to each pair of group pins
# Both branches have the same length, so every group pin has the same arrival.
foreach pair_y [lsort -integer [dict keys $group_pins]] {
  set name clock_groups_[expr {$pair_y < [ord::microns_to_dbu $centre_y] ? "south" : "north"}]
  insert_buffer -buffer_cell $clock_root_buffer -net [get_nets [$trunk_net getName]] \
    -load_pins [dict get $group_pins $pair_y] -location [list $trunk_x [ord::dbu_to_microns $pair_y]] \
    -buffer_name $name -net_name $name
}

# Read the group registers' mean latency at the slow corner
# It was measured from the group's clock pin when its views were written.
set channel [open $group_views/table_group_latency_ss.txt]
set group_internal [string trim [read $channel]]
close $channel

# Measure the clock arrival at a pin at the slow corner
# The arrival is taken midway between early and late, as the registers' mean.
proc slow_arrival {pin} {
  sta::worst_slack_cmd max
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ SS } [$path tag]]} {
        lappend times [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# Delay the spine's tree to the groups' total arrival
# The spine registers exchange data with the group registers on every slot,
# configuration and record bit, so they are balanced to the group registers
# and not to the group pins. Each delay buffer adds about 20 ps.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set group_arrival 0.0
foreach pin [concat {*}[dict values $group_pins]] {
  set group_arrival [expr {max($group_arrival, [slow_arrival $pin])}]
}
set target [expr {$group_arrival + $group_internal}]
lassign [[$root_iterm getInst] getLocation] root_x root_y
set delays 0
while {[set spine [mean_clock_arrival clk SS]] < $target - 10.0} {
  set name clock_spine_delay_$delays
  insert_buffer -buffer_cell $clock_delay_buffer -net [get_nets [[$root_iterm getNet] getName]] \
    -load_pins $spine_roots -location [list [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y]] \
    -buffer_name $name -net_name $name
  estimate_parasitics -placement
  incr delays
}
puts [format "clock: group pins %.1f ps, group registers %.1f ps, spine registers %.1f ps after %d delay buffers" \
  $group_arrival $target $spine $delays]
if {abs($spine - $target) > 30.0} {
  utl::warn FLW 51 [format "spine registers are %.1f ps from the group registers" [expr {$spine - $target}]]
}
