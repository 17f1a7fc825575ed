# Top level through placement

TOP_OUT := build/rstore
TOP_CONFIG := flow/top/config.mk
TOP_FILES := $(TOP_CONFIG) $(addprefix flow/top/,outline.tcl macros.tcl pins.tcl grid.tcl) flow/sdc/rstore.sdc \
  $(FLOW_SCRIPTS)
SLICE_VIEWS := $(SLICE_OUT)/rstore_slice.lef $(SLICE_OUT)/rstore_slice_slow.lib $(SLICE_OUT)/rstore_slice_fast.lib \
  $(SLICE_OUT)/rstore_slice_typical.lib
SLICE_VIEW_STAGE = $(FLOW_STAGE) CONFIG=$(SLICE_CONFIG) STAGE_SCRIPT=$(abspath flow/scripts/views.tcl) \
  VIEW_DB=final.odb VIEW_SPEF=final.spef

.PHONY: abstract-slice synth-top floorplan-top place-top congestion-top

# Slice abstract and one timing view per corner
abstract-slice: $(SLICE_VIEWS)

# The abstract keeps its date when its content is unchanged, so the top is not floorplanned again for nothing.
$(SLICE_OUT)/rstore_slice.lef: $(SLICE_OUT)/final.odb flow/scripts/views.tcl
	if [ -f $@ ]; then cp -p $@ $@.old; fi
	$(SLICE_VIEW_STAGE) TIMING_VIEW=lef LOG_NAME=views_lef
	if [ -f $@.old ] && cmp -s $@ $@.old; then mv $@.old $@; else rm -f $@.old; fi

$(SLICE_OUT)/rstore_slice_%.lib: $(SLICE_OUT)/final.odb flow/scripts/views.tcl flow/sdc/rstore_slice.sdc
	$(SLICE_VIEW_STAGE) TIMING_VIEW=$* LOG_NAME=views_$*

# Top synthesis with the slices as black boxes
synth-top: $(TOP_OUT)/synth.v

# The slice's view gives synthesis only its ports, so a new view alone does not start it again.
$(TOP_OUT)/synth.v: $(FLOW_RTL) flow/synth.tcl $(TOP_CONFIG) flow/sdc/rstore.sdc | $(SLICE_OUT)/rstore_slice_slow.lib
	$(FLOW_ORFS) DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) do-yosys-canonicalize do-yosys
	mkdir -p $(@D)/reports
	cp $(FLOW_WORK)/orfs/reports/asap7/rstore/base/synth_stat.txt $(@D)/reports/synth_stat.txt
	cp $(FLOW_WORK)/orfs/results/asap7/rstore/base/1_2_yosys.v $@

# Top floorplan, scan flops and grid
floorplan-top: $(TOP_OUT)/2_floorplan.odb

# Stamp the netlist, as for the slice
$(TOP_OUT)/stamps/netlist.sha: $(TOP_OUT)/synth.v
	$(call flow_stamp,$<)

$(TOP_OUT)/2_1_floorplan.odb: $(TOP_OUT)/stamps/netlist.sha $(TOP_FILES) $(SLICE_OUT)/rstore_slice.lef
	$(FLOW_STAGE) CONFIG=$(TOP_CONFIG) STAGE=floorplan LOG_NAME=2_1_floorplan

$(TOP_OUT)/2_2_scan.odb: $(TOP_OUT)/2_1_floorplan.odb
	$(FLOW_STAGE) CONFIG=$(TOP_CONFIG) STAGE=scan_swap LOG_NAME=2_2_scan

$(TOP_OUT)/2_floorplan.odb: $(TOP_OUT)/2_2_scan.odb
	$(FLOW_STAGE) CONFIG=$(TOP_CONFIG) STAGE=pdn LOG_NAME=2_3_pdn

# Top placement and reports in both timed modes
place-top: $(TOP_OUT)/3_place.odb $(TOP_OUT)/reports/3_place_func.summary.txt \
  $(TOP_OUT)/reports/3_place_mbist.summary.txt $(TOP_OUT)/reports/3_place.png

TOP_TIMED := flow/top/read_views.tcl flow/top/checks.tcl

$(TOP_OUT)/3_1_place_gp.odb: $(TOP_OUT)/2_floorplan.odb flow/top/global_place.tcl flow/top/root_gates.tcl $(TOP_TIMED)
	$(FLOW_STAGE) CONFIG=$(TOP_CONFIG) STAGE_SCRIPT=$(abspath flow/top/global_place.tcl) LOG_NAME=3_1_place_gp

