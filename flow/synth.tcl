# Synthesis

yosys -import
source flow/kit.tcl
set build_dir $::env(BUILD_DIR)
source flow/$::env(LEVEL)/config.tcl
set liberty [cell_liberty SS]

# Read the cell views as black boxes
puts "synth: reading cell views"
foreach file [concat $liberty $synth_macro_liberty] {
  read_liberty -lib -overwrite $file
}

# Read the RTL
puts "synth: reading RTL of $design_name"
set slang_args [list --top $design_name --ignore-assertions]
foreach module $black_boxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design_name

# Generic synthesis
puts "synth: generic synthesis"
# Parallel-prefix carries keep the field adders off the critical path.
synth -flatten -noabc -extra-map +/choices/kogge-stone.v -top $design_name -run :check
opt -purge

# Name every register after the signal it drives
splitnets
yosys rename -wire -move-to-cell t:\$_*DFF*

# Map the flip-flops
puts "synth: mapping flip-flops"
set dont_use {}
foreach pattern [dont_use_patterns] {
  lappend dont_use -dont_use $pattern
}
set primary_vt [lindex $vt_list 0]
set seq_liberty [lsearch -inline -all $liberty *SEQ_${primary_vt}_SS*]
dfflibmap -liberty $seq_liberty {*}$dont_use
opt

# Map the logic for the core clock
# The delay target leaves a fifth of the period to wires. The script repeats
# structural choice and delay mapping, which met the extractor's stage with
# 60 ps to spare before placement, where one round of mapping missed by 140.
puts "synth: mapping logic"
setundef -zero
set liberty_args {}
foreach file $liberty {
  lappend liberty_args -liberty $file
}
set constraint_file $build_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell [vt_cell BUFx2 $primary_vt]"
puts $channel "set_load 3.898"
close $channel
set abc_target [expr {round(0.8 * $::env(CLOCK_PERIOD))}]
set abc_script "+strash;dch;&get -n;&st;&dch;&nf {D};&st;&syn2;&if -g -K 6;&synch2;&nf {D}"
append abc_script ";&st;&syn2;&if -g -K 6;&synch2;&nf {D};&put;buffer -c;topo;stime -c;upsize -c {D};dnsize -c {D}"
abc -script $abc_script {*}$liberty_args {*}$dont_use -constr $constraint_file -D $abc_target

# Clean up the netlist
splitnets
opt_clean -purge
hilomap -singleton -hicell [vt_cell TIEHIx1 $primary_vt] H -locell [vt_cell TIELOx1 $primary_vt] L
insbuf -buf [vt_cell BUFx2 $primary_vt] A Y
check -assert -mapped

# Drop the parameters of black-box instances
# Slang passes the module's local parameters along, and OpenROAD's netlist
# reader takes none.
foreach module $black_boxes {
  set listing [tee -q -s result.string dump t:$module]
  set names {}
  foreach {- name} [regexp -all -inline -line {^\s*parameter\s+\\(\S+)} $listing] {
    lappend names $name
  }
  foreach name [lsort -unique $names] {
    setparam -unset $name t:$module
  }
}

# Report and write
tee -o $build_dir/reports/1_synth_stat.rpt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
puts "synth: wrote $build_dir/1_synth.v"
