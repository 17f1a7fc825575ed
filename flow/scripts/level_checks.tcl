# Flow checks of the level

# The top replaces some of the common checks with its own.
if {[file exists $::env(LEVEL_DIR)/checks.tcl]} {
  source $::env(LEVEL_DIR)/checks.tcl
} else {
  source $::env(FLOW_DIR)/scripts/checks.tcl
}
