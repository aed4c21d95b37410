# Flat timing across the hierarchy

# Count a failure and go on
set failures 0
proc fail {text} {
  global failures
  puts "FAIL: $text"
  incr failures
}

# Stop on a check that cannot run
proc abandon {text} {
  puts "FAIL: $text"
  puts "flat_timing: check abandoned"
  exit 2
}

# Convert seconds to picoseconds
proc picoseconds {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# Read the settings
set root [file dirname [file dirname [file normalize [info script]]]]
set clock_name clk
set insertion_limit_ps 600.0
set top_share_ps 280.0
set group_share_ps 270.0
set balance_ps 30.0
set sram_master fakeram_256x128
set sram_derate 0.10
set group_instances {u_group0 u_group1 u_group2 u_group3}
set physical_cells {TAPCELL* FILLER* DECAP*}
set path_limit 20000
if {[info exists ::env(SETTINGS)] && $::env(SETTINGS) ne ""} {
  if {![file readable $::env(SETTINGS)]} {
    abandon "cannot read the settings $::env(SETTINGS)"
  }
  puts "flat_timing: settings $::env(SETTINGS)"
  source $::env(SETTINGS)
}

# Check the inputs
foreach name {MODE CORNER TOP_NETLIST GROUP_NETLIST TOP_SPEF GROUP_SPEF OUT_DIR FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    abandon "$name is not set"
  }
}
set mode $::env(MODE)
set corner [string toupper $::env(CORNER)]
if {$mode ni {func shift}} {
  abandon "mode $mode is neither func nor shift"
}
if {$corner ni {SS FF}} {
  abandon "corner $corner is neither SS nor FF"
}
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set sdc_file $root/constraints/match_resolve.$mode.sdc
if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
  set sdc_file $::env(SDC)
}
set parasitics extracted
if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) ne ""} {
  set parasitics $::env(PARASITICS)
}
puts "flat_timing: mode $mode, corner $corner, parasitics $parasitics"
if {$parasitics ne "extracted"} {
  puts "note: the parasitics are $parasitics, not extracted from routing, so every figure below is an estimate"
}

# Find the Liberty of the corner
# The kit's file list needs VT_LIST only for dont_use, which is not used here.
if {![info exists ::env(VT_LIST)]} {
  set ::env(VT_LIST) "LVT RVT SLVT"
}
source $root/flow/kit.tcl
set suffix [string tolower $corner]
set liberty_files [concat [cell_liberty $corner] [list $ram_liberty $root/ip/vt_monitor/vt_monitor_$suffix.lib]]
set inputs [concat $liberty_files [list $::env(TOP_NETLIST) $::env(GROUP_NETLIST) \
  $::env(TOP_SPEF) $::env(GROUP_SPEF) $sdc_file]]
