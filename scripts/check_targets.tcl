# Targets outside sign-off

set failures 0
set results {}

# Record a target and its verdict
proc judge {target figure limit pass} {
  global failures results
  set verdict [expr {$pass ? "PASS" : "FAIL"}]
  if {!$pass} {
    incr failures
  }
  lappend results [list $target $figure $limit $verdict]
  puts [format "check_targets: %-36s %-26s %-22s %s" $target $figure $limit $verdict]
}

# Record a target that cannot be judged
proc unjudged {target reason} {
  judge $target "-" $reason 0
}

# Read the settings
set root [file dirname [file dirname [file normalize [info script]]]]
set utilization_target 53.0
set utilization_tolerance 1.0
set channel_limit_um 12.0
set slvt_limit_pct 35.0
set insertion_limit_ps 600.0
set sensor_drop_limit_pct 1.0
set supply_volts 0.70
set sram_budget_mw 2.0
set sram_master fakeram_256x128
set sram_count 4
set sram_workload test=workload,seed=1
set sensor_master vt_monitor
set group_master table_group
set flat_runs {func_ss func_ff shift_ss shift_ff}
if {[info exists ::env(SETTINGS)] && $::env(SETTINGS) ne ""} {
  if {![file readable $::env(SETTINGS)]} {
    puts "FAIL: cannot read the settings $::env(SETTINGS)"
    exit 2
  }
  puts "check_targets: settings $::env(SETTINGS)"
  source $::env(SETTINGS)
}

# Take a path from the environment, or its default
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set group_database [setting GROUP_DATABASE $root/build/table_group/6_final.odb]
set top_database [setting TOP_DATABASE $root/build/match_resolve/6_final.odb]
set flat_dir [setting FLAT_DIR $root/build/flat]
set signoff_dir [setting SIGNOFF_DIR $root/build/signoff]
set top_signoff_dir [setting TOP_SIGNOFF_DIR ""]
set group_signoff_dir [setting GROUP_SIGNOFF_DIR ""]

# Read both levels
proc read_level {file} {
  if {![file readable $file]} {
    puts "check_targets: missing $file"
    return ""
  }
  puts "check_targets: reading $file"
  set database [odb::dbDatabase_create]
  if {[catch {odb::read_db $database $file} message]} {
    puts "check_targets: cannot read $file: $message"
    return ""
  }
  set chip [$database getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    puts "check_targets: $file holds no block"
    return ""
  }
  return [$chip getBlock]
}
set group_block [read_level $group_database]
set top_block [read_level $top_database]

proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# Count the cells of a level
# Fillers and decaps (CORE_SPACER) carry no logic and are left out.
proc cell_counts {block} {
  set counts [dict create cells 0 slvt 0 cell_area 0.0 tap_area 0.0 macro_area 0.0 groups 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
      if {[$master getName] eq $::group_master} {
        dict incr counts groups
      }
    } elseif {$type eq "CORE_WELLTAP"} {
      dict set counts tap_area [expr {[dict get $counts tap_area] + $area}]
    } elseif {$type ne "CORE_SPACER"} {
      dict incr counts cells
      dict set counts cell_area [expr {[dict get $counts cell_area] + $area}]
      if {[string match *_SL [$master getName]]} {
        dict incr counts slvt
      }
    }
  }
  return $counts
}

# Check the partition's utilization
# The outline moves in steps of 0.432 um, about 0.25 points, and the clock
# tree and hold buffers are added after it is fixed, so 1 point is allowed.
set target "group utilization"
set limit "${utilization_target}% +-$utilization_tolerance"
if {$group_block eq ""} {
  unjudged $target "no group database"
} else {
  set counts [cell_counts $group_block]
  set core [$group_block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  if {$core_area <= 0} {
    unjudged $target "the group has no core"
  } else {
    set used [expr {[dict get $counts cell_area] + [dict get $counts tap_area] + [dict get $counts macro_area]}]
    set utilization [expr {100.0 * $used / $core_area}]
    judge $target [format %.2f%% $utilization] $limit \
      [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}]
  }
}

