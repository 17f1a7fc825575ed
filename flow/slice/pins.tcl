# Slice pin placement

source $::env(FLOW_DIR)/scripts/pin_rows.tcl
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]

# Keep pins off the macros that touch an edge
set north_blocked {}
set south_blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set stretch [list [expr {[$box xMin] / double($dbu) - 0.5}] [expr {[$box xMax] / double($dbu) + 0.5}]]
  if {[$box yMax] >= [$core yMax] - 2 * $dbu} {
    lappend north_blocked $stretch
  }
  if {[$box yMin] <= [$core yMin] + 2 * $dbu} {
    lappend south_blocked $stretch
  }
}

# North edge: group data at both ends, control and clock in the middle
# Element i of in_data feeds lane i, so elements 0 to 3 enter above the west lane field and 4 to 7 above the east one.
set control_half 22.0
set control_west [expr {$die_width / 2.0 - $control_half}]
set control_east [expr {$die_width / 2.0 + $control_half}]
set data_west {}
set data_east {}
foreach name [ports_in_order in_data*] {
  regexp {\[(\d+)\]} $name -> bit
  if {$bit < 128} { lappend data_west $name } else { lappend data_east $name }
}
set control [ports_in_order in_valid in_op* in_word* in_mask* in_tag* cfg_seed_valid cfg_seed* rst_n]
lappend control clk
lappend control {*}[ports_in_order bist_start test_mode scan_en scan_in*]
place_pin_row $data_west top 1.0 $control_west $north_blocked
place_pin_row $control top $control_west $control_east $north_blocked

# Put busy at the east end of the north edge
# The top captures busy beside the slice's root clock gate, in the north band at the centre column, which the
# slice's east end faces. On the south edge the top had to route it round the slice.
lappend data_east busy
place_pin_row $data_east top $control_east [expr {$die_width - 1.0}] $north_blocked

# South edge: drain data to the west, completions and status towards the centre
# In the top the slice's east edge faces the centre column (slices 2 and 3 are mirrored), where every output goes.
set status_west [expr {0.66 * $die_width}]
set drain [ports_in_order out_data*]
set status [ports_in_order out_valid out_word* done_valid done_tag* evt_group evt_park bist_done bist_fail \
  bist_fail_ram* scan_out*]
place_pin_row $drain bottom 1.0 $status_west $south_blocked
place_pin_row $status bottom $status_west [expr {$die_width - 1.0}] $south_blocked
