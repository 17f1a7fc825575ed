# Extract a routed database

# The extraction drops the router's patches from the database, so it runs in its own session and writes only the
# parasitics.
source $::env(FLOW_DIR)/scripts/read_views.tcl
source $::env(FLOW_DIR)/scripts/parasitics.tcl
read_db $::env(LEVEL_OUT)/$::env(EXTRACT_DB)
rename_instance_nets
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(LEVEL_OUT)/[file rootname $::env(EXTRACT_DB)].spef
