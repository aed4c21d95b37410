# Table group SRAM clocks

# Put the SRAM clock pins back on the clock port
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set ram_pins {}
foreach {iterm net} $trunk_pins {
  $iterm connect $clock_net
  lappend ram_pins [sta::find_pin [[$iterm getInst] getName]/$clock_trunk_pin]
}

# Branch off at the port
# Every SRAM input comes straight from a register with over 400 ps of setup
# slack, so the SRAMs are clocked ahead of the registers, which also covers
# their 50 ps hold time without delay cells.
set port_box [$clock_port getBBox]
set branch_x [expr {[ord::dbu_to_microns [$port_box xMin]] - 3.0}]
set branch_y [ord::dbu_to_microns [$port_box yMin]]
insert_buffer -buffer_cell $clock_root_buffer -net [get_nets [$clock_net getName]] \
  -load_pins $ram_pins -location [list $branch_x $branch_y] \
  -buffer_name ram_clock_branch -net_name ram_clock

# Drive each SRAM from a buffer beside its clock pin
foreach {iterm net} $trunk_pins {
  set box [$iterm getBBox]
  set pin_x [expr {[ord::dbu_to_microns [$box xMax]] + 2.0}]
  set pin_y [ord::dbu_to_microns [$box yMin]]
  set pin [sta::find_pin [[$iterm getInst] getName]/$clock_trunk_pin]
  set name [string map {. _ [ _ ] _ \\ {}} [[$iterm getInst] getName]]
  insert_buffer -buffer_cell [vt_cell BUFx8 SLVT] -net [get_nets [[$iterm getNet] getName]] \
    -load_pins [list $pin] -location [list $pin_x $pin_y] \
    -buffer_name ${name}_clock -net_name ${name}_clock
}
puts "clock: [expr {[llength $trunk_pins] / 2}] SRAMs hung on the trunk at the clock port"
