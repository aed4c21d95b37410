# Table group routed repair settings

# Route every net again in the first round
# Later rounds route only the nets that they change.
# Over the kept wires the router met its crowded patch beside the slot pins
# again: on table_group_13d it stopped on a pin without access after two
# iterations, and the next round started at 1,296 violations, while the
# first route of the same placement was clean in 12 iterations.
set eco_route_scope all