set missing {}
foreach file $inputs {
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

# Mend the clock gates in copies of the Liberty
# With SE held at 1, as in shift mode, OpenSTA keeps only the conditional
# falling arc from CLK to GCLK and drops the default arc, so no rising clock
# edge passes a gate. The copies drop that condition.
set work_dir $out_dir/inputs
file mkdir $work_dir
set mended 0
set read_files {}
foreach file $liberty_files {
  if {[file extension $file] ne ".lib"} {
    lappend read_files $file
    continue
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set count [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {!$count} {
    lappend read_files $file
    continue
  }
  set copy $work_dir/[file tail $file]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  lappend read_files $copy
  incr mended $count
}
set liberty_files $read_files
puts "flat_timing: mended $mended clock gate arcs in copies of the Liberty"

# Rename port registers in copies of the netlists and parasitics
# A flop that bears its output port's name (result_action[0]) makes OpenSTA
# read the SPEF node result_action[0]:1 as a pin of that flop, which leaves
# the port's net half annotated. The copies give such instances a suffix.
set rename_suffix _flat

proc unescape {name} {
  return [string map {\\ {}} $name]
}

proc verilog_names {text} {
  set nets [dict create]
  set instances [dict create]
  foreach line [split $text \n] {
    if {[regexp {^\s*(input|output|inout|wire)\s+(?:\[(-?\d+):(-?\d+)\]\s+)?([^;]*);} $line -> kind high low names]} {
      foreach name [split $names ,] {
        set name [string trim [unescape [string trim $name]]]
        if {$high eq ""} {
          dict set nets $name 1
          continue
        }
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
          dict set nets "$name\[$bit\]" 1
        }
      }
    } elseif {[regexp {^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> master name]
              && $master ni {module assign}} {
      dict set instances [unescape $name] 1
    }
  }
  return [list $nets $instances]
}

proc write_renamed_netlist {source target} {
  set channel [open $source]
  set text [read $channel]
  close $channel
  lassign [verilog_names $text] nets instances
  set renamed [dict create]
  foreach name [dict keys $instances] {
    if {[dict exists $nets $name]} {
      set new $name$::rename_suffix
      if {[dict exists $nets $new] || [dict exists $instances $new]} {
        abandon "cannot rename $name in $source, because $new exists"
      }
      dict set renamed $name $new
    }
  }
  set lines {}
  foreach line [split $text \n] {
    if {[regexp {^(\s*[A-Za-z_][\w$]*\s+)(\\\S+ |[A-Za-z_][\w$]*)(\s*\(.*)$} $line -> head name tail]} {
      set plain [string trim [unescape $name]]
      if {[dict exists $renamed $plain]} {
        set line "$head[string trimright $name]$::rename_suffix [string trimleft $tail]"
      }
    }
    lappend lines $line
  }
  set channel [open $target w]
  puts -nonewline $channel [join $lines \n]
  close $channel
  return $renamed
}

proc write_renamed_spef {source target renamed} {
  set in [open $source]
  set out [open $target w]
  set names [dict create]
  set in_map 0
  set count 0
  while {[gets $in line] >= 0} {
    if {[string match {\*NAME_MAP*} $line]} {
      set in_map 1
    } elseif {$in_map && [regexp {^(\*\d+)\s+(\S+)} $line -> key value]} {
      dict set names $key $value
    } elseif {$in_map && [string match {\**} $line]} {
      set in_map 0
    }
    if {!$in_map && [string first : $line] >= 0} {
      set tokens {}
      set changed 0
      foreach token [regexp -all -inline {\S+} $line] {
        set colon [string last : $token]
        if {$colon > 0} {
          set prefix [string range $token 0 [expr {$colon - 1}]]
          set pin [string range $token [expr {$colon + 1}] end]
          if {![string is digit -strict $pin]} {
            if {[dict exists $names $prefix]} {
              set prefix [dict get $names $prefix]
            }
            if {[dict exists $renamed [unescape $prefix]]} {
              set token $prefix$::rename_suffix:$pin
              set changed 1
              incr count
            }
          }
        }
        lappend tokens $token
      }
      if {$changed} {
        set line [join $tokens " "]
      }
    }
    puts $out $line
  }
  close $in
  close $out
  return $count
}

set top_netlist $work_dir/match_resolve.v
set group_netlist $work_dir/table_group.v
set top_spef $work_dir/match_resolve.spef
set group_spef $work_dir/table_group.spef
puts "flat_timing: top netlist $::env(TOP_NETLIST)"
set top_renamed [write_renamed_netlist $::env(TOP_NETLIST) $top_netlist]
puts "flat_timing: group netlist $::env(GROUP_NETLIST)"
set group_renamed [write_renamed_netlist $::env(GROUP_NETLIST) $group_netlist]
puts "flat_timing: renamed [dict size $top_renamed] top and [dict size $group_renamed] group port registers for the SPEF reader"
puts "flat_timing: top parasitics $::env(TOP_SPEF)"
set count [write_renamed_spef $::env(TOP_SPEF) $top_spef $top_renamed]
puts "flat_timing: group parasitics $::env(GROUP_SPEF)"
incr count [write_renamed_spef $::env(GROUP_SPEF) $group_spef $group_renamed]
puts "flat_timing: $count SPEF pin references follow the renamed registers"

# Read the corner's Liberty
sta::set_thread_count 2
suppress_msg 1212
puts "flat_timing: reading [llength $liberty_files] Liberty files of $corner"
foreach file $liberty_files {
  read_liberty $file
}

# Link the group netlist under the top
# The group's own Liberty view is never read, so every u_group instance
# must link to the group netlist.
puts "flat_timing: linking match_resolve with table_group"
suppress_msg 198 199
read_verilog $group_netlist
read_verilog $top_netlist
if {[catch {link_design match_resolve} message]} {
  abandon "cannot link match_resolve: $message"
}
foreach instance $group_instances {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || ![get_property $cell is_hierarchical]} {
    abandon "$instance is not a hierarchical instance of the group netlist"
  }
}
set black_boxes [dict create]
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} {
    continue
  }
  if {[$instance liberty_cell] eq "NULL"} {
    dict incr black_boxes [get_property $instance ref_name]
  }
}
dict for {master count} $black_boxes {
  set physical 0
  foreach pattern $physical_cells {
    if {[string match $pattern $master]} {
      set physical 1
    }
  }
  if {$physical} {
    puts "flat_timing: $count $master cells have no timing, as physical cells"
  } else {
    fail "$count $master instances have no Liberty and are left untimed"
  }
}

# Read the constraints with a propagated clock
set ::clock_tree_built 1
puts "flat_timing: constraints $sdc_file"
if {[catch {read_sdc $sdc_file} message]} {
  abandon "cannot read $sdc_file: $message"
}

# Derate the SRAM
# The top's constraints name no SRAM, and its Liberty is typical only.
set sram_cells [get_lib_cells -quiet */$sram_master]
if {$sram_cells eq ""} {
  abandon "no Liberty cell $sram_master was read"
}
set_timing_derate -early -cell_delay [expr {1.0 - $sram_derate}] $sram_cells
set_timing_derate -late -cell_delay [expr {1.0 + $sram_derate}] $sram_cells
puts "flat_timing: SRAM cell delays derated by [expr {round(100 * $sram_derate)}]%"

# Read the parasitics
sta::redirect_string_begin
read_spef $top_spef
foreach instance $group_instances {
  read_spef -path $instance $group_spef
}
set messages [sta::redirect_string_end]
set channel [open $out_dir/spef.log w]
puts -nonewline $channel $messages
close $channel
set warnings [regexp -all -line {^Warning} $messages]
puts "flat_timing: read the top's parasitics and the group's on [llength $group_instances] copies, $warnings warnings (spef.log)"
if {$warnings} {
  fail "the SPEF reader gave $warnings warnings, for example: [lindex [regexp -all -inline -line {^Warning.*$} $messages] 0]"
}

# Check the annotation
# A driver whose net reaches no load has nothing to annotate (apb_penable).
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set messages [sta::redirect_string_end]
set channel [open $out_dir/annotation.rpt w]
puts -nonewline $channel $messages
close $channel
if {![regexp {Found (\d+) unannotated drivers} $messages -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $messages -> partial]} {
  abandon "cannot parse the parasitic annotation report ($out_dir/annotation.rpt)"
}
proc net_loads {net} {
  set loads {}
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_load] && ([$pin is_leaf] || [$pin is_top_level_port])} {
      lappend loads $pin
    }
  }
  $pins finish
  return $loads
}

