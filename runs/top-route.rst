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
was routed, ``flow/scripts/balance.tcl`` reports::

    balance: u_slice0 clock pin at 577.9 ps
    balance: u_slice3 clock pin at 832.1 ps
    balance: blocks' registers at 1005.0 ps on average
    balance: top registers at 775.3 ps on average, 229.7 ps before the blocks' registers
    balance: axi_clk to u_regs    156 registers, mean 431.0 ps against 434.4 ps

The slices' clock pins differ by 254 ps, and the top's own registers spread from about 430 ps at the register file
to over 1 ns in the gated branches: the tree builder builds each gated net on its own, and the north band's branch
spans the whole 836 um width. Repair on this tree left mbist at -224 ps setup and -427 ps hold, func at -224 ps and
-288 ps, after the hold repair had reached its cap of 10% of the cells in every mode.
