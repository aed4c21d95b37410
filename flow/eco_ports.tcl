# Port register balance

# Balance the port registers on the routed tree
# The placement estimate put every port register within 17 ps of the mean
# arrival, but the routed tree left the four record_valid registers up to
# 49 ps late at SS, over the port skew limit of 44.45 ps. A register more
# than 30 ps from its clock's mean is moved to the clock net of the nearest
# register that arrives within 10 ps of the mean behind the same gate.
set port_skew_limit 30.0
set port_skew_target 10.0
proc clock_source {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}
proc port_register_cells {block skipped_ports} {
  set found [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $skipped_ports} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list $net]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        if {[[$inst getMaster] isSequential]} {
          if {$pin in {D SI Q QN}} {
            dict set found $inst 1
          }
        } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          set other [$inst findITerm [expr {$input ? "Y" : "A"}]]
          if {$other ne "NULL" && [$other getNet] ne "NULL"} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# Skip the clocks and the test controls, which both modes hold constant
set skipped_ports {scan_en test_mode}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend skipped_ports [get_full_name $source]
  }
}
foreach clock [all_clocks] {
  set register_arrivals [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_name $pin] eq "CLK"} {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      dict set register_arrivals $inst [get_property $pin arrival_max_rise]
    }
  }

  # Find the registers at the ports through buffers and inverters
  set arrivals [dict create]
  foreach inst [port_register_cells $block $skipped_ports] {
    if {[dict exists $register_arrivals $inst]} {
      dict set arrivals $inst [dict get $register_arrivals $inst]
    }
  }
  if {![dict size $arrivals]} {
    continue
  }
  set total 0.0
  dict for {inst arrival} $arrivals {
    set total [expr {$total + $arrival}]
  }
  set mean [expr {$total / [dict size $arrivals]}]
  puts "clock: [get_full_name $clock] reaches [dict size $arrivals] port registers at [format %.1f $mean] ps on average"

  # Move the outliers
  dict for {inst arrival} $arrivals {
    if {abs($arrival - $mean) <= $port_skew_limit} {
      continue
    }
    set name [$inst getName]
    set clock_iterm [$inst findITerm CLK]
    set source [clock_source [$clock_iterm getNet]]
    set location [$inst getLocation]
    set best ""
    set best_distance 0
    dict for {other_inst other_arrival} $register_arrivals {
      if {abs($other_arrival - $mean) > $port_skew_target} {
        continue
      }
      set other_net [[$other_inst findITerm CLK] getNet]
      if {[clock_source $other_net] ne $source} {
        continue
      }
      set other_location [$other_inst getLocation]
      set distance [expr {abs([lindex $location 0] - [lindex $other_location 0])
                          + abs([lindex $location 1] - [lindex $other_location 1])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $other_net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      puts "clock: no leaf near the mean for $name at [format %.1f $arrival] ps"
      continue
    }
    lappend moved_clock_nets [[$clock_iterm getNet] getName] [$best getName]
    $clock_iterm disconnect
    $clock_iterm connect $best
    incr moved_clock_pins
    puts "clock: $name moved from [format %.1f $arrival] ps to the net [$best getName],\
      [format %.1f [expr {$best_distance / 1000.0}]] um away"
  }
}
puts "clock: $moved_clock_pins port registers moved to another clock net"

