# Scan chains by clock leaf

# Placement stitching links neighbours on different clock leaves, and those
# links took most of the hold buffers: in run table_group_12c, 771 of 1,839
# links across leaves needed one, against 3 of 998 links within a leaf. Once
# the tree is built, each chain is therefore walked again leaf by leaf. A
# leaf takes its place in the chain from the mean position of its flip-flops
# in the placement order, and its flip-flops keep their order. The chain's
# first input net and its last flip-flop, which drives the scan output, stay.

# Find the scan flip-flop that a net feeds, through buffers
proc scan_successor {net} {
  set stack [list $net]
  set found {}
  while {[llength $stack]} {
    set current [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend stack [$output getNet]
        }
      }
    }
  }
  if {[llength $found] > 1} {
    utl::error FLW 40 "net [$net getName] feeds [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

# Remove buffers that no longer drive anything
proc remove_idle_buffers {nets} {
  foreach net $nets {
    if {[catch {$net getName}]} {
      continue
    }
    set loads [expr {[llength [$net getBTerms]]}]
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && $driver ne "NULL" && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      remove_idle_buffers [list $input]
    }
  }
}

set block [ord::get_db_block]
set report [open $build_dir/reports/scan_chains.rpt w]
dict for {port chains} $scan_chains {
  foreach chain $chains {
    # Trace the chain as stitched
    set input_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set first [scan_successor $input_net]
    if {$first eq ""} {
      utl::error FLW 41 "scan_in\[$chain\] feeds no scan flip-flop"
    }
    set input_net [[$first findITerm SI] getNet]
    set flops {}
    set inst $first
    while {$inst ne ""} {
      if {[llength $flops] > 100000} {
        utl::error FLW 42 "chain $chain does not end"
      }
      lappend flops $inst
      set inst [scan_successor [[$inst findITerm QN] getNet]]
    }
    set last [lindex $flops end]

    # Gather the flip-flops by clock leaf
    set leaves [dict create]
    set position 0
    foreach inst [lrange $flops 0 end-1] {
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $position $inst]
      incr position
    }
    set last_leaf [[[$last findITerm CLK] getNet] getName]
    set keyed {}
    dict for {leaf members} $leaves {
      set sum 0
      foreach member $members {
        incr sum [lindex $member 0]
      }
      set mean [expr {$leaf eq $last_leaf ? 1e12 : double($sum) / [llength $members]}]
      lappend keyed [list $mean $leaf]
    }
    set order {}
    foreach item [lsort -real -index 0 $keyed] {
      foreach member [dict get $leaves [lindex $item 1]] {
        lappend order [lindex $member 1]
      }
    }
    lappend order $last

    # Count links across leaves before and after
    set before 0
    set after 0
    for {set index 1} {$index < [llength $flops]} {incr index} {
      set previous_leaf [[[[lindex $flops [expr {$index - 1}]] findITerm CLK] getNet] getName]
      set leaf [[[[lindex $flops $index] findITerm CLK] getNet] getName]
      if {$previous_leaf ne $leaf} {
        incr before
      }
      set previous_leaf [[[[lindex $order [expr {$index - 1}]] findITerm CLK] getNet] getName]
      set leaf [[[[lindex $order $index] findITerm CLK] getNet] getName]
      if {$previous_leaf ne $leaf} {
        incr after
      }
    }

    # Stitch the chain in the new order
    set freed {}
    foreach inst $order {
      set si [$inst findITerm SI]
      lappend freed [$si getNet]
      $si disconnect
    }
    set previous $input_net
    set position 0
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      puts $report "$chain $position [$inst getName]"
      incr position
    }
    remove_idle_buffers $freed
    puts "scan: chain $chain holds $position flip-flops, links across clock leaves $before before and $after after"
  }
}
close $report
