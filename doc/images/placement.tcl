# Placement shapes for the picture

read_db $::env(BUILD_DIR)/3_3_detail_place.odb
set block [ord::get_db_block]
set out [open $::env(SHAPES) w]

# Write a box in microns
proc write_box {channel kind box} {
  puts $channel [format "%s %.3f %.3f %.3f %.3f" $kind \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Outline
write_box $out die [$block getDieArea]

# Instances by kind
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* $name]} {
    set kind tap
  } elseif {[string match SDF* $name] || [string match DFF* $name]} {
    set kind register
  } elseif {[regexp {^(BUF|HB)} $name]} {
    set kind buffer
  } else {
    set kind logic
  }
  write_box $out $kind [$inst getBBox]
}

# Signal pins
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      write_box $out pin $box
    }
  }
}

close $out
puts "image: wrote $::env(SHAPES)"