set section ""
set open_drivers {}
set idle_drivers 0
foreach line [split $messages \n] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section whole
    continue
  }
  if {[regexp {^Found \d+ partially} $line]} {
    set section partial
    continue
  }
  if {$section ne "whole" || ![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    abandon "cannot find the unannotated driver $name"
  }
  if {$net ne "" && [llength [net_loads $net]]} {
    lappend open_drivers $name
  } else {
    incr idle_drivers
  }
}
puts "flat_timing: annotation $unannotated unannotated drivers ($idle_drivers drive nothing), $partial partially annotated"
if {[llength $open_drivers]} {
  fail "[llength $open_drivers] driven nets have no parasitics, for example [lrange $open_drivers 0 2]"
}
if {$partial} {
  fail "$partial nets are only partly annotated (annotation.rpt)"
}

# Report slack
set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set hold_tns [sta::total_negative_slack_cmd min]
set figures [dict create mode $mode corner $corner parasitics [string map {" " _} $parasitics]]
foreach {check wns tns} [list setup $setup_wns $setup_tns hold $hold_wns $hold_tns] {
  puts "flat_timing: $check WNS [picoseconds $wns] ps, TNS [picoseconds $tns] ps"
  dict set figures ${check}_wns_ps [picoseconds $wns]
  dict set figures ${check}_tns_ps [picoseconds $tns]
  if {$wns < 0} {
    fail "$check slack is negative (WNS [picoseconds $wns] ps)"
  }
}
report_checks -path_delay max -group_path_count 20 -format end > $out_dir/setup.rpt
report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > $out_dir/hold.rpt
report_checks -path_delay min -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $out_dir/hold.rpt

