Top: clock structure and power grid, second pass
================================================

The first full pass left the top with setup -286 ps, hold -419 ps, 693 ps of skew among its registers and a static
drop of 14% (VDD) and 36% (VSS) against 1.8% (``top-route.rst``). This pass rebuilt the top's power grid and clock
structure on the same slice views and the same synthesis. The slice was not run again.

Power grid
----------

The IR map of the first pass showed VSS above 100 mV even beside its bumps. Sign-off's generated IR script
(``build/signoff/rstore/ir/VSS.tcl``) was copied and rerun by hand on the routed top, with only its sources changed.
With every M9 strap as a source, VDD and VSS both read 5.6 to 6.1%, so the grid below M9 was sound and the one point
that ``flow/top/bumps.tcl`` gave each bump was the fault: a VSS bump at y = 75 um sat between two M8 straps and fed
no M9 node near it. With the pads' strap segments as sources both nets read alike, and further grids were judged
the same way on the routed top, regridded in a scratch database:

.. list-table::
   :header-rows: 1

   * - Grid (M7 pitch; M8 and M9 straps)
     - Sources
     - VDD
     - VSS
   * - first pass (10.88 um; 1.6 um at 25 um)
     - one point a bump
     - 13.98%
     - 35.92%
   * - first pass
     - 20 um pads
     - 11.82%
     - 11.75%
   * - 10.88 um; 1.6 um at 10 um
     - 20 um pads
     - 6.26%
     - 6.69%
   * - 5.44 um; 1.6 um at 10 um
     - 20 um pads
     - 4.99%
     - 5.17%
   * - 5.44 um; M8 2 um at 6 um, M9 4 um at 10 um
     - 20 um pads
     - 3.05%
     - 3.00%
   * - 2.72 um; as above
     - 20 um pads
     - 2.97%
     - 2.65%
   * - 5.44 um; as above, V8 arrays at 0.5 um, V7 at 0.2 um
     - 20 um pads
     - 3.44%
     - 3.43%
   * - 5.44 um; as above, V8 arrays at 0.25 um (committed)
     - 20 um pads
     - not run
     - not run

The worst nodes are the slices' and the FIFO SRAMs' own supply terminals. The solver puts a macro's whole current
in at its centre: in the regridded run, the current through the V6 cuts of slice 0 crowded onto the M7 straps at
x = 107 um, the slice's centre line, at up to 4.6 mA a cut array against 0.36 mA on average. An M7 pitch of
2.72 um bought only 0.1 to 0.4 points and takes half the M7 tracks over the slices, so 5.44 um was kept. Full V8
arrays on every crossing of the wide straps would add about three million cuts to the GDS and the DRC, so V8 is
thinned to a 0.25 um pitch, and V7 keeps the default.

Clock structure
---------------

A report of the first pass's routed tree (by hand, ``final.odb`` with ``final.spef``) showed where its spread came
from. The clock mux had been placed beside ``test_mode`` on the west edge, 410 um from the ``clk`` pin, and the tree
zigzagged from there. Each root gate stood beside its slice and drove the slice's pin through wire repair only
(674 ps of slew at slice 2). Every gate started a tree of its own over all of its registers, and the band's gates
sat behind the band's unit gate, so a register of the centre column was clocked 1,142 ps after the root.

``flow/top/clock_structure.tcl`` now sets the structure up before the tree builder runs, and
``flow/top/clock_balance.tcl`` balances the built tree in a stage of its own (the specification's clock tree
section). The balance reports, at the slow corner on estimated wires::

    clock_structure: 52 clock gates moved to SLVT
    clock_structure: 48 clock gates split into 128 by location
    clock_structure: scan_clk reaches the root mux through 6 buffers over 416.7 um
    balance: 7330 root clock registers on 844 leaves from 378.5 to 649.0 ps, leaves brought to 619.8 ps
    balance: 2405 leaf delay buffers on 401 leaves
    balance: 0 more leaf delay buffers, root clock registers now from 596.2 to 677.3 ps
    balance: top registers at 622.9 ps on average, blocks' registers at 581.3 ps
    balance: u_slice0 registers at 630.4 ps against the top's 622.9 ps
    balance: u_slice3 registers at 630.2 ps against the top's 622.9 ps
    balance: axi_clk to u_regs      156 registers, mean 650.2 ps against 658.3 ps
    balance: scan clock 227.2 ps behind the clock at scan_clock_gate_copy, 210.0 ps at the root mux

