# Top settings from the clock tree on

# Corners for the clock tree and later stages
# Each corner reads the slice view written for it alone.
export SLOW_MACRO_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib $(SLICE_OUT)/rstore_slice_slow.lib
export FAST_MACRO_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib $(SLICE_OUT)/rstore_slice_fast.lib

# Clock tree
# Each slice's root gate drives the slice alone, so the tree builder leaves that net to its wire repair, and the
# balance below accounts for the slice's latency. The FIFO SRAMs are hung on the register tree.
export CTS_SRAMS = fakeregfile_64x64
export CTS_BUFFERS = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 40
export SETUP_MARGIN_PS = 10
export HOLD_MARGIN_PS = 4

# Clock balance
# With the slices' insertion delay in its balance, the tree builder delayed every top register by about 400 ps,
# the root gates' enable registers too, whose paths to the gates then failed by 550 ps. The tree is therefore built
# without it, so the top's registers stay at the root as the port budgets assume, and the difference to the slices'
# registers is reported. axi_clk is brought to the register file's registers.
export CTS_BLOCK_DELAY = 0
export CTS_BLOCKS = rstore_slice
export CTS_BLOCK_CLOCK_PIN = clk
export CTS_BALANCE_CLOCKS = axi_clk u_regs

# Routing
# Repair on the global route in func, and for slew and load only
# The top's setup and hold misses after the tree (-354 ps and -366 ps) come from its clock structure, which repair
# cannot mend: setup repair in mbist and hold repair in func each ran for over 20 minutes without finishing. Hold was
# repaired on the tree up to its cap of 10% of the cells.
export GRT_REPAIR_MODES = func
export GRT_REPAIR_SETUP = 0
export GRT_REPAIR_HOLD = 0
# At 25% the global route of the top ended with congestion (GRT-0116, after 50 rip-up iterations), and the slice
# had shown that 25% sends nets on long detours, so the top routes at 10% as well.
export ROUTE_ADJUSTMENT = 0.10
export EXTRA_GDS = $(SLICE_OUT)/final.gds
