# Top routed repair settings

# Route every net again in the first round
# Later rounds route only the nets that they change.
# The incremental global route gives no guides to nets that the repair makes
# before it starts (7 slew repair nets of table_group_13d were left open), and
# started ahead of the repair it stopped with GRT-0703, so the top routes
# every net again as the group does.
set eco_route_scope all