# Stitch the top's eight chains by location, so that repair sees their loads
$(TOP_OUT)/3_1_scan.odb: $(TOP_OUT)/3_1_place_gp.odb flow/scan/stitch.tcl
	$(FLOW_STAGE) CONFIG=$(TOP_CONFIG) STAGE_SCRIPT=$(abspath flow/scan/stitch.tcl) SCAN_CHAINS=8 \
	  SCAN_FROM=3_1_place_gp.odb SCAN_TO=3_1_scan.odb LOG_NAME=3_1_scan

# Repair the BIST paths first, then the functional ones, then legalize
$(TOP_OUT)/3_2_repair_mbist.odb: $(TOP_OUT)/3_1_scan.odb flow/top/repair.tcl
	$(FLOW_STAGE) CONFIG=$(TOP_CONFIG) STAGE_SCRIPT=$(abspath flow/top/repair.tcl) SIGNOFF_MODE=mbist \
	  REPAIR_FROM=3_1_scan.odb REPAIR_TO=3_2_repair_mbist.odb LOG_NAME=3_2_repair_mbist

$(TOP_OUT)/3_3_repair_func.odb: $(TOP_OUT)/3_2_repair_mbist.odb flow/top/repair.tcl
	$(FLOW_STAGE) CONFIG=$(TOP_CONFIG) STAGE_SCRIPT=$(abspath flow/top/repair.tcl) SIGNOFF_MODE=func \
	  REPAIR_FROM=3_2_repair_mbist.odb REPAIR_TO=3_3_repair_func.odb LOG_NAME=3_3_repair_func

$(TOP_OUT)/3_place.odb: $(TOP_OUT)/3_3_repair_func.odb
	$(FLOW_STAGE) CONFIG=$(TOP_CONFIG) STAGE=place LOG_NAME=3_4_place

$(TOP_OUT)/reports/3_place_%.summary.txt: $(TOP_OUT)/3_place.odb flow/top/report.tcl $(TOP_TIMED)
	$(FLOW_STAGE) CONFIG=$(TOP_CONFIG) STAGE_SCRIPT=$(abspath flow/top/report.tcl) REPORT_DB=3_place.odb \
	  SIGNOFF_MODE=$* LOG_NAME=3_report_$*

# The picture needs Qt without a display
$(TOP_OUT)/reports/3_place.png: $(TOP_OUT)/3_place.odb flow/top/image.tcl
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(FLOW_WORK)/runtime $(FLOW_STAGE) CONFIG=$(TOP_CONFIG) \
	  STAGE_SCRIPT=$(abspath flow/top/image.tcl) REPORT_DB=3_place.odb IMAGE_RESOLUTION=0.25 LOG_NAME=3_image

# North band wires against its tracks, from a global route of the placed top
congestion-top: $(TOP_OUT)/reports/3_place_band.txt

$(TOP_OUT)/reports/3_place_band.txt: $(TOP_OUT)/3_place.odb flow/top/congestion.tcl
	$(FLOW_STAGE) CONFIG=$(TOP_CONFIG) STAGE_SCRIPT=$(abspath flow/top/congestion.tcl) REPORT_DB=3_place.odb \
	  LOG_NAME=3_congestion

# Top clock tree, then repair in each mode on it
.PHONY: cts-top route-top final-top

cts-top: $(TOP_OUT)/4_cts.odb

$(TOP_OUT)/4_1_cts.odb: $(TOP_OUT)/3_place.odb flow/scripts/cts.tcl flow/top/clock_structure.tcl $(BACKEND_SCRIPTS) \
  flow/top/backend.mk $(SLICE_VIEWS)
	$(FLOW_STAGE) CONFIG=$(TOP_CONFIG) STAGE=cts LOG_NAME=4_1_cts

# Balance the built tree in a session of its own
$(TOP_OUT)/4_1_balance.odb: $(TOP_OUT)/4_1_cts.odb flow/top/clock_balance.tcl flow/scripts/balance.tcl
	$(FLOW_STAGE) CONFIG=$(TOP_CONFIG) STAGE_SCRIPT=$(abspath flow/top/clock_balance.tcl) LOG_NAME=4_1_balance

# Buffer the test controls, which every mode holds constant, so that repair leaves them alone
$(TOP_OUT)/4_1_fanout.odb: $(TOP_OUT)/4_1_balance.odb flow/scripts/fanout_tree.tcl
	$(FLOW_STAGE) CONFIG=$(TOP_CONFIG) STAGE=fanout_tree FANOUT_FROM=4_1_balance.odb FANOUT_TO=4_1_fanout.odb \
	  LOG_NAME=4_1_fanout

