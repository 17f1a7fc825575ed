Top: sign-off of the rebuilt top, and the routed ECO's parasitics
=================================================================

The top rebuilt with the flow of ``798ee1d`` (``top-density.rst``) went through its routed ECO in mbist, shift and
func, the final stage and GDS, and then a whole sign-off run. This record gives that run, the cause of its timing
and slew misses in the routed ECO, and the ECO run again after the fix.

First whole run
---------------

``signoff run signoff/rstore.toml -j 8 --record`` on the final database of the ECO (19:49 to 20:53, 64 minutes)::

    FAIL  electrical   10 of 19 items passed
            fail slew/func/SS: 63 pins over; worst _21809_/A1 1.775 ns (at most 0.32), clone_1__21785_/A2 1.525 ns
    FAIL  slack        58 of 63 items passed
            fail setup/func/SS: -0.073241 ns (at least 0), ack_toggle$_DFF_P_/QN to ack_rdata[17]$_SDFFE_PN0P_/D;
                 274 of 18576 endpoints miss, by 7.535 ns in all
            fail hold/func/FF: -0.004499 ns (at least 0), g_band[0].u_north.out_seed[15]$_DFF_P_/QN to
                 u_slice0/cfg_seed[15]; 14 of 18536 endpoints miss
            fail hold/shift/FF: -0.007283 ns (at least 0), scan_in[11] to u_slice0/scan_in[3]; 13 of 18629 endpoints miss
    FAIL  clocks       18 of 21 items passed
            fail slew/func/TT: 155.58 ps (at most 60), req_wdata[5]$_SDFFE_PN0P_/CLK; 35 of 8335 pins over
    FAIL  ir           1 of 2 items passed
            fail drop/VDD: 1.5983 % (at most 1.5), 11.2 mV at u_fifo.g_macro[1].u_ram.u_write_gate.u_icg (408.942, 80.73)
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF FAIL rstore (not signed off): 25 passed; failed: ir, slack, clocks, electrical

Against the previous routed top (``ca4d2c2``, ``top-rebuild.rst``) the router's markers, DRC and LVS are clean,
port register skew passes (39.8 ps against 41.7 ps for ``clk`` at SS, 57.5 ps against 83.3 ps for ``axi_clk``),
the VSS drop passes (1.49%, was 1.85%), and the VDD drop is 1.60% (was 1.56%), at a sign-off power of 363.5 mW
(was 363.2 mW). The top's own cells are 43,066, the block's 206,358 with its four slices, and the channels between slices
are 10.21 um (``scripts/layout_figures.sh`` on this database).

Cause of the timing and slew misses
-----------------------------------

The ECO had reported +2.3 ps setup and +2.1 ps hold after its func pass, 75 ps better than sign-off. The flow's own
timing of ``final.odb`` with ``final.spef`` gave -73.2 ps, as sign-off did, but the same session on the shift ECO's
database and SPEF, which the func ECO had read, printed 1,001 warnings of the kind::

    [WARNING STA-1652] .../5_4_eco_shift.spef line 93979, pin scan_en_tree1_76:24 not found.

