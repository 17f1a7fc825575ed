# Top flow settings

FLOW_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))..)
REPO_DIR := $(realpath $(FLOW_DIR)/..)

export PLATFORM = asap7
export DESIGN_NAME = rstore
export DESIGN_NICKNAME = rstore
export LEVEL_DIR = $(FLOW_DIR)/top
export LEVEL_OUT ?= $(REPO_DIR)/build/rstore
export SLICE_OUT ?= $(REPO_DIR)/build/rstore_slice

# Sources and constraints
# The slice is read through its Liberty view, which makes the synthesis front end treat it as a black box. Its
# own modules stay out, or the front end would elaborate its bank wrapper without a view of the bank SRAM.
TOP_MODULES = rstore_pkg rstore rstore_assembler rstore_axi rstore_band rstore_bist rstore_clock_gate \
  rstore_clock_mux rstore_clock_root rstore_completion rstore_distribution rstore_drain rstore_fifo rstore_ingress \
  rstore_regs rstore_regs_counter rstore_reset_sync rstore_resets rstore_sram_regfile rstore_top_bist
export VERILOG_FILES ?= $(patsubst %,$(REPO_DIR)/rtl/%.sv,$(TOP_MODULES))
export SDC_FILE = $(FLOW_DIR)/sdc/rstore.sdc
export SIGNOFF_MODE ?= func

# Macros
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef \
                         $(SLICE_OUT)/rstore_slice.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib \
                         $(SLICE_OUT)/rstore_slice_slow.lib

# Synthesis
# Same mapping as the slice: slow corner, LVT first for flops, ties and clock buffers.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 833
export CLOCK_GATE_MIN_REGISTERS = 4

# Floorplan
# flow/top/outline.tcl sizes the block from the slice abstract and these bands and columns.
export CORE_MARGIN = 1.08
# The north band started at 24.03 um. Routed globally, the buses filled 76% of M4, 60% of M6 and 70% of M2
# where they leave the centre column, so it was raised to 27 um, which also widens the centre column by 15 um.
export NORTH_BAND = 27.0
export SOUTH_BAND = 14.04
export WEST_COLUMN = 15.0
export SLICE_CHANNEL = 10.0
export MACRO_KEEPOUT = 5.0
export MACRO_ROW_HALO_Y = 1.08
export TOP_SIGNAL_LAYER = M7
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL = M5

# Placement
# The top's own cells fill 13% of its free area. At a target density of 0.62 they packed into strips at the foot
# of the north band and under the ingress pins, at 50 to 98% and up to 24 pins per um2, where the group buses cross,
# while the middle of the band stayed empty. The detailed route left three quarters of its violations there.
export PLACE_DENSITY = 0.35
# The slices' root gates and their enable cones, back to registers and cells of at most 8 loads, are fixed in rows
# of 20 um north of the clock root before global placement (flow/top/root_gates.tcl).
export ROOT_CONE_FANOUT = 8
export ROOT_ROW_UM = 20
export CTS_BLOCKS = rstore_slice
export CTS_ROOT_PORT = clk
export SETUP_TARGET_PS = -42

# Clock tree and routing
include $(LEVEL_DIR)/backend.mk

# Checks
export PIN_NORTH = ing_* crd_*
export PIN_SOUTH = drn_* clk rst_n
export PIN_EAST =
export PIN_WEST = s_axi_* axi_clk axi_rst_n test_mode scan_en scan_clk scan_in* scan_out*
export LIMITS_FILE = $(REPO_DIR)/signoff/rstore.limits.toml
# Scan outputs are cut outside shift, and the slices drive theirs with no arc until the slice chains are stitched.
export SCAN_OUTPUTS = scan_out*
