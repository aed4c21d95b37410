# Match resolve clock trunk

# Buffer the long wires of the spine's own tree
# The tree builder drove six configuration master registers from a buffer
# 116 um south of them in the narrow spine, and sign-off read 204 ps of clock
# slew at TT against 60 ps (run match_resolve_11b). Repeaters on every clock
# wire over 60 um took the worst clock slew on the placement estimate from
# 154 ps to 47 ps. They go in before the delay chain below, which then
# balances the spine to the groups with them in place.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 60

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

# Split the wires from the group scan outputs to their ports
# A group's own arc from clk to scan_out takes about 460 ps, which leaves the
# top about 170 ps to cross the spine to the south edge. The placement's
# buffers leave spans of over 200 um, and repair never splits the wire of a
# net with one load, so a repeater is placed every 90 um along each span.
set repeater_spacing 90.0
set repeaters 0
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
foreach group [instances_of table_group] {
  foreach iterm [$group getITerms] {
    if {![string match scan_out* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    while {![llength [$net getBTerms]]} {
      set loads {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend loads $load
        }
      }
      if {[llength $loads] != 1} {
        break
      }
      set load [lindex $loads 0]
      set output [[$load getInst] findITerm Y]
      lassign [[net_driver $net] getAvgXY] found x0 y0
      lassign [$load getAvgXY] found x1 y1
      set splits [expr {int(ceil(abs($x1 - $x0) + abs($y1 - $y0)) / [ord::microns_to_dbu $repeater_spacing])}]
      for {set piece $splits} {$piece > 0} {incr piece -1} {
        set fraction [expr {double($piece) / ($splits + 1)}]
        set x [ord::dbu_to_microns [expr {round($x0 + $fraction * ($x1 - $x0))}]]
        set y [ord::dbu_to_microns [expr {round($y0 + $fraction * ($y1 - $y0))}]]
        set name scan_repeater_$repeaters
        insert_buffer -load_pins [sta::find_pin [[$load getInst] getName]/[[$load getMTerm] getName]] \
          -buffer_cell [vt_cell BUFx12f SLVT] -location [list $x $y] -buffer_name $name -net_name $name
        set load [[[net_driver [$load getNet]] getInst] findITerm A]
        incr repeaters
      }
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        break
      }
      set net [$output getNet]
    }
  }
}
puts "clock: $repeaters repeaters on the group scan outputs"

# Buffer the test mode net
# Both modes hold test_mode by case analysis, so no repair before the tree
# touched its net, which runs from the north edge to the reset bypasses of
# three domains and of all four groups with 633 ps of slew at SS. It is freed
# for one repair of slew and load.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
set_case_analysis 0 [get_ports test_mode]
