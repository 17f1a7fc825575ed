# Repair in one timed mode

# Read the top's views and checks
# They differ from the shared ones in two points: clock gates held open still pass the clock, and scan ends that
# have nothing to time in the mode do not fail the constraint check.
source $::env(LEVEL_DIR)/read_views.tcl
source $::env(LEVEL_DIR)/checks.tcl
read_db $::env(LEVEL_OUT)/$::env(REPAIR_FROM)
set_dont_use $::env(DONT_USE_CELLS)
read_constraints
check_constrained
source $::env(SET_RC_TCL)
set_routing_layers -signal M2-$::env(TOP_SIGNAL_LAYER) -clock M4-$::env(TOP_SIGNAL_LAYER)
estimate_parasitics -placement

# Cap the fanout
# The constraints set no fanout limit, and one FIFO SRAM output bit of the packet header drove 66 pins and two
# buffers of 81 and 87 loads with 192 ps of slew at the slow corner, 122 ps short of setup. The cap of 16 builds
# trees on such nets.
set_max_fanout 16 [current_design]

# Repair slew, capacitance and fanout
# Nets that only the BIST uses carry no timing in func, so each mode gets its own pass.
repair_design

# Repair setup on the placed wires
repair_timing -setup -setup_margin 0
report_worst_slack -max
write_db $::env(LEVEL_OUT)/$::env(REPAIR_TO)
