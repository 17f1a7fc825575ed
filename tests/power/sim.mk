# Compiler options of the gate-level bench

# Build the bench's processes without optimisation
# Verilator puts every task of tb/rstore_tb.sv into a few coroutines of about a million lines, which take GCC more
# than ten minutes at -O1 and under two at -O0. The netlists keep OPT_FAST. The precompiled header was built with
# OPT_FAST, so these files read the plain header instead.
BENCH_OBJECTS := $(patsubst %.cpp,%.o,$(shell grep -l '^VlCoroutine' *.cpp))
$(BENCH_OBJECTS): override OPT_FAST = -O0
$(BENCH_OBJECTS): VK_PCH_I_FAST = $(CFG_CXXFLAGS_PCH_I) $(VK_PCH_H)