# Check the channels around the groups
# Each group's side toward the spine is not a channel.
set target "top channels"
set limit "at most $channel_limit_um um"
if {$top_block eq ""} {
  unjudged $target "no top database"
} else {
  set die [$top_block getDieArea]
  set groups {}
  foreach inst [$top_block getInsts] {
    if {[[$inst getMaster] getName] eq $group_master} {
      lappend groups $inst
    }
  }
  if {[llength $groups] != 4} {
    unjudged $target "found [llength $groups] groups, not 4"
  } else {
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    set widest 0.0
    set widest_name ""
    foreach group $groups {
      set box [$group getBBox]
      if {[$box xMin] + [$box xMax] < 2 * $middle} {
        set gaps [dict create west [expr {[$box xMin] - [$die xMin]}]]
      } else {
        set gaps [dict create east [expr {[$die xMax] - [$box xMax]}]]
      }
      set north [expr {[$die yMax] - [$box yMax]}]
      set south [expr {[$box yMin] - [$die yMin]}]
      foreach other $groups {
        set other_box [$other getBBox]
        if {$other eq $group || [$other_box xMax] <= [$box xMin] || [$other_box xMin] >= [$box xMax]} {
          continue
        }
        if {[$other_box yMin] >= [$box yMax]} {
          set north [expr {min($north, [$other_box yMin] - [$box yMax])}]
        } elseif {[$other_box yMax] <= [$box yMin]} {
          set south [expr {min($south, [$box yMin] - [$other_box yMax])}]
        }
      }
      dict set gaps north $north
      dict set gaps south $south
      dict for {side gap} $gaps {
        set width [microns $top_block $gap]
        puts [format "check_targets: %s %s channel %.3f um" [$group getName] $side $width]
        if {$width < 0} {
          set widest_name "[$group getName] $side (overlap)"
          set widest 1e9
        } elseif {$width > $widest} {
          set widest $width
          set widest_name "[$group getName] $side"
        }
      }
    }
    judge $target [format "%.3f um (%s)" $widest $widest_name] $limit [expr {$widest <= $channel_limit_um}]
  }
}

# Check the SLVT share
set target_levels {}
set total_cells 0
set total_slvt 0
set copies 0
if {$group_block ne ""} {
  lappend target_levels table_group [cell_counts $group_block]
}
if {$top_block ne ""} {
  lappend target_levels match_resolve [cell_counts $top_block]
}
set limit "at most ${slvt_limit_pct}%"
foreach level {table_group match_resolve} {
  if {![dict exists $target_levels $level]} {
    unjudged "SLVT share, $level" "no database"
    continue
  }
  set counts [dict get $target_levels $level]
  set cells [dict get $counts cells]
  set slvt [dict get $counts slvt]
  if {!$cells} {
    unjudged "SLVT share, $level" "no cells"
    continue
  }
  set share [expr {100.0 * $slvt / $cells}]
  judge "SLVT share, $level" [format "%.1f%% of %d" $share $cells] $limit [expr {$share <= $slvt_limit_pct}]
}
if {[dict exists $target_levels table_group] && [dict exists $target_levels match_resolve]} {
  set group_counts [dict get $target_levels table_group]
  set top_counts [dict get $target_levels match_resolve]
  set copies [dict get $top_counts groups]
  set cells [expr {[dict get $top_counts cells] + $copies * [dict get $group_counts cells]}]
  set slvt [expr {[dict get $top_counts slvt] + $copies * [dict get $group_counts slvt]}]
  set share [expr {100.0 * $slvt / max($cells, 1)}]
  judge "SLVT share, all ($copies groups)" [format "%.1f%% of %d" $share $cells] $limit \
    [expr {$cells > 0 && $share <= $slvt_limit_pct}]
} else {
  unjudged "SLVT share, all" "a level is missing"
}

# Check the clock insertion of the flat runs
# Only runs on extracted parasitics count.
set target "clock insertion"
set limit "at most $insertion_limit_ps ps"
set worst ""
set worst_run ""
set missing {}
foreach run $flat_runs {
  set file $flat_dir/$run/figures.txt
  if {![file readable $file]} {
    lappend missing $run
    continue
  }
  set channel [open $file]
  set figures [dict create]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+) (\S+)$} $line -> key value]} {
      dict set figures $key $value
    }
  }
  close $channel
  if {![dict exists $figures insertion_max_ps] || ![string is double -strict [dict get $figures insertion_max_ps]]} {
    lappend missing "$run (no insertion figure)"
    continue
  }
  if {[dict get $figures parasitics] ne "extracted"} {
    lappend missing "$run (parasitics [dict get $figures parasitics])"
    continue
  }
  set value [dict get $figures insertion_max_ps]
  puts "check_targets: $run insertion $value ps"
  if {$worst eq "" || $value > $worst} {
    set worst $value
    set worst_run $run
  }
}
if {[llength $missing]} {
  puts "check_targets: no usable flat timing figures in $flat_dir for [join $missing {, }]"
  unjudged $target "flat timing incomplete"
} else {
  judge $target "$worst ps ($worst_run)" $limit [expr {$worst <= $insertion_limit_ps}]
}

# Find the newest file of a sign-off run
# A run's own folder, when given, is taken instead of the runs under
# SIGNOFF_DIR, because a run written with --out need not carry the level's
# name.
proc newest {pattern} {
  set found ""
  foreach file [glob -nocomplain $pattern] {
    if {$found eq "" || [file mtime $file] > [file mtime $found]} {
      set found $file
    }
  }
  return $found
}

