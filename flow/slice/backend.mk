# Slice settings from the clock tree on

# Corners for the clock tree and later stages
export SLOW_MACRO_LIBS = $(ADDITIONAL_LIBS)
export FAST_MACRO_LIBS = $(ADDITIONAL_LIBS)

# Clock tree
# SLVT buffers keep the insertion delay under the 300 ps that the busy path to the top's root gate allows.
export CTS_SRAMS = fakeram_256x128 fakeregfile_64x64
export CTS_BUFFERS = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 40
# Clock nets route on M5 and M6 with double spacing, and the tree is estimated on those layers.
export CTS_CLOCK_LAYERS = M5 M6
# Gates are split until each part has at most 16 registers within 20 um, so that a gate drives its registers
# without a subtree, and each SRAM clock gate drives one pin.
export CTS_GATE_DIAMETER = 20
export CTS_GATE_SINKS = 16
export CTS_SRAM_GATE = ICGx8DC_ASAP7_75t_SL
export CTS_GATE_TREES = 0
export CTS_SRAM_GATE_PS = 70
# flow/scripts/clock_port.tcl puts a buffer at the clock pin before the tree is built.
export CTS_STRUCTURE = $(FLOW_DIR)/scripts/clock_port.tcl
export CTS_ROOT_PORT = clk
export SETUP_MARGIN_PS = 10
# The slice keeps 6 ps of hold for flat timing, where its paths are 4 to 6 ps worse than alone.
export HOLD_MARGIN_PS = 8

# Routed timing ECO
# The ECO repairs hold to 8 ps in every mode, as the tree does, so that sign-off keeps the 6 ps. The scan links
# between tree branches also read about 9 ps lower at the fast corner of sign-off than on the stage's own extraction.
export ECO_HOLD_MARGIN_PS = 8

# Test control trees
# scan_en reaches every scan flop and test_mode every clock gate. Groups of up to 24 pins within 30 um get a buffer
# each, then groups of eight buffers within 100 um.
export FANOUT_NETS = scan_en test_mode
export FANOUT_LEVELS = {24 30} {8 100}
export FANOUT_LEAF_BUFFER = BUFx4f_ASAP7_75t_R
export FANOUT_ROOT_BUFFER = BUFx12f_ASAP7_75t_R

# Routing
# At 0.25 the global router found no overflow at 24% use, yet sent nets across the macro column in the middle
# around it, a two-pin net of 21 um took 130 um and the worst path lost 280 ps. At 0.10 that net runs straight.
export ROUTE_ADJUSTMENT = 0.10
