# Slice flow settings

FLOW_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))..)
REPO_DIR := $(realpath $(FLOW_DIR)/..)

export PLATFORM = asap7
export DESIGN_NAME = rstore_slice
export DESIGN_NICKNAME = rstore_slice
export LEVEL_DIR = $(FLOW_DIR)/slice
export LEVEL_OUT ?= $(REPO_DIR)/build/rstore_slice

# Sources and constraints
export VERILOG_FILES ?= $(REPO_DIR)/rtl/rstore_pkg.sv $(filter-out %/rstore_pkg.sv,$(sort $(wildcard $(REPO_DIR)/rtl/*.sv)))
export SDC_FILE = $(FLOW_DIR)/sdc/rstore_slice.sdc
export SIGNOFF_MODE ?= func

# Macros
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
                         $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
                         $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib

# Synthesis
# The slow corner sets the mapping; the platform would otherwise map at the fast one.
# LVT comes first, so it gives the flops, ties and clock buffers.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 833
export CLOCK_GATE_MIN_REGISTERS = 4

# Floorplan
# The outline keeps the top at 5:1 (flow/slice/outline.tcl) and starts at 53% utilization.
export CORE_UTILIZATION_TARGET = 0.53
export CORE_MARGIN = 1.08
export MACRO_KEEPOUT = 5.0
export MACRO_ROW_HALO_Y = 1.08
export TOP_SIGNAL_LAYER = M6
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL = M5

# Placement
export PLACE_DENSITY = 0.62
export SETUP_TARGET_PS = -42
# An output whose driver is placed more than 10 um from its pin gets a buffer at the pin.
export OUTPUT_DRIVER_DISTANCE = 10
export OUTPUT_BUFFER_CELL = BUFx2_ASAP7_75t_L

# Clock tree and routing
include $(LEVEL_DIR)/backend.mk

# Checks
export PIN_NORTH = in_* cfg_* bist_start clk rst_n test_mode scan_en scan_in* busy
export PIN_SOUTH = out_* done_* evt_* bist_done bist_fail bist_fail_ram* scan_out*
export PIN_EAST =
export PIN_WEST =
export LIMITS_FILE = $(REPO_DIR)/signoff/rstore_slice.limits.toml
