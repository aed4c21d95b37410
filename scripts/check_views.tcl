# Timing view check

# Count a failure and go on
# Only the first misses of each check are printed, and comparison.rpt lists
# every pin.
set failures 0
set printed_limit 20
set printed [dict create]
proc fail {text {kind other}} {
  global failures printed_limit printed
  dict incr printed $kind
  if {[dict get $printed $kind] <= $printed_limit} {
    puts "FAIL: $text"
  } elseif {[dict get $printed $kind] == $printed_limit + 1} {
    puts "FAIL: further $kind misses are listed in comparison.rpt only"
  }
  incr failures
}

# Stop on a check that cannot run
proc abandon {text} {
  puts "FAIL: $text"
  puts "check_views: check abandoned"
  exit 2
}

# Read the settings
set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set tolerance_ps 3.0
set tolerance_pct 2.0
set view_instance u_view
foreach name {LEVEL CORNER NETLIST SPEF LIBERTY OUT_DIR FLOW_HOME EARLY_DERATE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    abandon "$name is not set"
  }
}

# Take the early derate that the level above puts on the view's instance
# The group's is read from the top's constraints of both modes, which must
# agree, so anything but a single number is refused.
set early_derate [string trim $::env(EARLY_DERATE)]
if {[llength $early_derate] != 1 || ![string is double -strict $early_derate]
    || $early_derate <= 0.5 || $early_derate > 1.0} {
  abandon "EARLY_DERATE is '$early_derate', not one derate between 0.5 and 1"
}
set level $::env(LEVEL)
set corner [string toupper $::env(CORNER)]
if {$corner ni {SS TT FF}} {
  abandon "corner $corner is none of SS, TT and FF"
}
set suffix [string tolower $corner]
set out_dir $::env(OUT_DIR)
set sdc_file $root/constraints/$level.func.sdc
if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
  set sdc_file $::env(SDC)
}
set macro_liberty {}
if {[info exists ::env(MACRO_LIBERTY)]} {
  set macro_liberty $::env(MACRO_LIBERTY)
}
set side ""
if {[info exists ::env(SIDE)]} {
  set side $::env(SIDE)
}

# Find the Liberty of the corner
if {![info exists ::env(VT_LIST)]} {
  set ::env(VT_LIST) "LVT RVT SLVT"
}
source $root/flow/kit.tcl
set liberty_files [concat [cell_liberty $corner] $macro_liberty]

