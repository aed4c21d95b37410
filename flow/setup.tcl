# Session setup

source flow/kit.tcl
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/$level/config.tcl
set_thread_count $::env(THREADS)

# Read the timing views of one corner
proc read_timing_views {corner} {
  source $::platform_dir/liberty_suppressions.tcl
  foreach file [concat [cell_liberty $corner] [dict get $::macro_liberty $corner]] {
    read_liberty $file
  }
}

# Read the slow and fast views for repair
# Repair then meets setup at the slow corner and hold at the fast one in one
# session, while sign-off times each corner alone.
set repair_corners {SS FF}
proc read_repair_views {} {
  define_corners {*}$::repair_corners
  source $::platform_dir/liberty_suppressions.tcl
  foreach corner $::repair_corners {
    foreach file [concat [cell_liberty $corner] [dict get $::macro_liberty $corner]] {
      read_liberty -corner $corner $file
    }
  }
}

# Mark the cells the flow must not pick
proc set_cell_dont_use {} {
  foreach pattern [dont_use_patterns] {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}

# Read the constraints of a mode
# A constraint that names no object is an error, because it would silently
# leave paths untimed.
proc read_constraints {mode} {
  set file $::env([string toupper $mode]_SDC)
  puts "constraints: reading $file"
  utl::redirectStringBegin
  read_sdc $file
  set messages [utl::redirectStringEnd]
  puts -nonewline $messages
  set misses [regexp -all -inline -line {^.*(not found|no valid objects).*$} $messages]
  if {[llength $misses]} {
    utl::error FLW 1 "$file names objects that do not exist:\n[join $misses \n]"
  }
}

# Free the scan enable for design repair
# Held constant, its net to every scan flop is left unbuffered. It is held
# again for timing repair, because its paths are false in the mode.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
}

proc hold_scan_enable {value} {
  set_case_analysis $value [get_ports scan_en]
}

# Repair hold with the kit's delay cells
# The kit's hold buffers (HB*xp67) fall under the ban on fractional drive
# strengths. With only BUFx2 for delay, the group's input ports took 686 hold
# buffers in one 11 x 16 um patch beside its slot pins, where its detailed
# route stalled (run table_group_13c). HB4xp67 gives 2.7 times the delay of
# BUFx2 in 1.4 times the area, so the cells are freed for hold repair alone.
proc repair_hold {margin} {
  set hold_cells [get_lib_cells */HB*xp67_ASAP7*]
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $hold_cells
}

# Stop on endpoints that no constraint reaches
# Before stitching, the scan inputs of the flip-flops are left open and are
# skipped. With the stand-in clock constraints (STRICT=0) misses are only
# reported.
proc check_constrained {{skip_scan_inputs 0}} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock
  set messages [utl::redirectStringEnd]
  set misses {}
  foreach line [split $messages \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^Warning:} $line]} {
      continue
    }
    if {$skip_scan_inputs && [string match */SI $line]} {
      continue
    }
    lappend misses $line
  }
  if {[llength $misses]} {
    puts "constraints: [llength $misses] endpoints unconstrained or unclocked"
    puts [join [lrange $misses 0 19] \n]
    if {$::env(STRICT)} {
      utl::error FLW 2 "the design has unconstrained endpoints or unclocked registers"
    }
    return
  }
  puts "constraints: every endpoint is constrained"
}

# Find the instances of a master
proc instances_of {master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  set keyed {}
  foreach inst $found {
    lappend keyed [list [$inst getName] $inst]
  }
  set sorted {}
  foreach item [lsort -dictionary -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  return $sorted
}

# Stop on a macro that is off the die, off the grid or overlapping
proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} {
      utl::error FLW 3 "macro $name is not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      utl::error FLW 4 "macro $name lies outside the die"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      utl::error FLW 5 "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $inst} {
        continue
      }
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        utl::error FLW 6 "macro $name overlaps [$other getName]"
      }
    }
  }
  puts "macros: [llength $macros] placed legally"
}

# Stop on a supply pin without a net
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        if {$open < 10} {
          puts "supplies: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
        incr open
      }
    }
  }
  if {$open} {
    utl::error FLW 7 "$open supply pins are unconnected"
  }
  puts "supplies: every supply pin is connected"
}

