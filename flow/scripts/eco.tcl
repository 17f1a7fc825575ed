# Routed timing per mode, ahead of any ECO

source $::env(FLOW_DIR)/scripts/read_corners.tcl
source $::env(FLOW_DIR)/scripts/level_checks.tcl
read_db $::env(LEVEL_OUT)/$::env(ECO_FROM)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Time the routed wires
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
# The parasitics come from a session of their own, because extraction would drop the router's patches here.
read_spef $::env(LEVEL_OUT)/[file rootname $::env(ECO_FROM)].spef
report_worst_slack -max
report_worst_slack -min

# Report what is left for a hand ECO
# A threshold swap leaves every wire in place, but in this OpenROAD build repair_timing crashes on a routed database
# as soon as it swaps a cell (grt::GlobalRouter::addDirtyNet from dbInst::swapMaster), and incremental detailed
# routing of new hold buffers broke the kept wires. Hold is therefore repaired per mode before detailed routing,
# and this stage times the routed database and lists the failing endpoints.
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

report_tns
write_db $::env(LEVEL_OUT)/$::env(ECO_TO)
