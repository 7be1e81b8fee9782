source $::env(FLOW_DIR)/route_capacity.tcl

# The router writes the first route's congestion report only where that
# route leaves a gcell edge over; a report left from an earlier run of the
# stage is removed, so that the one found after the route is its own.
file delete -force $::global_route_congestion_report
source $::env(FLOW_DIR)/route_overflow.tcl
clear_route_overflow

source $::env(FLOW_DIR)/channel_nets.tcl
