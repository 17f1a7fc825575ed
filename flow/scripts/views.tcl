# Slice abstract and timing views

# Pick one corner
# Only one corner is loaded per session, because with several the fast view takes the slow clock-to-output.
set view $::env(SLICE_VIEW)
switch $view {
  lef { set libs $::env(WC_NLDM_LIB_FILES) }
  slow { set libs $::env(WC_NLDM_LIB_FILES) }
  fast { set libs $::env(BC_NLDM_LIB_FILES) }
  typical { set libs $::env(TC_NLDM_LIB_FILES) }
  default { error "slice_views: unknown view $view (lef, slow, fast or typical)" }
}

# Read the kit and the placed slice
source $::env(PLATFORM_TCL)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib [concat $libs $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(LEVEL_OUT)/$::env(SLICE_DB)
set ::clock_tree_built [expr {[info exists ::env(SLICE_SPEF)] && $::env(SLICE_SPEF) ne ""}]
puts "slice_views: $view view from $::env(SLICE_DB)"

# Write the abstract
# Every layer that the slice uses is blocked whole, so the top can only cross it on M7.
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(LEVEL_OUT)/rstore_slice.lef
  puts "slice_views: wrote $::env(LEVEL_OUT)/rstore_slice.lef"
  exit
}

# Read the functional constraints
# The slice SDC drives no clock port, so no driving cell enters the clock arcs. Its derates are taken out again,
# because the top derates the block's arcs itself and would otherwise count them twice.
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach macro {fakeram_256x128 fakeregfile_64x64} {
  set_timing_derate -cell_delay -early 1.0 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late 1.0 [get_lib_cells */$macro]
}

# Read the extracted wires, or estimate them on a placed slice
if {[info exists ::env(SLICE_SPEF)] && $::env(SLICE_SPEF) ne ""} {
  read_spef $::env(LEVEL_OUT)/$::env(SLICE_SPEF)
  set_propagated_clock [all_clocks]
  puts "slice_views: parasitics from $::env(SLICE_SPEF), clock propagated"
} else {
  source $::env(SET_RC_TCL)
  set_routing_layers -signal M2-$::env(TOP_SIGNAL_LAYER) -clock M4-$::env(TOP_SIGNAL_LAYER)
  estimate_parasitics -placement
  set_clock_latency -source 0 [all_clocks]
  puts "slice_views: placed slice, wires estimated, clock ideal"
}

# Write the timing model
# With the tree built, its insertion delay is part of every arc from and to the clock.
set liberty $::env(LEVEL_OUT)/rstore_slice_$view.lib
write_timing_model -library_name rstore_slice_$view -cell_name rstore_slice $liberty
puts "slice_views: wrote $liberty"