Three trials came before it. With RVT chains and RVT gates, leaves balanced at the slow corner were up to 78 ps
apart at the fast one, which turned into 4,450 hold misses; the chains and every clock gate and mux are now SLVT.
Chains put in front of a leaf's driver also delayed the branches below it, which put ``centre_seed`` 1,476 ps
late; a chain now stands between a leaf net and its registers only. In shift, synthesis fed both clock muxes from one
scan clock gate, so the gate is copied and the root mux's copy gets its own trunk.

Repair on the tree still stopped at its cap of 10% of the cells in mbist and shift:

.. list-table::
   :header-rows: 1

   * - Stage (estimated wires)
     - Hold buffers
     - Setup WNS
     - Hold WNS
   * - clock tree, mbist repair
     - 3,955 (3,959 endpoints, -125.6 ps before)
     - -271.9 ps
     - -72.7 ps
   * - clock tree, shift repair (hold only)
     - 4,350 (2,158 endpoints)
     - +724.0 ps
     - -48.3 ps
   * - clock tree, func repair
     - 1,372 (891 endpoints)
     - -268.2 ps
     - +0.5 ps
   * - global route, func, after slew repair
     -
     - -396.5 ps
     - -64.3 ps

Before repair, the hold misses in mbist are many small ones inside the assembler (1,051 endpoints, -42.8 ps at
worst) and the ingress data into the FIFO's write registers (512, -92.9 ps), which the port budget counts from the
registers' mean arrival. After func repair, the worst setup path runs from ``reset_term`` to the enable of slice 0's
root gate (-268.2 ps). The gates moved to the root after placement, but their enable logic stayed where the placer
had put it beside the old gates, up to 290 um away, so the enable crosses the north band twice.

Routing
-------

The global route at 10% derating ended without overflow (func after slew repair: setup -396.5 ps, hold -64.3 ps).
Detailed routing took 55 minutes on 14 threads, from 24,211 violations after the first iteration to none. The flow no
longer runs ``check_antennas`` after it. The first whole sign-off run on this layout failed its parasitics check:
756 loaded nets had no parasitics, all of them nets that the trunk and test control scripts had named like the
buffer that drives them (``u_clock_root_g_slice__0___u_gate_u_icg_trunk3`` and 759 others). The final stage now
renames such nets, and the top's final database, netlists, SPEF and GDS were written again from the same routed
database; the parasitics check then passed.

``scripts/layout_figures.sh --level rstore`` on ``final.odb`` with ``final.spef``, slow corner, func:

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - This pass
   * - register clock pins, mean / max
     - 903.4 / 1,142 ps
     - 708.8 / 790.6 ps
   * - slice clock pins, min / max
     - 575.6 / 971.4 ps
     - 231.7 / 284.2 ps
   * - FIFO SRAM clock pins, min / max
     - 780.0 / 870.8 ps
     - 649.2 / 729.5 ps
   * - SLVT share, top cells / whole block
     - 5.5% / 9.6%
     - 11.5% / 11% (limit 32%)
   * - channels between slices
     - 10.04 um
     - 10.04 um (limit 12 um)

Routed, the top's registers came about 85 ps later than the balance had estimated (623 ps on average) and the slices'
trunks about 60 ps earlier (330 ps at the far slices), so a slice's registers now stand about 150 ps before the
top's on average. That is the setup lost into slices 0 and 3 below. The register figure counts the slices' clock
pins as registers, so its minimum is a slice pin's.

Sign-off run
------------

The whole ``signoff run signoff/rstore.toml -j 12 --record`` ran on the renamed layout at commit ``bf470e4``:

.. list-table::
   :header-rows: 1

   * - Check
     - First pass
     - This pass
   * - setup, func at SS
     - -286.1 ps, 861 endpoints, -53.3 ns
     - -421.7 ps, 883 endpoints, -35.3 ns
   * - hold, func at SS / FF
     - -419.4 ps / -382.7 ps (1,668 endpoints)
     - -25.3 ps / -67.9 ps (980 endpoints)
   * - hold, shift at FF
     - (in the slack row)
     - -111.9 ps (1,223 endpoints)
   * - port register skew, func at SS
     - 307.3 ps, 570 of 1,082 registers
     - 63.4 ps, 199 of 1,082 registers (limit 41.7 ps)
   * - clock slew at TT
     - 159.2 ps at 45 pins
     - 101.0 ps at 18 pins (limit 60 ps)
   * - slew (electrical), SS
     - 7,738 pins, 3,126 ns on ``scan_en``
     - 294 pins, 78.75 ns on one tie cell's net
   * - static IR drop, VDD / VSS
     - 13.98% / 35.92%
     - 3.10% / 3.06% (limit 1.8%)

