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
  # Take an open output, such as a spare cell's, as driving nothing
  # The timer gives its net as NULL.
  if {$net ne "" && $net ne "NULL" && [llength [net_loads $net]]} {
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

set port_registers [dict create]
set spine_registers [dict create]
set pair_skews [dict create]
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
      if {$direction eq "spine to group"} {
        set copy [level_of $capture]
        dict set port_registers $copy $capture 1
        dict set spine_registers $copy $launch 1
        set level_skew [expr {-$skew}]
      } else {
        set copy [level_of $launch]
        dict set port_registers $copy $launch 1
        dict set spine_registers $copy $capture 1
        set level_skew $skew
      }
      dict lappend pair_skews $copy $level_skew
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


# Report the level skew of each copy
# It is the copy's port registers against the spine registers that they
# exchange data with, both taken from the hold path of every endpoint across
# the copy's pins, and counted as spine minus group (positive when the spine
# is clocked later).
foreach instance $group_instances {
  if {![dict exists $port_registers $instance]} {
    fail "no register pair crosses the pins of $instance"
    continue
  }
  set group_times [lmap name [dict keys [dict get $port_registers $instance]] {nominal $name}]
  set spine_times [lmap name [dict keys [dict get $spine_registers $instance]] {nominal $name}]
  set group_level [expr {[tcl::mathop::+ {*}$group_times] / [llength $group_times]}]
  set spine_level [expr {[tcl::mathop::+ {*}$spine_times] / [llength $spine_times]}]
  set pairs [dict get $pair_skews $instance]
  set worst_signed 0
  foreach skew $pairs {
    if {abs($skew) > abs($worst_signed)} {
      set worst_signed $skew
    }
  }
  dict set figures ${instance}_level_skew_ps [picoseconds [expr {$spine_level - $group_level}]]
  dict set figures ${instance}_worst_pair_skew_ps [picoseconds $worst_signed]
  puts [format "flat_timing: %s level skew, spine minus group: %d port registers at %.1f ps, %d spine registers at %.1f ps, mean %+.1f ps, worst pair %+.1f ps over %d pairs" \
    $instance [llength $group_times] [expr {$group_level * 1e12}] [llength $spine_times] [expr {$spine_level * 1e12}] \
    [expr {($spine_level - $group_level) * 1e12}] [expr {$worst_signed * 1e12}] [llength $pairs]]
}

# Read the group's port budgets
# The group's SDC of the mode runs in an interpreter of its own, which keeps
# each port delay with the names of its ports and no design behind them.
set group_sdc $root/constraints/table_group.$mode.sdc
if {[info exists ::env(GROUP_SDC)] && $::env(GROUP_SDC) ne ""} {
  set group_sdc $::env(GROUP_SDC)
}
if {![file readable $group_sdc]} {
  abandon "cannot read the group constraints $group_sdc"
}
set group_ports [dict create]
foreach pin [get_pins [lindex $group_instances 0]/*] {
  dict set group_ports [$pin port_name] [get_property $pin direction]
}
set budget_clock_ports {}
set budgets [dict create]
set group_uncertainty [dict create setup 0.0 hold 0.0]

proc sdc_ports {args} {
  set names {}
  foreach pattern [concat {*}$args] {
    set glob [string map {[ \\[ ] \\]} $pattern]
    dict for {name direction} $::group_ports {
      if {[string match $glob $name]} {
        lappend names $name
      }
    }
  }
  if {![llength $names]} {
    error "get_ports $args matches no group port"
  }
  return $names
}

proc sdc_create_clock {args} {
  lappend ::budget_clock_ports {*}[lindex $args end]
}

proc sdc_uncertainty {args} {
  set value [lindex $args end-1]
  foreach check {setup hold} {
    if {"-$check" in $args} {
      dict set ::group_uncertainty $check $value
    }
  }
}

proc sdc_all_inputs {args} {
  set names {}
  dict for {name direction} $::group_ports {
    if {$direction eq "input" && !("-no_clocks" in $args && $name in $::budget_clock_ports)} {
      lappend names $name
    }
  }
  return $names
}

proc sdc_all_outputs {args} {
  set names {}
  dict for {name direction} $::group_ports {
    if {$direction eq "output"} {
      lappend names $name
    }
  }
  return $names
}

proc sdc_port_delay {direction args} {
  set sides {}
  set positional {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {$word in {-clock -reference_pin}} {
      incr index
    } elseif {$word in {-max -min}} {
      lappend sides [string range $word 1 end]
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      error "set_${direction}_delay $word is not read by the budget check"
    } else {
      lappend positional $word
    }
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  lassign $positional value ports
  foreach name $ports {
    foreach side $sides {
      dict set ::budgets $name $side [expr {double($value)}]
    }
  }
}

set reader [interp create -safe]
foreach command {set_propagated_clock set_case_analysis set_timing_derate set_driving_cell set_load source} {
  interp alias $reader $command {} list
}
interp alias $reader get_lib_cells {} list
interp alias $reader get_clocks {} list
interp alias $reader all_clocks {} list clk
interp alias $reader at_mean_arrival {} list -clock
interp alias $reader get_ports {} sdc_ports
interp alias $reader create_clock {} sdc_create_clock
interp alias $reader set_clock_uncertainty {} sdc_uncertainty
interp alias $reader all_inputs {} sdc_all_inputs
interp alias $reader all_outputs {} sdc_all_outputs
interp alias $reader set_input_delay {} sdc_port_delay input
interp alias $reader set_output_delay {} sdc_port_delay output
set channel [open $group_sdc]
set text [read $channel]
close $channel
if {[catch {interp eval $reader $text} message]} {
  abandon "cannot read the budgets of $group_sdc: $message"
}
interp delete $reader
set unbudgeted {}
dict for {name direction} $group_ports {
  if {$name ni $budget_clock_ports && (![dict exists $budgets $name max] || ![dict exists $budgets $name min])} {
    lappend unbudgeted $name
  }
}
if {[llength $unbudgeted]} {
  abandon "[llength $unbudgeted] group ports have no budget in $group_sdc, for example [lrange $unbudgeted 0 2]"
}
puts "flat_timing: budgets of [dict size $budgets] group ports from $group_sdc"

# Take each copy's mean register arrival, as at_mean_arrival does
# The SRAMs are macros, which the mean leaves out.
set sram_names {}
foreach pin $sram_pins {
  lappend sram_names [get_full_name $pin]
}
set group_mean [dict create]
foreach instance $group_instances {
  set times {}
  dict for {name arrival} $latency {
    if {[level_of $name] eq $instance && $name ni $sram_names} {
      lappend times [nominal $name]
    }
  }
  if {![llength $times]} {
    abandon "$instance has no clocked registers"
  }
  dict set group_mean $instance [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Find the leaf pins on either side of a group pin
proc pin_sides {pin instance} {
  set inside {}
  set outside {}
  set net [$pin net]
  if {$net eq "NULL" || $net eq ""} {
    return [list {} {}]
  }
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {![$other is_leaf]} {
      continue
    }
    if {[string match $instance/* [get_full_name $other]]} {
      lappend inside $other
    } else {
      lappend outside $other
    }
  }
  $pins finish
  return [list $inside $outside]
}

# Take the latest or earliest arrival of the clock's data at a pin, for one edge or both
proc data_arrival {pin side {edges {rise fall}}} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  foreach edge $edges {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp "\\m$::clock_name \[\\^v\]" [$path tag]] || [regexp {\(clock} [$path tag]]} {
        continue
      }
      set time [$path arrival]
      if {abs($time) > 1e-6} {
        continue
      }
      if {$found eq ""} {
        set found $time
      } else {
        set found [expr {$side eq "max" ? max($found, $time) : min($found, $time)}]
      }
    }
    $paths finish
  }
  return $found
}

# Take the tightest required time at a pin from its slack
# The paths at a pin carry the tags of the crossing exceptions, whose
# required times the iterator leaves unset, so each edge's required time is
# its arrival and slack.
proc data_required {pin side} {
  set found ""
  foreach edge {rise fall} {
    set arrival [data_arrival $pin $side $edge]
    set slack [get_property $pin slack_${side}_$edge]
    if {$arrival eq "" || $slack eq "INF" || $slack eq "-INF" || abs($slack) > 1e6} {
      continue
    }
    set slack [expr {$slack * 1e-12}]
    if {$side eq "max"} {
      set time [expr {$arrival + $slack}]
      set found [expr {$found eq "" ? $time : min($found, $time)}]
    } else {
      set time [expr {$arrival - $slack}]
      set found [expr {$found eq "" ? $time : max($found, $time)}]
    }
  }
  return $found
}

# Hold every group port to its budget
# A group pin is timed at its first cells inside the group, or at its driver
# there, so the short wire from the pin counts as the top's share. Setup
# counts from the mean register arrival with the uncertainty inside the
# group, as the group's own constraints do.
set period [expr {[get_property [get_clocks $clock_name] period] * 1e-12}]
set setup_uncertainty [expr {[dict get $group_uncertainty setup] * 1e-12}]
set hold_uncertainty [expr {[dict get $group_uncertainty hold] * 1e-12}]
set budget_table [open $out_dir/budgets.rpt w]
puts $budget_table [format "%-10s %-22s %-6s %10s %10s %10s %10s %s" copy pin side used_ps budget_ps spare_ps mean_ps result]
set budget_misses 0
set untimed {}
set interface_figures [dict create]
foreach instance $group_instances {
  set mean [dict get $group_mean $instance]
  foreach pin [get_pins $instance/*] {
    set name [$pin port_name]
    if {$name in $budget_clock_ports} {
      continue
    }
    lassign [pin_sides $pin $instance] inside outside
    set direction [get_property $pin direction]
    set interface [regsub {\[\d+\]$} $name {}]
    if {$direction eq "input"} {
      set late {}
      set early {}
      foreach load $inside {
        if {![$load is_load]} {
          continue
        }
        set time [data_arrival $load max]
        if {$time ne ""} { lappend late $time }
        set time [data_arrival $load min]
        if {$time ne ""} { lappend early $time }
      }
      if {![llength $late] || ![llength $early]} {
        lappend untimed "$instance/$name"
        continue
      }
      set share(max) [expr {[tcl::mathfunc::max {*}$late] - $mean}]
      set share(min) [expr {[tcl::mathfunc::min {*}$early] - $mean}]
      set spare(max) [expr {[dict get $budgets $name max] * 1e-12 - $share(max)}]
      set spare(min) [expr {$share(min) - [dict get $budgets $name min] * 1e-12}]
    } else {
      set late {}
      set early {}
      foreach driver $inside {
        if {![$driver is_driver]} {
          continue
        }
        set time [data_required $driver max]
        if {$time ne ""} { lappend late $time }
        set time [data_required $driver min]
        if {$time ne ""} { lappend early $time }
      }
      if {![llength $late] || ![llength $early]} {
        lappend untimed "$instance/$name"
        continue
      }
      set share(max) [expr {$period + $mean - $setup_uncertainty - [tcl::mathfunc::min {*}$late]}]
      set share(min) [expr {[tcl::mathfunc::max {*}$early] - $hold_uncertainty - $mean}]
      set spare(max) [expr {[dict get $budgets $name max] * 1e-12 - $share(max)}]
      set spare(min) [expr {-[dict get $budgets $name min] * 1e-12 - $share(min)}]
    }
    foreach side {max min} {
      set result pass
      if {$spare($side) < 0} {
        set result FAIL
        incr budget_misses
      }
      puts $budget_table [format "%-10s %-22s %-6s %10.1f %10.1f %10.1f %10.1f %s" $instance $name $side \
        [expr {$share($side) * 1e12}] [dict get $budgets $name $side] [expr {$spare($side) * 1e12}] [expr {$mean * 1e12}] $result]
      set key [list $instance $direction $interface $side]
      if {![dict exists $interface_figures $key] || $spare($side) < [lindex [dict get $interface_figures $key] 1]} {
        dict set interface_figures $key [list $share($side) $spare($side) $name]
      }
    }
  }
}
close $budget_table

# Report each interface of each copy
# For an input, used is the arrival after the copy's mean register arrival,
# the latest against -max and the earliest against -min. For an output, it
# is the time the top takes after the pin, which must stay within -max, and
# for -min how long the top needs the old value after the mean arrival.
puts [format "%-10s %-6s %-16s %-4s %9s %9s %9s  %s" copy dir interface side used_ps budget_ps spare_ps tightest]
dict for {key entry} $interface_figures {
  lassign $key instance direction interface side
  lassign $entry share_time spare_time name
  set budget [dict get $budgets $name $side]
  puts [format "%-10s %-6s %-16s %-4s %9.1f %9.1f %9.1f  %s" $instance [string range $direction 0 2] $interface $side \
    [expr {$share_time * 1e12}] $budget [expr {$spare_time * 1e12}] $name]
  dict set figures budget_${instance}_${interface}_${side}_spare_ps [format %.1f [expr {$spare_time * 1e12}]]
}
foreach instance $group_instances {
  puts [format "flat_timing: %s mean register arrival %.1f ps" $instance [expr {[dict get $group_mean $instance] * 1e12}]]
}
if {[llength $untimed]} {
  puts "note: [llength $untimed] group pins carry no $clock_name data in this mode and are not held to a budget, for example [lrange $untimed 0 3]"
}
if {$budget_misses} {
  fail "$budget_misses group port checks have less than their budget (budgets.rpt)"
} else {
  puts "flat_timing: every timed group port meets its budget (budgets.rpt)"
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
