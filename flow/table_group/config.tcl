# Table group settings

set design_name table_group

# Macros and black boxes
set black_boxes [list $ram_master]
set macro_lefs [list $ram_lef]
set macro_liberty [dict create SS [list $ram_liberty] TT [list $ram_liberty] FF [list $ram_liberty]]
set synth_macro_liberty [list $ram_liberty]

# Outline
# Heights are whole multiples of 2.16 um, the common pitch of the M4 tracks
# (0.048) and the rows (0.27), so that the group's pins land on the top's
# tracks in every copy. Widths are multiples of 0.432 um (sites and M5).
set die_width 96.768
set die_height 170.64
proc die_size {} {
  return [list $::die_width $::die_height]
}

# SRAM columns
# The outer column's pins face a channel of at least 15 um, because shorter
# rows beside a macro get no taps.
set ram_channel 18.144
set ram_orient MY

# Routing
set min_routing_layer M2
set max_routing_layer M6

# Placement
set place_density 0.60

# Clock tree
# The SRAMs' clock gates are hung on the trunk and not on the leaf clusters.
set clock_trunk_masters {ICG*}
set clock_trunk_instances {*u_ram_gate*}
set clock_trunk_pin CLK
set clock_root_buffer [vt_cell BUFx16f SLVT]
set clock_buffers [list [vt_cell BUFx4 SLVT] [vt_cell BUFx8 SLVT] [vt_cell BUFx12f SLVT] [vt_cell BUFx16f SLVT]]
# The stock tree drove 16 leaf buffers from one net, and the leaves among the
# SRAMs, 60 to 80 um from it, ran late: the record_valid and SRAM-side
# registers reached 49 ps past the mean on the routed group (run
# table_group_10), and up to 62 ps on the global route estimate. Buffers every
# 40 um and clusters of at most 30 um cut that tail to 45 ps.
set clock_tree_args {-distance_between_buffers 40 -sink_clustering_max_diameter 30}
set hold_margin 15

# Global route repair
set setup_margin 20
set slew_margin 20

# Scan chains per clock port
set scan_chains {clk {0 1}}

# The scan ports sit at the middle of the east edge, so the chains split
# north and south and each ends near them.
set scan_split_axis y

# Spare cells
# About 1% of the group's 19,000 placed cells, for a metal-only ECO
set spare_cells {inverter 40 buffer 32 nand2 40 nor2 40 mux2 24 flop 12}
set spare_clock clk