# Order the chains by clock root and branch, with lockup latches where a link still changes either
$(TOP_OUT)/4_1_restitch.odb: $(TOP_OUT)/4_1_fanout.odb flow/scan/restitch.tcl
	$(FLOW_STAGE) CONFIG=$(TOP_CONFIG) STAGE_SCRIPT=$(abspath flow/scan/restitch.tcl) SCAN_CHAINS=8 \
	  RESTITCH_FROM=4_1_fanout.odb RESTITCH_TO=4_1_restitch.odb LOG_NAME=4_1_restitch

$(TOP_OUT)/4_2_repair_mbist.odb: $(TOP_OUT)/4_1_restitch.odb flow/scripts/repair_cts.tcl
	$(FLOW_STAGE) CONFIG=$(TOP_CONFIG) STAGE=repair_cts SIGNOFF_MODE=mbist \
	  REPAIR_FROM=4_1_restitch.odb REPAIR_TO=4_2_repair_mbist.odb LOG_NAME=4_2_repair_mbist

$(TOP_OUT)/4_3_repair_shift.odb: $(TOP_OUT)/4_2_repair_mbist.odb
	$(FLOW_STAGE) CONFIG=$(TOP_CONFIG) STAGE=repair_cts SIGNOFF_MODE=shift \
	  REPAIR_FROM=4_2_repair_mbist.odb REPAIR_TO=4_3_repair_shift.odb LOG_NAME=4_3_repair_shift

$(TOP_OUT)/4_cts.odb: $(TOP_OUT)/4_3_repair_shift.odb
	$(FLOW_STAGE) CONFIG=$(TOP_CONFIG) STAGE=repair_cts SIGNOFF_MODE=func \
	  REPAIR_FROM=4_3_repair_shift.odb REPAIR_TO=4_cts.odb LOG_NAME=4_4_repair_func

# Top routing
route-top: $(TOP_OUT)/5_2_route.odb

# Each mode is repaired on its own global route, mbist and shift first
$(TOP_OUT)/5_1_grt_mbist.odb: $(TOP_OUT)/4_cts.odb flow/scripts/global_route.tcl
	$(FLOW_STAGE) CONFIG=$(TOP_CONFIG) STAGE=global_route SIGNOFF_MODE=mbist FLOW_THREADS=$(ROUTE_THREADS) \
	  GRT_FROM=4_cts.odb GRT_TO=5_1_grt_mbist.odb LOG_NAME=5_1_grt_mbist

$(TOP_OUT)/5_1_grt_shift.odb: $(TOP_OUT)/5_1_grt_mbist.odb
	$(FLOW_STAGE) CONFIG=$(TOP_CONFIG) STAGE=global_route SIGNOFF_MODE=shift FLOW_THREADS=$(ROUTE_THREADS) \
	  GRT_FROM=5_1_grt_mbist.odb GRT_TO=5_1_grt_shift.odb LOG_NAME=5_1_grt_shift

$(TOP_OUT)/5_1_grt.odb: $(TOP_OUT)/5_1_grt_shift.odb
	$(FLOW_STAGE) CONFIG=$(TOP_CONFIG) STAGE=global_route SIGNOFF_MODE=func FLOW_THREADS=$(ROUTE_THREADS) \
	  GRT_FROM=5_1_grt_shift.odb GRT_TO=5_1_grt.odb LOG_NAME=5_1_grt_func

$(TOP_OUT)/5_2_route.odb: $(TOP_OUT)/5_1_grt.odb flow/scripts/detail_route.tcl
	$(FLOW_STAGE) CONFIG=$(TOP_CONFIG) STAGE=detail_route FLOW_THREADS=$(TOP_DETAIL_ROUTE_THREADS) LOG_NAME=5_2_route

# Routed fixes and timing ECO on the routed top
# The fix stage (flow/scripts/eco_fix.tcl) comes first, because its buffers and moves change timing that the three
# mode passes then repair, func last.
.PHONY: eco-top
eco-top: $(TOP_OUT)/5_eco.odb