# Time the netlist, then the view, each in a session of its own
# The view's cell has the level's own name, so it cannot stand beside the
# netlist's module in one session.
if {$side eq ""} {
  puts "check_views: $level at $corner, view $::env(LIBERTY)"
  puts "check_views: netlist $::env(NETLIST), parasitics $::env(SPEF)"
  puts "check_views: early cell derate $early_derate on the view's instance"
  set missing {}
  foreach file [concat $liberty_files [list $::env(NETLIST) $::env(SPEF) $::env(LIBERTY) $sdc_file]] {
    if {![file readable $file]} {
      lappend missing $file
    }
  }
  if {[llength $missing]} {
    foreach file $missing {
      puts "FAIL: missing $file"
    }
    abandon "[llength $missing] input files are missing"
  }
  file mkdir $out_dir
  set sta sta
  if {[info exists ::env(STA)] && $::env(STA) ne ""} {
    set sta $::env(STA)
  }
  foreach part {netlist view} {
    file delete -force $out_dir/$part.txt
    set ::env(SIDE) $part
    puts "check_views: timing the $part"
    set log [open $out_dir/$part.log w]
    set pipe [open "|$sta -no_splash -exit $script 2>@1" r]
    while {[gets $pipe line] >= 0} {
      puts $log $line
      if {[regexp {^(check_views|FAIL|note)} $line]} {
        puts $line
      }
    }
    close $log
    if {[catch {close $pipe} message]} {
      abandon "the $part session ended with an error ($out_dir/$part.log): [lindex [split $message \n] end]"
    }
    if {![file readable $out_dir/$part.txt]} {
      abandon "the $part session wrote no figures ($out_dir/$part.log)"
    }
  }
  unset ::env(SIDE)

  # Read both tables
  foreach part {netlist view} {
    set channel [open $out_dir/$part.txt]
    set table($part) [dict create]
    while {[gets $channel line] >= 0} {
      lassign $line kind port clock value
      dict set table($part) "$kind $port" [list $clock $value]
    }
    close $channel
  }

  # Compare every pin
  set report [open $out_dir/comparison.rpt w]
  puts $report [format "%-8s %-28s %-9s %10s %10s %8s %8s  %s" check pin clock netlist_ps view_ps diff_ps allowed result]
  set counts [dict create]
  set worst [dict create]
  set untimed 0
  dict for {key entry} $table(netlist) {
    lassign $key kind port
    lassign $entry clock netlist_value
    if {![dict exists $table(view) $key]} {
      fail "$kind at $port is not in the view's table"
      continue
    }
    set view_value [lindex [dict get $table(view) $key] 1]
    if {$netlist_value eq "none" && $view_value eq "none"} {
      incr untimed
      puts $report [format "%-8s %-28s %-9s %10s %10s %8s %8s  %s" $kind $port $clock none none - - "untimed in both"]
      continue
    }
    if {$netlist_value eq "none" || $view_value eq "none"} {
      fail "$kind at $port: netlist $netlist_value ps, view $view_value ps, so one of them has no arc" $kind
      puts $report [format "%-8s %-28s %-9s %10s %10s %8s %8s  %s" $kind $port $clock $netlist_value $view_value - - FAIL]
      continue
    }
    set difference [expr {$view_value - $netlist_value}]
    set allowed [expr {max($tolerance_ps, $tolerance_pct / 100.0 * abs($netlist_value))}]
    set result pass

    # Judge the early clock-to-output on its optimistic side only
    # The view's one arc per edge is also the late arc, which is held to the
    # tolerance both ways, so an early figure below the netlist's is the
    # derate's pessimism and not a fault of the view.
    set outside [expr {abs($difference) > $allowed}]
    if {$kind eq "early"} {
      set outside [expr {$difference > $allowed}]
    }
    if {$outside} {
      set result FAIL
      fail [format "%s at %s: view %.1f ps, netlist %.1f ps, off by %+.1f ps (allowed %.1f ps)" \
        $kind $port $view_value $netlist_value $difference $allowed] $kind
    }
    dict incr counts "$kind $result"
    if {$kind eq "early"} {
      if {![dict exists $worst early] || $difference > [lindex [dict get $worst early] 0]} {
        dict set worst early [list $difference $port]
      }
      if {![dict exists $worst pessimism] || $difference < [lindex [dict get $worst pessimism] 0]} {
        dict set worst pessimism [list $difference $port]
      }
    } elseif {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
      dict set worst $kind [list $difference $port]
    }
    puts $report [format "%-8s %-28s %-9s %10.1f %10.1f %+8.1f %8.1f  %s" $kind $port $clock \
      $netlist_value $view_value $difference $allowed $result]
  }
  dict for {key entry} $table(view) {
    if {![dict exists $table(netlist) $key]} {
      fail "[lindex $key 0] at [lindex $key 1] is in the view but not in the netlist's table"
    }
  }
  close $report

  # Summarize each check
  foreach kind {setup hold late early} {
    set passed [expr {[dict exists $counts "$kind pass"] ? [dict get $counts "$kind pass"] : 0}]
    set missed [expr {[dict exists $counts "$kind FAIL"] ? [dict get $counts "$kind FAIL"] : 0}]
    if {$passed + $missed == 0} {
      fail "no pin has a $kind figure in both tables"
      continue
    }
    lassign [dict get $worst $kind] difference port
    if {$kind eq "early"} {
      lassign [dict get $worst pessimism] lowest lowest_port
      puts [format "check_views: %-6s %4d pins within the tolerance, %4d outside, differences from %+.1f ps at %s to %+.1f ps at %s" \
        $kind $passed $missed $lowest $lowest_port $difference $port]
      continue
    }
    puts [format "check_views: %-6s %4d pins within the tolerance, %4d outside, largest difference %+.1f ps at %s" \
      $kind $passed $missed $difference $port]
  }

  # Give the early derate that would just cover the view's clock-to-output
  # The ratio below is the largest early derate on the view's instance that
  # would bring no output earlier than the netlist's early arrival.
  set ratios {}
  dict for {key entry} $table(netlist) {
    lassign $key kind port
    set netlist_value [lindex $entry 1]
    if {$kind ne "early" || $netlist_value eq "none" || ![dict exists $table(view) $key]} {
      continue
    }
    set view_value [lindex [dict get $table(view) $key] 1]
    if {$view_value ne "none" && $view_value > 0} {
      lappend ratios [list [expr {$netlist_value / $view_value * $early_derate}] $port]
    }
  }
  if {[llength $ratios]} {
    lassign [lindex [lsort -real -index 0 $ratios] 0] ratio port
    puts [format "check_views: early clock-to-output is covered by an early derate of %.3f on the view's cell (set by %s)" $ratio $port]
  }
  if {$untimed} {
    puts "note: $untimed pin checks are untimed in both the netlist and the view (comparison.rpt)"
  }
  if {$failures} {
    puts "check_views: $level $corner FAIL ($failures)"
    exit 1
  }
  puts "check_views: $level $corner PASS"
  exit 0
}

