# Clock tree

source flow/setup.tcl
read_db $build_dir/3_3_detail_place.odb
read_repair_views
read_constraints func
set_cell_dont_use
set_wire_parasitics
set_routing_limits
set block [ord::get_db_block]

# Take the macro clock pins off the tree
# The tree builder puts macros on a tree of their own that ran 150 ps ahead
# of the registers. The level's trunk script hangs them back on below.
set trunk_pins {}
set trunk_filter [expr {[info exists clock_trunk_instances] ? $clock_trunk_instances : "*"}]
foreach master $clock_trunk_masters {
  foreach inst [instances_of $master] {
    if {![string match $trunk_filter [$inst getName]]} {
      continue
    }
    set iterm [$inst findITerm $clock_trunk_pin]
    lappend trunk_pins $iterm [$iterm getNet]
    $iterm disconnect
  }
}
puts "clock: [expr {[llength $trunk_pins] / 2}] macro clock pins taken off the tree"

# Build the tree
# The kit's clock inverters and the tree's dummy loads have no usable
# physical view in a two-corner session, so both stay out.
set_dont_use [get_lib_cells */CKINVDC*]
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$clock_tree_args

# Hang the macros on the trunk
source flow/$level/clock_trunk.tcl

# Stitch the chains again by clock leaf
source flow/scan_restitch.tcl

# Time the built tree
# The constraints are read again, so the port delays take their reference
# pins from the registers' mean arrival. The wires are estimated first,
# because the reference register is picked once, as the SDC is read, and
# sign-off picks it with its parasitics loaded.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints func
report_clock_latency -clocks [all_clocks]
report_worst_slack -max
report_worst_slack -min

# Legalize the tree
detailed_placement

# Repair setup
estimate_parasitics -placement
repair_budgets
repair_timing -setup -repair_tns 100

# Repair hold
# The scan inputs are timed with the enable held at 0 as well, so the chains
# get their hold repair here. Freeing the enable would only add its own
# paths to the SE pins, which both signed-off modes hold constant.
repair_hold $hold_margin

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report
estimate_parasitics -placement
report_clock_latency -clocks [all_clocks]
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

global_connect
check_supplies
check_constrained
write_checkpoint 4_1_cts
