# Scan replacement

source flow/setup.tcl
read_db $build_dir/2_2_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace each flip-flop by its scan twin
# The first stage of a synchronizer stays a plain flip-flop, because it must
# never sit on a chain.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master -> drive tag]} {
    continue
  }
  if {[string match *first_stage* [$inst getName]]} {
    incr kept
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$tag]
  if {$twin eq "NULL"} {
    utl::error FLW 20 "no scan twin for $master"
  }
  # Rebuild the instance, because the twin has more pins than swapMaster allows
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan: $swapped flip-flops replaced, $kept synchronizer first stages kept"

# Stop on a flip-flop that is neither
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] && ![string match *first_stage* [$inst getName]]} {
    utl::error FLW 21 "flip-flop [$inst getName] ($master) was not replaced"
  }
}

check_supplies
write_checkpoint 2_3_scan_replace
