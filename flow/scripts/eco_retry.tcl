# Route of a routed ECO again, in a session of its own
# Reads the database that eco_detail_route wrote when the ECO's route stopped on a pin without access point.

source $::env(FLOW_DIR)/scripts/eco_route.tcl
set retry $::env(LEVEL_OUT)/[file rootname $::env(ECO_TO)]_retry.odb
read_db $retry
file delete $retry
set_routing_layers -signal M2-$::env(TOP_SIGNAL_LAYER) -clock M4-$::env(TOP_SIGNAL_LAYER)

set nets [eco_unrouted_nets]
puts "eco_retry: [llength $nets] nets to route"
set violations [eco_detail_route $::env(ECO_TO) [eco_count_markers $::env(ECO_FROM)]]
puts "eco_retry: [llength $nets] nets routed, $violations routing violations"
write_db $::env(LEVEL_OUT)/$::env(ECO_TO)
