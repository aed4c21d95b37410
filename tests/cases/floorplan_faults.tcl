# Table group settings with planted faults

set min_routing_layer M2
set max_routing_layer M7
set scan_chains {clk {0 1}}
