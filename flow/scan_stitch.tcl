# Scan stitching

source flow/setup.tcl
read_db $build_dir/3_1_global_place.odb
set db [ord::get_db]
set block [ord::get_db_block]
set scan_buffer [vt_cell BUFx2 [lindex $vt_list 0]]

# Find the port that clocks a pin
# The walk goes back through clock gates, buffers and inverters.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Collect the scan flip-flops of each clock
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $scan_chains $port]} {
    utl::error FLW 30 "scan flip-flop [$inst getName] is clocked from '$port', which has no chain"
  }
  dict lappend domains $port $inst
}

# Order flip-flops in bands across the block
# Each band is walked in the opposite direction to the one before, so a chain
# snakes through its region without long returns. The bands run towards the
# scan output, so the last flip-flop sits near its port.
proc snake_order {insts band_height end_y} {
  set bands [dict create]
  foreach inst $insts {
    lassign [$inst getLocation] x y
    dict lappend bands [expr {int($y / $band_height)}] [list $x [$inst getName] $inst]
  }
  set keyed {}
  foreach band [dict keys $bands] {
    set centre [expr {($band + 0.5) * $band_height}]
    lappend keyed [list [expr {abs($centre - $end_y)}] $band]
  }
  set ordered {}
  set forward 1
  foreach item [lsort -real -decreasing -index 0 [lsort -integer -index 1 $keyed]] {
    set items [lsort -dictionary -index 1 [dict get $bands [lindex $item 1]]]
    set items [lsort -integer -index 0 [expr {$forward ? "-increasing" : "-decreasing"}] $items]
    foreach entry $items {
      lappend ordered [lindex $entry 2]
    }
    set forward [expr {!$forward}]
  }
  return $ordered
}

# Split a domain into chains of equal length along the level's axis
proc split_chains {insts count axis} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend keyed [list [expr {$axis eq "x" ? $x : $y}] [expr {$axis eq "x" ? $y : $x}] [$inst getName] $inst]
  }
  set keyed [lsort -dictionary -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  set total [llength $keyed]
  set parts {}
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    set part {}
    foreach item [lrange $keyed $first $last] {
      lappend part [lindex $item 3]
    }
    lappend parts $part
  }
  return $parts
}

# Remove a cell and whatever constant or buffer chain fed only it
proc remove_feeding_cells {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  puts "scan: removing [$inst getName] ([[$inst getMaster] getName])"
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set loads 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      if {$driver ne "NULL" && [regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
        remove_feeding_cells $driver
      }
      odb::dbNet_destroy $net
    }
  }
}

# Move a scan output port onto the net of the last flip-flop
# The RTL drives the port with a constant, whose cells go.
proc attach_output {port_name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set old_net [$bterm getNet]
  if {$old_net ne "NULL"} {
    set driver "NULL"
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || [llength [$old_net getBTerms]] > 1} {
      utl::error FLW 31 "$port_name shares its net with other logic"
    }
    $bterm disconnect
    if {$driver ne "NULL"} {
      remove_feeding_cells $driver
    }
    odb::dbNet_destroy $old_net
  }
  $bterm connect $net
}

# Stitch the chains
set report [open $build_dir/reports/scan_chains.rpt w]
set band_height [expr {10.0 * [$block getDbUnitsPerMicron]}]
dict for {port chains} $scan_chains {
  if {![dict exists $domains $port]} {
    utl::error FLW 32 "no scan flip-flop is clocked from $port"
  }
  set parts [split_chains [dict get $domains $port] [llength $chains] $scan_split_axis]
  foreach chain $chains part $parts {
    set input_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$input_net eq "NULL"} {
      set input_net [odb::dbNet_create $block scan_in_$chain]
      [$block findBTerm "scan_in\[$chain\]"] connect $input_net
    }
    set output_box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
    set end_y [expr {([$output_box yMin] + [$output_box yMax]) / 2}]
    set previous $input_net
    set position 0
    foreach inst [snake_order $part $band_height $end_y] {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $previous
      }
      puts $report "$chain $position [$inst getName]"
      incr position
    }
    # Buffer the last flip-flop when its output already drives a port
    if {[llength [$previous getBTerms]]} {
      set buffer [odb::dbInst_create $block [$db findMaster $scan_buffer] scan_out_buffer_$chain]
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $previous
      set previous [odb::dbNet_create $block scan_out_$chain]
      [$buffer findITerm Y] connect $previous
    }
    attach_output "scan_out\[$chain\]" $previous
    puts "scan: chain $chain on $port holds $position flip-flops"
  }
}
close $report

write_checkpoint 3_2_scan_stitch