# Read a CSV file into a header and rows
proc read_table {file separator} {
  set channel [open $file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set header [split [string trim [lindex $lines 0]] $separator]
  set rows {}
  foreach line [lrange $lines 1 end] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    set fields [split $line $separator]
    if {[llength $fields] != [llength $header]} {
      error "$file has a line of [llength $fields] fields under a header of [llength $header]: $line"
    }
    set row [dict create]
    foreach key $header value $fields {
      dict set row [string trim $key] [string trim $value]
    }
    lappend rows $row
  }
  return [list $header $rows]
}

# Check the static drop at the sensor's supply pins
set limit "at most ${sensor_drop_limit_pct}%"
set sensor_instance ""
if {$top_block ne ""} {
  foreach inst [$top_block getInsts] {
    if {[[$inst getMaster] getName] eq $sensor_master} {
      set sensor_instance [$inst getName]
    }
  }
}
if {$sensor_instance eq ""} {
  set sensor_instance [setting SENSOR_INSTANCE u_monitor]
  puts "check_targets: the sensor is taken as $sensor_instance"
}
foreach {net rail} [list VDD $supply_volts VSS 0.0] {
  set target "sensor supply drop, $net"
  if {$top_signoff_dir ne ""} {
    set file [newest $top_signoff_dir/ir/$net.voltage.csv]
  } else {
    set file [newest $signoff_dir/match_resolve*/ir/$net.voltage.csv]
  }
  if {$file eq ""} {
    unjudged $target "no $net.voltage.csv"
    continue
  }
  puts "check_targets: reading $file"
  if {[catch {read_table $file ,} table]} {
    unjudged $target "unreadable"
    puts "check_targets: $table"
    continue
  }
  lassign $table header rows
  if {"Instance" ni $header || "Voltage" ni $header} {
    unjudged $target "no Instance or Voltage column"
    continue
  }
  set worst ""
  set pins 0
  foreach row $rows {
    if {[string map {\\ {}} [dict get $row Instance]] ne $sensor_instance} {
      continue
    }
    set volts [dict get $row Voltage]
    if {![string is double -strict $volts]} {
      set worst ""
      set pins -1
      break
    }
    incr pins
    set drop [expr {100.0 * abs($volts - $rail) / $supply_volts}]
    if {$worst eq "" || $drop > $worst} {
      set worst $drop
    }
  }
  if {$pins < 0} {
    unjudged $target "a voltage is not a number"
  } elseif {!$pins} {
    unjudged $target "no row for $sensor_instance"
  } else {
    judge $target [format "%.3f%% (%.2f mV, %d nodes)" $worst [expr {10.0 * $worst * $supply_volts}] $pins] \
      $limit [expr {$worst <= $sensor_drop_limit_pct}]
  }
}

# Check the power of each SRAM on the sustained workload
# A group run on another workload, such as the stress run for IR, is refused,
# because the budget holds for the average of the sustained workload only.
set target "SRAM power"
set limit "at most $sram_budget_mw mW"
if {$group_signoff_dir ne ""} {
  set file [newest $group_signoff_dir/power/instances.tsv]
} else {
  set file [newest $signoff_dir/table_group*/power/instances.tsv]
}
if {$file eq ""} {
  unjudged $target "no power/instances.tsv"
} else {
  set report [file join [file dirname [file dirname $file]] report.json]
  set workload ""
  if {[file readable $report]} {
    set channel [open $report]
    regexp {on the run ([^\s"]+), mode} [read $channel] -> workload
    close $channel
  }
  puts "check_targets: reading $file"
  if {$workload eq ""} {
    unjudged $target "no workload named in $report"
  } elseif {$workload ne $sram_workload} {
    unjudged $target "run on $workload, not $sram_workload"
  } elseif {[catch {read_table $file \t} table]} {
    puts "check_targets: $table"
    unjudged $target "unreadable"
  } else {
    lassign $table header rows
    set powers [dict create]
    set unreadable 0
    if {"instance" in $header && "cell" in $header && "total_w" in $header} {
      foreach row $rows {
        if {[dict get $row cell] ne $sram_master} {
          continue
        }
        if {[string is double -strict [dict get $row total_w]]} {
          dict set powers [dict get $row instance] [expr {1e3 * [dict get $row total_w]}]
        } else {
          incr unreadable
        }
      }
    }
    if {$unreadable} {
      unjudged $target "$unreadable $sram_master rows without a power"
    } elseif {[dict size $powers] != $sram_count} {
      unjudged $target "[dict size $powers] $sram_master rows, not $sram_count"
    } else {
      puts "check_targets: SRAM power on $workload"
      dict for {instance power} $powers {
        judge "SRAM power, [lindex [split $instance .] 0]" [format "%.2f mW" $power] $limit \
          [expr {$power <= $sram_budget_mw}]
      }
    }
  }
}

# Report the verdict
if {$failures} {
  puts "check_targets: FAIL ($failures of [llength $results] targets)"
  exit 1
}
puts "check_targets: PASS ([llength $results] targets)"
exit 0
