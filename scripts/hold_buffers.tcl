# Hold buffers by endpoint class

# Each chain of hold buffers is walked to the pins that it feeds and back to
# the pin that drives it, and every buffer of the chain takes the chain's
# class: an input port (by port name), an SRAM input, a scan input, or other.
set database $::env(DATABASE)
if {![file exists $database]} {
  puts "hold_buffers: $database does not exist"
  exit 2
}
read_db $database
set block [ord::get_db_block]
set ram_master fakeram_256x128
set block_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock] && [$master getName] ne $ram_master} {
      lappend block_masters [$master getName]
    }
  }
}

proc is_hold_buffer {inst} {
  return [string match hold* [$inst getName]]
}

# Find the pins that a hold buffer feeds, past the rest of its chain
proc chain_loads {inst} {
  set loads {}
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_hold_buffer $load]} {
        lappend nets [[$load findITerm Y] getNet]
      } elseif {[regexp {^(INV|BUF)} [[$load getMaster] getName]]} {
        # See past an inverter or buffer ahead of an SRAM pin
        foreach next [[[$load findITerm Y] getNet] getITerms] {
          if {[[[$next getInst] getMaster] getName] eq $::ram_master} {
            lappend loads "$::ram_master/[[$next getMTerm] getName]"
          }
        }
        lappend loads "[[$load getMaster] getName]/[[$iterm getMTerm] getName]"
      } else {
        lappend loads "[[$load getMaster] getName]/[[$iterm getMTerm] getName]"
      }
    }
    foreach bterm [$net getBTerms] {
      lappend loads "port/[$bterm getName]"
    }
  }
  return $loads
}

# Find the net that drives a chain
proc chain_source {inst} {
  set net [[$inst findITerm A] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_hold_buffer [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Classify every hold buffer
set counts [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} {
    continue
  }
  incr total
  set loads [chain_loads $inst]
  set source [chain_source $inst]
  set class other
  if {[llength [$source getBTerms]]} {
    regsub {\[.*} [[lindex [$source getBTerms] 0] getName] {} port
    set class "input $port"
  } elseif {[llength [lsearch -all -glob $loads $ram_master/*]]} {
    set class "SRAM input"
  } elseif {[llength [lsearch -all -regexp $loads "^([join [concat $block_masters NONE] |])/"]]} {
    set class "block input"
  } elseif {[llength [lsearch -all -glob $loads port/*]]} {
    set class "output port"
  } elseif {[llength $loads] && [llength [lsearch -all -not -glob $loads */SI]] == 0} {
    set class "scan input"
  }
  dict incr counts $class
}

# Report
puts "hold_buffers: $total hold buffers in $database"
foreach class [lsort [dict keys $counts]] {
  puts [format "hold_buffers:   %-20s %5d" $class [dict get $counts $class]]
}
