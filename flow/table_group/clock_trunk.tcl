# Table group SRAM clocks

# Put the SRAM clock gates back on the clock port
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set gate_pins {}
foreach {iterm net} $trunk_pins {
  $iterm connect $clock_net
  lappend gate_pins [sta::find_pin [[$iterm getInst] getName]/$clock_trunk_pin]
}

# Branch off at the port
# Every SRAM input comes straight from a register with over 400 ps of setup
# slack, so the SRAMs are clocked ahead of the registers, which covers most
# of their 50 ps hold time.
set port_box [$clock_port getBBox]
set branch_x [expr {[ord::dbu_to_microns [$port_box xMin]] - 3.0}]
set branch_y [ord::dbu_to_microns [$port_box yMin]]
insert_buffer -buffer_cell $clock_root_buffer -net [get_nets [$clock_net getName]] \
  -load_pins $gate_pins -location [list $branch_x $branch_y] \
  -buffer_name ram_clock_branch -net_name ram_clock

# Put each gate beside its SRAM's clock pin
# The gate drives the 25 fF pin directly, so it takes the stronger size. The
# branch drives the gates without a buffer of their own, which would clock
# the SRAMs later still: with a buffer and a gate in each branch, the SRAM
# inputs took 93 hold buffers (run table_group_13a), where the buffer alone
# had needed none.
set gate_master [[ord::get_db] findMaster [vt_cell ICGx4 SLVT]]
foreach {iterm net} $trunk_pins {
  set gate [$iterm getInst]
  set ram_pin ""
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$load getInst] getMaster] getName] eq $ram_master} {
      set ram_pin $load
    }
  }
  if {$ram_pin eq ""} {
    utl::error FLW 50 "clock gate [$gate getName] drives no SRAM"
  }
  $gate swapMaster $gate_master
  set box [$ram_pin getBBox]
  set pin_x [expr {[ord::dbu_to_microns [$box xMax]] + 2.0}]
  set pin_y [ord::dbu_to_microns [$box yMin]]
  $gate setLocation [ord::microns_to_dbu $pin_x] [ord::microns_to_dbu $pin_y]
}
puts "clock: [expr {[llength $trunk_pins] / 2}] SRAM clock gates hung on the trunk at the clock port"
