# Fill and final database

source $::env(FLOW_DIR)/scripts/read_views.tcl
read_db $::env(LEVEL_OUT)/5_eco.odb

# Fill the rows
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Rename nets that share an instance's name
# Verilator also refuses a netlist with such names.
source $::env(FLOW_DIR)/scripts/parasitics.tcl
rename_instance_nets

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
