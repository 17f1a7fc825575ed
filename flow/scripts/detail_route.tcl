# Detailed route

source $::env(FLOW_DIR)/scripts/read_views.tcl
read_db $::env(LEVEL_OUT)/5_1_grt.odb
set_routing_layers -signal M2-$::env(TOP_SIGNAL_LAYER) -clock [lindex $::env(CTS_CLOCK_LAYERS) 0]-[lindex $::env(CTS_CLOCK_LAYERS) end]

# Route on the global guides
file mkdir $::env(LEVEL_OUT)/reports
# A level may ask for the markers of every few passes, to show where the late passes spend their time.
set report_options {}
if {[info exists ::env(DRT_REPORT_STEP)]} {
  lappend report_options -drc_report_iter_step $::env(DRT_REPORT_STEP)
}
detailed_route -output_drc $::env(LEVEL_OUT)/reports/5_2_route_drc.rpt \
  -droute_end_iter 64 -verbose 1 {*}$report_options

# Check for opens
# Antennas are left to sign-off: the kit's technology file has no antenna rules, and the flow's own check took
# 19 minutes at the slice and 26 at the top only to confirm that.
if {![design_is_routed]} {
  error "detail_route: nets left unrouted"
}
write_db $::env(LEVEL_OUT)/5_2_route.odb
