# Fill and final database

source $::env(FLOW_DIR)/scripts/read_views.tcl
read_db $::env(LEVEL_OUT)/5_eco.odb

# Fill the rows
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Rename nets that share an instance's name
# The trunk and test control scripts name a buffer and the net that it drives alike. Such a net lost its parasitics
# in sign-off's reading of the SPEF, and Verilator refuses the netlist.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "finish: $renamed nets renamed apart from instances"

# Write the final database, its DEF and netlists
# The LVS netlist keeps the fill and tap cells; the timing netlist leaves them out.
write_db $::env(LEVEL_OUT)/final.odb
write_def $::env(LEVEL_OUT)/final.def
write_verilog $::env(LEVEL_OUT)/final.v
write_verilog -include_pwr_gnd $::env(LEVEL_OUT)/final_lvs.v

# Extract the parasitics
# The kit has one set of extraction rules, which both corners use.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(LEVEL_OUT)/final.spef
