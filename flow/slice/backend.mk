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
export SETUP_MARGIN_PS = 10
# The slice keeps 6 ps of hold for flat timing, where its paths are 4 to 6 ps worse than alone.
export HOLD_MARGIN_PS = 8

# Routing
# At 0.25 the global router found no overflow at 24% use, yet sent nets across the macro column in the middle
# around it, a two-pin net of 21 um took 130 um and the worst path lost 280 ps. At 0.10 that net runs straight.
export ROUTE_ADJUSTMENT = 0.10
