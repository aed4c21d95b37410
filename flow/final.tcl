# Final database and netlist

source flow/setup.tcl
read_db $build_dir/5_4_fill.odb
global_connect
check_supplies

# Rename the registers that carry a port's name
# A register named after the port that it drives makes the extracted SPEF
# ambiguous, because a node such as cfg_rdata[30]:10 then also reads as a pin
# of that register, so the timer leaves the port net partly unannotated.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set plain [string map [list "\\\[" "\[" "\\\]" "\]"] $name]
  if {[$block findBTerm $plain] ne "NULL"} {
    $inst rename "${name}_reg"
    incr renamed
  }
}
puts "final: renamed $renamed registers that carried a port's name"

# Write the database, the netlist and the DEF for the layout stream
# The netlist leaves out the cells that have no logic.
write_checkpoint 6_final
set physical_only [get_lib_cells -quiet {*/FILLER* */DECAP* */TAPCELL*}]
write_verilog -remove_cells $physical_only $build_dir/6_final.v
write_def $build_dir/6_final.def

# List the LEF files for the stream, technology first
set lefs [open $build_dir/6_final.lefs w]
puts $lefs [join [concat [list $tech_lef] [cell_lefs] $macro_lefs]]
close $lefs
puts "final: wrote $build_dir/6_final.odb, .v and .def"