# Measure clock arrival at every sink
# The late and early arrivals of the rising clock edge carry the derates.
proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found [dict create]
  foreach side {max min} {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp "\\m$::clock_name \\^ \\(clock" [$path tag]]} {
          continue
        }
        set time [$path arrival]
        if {![dict exists $found $side]} {
          dict set found $side $time
        } elseif {$side eq "max"} {
          dict set found $side [expr {max($time, [dict get $found $side])}]
        } else {
          dict set found $side [expr {min($time, [dict get $found $side])}]
        }
      }
      $paths finish
    }
  }
  if {![dict exists $found max] || ![dict exists $found min]} {
    return {}
  }
  return [list [dict get $found max] [dict get $found min]]
}

proc level_of {name} {
  foreach instance $::group_instances {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  return spine
}

sta::worst_slack_cmd max
set sinks [all_registers -clock $clock_name -clock_pins -edge_triggered]
set sram_pins {}
foreach instance [get_cells -quiet -hierarchical -filter "ref_name == $sram_master" *] {
  lappend sram_pins [$instance find_pin clk]
}
foreach pin $sram_pins {
  if {[lsearch -exact $sinks $pin] < 0} {
    lappend sinks $pin
  }
}
puts "flat_timing: clock arrival at [llength $sinks] sinks of $clock_name, [llength $sram_pins] of them SRAMs"
if {[llength $sram_pins] != 4 * [llength $group_instances]} {
  fail "found [llength $sram_pins] SRAM clock pins, not [expr {4 * [llength $group_instances]}]"
}
set latency [dict create]
set clock_pin_of [dict create]
set unclocked {}
set table [open $out_dir/insertion.rpt w]
puts $table "sink late_ps early_ps"
foreach pin $sinks {
  set name [get_full_name $pin]
  set times [clock_arrival $pin]
  if {$times eq ""} {
    lappend unclocked $name
    continue
  }
  dict set latency $name $times
  dict set clock_pin_of [get_full_name [$pin instance]] $name
  puts $table "$name [picoseconds [lindex $times 0]] [picoseconds [lindex $times 1]]"
}
close $table
if {[llength $unclocked]} {
  fail "[llength $unclocked] sinks have no propagated arrival of $clock_name, for example [lrange $unclocked 0 2]"
}

# Split the insertion at the group pins
# A group pin is timed at the first cells on the group's clock net, so the
# short wire from the pin to them counts as the top's share.
set levels [concat spine $group_instances]
foreach level $levels {
  dict set late $level {}
  dict set early $level {}
}
dict for {name times} $latency {
  set level [level_of $name]
  dict lappend late $level [lindex $times 0]
  dict lappend early $level [lindex $times 1]
}
set worst_sink ""
set worst_time -1
dict for {name times} $latency {
  if {[lindex $times 0] > $worst_time} {
    set worst_time [lindex $times 0]
    set worst_sink $name
  }
}
set insertion_max [picoseconds $worst_time]
dict set figures insertion_max_ps $insertion_max
puts "flat_timing: insertion at most $insertion_max ps at $worst_sink (limit $insertion_limit_ps ps)"
if {$insertion_max > $insertion_limit_ps} {
  fail "clock insertion $insertion_max ps at $worst_sink exceeds $insertion_limit_ps ps"
}
puts [format "%-10s %8s %8s %8s %8s %8s" level sinks pin_ps inside_ps late_ps early_ps]
foreach level $levels {
  set late_times [dict get $late $level]
  set early_times [dict get $early $level]
  if {![llength $late_times]} {
    fail "$level has no clock sinks"
    continue
  }
  set level_late [tcl::mathfunc::max {*}$late_times]
  set level_early [tcl::mathfunc::min {*}$early_times]
  set pin_time ""
  set inside ""
  if {$level ne "spine"} {
    set roots {}
    set net [get_nets -quiet $level/$clock_name]
    if {$net eq ""} {
      fail "$level has no net $clock_name"
      continue
    }
    foreach pin [net_loads $net] {
      if {![string match $level/* [get_full_name $pin]]} {
        continue
      }
      set times [clock_arrival $pin]
      if {$times ne ""} {
        lappend roots [lindex $times 0]
      }
    }
    if {![llength $roots]} {
      fail "cannot time the clock pin of $level"
      continue
    }
    set root_time [tcl::mathfunc::max {*}$roots]
    set pin_time [picoseconds $root_time]
    set inside [picoseconds [expr {$level_late - $root_time}]]
    dict set figures ${level}_pin_ps $pin_time
    dict set figures ${level}_inside_ps $inside
  }
  dict set figures ${level}_late_ps [picoseconds $level_late]
  dict set figures ${level}_early_ps [picoseconds $level_early]
  puts [format "%-10s %8d %8s %8s %8s %8s" $level [llength $late_times] $pin_time $inside \
    [picoseconds $level_late] [picoseconds $level_early]]
  if {$pin_time ne "" && $pin_time > $top_share_ps} {
    puts "note: $level gets the clock at $pin_time ps, above the planned $top_share_ps ps"
  }
  if {$inside ne "" && $inside > $group_share_ps} {
    puts "note: $level adds $inside ps inside, above the planned $group_share_ps ps"
  }
}

# Find the paths that cross the group pins
set into_groups {}
set out_of_groups {}
foreach instance $group_instances {
  foreach pin [get_pins -quiet $instance/*] {
    if {[$pin port_name] eq $clock_name} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend into_groups $pin
    } elseif {[get_property $pin direction] eq "output"} {
      lappend out_of_groups $pin
    }
  }
}
if {![llength $into_groups] || ![llength $out_of_groups]} {
  abandon "the group instances show no input or output pins"
}

# Take the mean clock arrival of a sink, midway between early and late
proc nominal {name} {
  set times [dict get $::latency $name]
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
}

foreach {direction through} [list "spine to group" $into_groups "group to spine" $out_of_groups] {
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay -through $through -group_path_count $path_limit \
      -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      fail "no $check path runs $direction"
      continue
    }
    set worst [lindex $ends 0]
    set worst_slack [picoseconds [$worst slack]]
    set start [get_full_name [[[$worst path] start_path] pin]]
    puts "flat_timing: $direction $check, [llength $ends] endpoints, worst slack $worst_slack ps from $start to [get_full_name [$worst pin]]"
    set key [string map {" " _} $direction]_${check}_ps
    dict set figures $key $worst_slack
    if {[llength $ends] >= $path_limit} {
      puts "note: $direction $check stopped at $path_limit endpoints"
    }

    # Measure the skew of the register pairs on the hold paths
    if {$check ne "hold"} {
      continue
    }
    set skews {}
    set worst_pair ""
    set worst_skew 0
    foreach end $ends {
      set launch_instance [get_full_name [[[[$end path] start_path] pin] instance]]
      set capture_instance [get_full_name [[$end pin] instance]]
      if {![dict exists $clock_pin_of $launch_instance] || ![dict exists $clock_pin_of $capture_instance]} {
        continue
      }
      set launch [dict get $clock_pin_of $launch_instance]
      set capture [dict get $clock_pin_of $capture_instance]
      set skew [expr {[nominal $capture] - [nominal $launch]}]
      lappend skews $skew
      if {abs($skew) > abs($worst_skew) || $worst_pair eq ""} {
        set worst_skew $skew
        set worst_pair "$launch to $capture"
      }
    }

    if {![llength $skews]} {
      fail "no register pair runs $direction"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$skews] / [llength $skews]}]
    dict set figures [string map {" " _} $direction]_skew_ps [picoseconds $worst_skew]
    puts "flat_timing: $direction skew, capture minus launch, over [llength $skews] register pairs: mean [picoseconds $mean] ps, largest [picoseconds $worst_skew] ps ($worst_pair)"
    if {abs($worst_skew) * 1e12 > $balance_ps} {
      puts "note: $direction skew exceeds the planned balance of $balance_ps ps"
    }
  }
}

# Report the worst crossing paths
# A report frees the path ends found above, so the reports come last.
set boundary [open $out_dir/boundary.rpt w]
foreach {direction through} [list "spine to group" $into_groups "group to spine" $out_of_groups] {
  foreach delay {max min} {
    puts $boundary "$direction, [dict get {max setup min hold} $delay]"
    sta::redirect_string_begin
    report_checks -path_delay $delay -through $through -format full_clock_expanded -digits 1
    puts $boundary [sta::redirect_string_end]
  }
}
close $boundary

# Write the figures
set channel [open $out_dir/figures.txt w]
dict set figures failures $failures
dict for {key value} $figures {
  puts $channel "$key $value"
}
close $channel
file delete -force $work_dir

if {$failures} {
  puts "flat_timing: $mode $corner FAIL ($failures)"
  exit 1
}
puts "flat_timing: $mode $corner PASS"
exit 0