$(TOP_OUT)/5_3_fix.odb: $(TOP_OUT)/5_2_route.odb flow/scripts/eco_fix.tcl flow/scripts/eco_route.tcl \
  flow/scripts/eco_retry.tcl flow/scripts/extract.tcl flow/scripts/parasitics.tcl
	$(FLOW_STAGE) CONFIG=$(TOP_CONFIG) STAGE=extract FLOW_THREADS=$(ROUTE_THREADS) EXTRACT_DB=5_2_route.odb \
	  LOG_NAME=5_3_fix_extract
	rm -f $(TOP_OUT)/5_3_fix_retry.odb
	$(FLOW_STAGE) CONFIG=$(TOP_CONFIG) STAGE=eco_fix SIGNOFF_MODE=func FLOW_THREADS=$(TOP_DETAIL_ROUTE_THREADS) \
	  ECO_FROM=5_2_route.odb ECO_TO=5_3_fix.odb LOG_NAME=5_3_fix || \
	  { $(call eco_retry,$(TOP_OUT),$(TOP_CONFIG),5_3_fix,5_2_route.odb,$(TOP_DETAIL_ROUTE_THREADS)); }

$(TOP_OUT)/5_4_eco_mbist.odb: $(TOP_OUT)/5_3_fix.odb flow/scripts/eco.tcl
	$(FLOW_STAGE) CONFIG=$(TOP_CONFIG) STAGE=extract FLOW_THREADS=$(ROUTE_THREADS) EXTRACT_DB=5_3_fix.odb \
	  LOG_NAME=5_4_eco_mbist_extract
	rm -f $(TOP_OUT)/5_4_eco_mbist_retry.odb
	$(FLOW_STAGE) CONFIG=$(TOP_CONFIG) STAGE=eco SIGNOFF_MODE=mbist FLOW_THREADS=$(TOP_DETAIL_ROUTE_THREADS) \
	  ECO_FROM=5_3_fix.odb ECO_TO=5_4_eco_mbist.odb LOG_NAME=5_4_eco_mbist || \
	  { $(call eco_retry,$(TOP_OUT),$(TOP_CONFIG),5_4_eco_mbist,5_3_fix.odb,$(TOP_DETAIL_ROUTE_THREADS)); }

$(TOP_OUT)/5_5_eco_shift.odb: $(TOP_OUT)/5_4_eco_mbist.odb
	$(FLOW_STAGE) CONFIG=$(TOP_CONFIG) STAGE=extract FLOW_THREADS=$(ROUTE_THREADS) EXTRACT_DB=5_4_eco_mbist.odb \
	  LOG_NAME=5_5_eco_shift_extract
	rm -f $(TOP_OUT)/5_5_eco_shift_retry.odb
	$(FLOW_STAGE) CONFIG=$(TOP_CONFIG) STAGE=eco SIGNOFF_MODE=shift FLOW_THREADS=$(TOP_DETAIL_ROUTE_THREADS) \
	  ECO_FROM=5_4_eco_mbist.odb ECO_TO=5_5_eco_shift.odb LOG_NAME=5_5_eco_shift || \
	  { $(call eco_retry,$(TOP_OUT),$(TOP_CONFIG),5_5_eco_shift,5_4_eco_mbist.odb,$(TOP_DETAIL_ROUTE_THREADS)); }

$(TOP_OUT)/5_eco.odb: $(TOP_OUT)/5_5_eco_shift.odb
	$(FLOW_STAGE) CONFIG=$(TOP_CONFIG) STAGE=extract FLOW_THREADS=$(ROUTE_THREADS) EXTRACT_DB=5_5_eco_shift.odb \
	  LOG_NAME=5_6_eco_func_extract
	rm -f $(TOP_OUT)/5_eco_retry.odb
	$(FLOW_STAGE) CONFIG=$(TOP_CONFIG) STAGE=eco SIGNOFF_MODE=func FLOW_THREADS=$(TOP_DETAIL_ROUTE_THREADS) \
	  ECO_FROM=5_5_eco_shift.odb ECO_TO=5_eco.odb LOG_NAME=5_6_eco_func || \
	  { $(call eco_retry,$(TOP_OUT),$(TOP_CONFIG),5_eco,5_5_eco_shift.odb,$(TOP_DETAIL_ROUTE_THREADS)); }

# Top fill, final database and GDS with the slices' layout
final-top: $(TOP_OUT)/final.gds

$(TOP_OUT)/final.odb: $(TOP_OUT)/5_eco.odb flow/scripts/finish.tcl flow/scripts/parasitics.tcl
	$(FLOW_STAGE) CONFIG=$(TOP_CONFIG) STAGE=finish LOG_NAME=6_finish

$(TOP_OUT)/final.gds: $(TOP_OUT)/final.odb $(SLICE_OUT)/final.gds flow/scripts/gds.sh
	$(FLOW_STAGE) CONFIG=$(TOP_CONFIG) gds