# Read the corner's Liberty
suppress_msg 1212
foreach file $liberty_files {
  read_liberty $file
}
if {$side eq "view"} {
  read_liberty $::env(LIBERTY)
}

# Read the netlist, or a wrapper that holds the view
proc port_declarations {netlist} {
  set channel [open $netlist]
  set declarations {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][\w$]*)\s*;} $line -> direction range name]} {
      lappend declarations [list $direction [string trim $range] $name]
    } elseif {[regexp {^\s*(wire|assign)\s} $line] || [regexp {^\s*endmodule} $line]} {
      break
    }
  }
  close $channel
  return $declarations
}

if {$side eq "netlist"} {
  read_verilog $::env(NETLIST)
  if {[catch {link_design $level} message]} {
    abandon "cannot link $level: $message"
  }
} else {
  set declarations [port_declarations $::env(NETLIST)]
  if {![llength $declarations]} {
    abandon "found no port declarations in $::env(NETLIST)"
  }
  set wrapper $out_dir/view_wrapper.v
  set channel [open $wrapper w]
  set names {}
  foreach declaration $declarations {
    lappend names [lindex $declaration 2]
  }
  puts $channel "module view_wrapper ([join $names {, }]);"
  foreach declaration $declarations {
    lassign $declaration direction range name
    puts $channel "  $direction [string trim "$range $name"];"
  }
  set connections {}
  foreach name $names {
    lappend connections ".$name\($name\)"
  }
  puts $channel "  $level $view_instance ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  if {[catch {link_design view_wrapper} message]} {
    abandon "cannot link the view wrapper: $message"
  }
  set instance [get_cells -quiet $view_instance]
  if {$instance eq "" || [$instance liberty_cell] eq "NULL"} {
    abandon "the view wrapper's $view_instance does not link to the Liberty cell $level"
  }
}
puts "check_views: $side linked"

# Read the constraints and keep the port delays aside
# The SDC's delays count from the mean register arrival, which only the
# netlist has, so each port is timed from its clock edge instead. The clock
# pins stay undriven, as when the view was written, because the view's checks
# are scalars taken at an ideal clock slew. The view is then timed as the
# level above times it: the SDC's derates act on its delay arcs, with the
# early one of its instance replaced below, and its setup and hold are taken
# as they stand.
set ::clock_tree_built 1
set ::writing_timing_view 1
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
if {[catch {read_sdc $sdc_file} message]} {
  abandon "cannot read $sdc_file: $message"
}
rename set_input_delay {}
rename set_output_delay {}
rename sdc_set_input_delay set_input_delay
rename sdc_set_output_delay set_output_delay
puts "check_views: constraints $sdc_file, [dict size $port_clocks] ports with a clock"