The trunk and test control scripts name each buffer and the net that it drives alike, and a SPEF reader takes such
a net's nodes (``scan_en_tree1_76:24``) for pins of the instance. OpenSTA's annotation report on that session gave
873 partly annotated drivers, one for each net that the final stage renames before it writes ``final.spef``. The
ECO and the extractions between its passes ran before that renaming, so the ECO timed the clock trunks, the clock
region nets and the ``scan_en`` and ``test_mode`` trees without their wires. It therefore missed the slew of the
test control legs (1.78 ns at the clock mux's ``test_mode`` input) and mistimed every path through a trunk.

Fix (commit ``90823a9``): ``flow/scripts/parasitics.tcl`` renames such nets in every session that extracts, reads
or writes a SPEF (extraction, ECO, final stage), and the ECO now fails unless the SPEF annotates every driver whose
net has a load. On the shift ECO's database with the old SPEF the check stops the session::

    parasitics: 105 drivers without parasitics (0 with loads), 873 partly annotated
    Error: ann_bad.tcl, 11 parasitics: the SPEF leaves 873 nets partly and 0 nets wholly unannotated

and with the nets renamed before extraction it passes (the 105 drivers are the tree builder's dummy loads, whose
outputs have no sink). Timed on the renamed extraction, the same database reads -136.8 ps setup and -12.6 ps hold
in func, where the ECO had seen -49.2 ps and +2.1 ps.

Power measurement
-----------------

``scripts/power_figures.sh`` on the same databases passed with a peak of 8.4e17 mW. The top's measurement was
run five more times on the same inputs. The sequential and clock groups came out at -3.0e34 mW once and -1.9e18 W
once, and three times the top's own cells gave 21.93 mW at peak and 6.50 mW at idle, while the combinational group
was 5.998 mW in every run. OpenROAD's power is therefore wrong on some runs, on one thread as on two, and the cause
was not found. The script now fails when a power group is not a finite, non-negative figure or changes when it is
computed again (commit ``ed47d0c``); of the last two runs, made with that check, one stopped on it and one passed.

ECO with the parasitics read in full
------------------------------------

The ECO was run again from the routed database with the fix, mode by mode, 12 threads each (20:20 to 23:10, with
the first sign-off run and the checks of this record beside it):

.. list-table::
   :header-rows: 1

   * - Mode
     - Routed, on its own extraction
     - Repair
     - After repair (estimate)
     - Incremental route
   * - mbist
     - setup -36.0 ps, hold -12.6 ps
     - 61 flavour swaps, 12 resized, 25 slew and 64 hold buffers
     - +2.0 / +2.2 ps
     - 200 nets, 908 / 58 / 54 markers after passes 0 to 2, then none
   * - shift
     - hold -17.2 ps
     - 3 slew and 54 hold buffers
     - +2.0 ps
     - 107 nets, 500 / 24 / 18 markers after passes 0 to 2, then none
   * - func
     - setup -8.8 ps, hold +2.2 ps
     - 12 flavour swaps, 1 pin swap, 3 slew buffers
     - +2.1 / +2.2 ps
     - 12 nets

The slew of the test control legs was still over the limit after the mbist and shift runs. The flow's timing of the
shift ECO's database on its renamed extraction lists the same pins as sign-off (``_21809_/A1`` 1.76 ns,
``clone_1__21785_/A2`` 1.51 ns, ``_21783_/Y`` 1.24 ns), while each ECO run reported its slew repair as complete
(``Found 43 slew violations. Inserted 3 buffers in 43 nets.``). Its ``repair_design`` judges a net by the
resizer's own parasitics, and the ECO session has none, as its warning says::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

so each net looks repaired once its pin load is within the limit. ``_21783_`` drives the ``test_mode`` select of the
three clock muxes, 5 um, 207 um and 418 um from the west edge, on one unbuffered net. The fix, resizer parasitics
from the incremental global route for the slew repair while timing keeps the SPEF, is the next change to the ECO.

Layout checks after the second ECO
----------------------------------

