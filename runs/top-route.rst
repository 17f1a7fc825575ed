Top: clock tree and routing
===========================

The top was placed with views of the placed slice (func WNS +4.1 ps at placement, ``top-place.rst``) and built
from its clock tree on with the views of the routed slice, written one corner per session from its extracted wires.
Those views carry a clock tree path of 209.5 to 391.3 ps from the slice's ``clk`` pin at the slow corner.

Clock tree
----------

The first trial tree let the tree builder balance the top's registers against the slices' insertion delay. It put
every top register about 400 ps late, the root gates' enable registers (``busy_q``, ``north_q``, ``echo_q``) too,
and the test clock mux, which synthesis maps to a one-drive AO21, drove the wire to the tree's root::

    2   23.2  364.0  288.9  429.3 ^ _21345_/Y (AO21x1_ASAP7_75t_R)
    ...
    0* | -552.405 | ... | u_clock_root.g_slice\[0\].u_gate.u_icg/ENA
    hold: 0 | -307.042 | -175420.859 | evt_group[1]$_SDFF_PN0_/D

Three changes followed. A root buffer now stands beside each clock mux, which took 190 ps off every branch. The tree
is built without the slices' insertion delay, so the top's registers stay at the root as the slice port budgets
assume. ``axi_clk`` is delayed at its root to the mean arrival of the register file's registers. In the tree that
was routed (the rebuild of commit ``ee2e4ed`` from a clean build folder), ``flow/scripts/balance.tcl`` reports::

    balance: u_slice0 clock pin at 566.5 ps
    balance: u_slice1 clock pin at 537.3 ps
    balance: u_slice2 clock pin at 805.5 ps
    balance: u_slice3 clock pin at 810.3 ps
    balance: blocks' registers at 980.3 ps on average
    balance: top registers at 782.9 ps on average, 197.4 ps before the blocks' registers
    balance: axi_clk to u_regs    156 registers, mean 431.2 ps against 434.1 ps

The slices' clock pins differ by 273 ps. The tree builder builds each gated net on its own, and the north band's
branch spans the whole 836 um width. Each slice's root gate drives the slice's pin through wire repair only, which
gives 537 and 567 ps for the two western slices and 806 and 810 ps for the two eastern ones. Repair on this tree
stopped at its cap of 10% of the cells in every mode:

.. list-table::
   :header-rows: 1

   * - Stage (estimated wires)
     - Hold buffers
     - Setup WNS
     - Hold WNS
   * - clock tree, mbist repair
     - 3,569
     - -285.0 ps
     - -458.4 ps
   * - clock tree, shift repair (hold only)
     - 3,927
     - +720.5 ps
     - -410.5 ps
   * - clock tree, func repair
     - 4,324
     - -285.0 ps
     - -321.6 ps
   * - global route, func, before / after slew repair
     - 
     - -382.5 / -273.0 ps
     - -427.1 / -421.5 ps

The hold buffers also lengthen setup paths that meet them. The worst func setup path on the global route,
``g_band[0].u_centre.in_seed[6]`` to ``centre_seed[102]``, runs through 30 hold buffers (about 900 ps) that other
modes' hold repair put on the seed bus. It is launched on the free branch and captured behind the band gate and a
unit gate, 178 ps later (a report of ``5_1_grt.odb`` on placement estimates, run by hand).

Global and detailed routing
---------------------------

The global route at 10% derating ended without overflow. Detailed routing took 1 h 44 min on 8 threads, from
22,987 violations after the first iteration to none in ``reports/5_2_route_drc.rpt``::

    [INFO DRT-0199]   Number of violations = 22987.
    [INFO DRT-0199]   Number of violations = 6025.
    [INFO DRT-0199]   Number of violations = 834.
    [INFO DRT-0199]   Number of violations = 12.
    [INFO DRT-0199]   Number of violations = 1.
    Total wire length = 825672 um.

``check_antennas`` then ran for 26 minutes (19 at the slice) and found nothing, since the kit has no antenna
rules. The ECO stages only report. On the extracted wires they read::

    worst slack max -286.11
    worst slack min -419.42
    tns max -52275.06

Layout figures
--------------

``scripts/layout_figures.sh`` on ``final.odb`` with ``final.spef``, slow corner, func:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - top register insertion, min / mean / max
     - 449.1 / 903.4 / 1,142 ps (skew 693.1 ps)
   * - FIFO SRAM clock pins, min / max
     - 780.0 / 870.8 ps
   * - slice clock pins, min / mean / max
     - 575.6 / 767.7 / 971.4 ps
   * - SLVT share, top cells / whole block
     - 5.5% / 9.6% (limit 32%)
   * - channels between slices
     - 10.04 um both (limit 12 um)

