# Global route and repair on its wires

source $::env(FLOW_DIR)/scripts/read_corners.tcl
source $::env(FLOW_DIR)/scripts/level_checks.tcl
read_db $::env(LEVEL_OUT)/4_cts.odb
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_constraints
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)

# Route
# Signals stay on M2 to the level's top layer, and clocks start on M4.
set_routing_layers -signal M2-$::env(TOP_SIGNAL_LAYER) -clock M4-$::env(TOP_SIGNAL_LAYER)
set_global_routing_layer_adjustment M2-$::env(TOP_SIGNAL_LAYER) $::env(ROUTE_ADJUSTMENT)
pin_access
file mkdir $::env(LEVEL_OUT)/reports
global_route -congestion_iterations 50 -congestion_report_file $::env(LEVEL_OUT)/reports/5_1_congestion.rpt

# Repair on the routed estimate
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design
# Buffers are never removed, because the hold buffers of shift and mbist look like slack to func.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 10

# Route the repaired nets again
global_route -start_incremental
detailed_placement
check_legal
global_route -end_incremental -congestion_report_file $::env(LEVEL_OUT)/reports/5_1_congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_guides $::env(LEVEL_OUT)/5_1_grt.guide
write_db $::env(LEVEL_OUT)/5_1_grt.odb