The final stage and GDS were made again (2 minutes), and ``signoff run signoff/rstore.toml -j 11 --out
build/signoff-eco2 --only placement,structure,grid,crossings,parasitics,electrical,slack,corners,macros,lvs,clocks,
constrained,sdc,exceptions,power,ir,routing,size,levels,goals,gatesim`` judged the result in 18 minutes. DRC, mutants,
equivalence, the bench and coverage were left out for time; the first whole run passed them on the first ECO's
result, and the second ECO changed only buffers, flavours and their wires. ``goals`` gave an error because the
partial run measures no bench figure::

    OPEN  electrical   10 of 19 items passed
            fail slew/func/SS: 64 pins over; worst _21809_/A1 1.761 ns (at most 0.32), clone_1__21785_/A2 1.51 ns
    OPEN  slack        59 of 63 items passed
            fail setup/func/SS: -0.008346 ns (at least 0), u_ingress.base_q[24]$_DFF_P_/QN to
                 u_fifo.g_macro[8].u_ram.u_macro/wdata_in[37]; 1 of 18576 endpoints miss
            fail hold/func/FF: -0.001035 ns (at least 0), req_addr[5]$_SDFFE_PN0P_/QN to u_regs.hit_status$_DFF_P_/D;
                 1 of 18536 endpoints miss
            fail hold/shift/FF: -0.001104 ns (at least 0), ack_toggle$_DFF_P_/QN to u_axi.waiting$_SDFF_PN0_/D;
                 1 of 18629 endpoints miss
    OPEN  clocks       18 of 21 items passed
            fail slew/func/TT: 155.33 ps (at most 60), req_wdata[5]$_SDFFE_PN0P_/CLK; 35 of 8335 pins over
    OPEN  ir           1 of 2 items passed
            fail drop/VDD: 1.5983 % (at most 1.5), 11.2 mV at u_fifo.g_macro[1].u_ram.u_write_gate.u_icg
    PASS  lvs, routing, gatesim (24 of 24, the BIST included), power (363.5 mW), parasitics, macros, grid
    SIGNOFF FAIL rstore (not signed off): 16 passed; failed: goals; open: ir, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - First ECO (whole run)
     - Second ECO (layout checks)
   * - Setup at SS, func and mbist
     - -73.2 ps, 274 endpoints
     - -8.3 ps, 1 endpoint
   * - Hold at FF, func and mbist / shift
     - -4.5 ps, 14 endpoints / -7.3 ps, 13 endpoints
     - -1.0 ps / -1.1 ps, 1 endpoint each
   * - Pins over the slew limit at SS
     - 63
     - 64
   * - Clock slew at TT
     - 155.6 ps
     - 155.3 ps
   * - Port register skew, ``clk`` at SS
     - 39.8 ps
     - 39.8 ps
   * - VDD / VSS drop
     - 1.60% / 1.49%
     - 1.60% / 1.49%

The one setup endpoint is the net that the func ECO could not buffer (``RSZ-0075 makeBufferedNet failed for driver
u_ingress.base_q[24]``) and repaired by a pin swap, which its estimate of the rerouted net put at +2.1 ps; the
extraction of the routed result moved it by 10 ps.

``scripts/flat_timing.sh --threads 2`` on that run's netlist and parasitics with the signed-off slice failed with
setup -14.2 ps (top to top) at the slow corner and hold -3.5 ps at the fast corner on band registers into slices 0,
1 and 3 (``g_band[0].u_north.out_seed[17]`` into slice 0's ``seed_q[17]``), every driver annotated and every leaf
instance with a timing view. ``scripts/scan_shift_sim.sh --top`` passed through all 40 chains of the final
netlists, and ``scripts/layout_figures.sh`` gave 43,036 cells in the top (11.0% SLVT), 206,328 in the block (9.4%)
and channels of 10.21 um.

Not done in this record
-----------------------

- DRC, mutants, equivalence, the bench and coverage on the second ECO's result, and a whole run on it.
- A func ECO on the extraction of its own result, which the last setup and hold endpoints need, and the slew repair
  on resizer parasitics; both are changes to the ECO stage for the next session.
- The workload power figures on the final databases: the first attempt gave the wrong figures above, and the
  corrected script was not run on the whole block again.

- The copy of the ``axi_clk`` clock mux (``clone_1__21785_``, at x = 206.7 um) that drives 34 AXI registers with no
  tree below it is made by the tree builder (``cts::TritonCTS::cloneClockGaters``) in the tree stage, and only the
  nets that the top's structure names get a tree. It is the clock slew miss (155.6 ps against 60 ps at TT), and its
  fix, a tree on every clone's net or no clone, needs the top's tree stage run again.
- The VDD drop (1.60% against 1.5%) peaks at a FIFO SRAM's write clock gate in the centre column; its fix is in the
  grid, which the floorplan stage builds.
- The slice's routed ECO read its SPEFs the same way, without the parasitics of the 328 nets that its final stage
  renames (its func ECO log holds the same 1,001 warnings). The signed-off slice was judged by sign-off on its final
  extraction, in which those nets are renamed, and passed; its next rebuild runs its ECO with the fix.