The routed tree is about 120 ps later than the estimate at the tree stage, and the slices' pins now spread by
396 ps. A register in a slice is clocked 209.5 to 391.3 ps after the slice's pin, so flat across the hierarchy the
registers of the block spread from about 450 ps to over 1.3 ns.

Sign-off run
------------

The whole ``signoff run signoff/rstore.toml -j 10 --record`` ran at commit ``a9f659c`` on the layout above, after
the slice's own whole run at the same commit had ended ``SIGNOFF OPEN``. Its pending list still held the rows
written before the top was routed, so every check that passed failed on its stale row (antenna, size, placement,
grid, equivalence, macros, parasitics, corners, exceptions, constraints, SDC, gate-level simulation, routing, power).
The rows are now replaced by the misses below::

    slack   setup/func/SS: -0.28611 ns ... u_slice3/evt_group to evt_group[3]$_SDFF_PN0_/D; 861 of 16971 endpoints miss
    slack   hold/func/SS: -0.41942 ns ... u_regs.seed_value[126]$_SDFFE_PN0P_/QN to centre_tag[5]$_DFF_P_/SI; 772 of 16931
    clocks  port_skew/func/SS/clk: 0.30732 ns (at most 0.041665) ... 570 of 1082 port registers over
    electrical  slew/func/SS: 7738 pins over; worst g_band[3].u_north.out_seed[12]$_DFF_P_/SE 3126 ns
    ir      drop/VDD: 13.982 % (at most 1.8), 97.9 mV at u_slice1
    ir      drop/VSS: 35.922 % (at most 1.8), 251 mV at u_fifo.g_macro[5].u_ram.u_macro
    structure  constant_output: s_axi_bresp[0], s_axi_rresp[0]
    crossings  unlisted/func: 36 crossings with no [[crossing]] entry (rst_n, axi_rst_n, scan_in)

DRC (the deck on 286 of the die's 1,428 windows, 0 judged markers), LVS (the metal traced to the cells' and the
slices' pins), equivalence, gate-level simulation of every bench run, coverage (99.0% of lines, 98.6% of branches),
mutants (29 of 30, 19 of 20), routing (0 router violations) and power passed apart from their stale rows. The run
ended after 55 minutes, most of them in DRC::

    SIGNOFF FAIL rstore (not signed off): 5 passed; failed: gatesim, size, equiv, rtl, placement, macros, grid,
    routing, antenna, power, drc, lvs, corners, parasitics, sdc, constrained, exceptions, goals, record; open:
    structure, crossings, ir, slack, clocks, electrical, levels

The two constant response bits are the specification's (only OKAY and SLVERR are answered) and the reset and scan
crossings are the planned ones. Both are now listed in the configuration with their reasons, and a run of
``--only crossings,structure`` at commit ``c6d6942`` passed every item of both checks (the scan inputs' entry is
taken on its reason, as signoff prints). The IR map (``runs/rstore_ir_map.png``) shows VSS above 100 mV across the whole die,
beside its bumps too, while VDD stays near 10 mV away from the centre column, so the VSS feed is the first thing to
trace. The power check put the workload at 479.4 mW, of which 460.3 mW in the SRAMs and the slices, each slice
counted with the 93.55 mW of its own run.

Own scripts on the routed top
-----------------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``scripts/layout_figures.sh --level rstore``
     - PASS (channels 10.04 um, SLVT 5.5% / 9.6%)
   * - ``scripts/scan_shift_sim.sh --top`` on ``final.v``
     - PASS, 40 chains of 747 to 936 flops
   * - ``scripts/four_state_sim.sh``
     - PASS at both levels
   * - ``scripts/flat_timing.sh``
     - FAIL: setup -344.9 ps and hold -419.4 ps at the slow corner, setup -76.4 ps and hold -382.7 ps at the fast
       corner (func and mbist); shift at the fast corner was still running when these records were written
   * - ``scripts/power_figures.sh`` on ``final.odb`` with ``final.spef``
     - FAIL: its clock model stops the top's measurement, because 31 clock pins switch slower than 208.3 ps
       (320.1 ps at worst), the slew of the routed tree
   * - ``scripts/power_figures.sh`` on ``3_place.odb`` of both levels, estimated wires
     - PASS: peak 112.6 mW (64.7 mW standard cells, 47.9 mW SRAMs), idle 2.2 mW (ratio 0.034), partial load
       23.6 mW (ratio 0.210)
   * - ``scripts/ir_map.py``
     - wrote ``runs/rstore_ir_map.png`` from the sign-off run's IR analysis
