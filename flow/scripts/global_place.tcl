# Global placement

source $::env(FLOW_DIR)/scripts/read_views.tcl
source $::env(FLOW_DIR)/scripts/checks.tcl
read_db $::env(LEVEL_OUT)/2_floorplan.odb
set_dont_use $::env(DONT_USE_CELLS)
read_constraints
check_constrained
check_macros

# Buffer the inputs
# A slice input such as in_valid meets its logic at many pins, which the outside driver would otherwise drive
# alone. Outputs come from registers and are handled after placement. buffer_ports skips test_mode and scan_en,
# which are under case analysis and get a tree of their own after the clock tree.
buffer_ports -inputs

# Give every tied pin a tie cell of its own
# Synthesis ties each constant to one cell, and scan leaves it tying pins across the whole level.
repair_tie_fanout -separation 2 [lindex $::env(TIELO_CELL_AND_PORT) 0]/[lindex $::env(TIELO_CELL_AND_PORT) 1]
repair_tie_fanout -separation 2 [lindex $::env(TIEHI_CELL_AND_PORT) 0]/[lindex $::env(TIEHI_CELL_AND_PORT) 1]

# Set wire models and layers
source $::env(SET_RC_TCL)
set_routing_layers -signal M2-$::env(TOP_SIGNAL_LAYER) -clock M4-$::env(TOP_SIGNAL_LAYER)

# Place timing driven
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Buffer the outputs whose driver landed away from the pin
# A register that also feeds logic inside, or whose inputs come from far away, is placed among that logic, because
# its port is a single two-pin net, and the placer's own buffer then drives the long wire and the outside load from
# there. A buffer at the pin leaves the long wire inside and the port's net short, so that the timing model, which
# leaves out the wire's resistance times the outside load, agrees with the layout. Detailed placement legalizes it.
if {[info exists ::env(OUTPUT_DRIVER_DISTANCE)]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set reach [expr {round($::env(OUTPUT_DRIVER_DISTANCE) * $dbu)}]
  set buffered {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set box [[$driver getInst] getBBox]
    if {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y) <= $reach} {
      continue
    }

    # Insert the buffer and move it inside the core beside the pin
    insert_buffer -buffer_cell $::env(OUTPUT_BUFFER_CELL) -net [[$bterm getNet] getName] -buffer_name output_buffer
    set buffer [[[$bterm getNet] getFirstOutput] getInst]
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    $buffer setLocation [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}] \
      [expr {min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    $buffer setPlacementStatus PLACED
    lappend buffered [$bterm getName]
  }
  puts "global_place: [llength $buffered] outputs buffered at their pins: [join $buffered]"
}
write_db $::env(LEVEL_OUT)/3_1_place_gp.odb
