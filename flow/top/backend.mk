# Top settings from the clock tree on

# Corners for the clock tree and later stages
# Each corner reads the slice view written for it alone.
export SLOW_MACRO_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib $(SLICE_OUT)/rstore_slice_slow.lib
export FAST_MACRO_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib $(SLICE_OUT)/rstore_slice_fast.lib

# Clock tree
# flow/top/clock_structure.tcl sets up the root, the slices' root gates with their trunks, the split clock gates and
# the scan clock's trunk before the tree builder runs. The FIFO SRAMs are hung on the register tree.
export CTS_SRAMS = fakeregfile_64x64
export CTS_BUFFERS = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 40
export SETUP_MARGIN_PS = 10
export HOLD_MARGIN_PS = 4
# Hold repair on the tree stopped at 10% of the cells in mbist (4,078 buffers, -17.3 ps left at the FIFO's write
# data), so the top's cap is 20%.
export HOLD_BUFFER_PERCENT = 20
export CTS_STRUCTURE = $(FLOW_DIR)/top/clock_structure.tcl
export CTS_SCAN_PORT = scan_clk
export CTS_TRUNK_STEP = 70
# Gates are split until each part has at most 16 registers within 20 um, as in the slice, and drive them without a
# tree below. With trees below gates split at 60 um, the registers ended at 372 to 611 ps on the tree's estimate and
# the port registers spread over 162 ps; without, at 361 to 548 ps and over 47 ps, and the balance needed 2,587
# delay buffers instead of 3,286. Each SRAM clock gate drives one pin.
export CTS_GATE_DIAMETER = 20
export CTS_GATE_SINKS = 16
export CTS_GATE_TREES = 0
export CTS_SRAM_GATE = ICGx8DC_ASAP7_75t_SL
export CTS_SRAM_GATE_PS = 70
# Clock nets route on M5 and M6 with double spacing, and the tree is estimated on those layers. Each region's tree
# stays inside its band or column (flow/top/clock_structure.tcl). With M7 allowed as well, the global route still took
# a branch across slice 1 round the slice instead of over it.
export CTS_CLOCK_LAYERS = M5 M6

# Clock balance
# flow/top/clock_balance.tcl times the built tree in a session of its own. The slices are no sinks of the tree, so
# their insertion delay stays out of it (CTS_BLOCK_DELAY = 0); their trunks are delayed to the top's registers
# instead, axi_clk is brought to the register file's registers, and the scan clock to the same skew.
export CTS_BLOCK_DELAY = 0
# Delay chains on trunks and roots are four-drive buffers, 20 to 25 ps each at the slow corner. Chains of BUFx16f
# stood side by side at one gate, and six of them after slice 2's trunk gate gave the top's worst VSS drop (11.5 mV).
export CTS_DELAY_BUFFER = BUFx4_ASAP7_75t_SL
export CTS_DELAY_STEP_PS = 25
# Leaves earlier than three quarters of the root clock's registers get chains of buffers of the tree's own threshold
# voltage, whose first estimate is 14 ps a buffer, to within 15 ps of that arrival. RVT chains that matched at the
# slow corner ran 46 ps early at the fast one, which is hold that repair had to buy back.
export CTS_LEAF_BALANCE = 75
export CTS_LEAF_BALANCE_BUFFER = BUFx2_ASAP7_75t_SL
export CTS_LEAF_DRIVE_BUFFER = BUFx4_ASAP7_75t_SL
# Clock buffers are sized up until their registers see at most this slew at the slow corner, which leaves margin
# to the 60 ps that sign-off allows at the typical corner.
export CTS_SLEW_PS = 75
export CTS_LEAF_BUFFER_PS = 14
export CTS_LEAF_TOLERANCE_PS = 15
export CTS_BLOCK_CLOCK_PIN = clk
export CTS_BALANCE_CLOCKS = axi_clk u_regs

# Test control trees
# Groups of up to 24 pins within 40 um get a buffer each, then groups of eight buffers within 120 um and 400 um.
export FANOUT_NETS = scan_en test_mode
export FANOUT_LEVELS = {24 40} {8 120} {8 400}
export FANOUT_LEAF_BUFFER = BUFx4f_ASAP7_75t_R
export FANOUT_ROOT_BUFFER = BUFx12f_ASAP7_75t_R
# The upper levels reach across the block: from the buffer at the west port to the last groups' buffers, up to
# 800 um on M2 and M3, which gave 4.32 ns of slew. Repair buffers those legs in the same stage.
export FANOUT_REPAIR = 1

# The ECO delays slice inputs to a hold margin of 10 ps on the slices' views, since flat timing read up to 7.3 ps less.
export ECO_BLOCK_HOLD_MARGIN_PS = 10
export ECO_BLOCK_HOLD_BUFFER = BUFx2_ASAP7_75t_R

# Routed fixes (flow/scripts/eco_fix.tcl)
# Sign-off reads 155 ps at the typical corner at the 34 registers of the tree builder's copy of the axi_clk mux, whose
# net got no tree, and every other clock pin under 60 ps. At the slow corner that net reads 222 ps and the copy's scan
# clock input 569 ps, against at most 128 ps elsewhere. Clock nets over 150 ps at the slow corner get a buffer, placed
# halfway to sinks farther than 60 um from the driver, or among the sinks. A net that clocks registers or SRAMs gets
# one above 60 ps, sign-off's limit at the typical corner, which the slow corner matches within 5 ps on these leaves
# (u_regs.write_any: 96.1 ps at TT, 100.9 ps at SS).
export ECO_CLOCK_SLEW_PS = 150
export ECO_LEAF_SLEW_PS = 60
export ECO_CLOCK_REACH_UM = 60
# Clock gates and large clock buffers whose centre lies more than 1 um beyond a rail's outermost strap via move
# inside it. Small delay buffers draw too little current to matter.
export ECO_RAIL_END_UM = 1.0
export ECO_RAIL_END_CELLS = ICG* BUFx12f_* BUFx16f_* BUFx24_*

# Routing
# The top's global route is not repaired. On the current slice its repair stopped twice in repair_design with
# GRT-0183 (heap underflow during 3D maze routing) in the router's incremental update, with and without the clock
# nets' spacing rule and with the layer assignment's resistance awareness switched off for the update; without
# repair_design, the setup repair spent over 35 minutes in that 3D maze routing (a stack sample) without ending its
# first iteration. Without the resistance-aware assignment the route itself reads -826.9 ps. So the routed ECO
# repairs slew, load, setup and hold on the extracted wires (runs/top-route-time.rst).
export GRT_REPAIR_MODES = func
export GRT_REPAIR = 0
# Every second pass of the detailed route writes its markers, to show where the late passes spend their time.
export DRT_REPORT_STEP = 2
# At 25% the global route of the top ended with congestion (GRT-0116, after 50 rip-up iterations), and the slice
# had shown that 25% sends nets on long detours, so the top routes at 10% as well.
export ROUTE_ADJUSTMENT = 0.10
# Long nets that leave a slice's edge go round the slices, which block M1 to M6, and the router left them on M2 and
# M3. The resistance-aware layer assignment puts the critical ones on M6 and M7.
export GRT_RESISTANCE_AWARE = 1
export EXTRA_GDS = $(SLICE_OUT)/final.gds