# Derate the view's instance early as the level above does
if {$side eq "view"} {
  set_timing_derate -early -cell_delay $early_derate [get_cells $view_instance]
}

# Free the scan enable as the view does
# The view keeps the scan arcs, so its check times the shift paths too.
unset_case_analysis [get_ports scan_en]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# Drop the crossings
# The view's checks belong to each port's own clock, as the flow writes them.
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

# Time every port from its clock edge
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set periods [dict create]
foreach clock [all_clocks] {
  dict set periods [get_name $clock] [get_property $clock period]
}
set timed {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  if {![dict exists $port_clocks $name]} {
    fail "input $name has no input delay in $sdc_file"
    continue
  }
  set_input_delay 0 -clock [dict get $port_clocks $name] $port
  lappend timed [list input $name $port]
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {![dict exists $port_clocks $name]} {
    fail "output $name has no output delay in $sdc_file"
    continue
  }
  set_output_delay 0 -clock [dict get $port_clocks $name] $port
  lappend timed [list output $name $port]
}

# Read the parasitics after the loads
if {$side eq "netlist"} {
  sta::redirect_string_begin
  read_spef $::env(SPEF)
  set messages [sta::redirect_string_end]
  set warnings [regexp -all -line {^Warning} $messages]
  if {$warnings} {
    fail "the SPEF reader gave $warnings warnings, for example: [lindex [regexp -all -inline -line {^Warning.*$} $messages] 0]"
  }
  sta::redirect_string_begin
  report_parasitic_annotation
  set messages [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $messages -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $messages -> partial]} {
    abandon "cannot parse the parasitic annotation report"
  }
  puts "check_views: parasitics $::env(SPEF), $unannotated unannotated and $partial partly annotated drivers"
  if {$partial} {
    fail "$partial nets are only partly annotated"
  }
}

# Write the figures of every pin
# An input's setup is the period less its slack, and its hold is the negated
# hold slack. An output's late and early figures are its arrivals.
proc figure {value} {
  if {$value eq "INF" || $value eq "-INF" || abs($value) > 1e6} {
    return none
  }
  return [format %.2f $value]
}

proc drives_a_load {port} {
  set net [get_nets -quiet [get_full_name $port]]
  if {$net eq ""} {
    return 1
  }
  set found 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_load] && [$pin is_leaf]} {
      set found 1
    }
  }
  $pins finish
  return $found
}

set channel [open $out_dir/$side.txt w]
foreach entry $timed {
  lassign $entry direction name port
  set clock [dict get $port_clocks $name]
  set period [dict get $periods $clock]
  set setup_slack [figure [get_property $port slack_max]]
  set hold_slack [figure [get_property $port slack_min]]

  # Take an input that drives nothing as untimed, where the timer gives a slack of zero
  if {$direction eq "input" && ![drives_a_load $port]} {
    set setup_slack none
    set hold_slack none
  }
  if {$direction eq "input"} {
    set setup [expr {$setup_slack eq "none" ? "none" : [format %.2f [expr {$period - $setup_slack}]]}]
    set hold [expr {$hold_slack eq "none" ? "none" : [format %.2f [expr {-$hold_slack}]]}]
    puts $channel [list setup $name $clock $setup]
    puts $channel [list hold $name $clock $hold]
  } else {
    set late [expr {$setup_slack eq "none" ? "none" : [format %.2f [expr {$period - $setup_slack}]]}]
    puts $channel [list late $name $clock $late]
    puts $channel [list early $name $clock $hold_slack]
  }
}
close $channel
puts "check_views: $side figures of [llength $timed] ports written"
exit 0