::

    fail setup/func/SS: -0.42174 ns, reset_term$_SDFF_PN1_/QN to u_clock_root.g_slice[0].u_gate.u_icg/ENA; 883 of 17051 endpoints miss, by 35.34 ns in all
    fail hold/func/FF: -0.067892 ns, u_slice1/out_data[41] to u_assembler.band_data_q[169]$_DFF_P_/D; 980 of 17011 endpoints miss
    fail hold/shift/FF: -0.11193 ns, u_axi.w_data[6]$_SDFFE_PN0P_/QN to u_bist.slice_ram_q[3]$_DFF_P_/SI; 1223 of 17104 endpoints miss
    fail port_skew/func/SS/clk: 0.063434 ns (at most 0.041665), fifo_wdata[66]$_DFF_P_/CLK at 0.7183, mean 0.6549; 199 of 1082 port registers over
    fail slew/func/TT: 100.98 ps (at most 60), u_clock_root.echo_q[3]$_SDFF_PN0_/CLK; 18 of 7486 pins over
    fail drop/VDD: 3.0974 % (at most 1.8), 21.7 mV at u_slice1 (301.698, 76.497)
    fail drop/VSS: 3.0606 % (at most 1.8), 21.4 mV at u_slice2 (549.126, 76.113)

Equivalence (with the split gates and the copied scan clock gate), crossings, parasitics, gate-level simulation of
every bench run, coverage, LVS, power and the SDC checks passed. So did DRC
(the deck on 286 of the die's 1,428 windows, no judged marker), routing (no router violation), coverage (99.0% of
lines, 98.6% of branches) and mutants (29 of 30, 19 of 20). The run took 49 minutes and ended::

    SIGNOFF OPEN rstore (not signed off): 24 passed; open: ir, slack, clocks, electrical, levels; not applicable:
    frozen, antenna, rebuilt, faults, record

The workload put the block at 485.3 mW (479.4 mW in the first pass), of which 13.5 mW in the top's clock network.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``scripts/scan_shift_sim.sh --top`` on ``final.v``
     - PASS, 40 chains of 747 to 936 flops (its copy of the netlist renames nets named like an instance, which
       Verilator refuses)
   * - ``scripts/layout_figures.sh --level rstore``
     - PASS (above)
   * - ``scripts/flat_timing.sh``
     - FAIL: setup -421.7 ps and hold -33.5 ps at the slow corner, setup -97.5 ps and hold -73.2 ps at the fast
       corner (func and mbist), hold -111.9 ps in shift at the fast corner; it also counts the tree builder's 961
       dummy loads as unannotated drivers
   * - ``scripts/power_figures.sh`` on the routed databases
     - PASS, with extracted wires at both levels: peak 152.0 mW (104.0 mW standard cells, 47.9 mW SRAMs), idle
       7.05 mW (ratio 0.068, limit 0.15), partial load 36.7 mW (ratio 0.241, limit 0.40). The routed tree's slew
       now fits the script's clock model, which stopped the first pass's measurement on the routed databases

What is left
------------

* The root gates are placed at the root only at the clock tree stage. Placing them there, and their enable logic with
  them, before placement should take back most of the -421.7 ps.
* The trunks and the top's tree came out of routing about 150 ps apart. The balance should allow for the routed
  difference, or run again on the global route.
* The tie cell's 583 pins need ``repair_tie_fanout``, which the top's flow does not run.
* Hold at the fast corner and in shift is left where repair stopped at its cap. The balance holds at the slow corner
  only; a balance at both corners, and a higher cap, come next.
* The IR drop at the slices' terminals follows from the solver's point injection at each slice's centre. The grid
  below M9 would need denser M7 over the slices' centre lines, which costs M7 tracks.
* The slice was not run again in this pass, so its own misses stand as they were.