# Set the parasitics estimate
proc set_wire_parasitics {} {
  source $::platform_dir/setRC.tcl
  # The kit's clock wire estimate is for M2 and M3, while the tree is routed
  # on M5 and above.
  set_wire_rc -clock -layer M5
}

# Rename the nets of the output ports
# A net named like its bus port loses the coupling to its inner nodes when
# the SPEF is read back (STA-1652, a thousand in the group), so it takes a
# name of its own. The netlist then joins it to the port by an assign.
proc rename_output_nets {} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getName] ne [$bterm getName]} {
      continue
    }
    set name [string map {[ _ ] {}} [$bterm getName]]_port
    if {[$block findNet $name] ne "NULL"} {
      utl::error FLW 45 "cannot rename the net of [$bterm getName], $name is taken"
    }
    $net rename $name
  }
}

# Buffer the inputs that buffer_ports passed over
# buffer_ports skips a port whose one load is a buffer, and the placement had
# put the buffers of the top's scan_in[0] to scan_in[3] beside the group pins,
# 100 um away. A view's single pin capacitance cannot model that wire, and
# the top's view missed its netlist there by up to 8.4 ps (match_resolve_16).
# The count is returned, so that the caller can repair the new nets.
proc buffer_far_inputs {buffer_cell distance_um} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set buffered {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
        || [$bterm getName] in $clock_ports} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set farthest 0.0
    foreach iterm [$net getITerms] {
      set cell [[$iterm getInst] getBBox]
      set distance [expr {(abs(([$cell xMin] + [$cell xMax]) / 2 - $x)
        + abs(([$cell yMin] + [$cell yMax]) / 2 - $y)) / double($dbu)}]
      set farthest [expr {max($farthest, $distance)}]
    }
    if {$farthest <= $distance_um} {
      continue
    }
    set inside_x [expr {min(max($x, [$core xMin] + $dbu), [$core xMax] - $dbu) / double($dbu)}]
    set inside_y [expr {min(max($y, [$core yMin] + $dbu), [$core yMax] - $dbu) / double($dbu)}]
    set loads {}
    foreach iterm [$net getITerms] {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set net_option [expr {[llength $loads] > 1 ? [list -net [get_nets [$net getName]]] : {}}]
    insert_buffer {*}$net_option -load_pins $loads -buffer_cell $buffer_cell \
      -buffer_name port_buffer -net_name port_net -location [list $inside_x $inside_y]
    lappend buffered [format "%s (%.1f um)" [$bterm getName] $farthest]
  }
  puts "ports: [llength $buffered] inputs with loads beyond $distance_um um buffered at their pins[expr {[llength $buffered] ? ": [join $buffered {, }]" : ""}]"
  return [llength $buffered]
}

# Hold the partitions' inputs to their budgets during setup repair
# A level with partitions gives the bounds in flow/LEVEL/budgets.tcl.
proc repair_budgets {} {
  set file flow/$::level/budgets.tcl
  if {![file exists $file]} {
    return
  }
  if {![llength [info procs hold_group_budgets]]} {
    source $file
  }
  hold_group_budgets
}

# Write a checkpoint
proc write_checkpoint {name} {
  puts "checkpoint: writing $::build_dir/$name.odb"
  write_db $::build_dir/$name.odb
}

# Set the routing layers of the level
proc set_routing_limits {} {
  set layers $::min_routing_layer-$::max_routing_layer
  set_routing_layers -signal $layers -clock M4-$::max_routing_layer
  set_global_routing_layer_adjustment $layers 0.25
}

# Count cells and area
# Utilization counts standard cells, taps and macros over the core, as the
# floorplan target does.
proc design_figures {} {
  set block [ord::get_db_block]
  set cells 0
  set taps 0
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
      incr taps
      set tap_area [expr {$tap_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
  return [dict create cells $cells taps $taps cell_area_um2 [format %.1f $cell_area] \
    tap_area_um2 [format %.1f $tap_area] macro_area_um2 [format %.1f $macro_area] \
    core_area_um2 [format %.1f $core_area] utilization_pct [format %.1f $utilization] \
    slvt_pct [format %.1f [expr {100.0 * $slvt / max($cells, 1)}]]]
}
