# Timing ECO on the routed database, one mode per run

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

# Swap threshold flavours on the failing setup paths
# The flavours of a cell share its footprint and pins, so a swap leaves every wire in place and needs no routing.
# Incremental detailed routing of new buffers failed on this database (the router broke the kept wires), so hold
# is repaired before detailed routing and what remains is reported here.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_timing -setup -setup_margin 0 -sequence vt_swap -skip_buffer_removal
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    error "eco: $name was added, which needs routing"
  }
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr swapped
  }
}
puts "eco: $swapped cells swapped to a faster flavour"

# Time the result
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(LEVEL_OUT)/$::env(ECO_TO)
