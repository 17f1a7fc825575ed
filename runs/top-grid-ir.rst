Top grid: static IR drop at the current powers
==============================================

The top's grid was measured again with OpenROAD's own ``analyze_power_grid`` on copies of the gridded top (not with
the sign-off check), with each slice at 63.73 mW (its own sign-off run) and each FIFO SRAM at 10.0 mW, at 0.7 V.
The SRAM figure is its peak: both clock pins toggle in every cycle at peak even with the access gates (2 pins x 2
edges x 1.345 pJ x 1.2 GHz = 6.46 mW), its inputs add 0.56 mW and the limits' access figure 3.0 mW. The top's share
is 1.5% (10.5 mV); a grid was accepted here below 1.35%.

Where the drop goes
-------------------

Each terminal's drop was split by layer from the solved network. On the committed grid M8 takes 3.5 to 5.1 mV,
because it alone carries the current sideways from the bump columns to the macros' centre lines. The slices' M6 pins
take 3.5 to 4.7 mV: the solver feeds each pin at its middle, up to 1.19 um from the nearest V6 of its net, since
pdngen leaves out the first strap of each centre gap. The SRAMs' M4, V4 and M5 take 2 to 2.8 mV, M9 1.2 to 2.4 mV and
V8 about 0.6 mV. Every bump's pad covers exactly two M9 straps of its own net; feeding the whole pad area instead of
the points of ``flow/top/bumps.tcl`` changed the worst drop by at most 0.07 mV, so the bump model stays.

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst VDD
     - Worst VSS
   * - committed grid
     - 11.29 mV, 1.61% (slice 2)
     - 12.23 mV, 1.75% (slice 0)
   * - M8 straps 0.48 um wide, 0.04 um apart, 1.04 um pitch
     - 9.35 mV, 1.34%
     - 10.42 mV, 1.49%
   * - M7 pairs at a 1.28 um pitch in a 7.2 um window on each macro centre line
     - 10.39 mV, 1.48%
     - 11.20 mV, 1.60%
   * - both
     - 8.79 mV, 1.26%
     - 9.79 mV, 1.40% (FIFO SRAM 8)
   * - both, and M6 pairs at 2.7 um over each FIFO SRAM with V6 to M7
     - 8.38 mV, 1.20% (slice 1)
     - 8.94 mV, 1.28% (FIFO SRAM 8)

``check_power_grid`` passed on every grid in the table. No subset of the three changes brings both rails under
1.35%. Placing the window straps one net at a time made it worse (13.08 and 15.04 mV), because pdngen drops a strap
within 0.096 um of another call's strap, so the regular pairs must keep 0.4 um clear of the windows. M9 straps of
9 um at a 20 um pitch lost the last VSS strap at the core's edge and were not measured.

Not checked
-----------

The three changes are not in ``flow/top/grid.tcl``. Not checked: DRC of the new shapes in GDS (0.04 um M8 spacing,
V7 arrays on 0.48 um M8, the 1.28 um M7 pairs, M6 and V6 over the SRAMs), routing and timing on the new grid (the M6
pairs take tracks over the SRAMs, and M7 keeps 364 straps against 363, 54 of them in the centre column against 38),
the top's own standard-cell power (none in the probe), and the sign-off IR check itself. V7 cuts rise from 1.81 to
2.41 million and V8 cuts from 0.58 to 0.84 million.
