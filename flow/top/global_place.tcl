# Global placement

# Read the top's views and checks
# They differ from the shared ones in two points: clock gates held open still pass the clock, and scan ends that
# have nothing to time in the mode do not fail the constraint check.
source $::env(LEVEL_DIR)/read_views.tcl
source $::env(LEVEL_DIR)/checks.tcl
read_db $::env(LEVEL_OUT)/2_floorplan.odb
set_dont_use $::env(DONT_USE_CELLS)
read_constraints
check_constrained
check_macros

# Buffer the ports
# Every switching port gets a buffer of its own, which also keeps the outside driver off the long nets behind the
# pins. buffer_ports skips test_mode and scan_en, which are under case analysis, and the scan stitching expects
# SI on the scan_en net itself, so those two get their buffers with the scan trees.
buffer_ports -inputs -outputs

# Give every tied pin a tie cell of its own
# Synthesis ties each constant to one cell: one of them reached 583 pins across the top, the core reset
# synchroniser's among them, with 78.75 ns of slew.
repair_tie_fanout -separation 2 [lindex $::env(TIELO_CELL_AND_PORT) 0]/[lindex $::env(TIELO_CELL_AND_PORT) 1]
repair_tie_fanout -separation 2 [lindex $::env(TIEHI_CELL_AND_PORT) 0]/[lindex $::env(TIEHI_CELL_AND_PORT) 1]

# Fix the root gates and their enables at the root
source $::env(LEVEL_DIR)/root_gates.tcl

# Set wire models and layers
source $::env(SET_RC_TCL)
set_routing_layers -signal M2-$::env(TOP_SIGNAL_LAYER) -clock M4-$::env(TOP_SIGNAL_LAYER)

# Place timing and routability driven
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
write_db $::env(LEVEL_OUT)/3_1_place_gp.odb