# Picture of the routed top
$(TOP_OUT)/reports/final.png: $(TOP_OUT)/final.odb flow/top/image.tcl
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(FLOW_WORK)/runtime $(FLOW_STAGE) CONFIG=$(TOP_CONFIG) \
	  STAGE_SCRIPT=$(abspath flow/top/image.tcl) REPORT_DB=final.odb IMAGE_RESOLUTION=0.25 LOG_NAME=6_image

# Bump feed points for the top's IR analysis, written into the top's sign-off configuration
.PHONY: bumps-top
bumps-top: $(TOP_OUT)/2_floorplan.odb flow/top/bumps.tcl
	BUMP_DB=2_floorplan.odb BUMP_TOML=$(abspath signoff/rstore_bumps.toml) $(FLOW_STAGE) CONFIG=$(TOP_CONFIG) \
	  STAGE_SCRIPT=$(abspath flow/top/bumps.tcl) LOG_NAME=bumps

# Top abstract and timing views, for the parent chip
TOP_VIEW_STAGE = $(FLOW_STAGE) CONFIG=$(TOP_CONFIG) STAGE_SCRIPT=$(abspath flow/scripts/views.tcl) \
  VIEW_DB=final.odb VIEW_SPEF=final.spef
.PHONY: abstract-top
abstract-top: $(TOP_OUT)/rstore.lef $(TOP_OUT)/rstore_slow.lib $(TOP_OUT)/rstore_fast.lib $(TOP_OUT)/rstore_typical.lib

$(TOP_OUT)/rstore.lef: $(TOP_OUT)/final.odb flow/scripts/views.tcl
	$(TOP_VIEW_STAGE) TIMING_VIEW=lef LOG_NAME=views_lef

$(TOP_OUT)/rstore_%.lib: $(TOP_OUT)/final.odb flow/scripts/views.tcl flow/sdc/rstore.sdc $(SLICE_VIEWS)
	$(TOP_VIEW_STAGE) TIMING_VIEW=$* LOG_NAME=views_$*

# Constraints of each mode as plain SDC
$(TOP_OUT)/rstore_%.sdc: $(TOP_OUT)/final.odb flow/scripts/views.tcl flow/sdc/rstore.sdc
	$(TOP_VIEW_STAGE) TIMING_VIEW=sdc_$* LOG_NAME=views_sdc_$*

$(SLICE_OUT)/rstore_slice_%.sdc: $(SLICE_OUT)/final.odb flow/scripts/views.tcl flow/sdc/rstore_slice.sdc
	$(SLICE_VIEW_STAGE) TIMING_VIEW=sdc_$* LOG_NAME=views_sdc_$*

# Hand-off views of both levels
# Each level gets its GDS, abstract, timing view per corner, netlist, extracted parasitics and constraints per mode.
HANDOFF := build/handoff
CORNERS := slow fast typical
MODES := func shift mbist
.PHONY: handoff
handoff: final-top abstract-top abstract-slice $(foreach mode,$(MODES),$(TOP_OUT)/rstore_$(mode).sdc \
  $(SLICE_OUT)/rstore_slice_$(mode).sdc)
	for level in rstore_slice rstore; do \
	  mkdir -p $(HANDOFF)/$$level; \
	  cp build/$$level/final.gds $(HANDOFF)/$$level/$$level.gds; \
	  cp build/$$level/$$level.lef $(HANDOFF)/$$level/$$level.lef; \
	  for corner in $(CORNERS); do cp build/$$level/$${level}_$$corner.lib $(HANDOFF)/$$level/; done; \
	  for mode in $(MODES); do cp build/$$level/$${level}_$$mode.sdc $(HANDOFF)/$$level/; done; \
	  cp build/$$level/final.v $(HANDOFF)/$$level/$$level.v; \
	  cp build/$$level/final.spef $(HANDOFF)/$$level/$$level.spef; \
	done
	ls -l $(HANDOFF)/*

# Sign-off of every level from a clean checkout
# The slice is signed off first, because the top's run reads the slice's report.
.PHONY: signoff
signoff: final-top abstract-slice
	scripts/signoff_checks.sh

# The slice's ports for the top's synthesis
# Synthesis reads only the ports of the slice's view, so CI takes them from the placed slice instead of the routed one.
.PHONY: slice-port-view
slice-port-view: $(SLICE_OUT)/3_place.odb
	$(FLOW_STAGE) CONFIG=$(SLICE_CONFIG) STAGE_SCRIPT=$(abspath flow/scripts/views.tcl) VIEW_DB=3_place.odb \
	  TIMING_VIEW=slow LOG_NAME=views_port
