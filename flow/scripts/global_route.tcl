# Global route and repair of one mode on its wires

source $::env(FLOW_DIR)/scripts/read_corners.tcl
source $::env(FLOW_DIR)/scripts/level_checks.tcl
read_db $::env(LEVEL_OUT)/$::env(GRT_FROM)

# Pass on a mode that the level does not repair here
if {[info exists ::env(GRT_REPAIR_MODES)] && $::env(SIGNOFF_MODE) ni $::env(GRT_REPAIR_MODES)} {
  puts "global_route: no repair in $::env(SIGNOFF_MODE) at this level"
  write_db $::env(LEVEL_OUT)/$::env(GRT_TO)
  exit
}
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)

# Route
# Signals stay on M2 to the level's top layer, and clocks on their own layers. Each mode's run routes afresh, because the
# global routes are not kept in the database.
set_routing_layers -signal M2-$::env(TOP_SIGNAL_LAYER) -clock [lindex $::env(CTS_CLOCK_LAYERS) 0]-[lindex $::env(CTS_CLOCK_LAYERS) end]
set_global_routing_layer_adjustment M2-$::env(TOP_SIGNAL_LAYER) $::env(ROUTE_ADJUSTMENT)
pin_access
file mkdir $::env(LEVEL_OUT)/reports
set stage [file rootname $::env(GRT_TO)]
# Layer-assign the critical nets by resistance where the level asks for it
set route_options {}
if {[info exists ::env(GRT_RESISTANCE_AWARE)] && $::env(GRT_RESISTANCE_AWARE)} {
  lappend route_options -resistance_aware
}
global_route -congestion_iterations 50 {*}$route_options \
  -congestion_report_file $::env(LEVEL_OUT)/reports/${stage}_congestion.rpt

# Repair on the routed estimate
# Shift runs at 200 MHz, so only its hold needs repair. Buffers are never removed, because the hold buffers of
# another mode look like slack here.
estimate_parasitics -global_routing
source $::env(FLOW_DIR)/scripts/clock_report.tcl
clock_report "global route"
report_worst_slack -max
report_worst_slack -min

# Keep the route unrepaired where the level leaves the repair to its routed ECO
if {[info exists ::env(GRT_REPAIR)] && !$::env(GRT_REPAIR)} {
  puts "global_route: no repair on the global route at this level"
  write_db $::env(LEVEL_OUT)/$::env(GRT_TO)
  exit
}
repair_design
if {$::env(SIGNOFF_MODE) ne "shift" && (![info exists ::env(GRT_REPAIR_SETUP)] || $::env(GRT_REPAIR_SETUP))} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_buffer_removal
}
# The repair stops with an error at its buffer cap (10% of the cells); the stage then goes on with the hold that
# is left, which the reports below and the sign-off run show.
if {![info exists ::env(GRT_REPAIR_HOLD)] || $::env(GRT_REPAIR_HOLD)} {
  if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 10} message]} {
    puts "hold repair stopped: $message"
  }
}

# Route the repaired nets again
global_route -start_incremental
detailed_placement
check_legal
global_route -end_incremental -congestion_report_file $::env(LEVEL_OUT)/reports/${stage}_congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_db $::env(LEVEL_OUT)/$::env(GRT_TO)
