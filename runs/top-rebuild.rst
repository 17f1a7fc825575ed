Top: rebuild on the signed-off slice, grid and clock tree
=========================================================

The top's second pass (layout and run at commit ``bf470e4``) was built on the slice before its SRAM clock gates.
This pass rebuilds it on the signed-off slice (flow of commit ``f4af574``) from an empty build folder, with the
changes that its flow had taken since (root gates and their enable cones locked at the root before placement, gates
split and sized, clock layers, one tie cell per tied pin, the restitch stage) and with a grid strengthened where the
IR solver feeds the macros. It has not reached a routed database in this pass.

Flow faults found on the way
----------------------------

The changed top flow had only run through placement before. Each stage after it stopped once:

.. list-table::
   :header-rows: 1

   * - Stage
     - Tool's line
     - Cause and fix
   * - tree
     - ``clock_gates: clock gates drive each other in a loop``
     - The FIFO's gate drives its SRAMs' gates, which are placed beside their macros and never split, so the
       splitter waited for them forever. Gates that drive SRAM or root gates no longer wait for them.
   * - tree
     - ``[ERROR ODB-0359] Attempt to change the origin of LOCKED instance u_clock_root.g_slice\[0\].u_gate.u_icg``
     - The tree stage placed the root gates again, which the placement stage had already locked at the root. A
       locked gate now stays where it is and its trunk starts there.
   * - balance
     - ``[ERROR STA-2200] get_property object is null``
     - Placement repair had put a buffer on the long wire from ``axi_clk`` to its test mux, so the balance found
       no registers below the port's first sink and took the mux's supply pin for its clock input. The balance now
       walks through buffers from a clock port and skips supply pins.
   * - repair on the tree
     - ``[ERROR DPL-0033] detailed placement checks failed`` (``u_clock_root.echo_q[0]`` overlaps ``_31242_``)
     - Repair upsized a locked cell of a root gate's enable cone into its neighbour. Locked standard cells are
       released for legalization after repair and locked again.
   * - repair on the tree
     - ``[ERROR RSZ-0060] Max buffer count reached`` (4,078 hold buffers in ``mbist``, -17.3 ps left at
       ``fifo_wdata[76]``)
     - The top's cap is now 20% of its cells. ``mbist`` then met hold with 4,763 buffers.

Power grid
----------

The top's sign-off IR check feeds each hardened slice at the middle of each of its 24 supply pin straps, all on the
slice's vertical centre line, and each FIFO SRAM at the middle of its M4 bars (read from OpenROAD's PSM sources,
``ir_network.cpp``). On the second pass's grid about three quarters of slice 0's VDD current went down through the
V6 arrays of the one M7 strap at x = 107.7 um. Grid variants were judged with OpenROAD's own ``analyze_power_grid``
on a scratch copy of the gridded top (slices at 68.96 mW each, FIFO SRAMs at 12 mW, 0.7 V, the bump points of the
sign-off configuration), not with sign-off's own check:

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst VDD
     - Worst VSS
     - Worst slice terminal, VDD / VSS
   * - second pass's grid
     - 3.36% (FIFO SRAM 6)
     - 3.93% (FIFO SRAM 8)
     - 2.35 / 2.33%
   * - second pass's grid, every M9 node a source
     - 2.79%
     - 2.43%
     - 1.36 / 1.33%
   * - M7 pairs in the two gaps beside each slice's centre line
     - 3.36%
     - 3.96%
     - 1.76 / 1.89%
   * - as above, with M7 pairs over the FIFO SRAMs and M5 at 0.9 um over their bars (committed)
     - 1.81% (FIFO SRAM 6)
     - 2.05% (FIFO SRAM 8)
     - 1.75 / 1.89%
   * - committed grid, every M9 node a source
     - 1.38%
     - 1.07%
     - 0.51 / 0.83%

With every M9 node an ideal source the grid below M9 takes at most 0.8 points, so 1.0 to 1.3 points of the drop
is the spreading from the 20 um pads through M9 and M8, both already as dense as their rules allow. Local straps
cannot bring the top to its 1.5% share at the 50 um bump pitch. The committed grid takes 10 more M7 straps over
each slice (102 of its 2,868 M7 tracks) and 5 over each SRAM column. The bump feed points were written again for
the new outline (834.30 x 166.86 um). Sign-off has not yet measured this grid.

Clock tree
----------

The tree first ran with the top's gates split at 60 um and trees below them. The slice's change (gates split to at
most 16 registers within 20 um, no tree below a gate) was then tried on a copy of the placed top and taken:

.. list-table::
   :header-rows: 1

   * - Top, slow corner, tree's estimate
     - Gates at 60 um, trees below
     - Gates at 20 um and 16 registers, no trees below
   * - clock gates after splitting
     - 132
     - 725
   * - registers
     - 372.5 to 610.8 ps (mean 538.1)
     - 360.6 to 548.3 ps (mean 489.7)
   * - port registers (561)
     - 382.2 to 544.2 ps (spread 161.9)
     - 412.7 to 460.2 ps (spread 47.4)
   * - worst clock slew at a register
     - 97.6 ps
     - 71.9 ps
   * - registers after the balance
     - 534.0 to 623.1 ps
     - 484.1 to 555.5 ps
   * - delay buffers of the balance
     - 3,286
     - 2,587

With the first tree, repair on the tree inserted 4,763 hold buffers in ``mbist``, 1,676 in ``shift`` and 3 in
``func``. With the second, the worst hold before repair in ``mbist`` was -96.1 ps (890 endpoints, at the FIFO's write
data), and repair inserted 3,854 hold buffers in ``mbist`` (to +0.6 ps) and 1,238 in ``shift``; ``func`` then read
setup +9.2 ps and hold +4.0 ps on estimated wires. The restitch stage cut the top's branch-changing scan links from
5,425 to 860, each through a lockup latch.

Global route
------------

The global route of ``func`` on the second tree (the same commands as the stage, repeated in a probe session on
``5_1_grt_shift.odb`` to read its paths, 8 threads, 25 minutes with pin access) ended with an overflow of one track in
12 places, all horizontal, at the centre column's edges in the north band (y = 144 to 146 um) and the south band
(y = 7 to 12 um). Before repair::

    clock_report: probe, 7330 registers at 549.2 to 818.0 ps (mean 614.0, spread 268.8)
    clock_report: probe, 561 port registers at 593.1 to 685.2 ps (mean 606.5, spread 92.1)
    clock_report: probe, worst clock slew 96.9 ps at u_regs.group_q[3]$_SDFF_PN0_/CLK
    worst slack max -1827.40
    worst slack min -210.83

The worst setup path runs from ``bist_start`` to ``u_bist.settle_q[1]``: one one-drive inverter drives a routed net
with 830.8 ps of slew and takes 2,181 ps, behind a placement buffer that drives 124 fF. Long nets like it are what
the stage's own ``repair_design`` mends after the route, so this figure is the size of that work, not the stage's
result. The clock, though, came out of the global route up to 270 ps later than the tree's estimate (555.5 ps after
the balance), with single tree buffers taking up to 120 ps on their M5 and M6 wires, where the slice's agreed within
13 ps. The latest register is ``u_assembler.band_valid_q[0]`` at 818.0 ps.

The stage itself (``make final-top``, after the probe) then repaired slew and load on the global route (241
buffers in 171 nets, 12 cells resized) and routed the repaired nets again::

    worst slack max -383.90
    worst slack min -210.16

against -396.5 ps and -64.3 ps at the same stage of the second pass. Detailed routing was not started, since
neither is near closure.

Clock tree by region
--------------------

A probe session timed every clock net's wire from its driver to its farthest sink, first on the placement estimate
and then on a fresh global route of the same database (8 threads, 17 minutes with pin access). On the route above, the
worst net was the branch from ``max_length15103`` in the north band at (337, 140) um to ``clkbuf_leaf_72_clk_core`` in
the south band at (337, 11) um: 27.7 ps estimated, 195.6 ps routed. The tree builder had drawn it straight across
slice 1, which blocks M1 to M6, and the router took it round the slice through the centre column. The branches
between the tree's middle (``clkbuf_0_clk_core`` at (415, 87) um in the centre column) and the bands came 35 to 50
ps late for the same reason, in the crowded band ends beside the root.

Allowing M7 for clock nets as well (a full rebuild from the tree to the global route with ``CTS_CLOCK_LAYERS = M5 M6
M7``) made it worse. The router used M7 for 62 um of clock wire in all, took the same branch round the slice in a
staircase of M4 and M5 (516.4 ps against 22.7 ps), and the registers came out at 549.3 to 1187.0 ps before repair,
with setup -1004.5 ps and hold -555.8 ps.

``flow/top/clock_structure.tcl`` now splits the root's sinks into regions (north band west and east of the root,
south band west and east, centre column, west column; sinks in the channels join the nearer band), buffers the root,
gives each region a buffer of its own and reaches the south band by a trunk down the middle of the centre column,
with a buffer every 70 um. The tree builder builds one tree per region (``-clk_nets``), so that no branch leaves its
band or column. The root mux is sized up to AO21x2 (its falling edge had 121 ps of slew on the global route), and
the balance stage sizes up any clock buffer whose registers see more than 75 ps of slew at the slow corner (6 buffers
on this run).

.. list-table::
   :header-rows: 1

   * - Figure (func, slow corner)
     - H-tree over the block
     - Tree by region
   * - registers after the balance (estimate)
     - 484.1 to 555.5 ps
     - 426.0 to 513.1 ps
   * - registers on the global route
     - 549.2 to 818.0 ps
     - 453.7 to 565.3 ps
   * - port registers on the global route
     - 593.1 to 685.2 ps (spread 92.1)
     - 487.2 to 533.4 ps (spread 46.2)
   * - wire delay added by the route, worst net / all clock nets
     - 168.0 / 1,889.6 ps
     - 41.6 / 836.4 ps
   * - balance delay buffers
     - 2,587
     - 3,193
   * - hold buffers on the tree (mbist / shift)
     - 3,854 / 1,238
     - 3,390 / 1,805
   * - setup / hold after the stage's repair on the global route
     - -383.9 / -210.2 ps
     - -160.8 / -55.8 ps

The route still adds 28 to 52 ps to the registers' estimate, more than the slice's 13 ps. The largest remaining
additions are the AXI clock's leaves in the west column (about 23 ps each, on leaves whose estimate is already 55 to
60 ps of wire) and the slices' trunks at the root (13 to 15 ps). The worst clock slew on the global route is 113.1
ps at ``u_regs.count_dropped[8]`` at the slow corner.

Detailed route of the regional tree, stopped
--------------------------------------------

Detailed routing of this global route (``make final-top``, 8 threads) was started with the overflow and the setup
miss above, to see where the router stands, and stopped in its fourth pass because it was not converging in the
time left. Pin access took 7.6 minutes, and the passes ran as follows::

    pass 0   43.6 min   25,885 violations
    pass 1   54.6 min    5,937 violations
    pass 2   26.9 min    4,481 violations
    pass 3   stopped after 6.5 min at half, 2,447 violations so far

The second pass's top went from 22,987 to 834 violations in its first three passes. No ECO, sign-off or own
check was run on this route.

Setup and hold on the global route of the regional tree
--------------------------------------------------------

A probe session routed the stage's result again (6 threads) and reported the paths in ``func``: setup -131.4 ps
and hold -64.7 ps before any repair after the route (the stage's own figures after its slew repair, -160.8 and
-55.8 ps, come from the route that the stage made itself). The failing paths fall into four classes:

* Root gate enables. ``g_band[2].u_centre.out_seed_valid`` to slice 2's root gate misses by 99.3 ps through a chain
  of one-drive gates (AND3x1, AND3x1, AND4x1, INVx1) with 80 to 120 ps of slew. On placed wires these paths had
  +39 to +152 ps, and no stage repairs setup on the global route, so the gates were never sized up. A probe on a
  copy showed that ``repair_timing`` does size the locked cells when a path fails. The routed wires of the chain are
  227 um for spans of 12 to 42 um, because ``flow/top/root_gates.tcl`` lays the cone's cells out alternately east and
  west of the root, so each stage of a chain crosses the root, where the route is crowded.
* Slice busy outputs. ``u_slice0/busy`` to ``u_clock_root.busy_q[0]`` misses by 111.9 ps. The pin is on the slice's
  south edge, so the net runs round slice 0 and up the channel between slices 0 and 1, 640.9 um routed against 386
  um between the pins, and 537 um of it on M2 and M3 (five wire buffers of 68 to 161 ps each).
* Long top nets left on M2 and M3, such as ``bist_busy`` to ``ack_error`` (-118.1 ps) and the drain assembler's
  ``head_q`` to ``entry_last_q`` (-131.4 ps), each through wire buffers of 70 to 130 ps.
* Hold between regions at the fast corner: the assembler's registers in the centre column to those in the south
  band (-64.7 ps), because the balance matches arrivals at the slow corner only, and the south band's trunk is
  mostly wire, whose delay shrinks less at the fast corner than the balance's buffer chains do.

Two changes were tried on copies of the global-routed database, judged by one global-route probe each, and not
yet run in the flow:

.. list-table::
   :header-rows: 1

   * - Global route probe, func, slow corner
     - As built
     - Cone laid out along each chain, on its slice's side, one-drive cells at two drives
     - Resistance-aware layer assignment
     - Both
   * - slice 2 root gate enable
     - -99.3 ps
     - +91.0 ps
     - +29.6 ps
     - +135.2 ps
   * - ``busy_q[0]``
     - -111.9 ps
     - -77.1 ps
     - +142.9 ps
     - +147.5 ps
   * - worst setup slack / TNS
     - -131.4 / -15,749 ps
     - -134.7 / -14,201 ps
     - -42.4 / -2,548 ps
     - -40.8 / -2,351 ps
   * - failing setup endpoints
     - 630
     - 460
     - 139
     - 128
   * - gcells with overflow
     - 37
     - 18
     - 133
     - 103

The cone change was emulated by moving the cells on the routed copy, not run before global placement as the flow
would, and the resistance-aware route put the critical nets on M6 and M7 but raised the overflow near the root.
Neither was checked in detailed routing, in ``mbist`` or in ``shift``.

Both changes in the flow
------------------------

Both changes were then put into the flow (``flow/top/root_gates.tcl``; ``GRT_RESISTANCE_AWARE = 1`` for the top in
``flow/top/backend.mk``, read by ``flow/scripts/global_route.tcl``), and the top was rebuilt from global placement
to its global route (``make final-top`` stages up to ``5_1_grt.odb``, 8 threads, flow of commit ``ca4d2c2``). ``root_gates.tcl`` fixed 4 root
gates and 41 enable cells at the root and sized 40 of them up to two drives. Figures in ``func`` at the slow corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree by region, stock layer assignment
     - With both changes
   * - registers after the balance (estimate)
     - 426.0 to 513.1 ps
     - 424.1 to 529.6 ps
   * - registers on the global route
     - 453.7 to 565.3 ps
     - 442.3 to 549.1 ps
   * - port registers on the global route
     - 487.2 to 533.4 ps (spread 46.2)
     - 460.9 to 498.3 ps (spread 37.4)
   * - worst clock slew on the global route
     - 113.1 ps
     - 80.8 ps (``u_completion.done_tag_q[2]``)
   * - setup / hold on the global route, before repair
     - -758.0 / -56.3 ps
     - -65.0 / -37.4 ps
   * - setup / hold after the stage's slew repair (88 buffers, 9 cells resized)
     - -160.8 / -55.8 ps
     - -44.1 / -38.2 ps
   * - setup / hold on the tree, after repair
     - -18.9 / +4.0 ps
     - -21.8 / +4.0 ps
   * - hold buffers on the tree (mbist / shift)
     - 3,390 / 1,805
     - 3,609 / 2,674
   * - gcells with overflow on the first route
     - 34 (41 tracks)
     - 126 (139 tracks), 87 of them in the north band between x = 300 and 400 um

The route now adds 18 to 19 ps to the registers' estimate, within the 20 ps asked of it, and the port registers
spread over 37.4 ps against the limit of 41.7 ps. The overflow is the next miss: it sits in the north band west of
the root, where the root's own cells, the slices' trunks and the band's buses meet.

Not run
-------

This route was not routed in detail. Its overflow (126 gcells) and setup miss (-44.1 ps) are what the next run has to
remove before detailed routing; hold (-38.2 ps) is left to the ECO stage's buffers on the routed database. The
balance still matches arrivals at the slow corner only.

The top has not been routed in detail on the current slice, and no sign-off run, flat timing, layout figures, power
figures or top scan shift were made on it in this pass.

Detailed route of the global route of ``ca4d2c2``
--------------------------------------------------

The stage's own congestion report of that global route (``reports/5_1_grt_congestion.rpt``, written after its 50
congestion iterations) lists four gcells, each one track over, at x = 370 to 392 um in the north and south bands, so
the route was taken into detailed routing (``make`` to ``5_2_route.odb``, 8 threads, flow of commit ``ca4d2c2``),
with setup -44.1 ps left to the ECO stage. The violation count after each pass:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
   * - Violations
     - 33,076
     - 9,995
     - 8,544
     - 2,303
     - 1,481
     - 1,083
     - 977
     - 906
     - 878
     - 595
     - 424
     - 398
     - 359
     - 347
     - 136
   * - Minutes
     - 33.2
     - 41.7
     - 29.0
     - 20.1
     - 11.4
     - 8.9
     - 7.4
     - 9.3
     - 12.4
     - 13.1
     - 19.8
     - 21.9
     - 22.6
     - 32.4
     - 19.4

After pass 13 the 347 markers were mostly end-of-line keep-outs and shorts on M2 to M4::

    Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short               16      1     24      1     16      0     11      0     14      0      2
    eolKeepOut          21      0     29      0     71      0     21      0     15      0      6

Pass 14 brought them to 136. The run then went on to its end: 89 markers after pass 15, 49 after pass 17, 4 after
pass 25 and 3 from pass 33 to the last, pass 64. It wrote ``5_2_route.odb`` after 6 hours 14 minutes (24.5 hours of
processor time on 8 threads). The three markers that stayed are at the slices' edges next to the centre column::

    violation type: Metal Spacing   net:net11880 inst:u_slice1                      M4 (392.904, 134.880)
    violation type: Metal Spacing   inst:u_slice2 net:u_fifo.g_macro[7].u_ram.rdata[14]  M2 (456.611, 127.701)
    violation type: Short           net:g_band[0].u_north.out_data[10] inst:u_slice1     M6 (392.885, 133.760)

The first passes left more markers than the route of ``6d37887`` (33,076 and 9,995 against 25,885 and 5,937), on
the horizontal layers M2 and M4 that the bands' buses and the cell pins share. From pass 4 on, the processor time of a
pass was little more than its elapsed time (pass 14: 24.9 minutes of processor time in 19.4 minutes), so each of
these passes waited on one or two slow workers rather than on the number of markers. The route of the second pass
(``top-clock-grid.rst``) took 55 minutes on 14 threads; since then the top has gained 725 split clock gates and 2,587
balance buffers on clock nets with double spacing on M5 and M6, about 5,000 hold buffers in the bands and the
centre column, and the resistance-aware layer assignment. Which of them makes the slow workers has not been
measured. At six hours, the route leaves no room in a working session for the stages behind it, so it is the top's
first problem to solve before its next rebuild.


Slice layout with busy on the north edge
----------------------------------------

A new slice layout was built to its detailed route in a build folder of its own, from the flow of commit
``50bb303`` with three changes: ``busy`` on the slice's north edge at the end that faces the centre column, a buffer
at the pin for every output whose driver is placed more than 10 um away (the five long-wire outputs of
``views-check.rst``), and hold repaired to 8 ps in every ECO mode. Its global route read +10.3 ps setup and +8.1 ps
hold in ``func``, and its detailed route ended with no violations. The ECO stage in ``mbist`` then stopped::

    [ERROR DRT-1231] Pin s1_payload_q\[137\]$_DFF_P_/SE does not have access point

after it had placed 24 hold buffers and swapped 7 cells (setup 2.62 ps, hold 8.12 ps). The legalization of the new
buffers left a flop's scan-enable pin without an access point. The changes are not in the flow, and this layout is
not the signed-off one.

The ECO stage on this layout stopped on the same error (see the ECO section below), whose cause was then found on
this slice: the detailed router's incremental pass opens its first workers every 7 global cells from the grid origin,
and a wire that the first route left ending on such a worker edge inside a cell pin (here 5 nm of the SE pin across
the edge) makes the worker on the other side take the pin without any of its access points. The ECO stage now
routes every such net again. On this slice the ``mbist`` ECO then found 4 such nets, routed its 52 nets to no
violations, and the ``shift`` and ``func`` ECOs followed (75 and 1 hold buffers). Its whole sign-off run in its
own build folder (branch commit ``3d0cc7e``, ``-j 4``) ended::

    SIGNOFF PASS rstore_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +2.6 ps, hold +7.4 ps at the fast corner (above the 6 ps kept for flat timing, against +4.3 ps on the
signed-off layout) and 63.65 mW. ``scripts/view_check.sh --level rstore_slice`` on it first stopped in its own
code (a budget's reference register with brackets in its braced name, ``s2_payload_q[129]$_DFF_P_/CLK``, broke the
pattern that strips it); with that fixed, the abstract and the three timing models agree with the routed netlist
within 1.62 ps at every port (clock-to-output -1.61 ps at ``out_data[29]`` at the slow corner, against 8.6 to 12.4 ps
at the five long-wire outputs before). This layout is not yet the flow's: it comes into the flow with the next rebuild of
the slice, together with the wrappers' assertion change.

ECO on the routed top
---------------------

The routed top (``5_2_route.odb`` above) went into the ECO stage in ``mbist``. On the stage's own extraction it read
setup -110.2 ps and hold -16.65 ps; 458 threshold swaps brought setup to -26.63 ps (the enable of a root gate,
``_38808__part38/ENA``, which swaps and repair cannot mend), and 62 hold buffers brought hold to +2.12 ps. The
detailed route of the touched nets was tried three times:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets routed again
     - Result
   * - touched nets only (flow of commit ``71fa718``)
     - 216
     - ``[ERROR DRT-1231] Pin u_assembler.line_q\[1988\]$_DFF_P_/SE does not have access point`` near the end of the
       first pass (775 markers at 90%)
   * - also every signal net on the cells within 1 um and a row of a new cell
     - 1,490
     - the same error on the same pin, 6,467 markers at 90% of the first pass; stopped
   * - also every net that ends on a worker edge inside a cell pin (13, that pin among them), and the nets of the
       routed database's three markers (flow of commit ``0fb70e0``)
     - 232
     - first pass complete in 25 minutes, 1,313 markers (M2 to M4 shorts and end-of-line keep-outs around the new
       cells); stopped in the second pass for lack of time

The second attempt did not address the cause and was dropped from the stage. The third passes the pin, but the first
pass of an incremental route on the top takes as long as the first pass of the whole route, and the 1,313 markers
that it leaves need the slow later passes of the top's router, so the ECO on the routed top has not been completed.

Sign-off run of the routed top without its ECO
----------------------------------------------

To measure every class on the current top in this session, the final stage, the GDS and the whole sign-off run were
made from ``5_2_route.odb`` taken as the ECO's result (a copy named ``5_eco.odb``), at commit ``71fa718``. This is
not the flow's sequence, and its timing figures are those of the routed layout before any ECO::

    SIGNOFF FAIL rstore (not signed off): 20 passed; failed: gatesim, routing, drc, lvs, record;
    open: ir, slack, clocks, electrical, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - Second pass (commit ``bf470e4``)
     - This run
   * - setup at SS, func and mbist
     - -421.7 ps (883 endpoints)
     - -122.1 ps (597 endpoints, -13.57 ns), ``u_fifo.g_macro[8]`` read data into ``centre_data``
   * - hold at FF, func and mbist
     - -67.9 ps (980 endpoints)
     - -44.6 ps (250 endpoints), ``req_wdata[0]`` into ``u_regs.start_bit``
   * - hold at FF, shift
     - -111.9 ps (1,223 endpoints)
     - -12.6 ps (85 endpoints), ``core_rst_n`` into ``req_toggle``
   * - port register skew, SS
     - 63.4 ps
     - 47.7 ps (88 of 1,082 over 41.7 ps)
   * - clock slew at TT
     - 101.0 ps
     - 79.3 ps (67 of 8,328 pins over 60 ps)
   * - pins over the slew limit at SS
     - 294 (worst 78.75 ns, one tie cell)
     - 530 (worst 4.32 ns, ``test_mode_tree2_3/A``)
   * - static IR drop, VDD / VSS
     - 3.10% / 3.06%
     - 1.56% / 1.85% (10.9 mV at ``u_slice2``, 13.0 mV at a FIFO SRAM's write gate)
   * - sign-off workload power
     - 485.3 mW
     - 363.2 mW
   * - routing markers
     - 0
     - 3 (the route's own three)
   * - DRC
     - clean
     - 8 markers of ``M6.AUX.3`` (M6 may not bend) at y = 108.37 um, x = 696.7 to 788.5 um, in slice 3

The tie cell is gone from the slew list (one tie cell a pin). The worst slews are now the upper levels of the
``test_mode`` and ``scan_en`` trees: the root buffer at the west edge drives level-2 buffers across the whole block on
nets that the router left on M2 and M3, and every mode holds both nets constant, so no repair stage sees them.

Three failures came from the flow's GDS stage and the RTL's assertions rather than the layout:

- ``lvs`` and ``drc``: ``rstore_slice is not drawn as in its library``. The GDS stage read the kit's cell GDS and the
  slice's GDS into one layout, and KLayout adds the shapes of a cell that both files define, so every standard cell
  in the block's GDS was drawn twice (for example 160 shapes in ``AND2x2_ASAP7_75t_L`` against 80), and the via cell
  ``VIA_VIA56_3_2_66_58``, which the slice and the top draw differently, got both drawings. The GDS stage now leaves
  the slice cell empty in the stream and fills it from the slice's GDS in ``flow/scripts/gds_merge.py``, which reuses
  the level's cells where both are drawn alike, copies a differently drawn one under a suffixed name, and fails on a
  cell name that it cannot place. The merged slice cell then has the same cells, shape counts and instances as the
  slice's own GDS. Sign-off's ``lvs`` on the new GDS passed (7 of 7, ``--only lvs``). The three ``M6.AUX.3``
  markers that the report names lie on that via cell in slice 3, whose two drawings together bent the M6 shape.
  Sign-off's ``drc`` on the new GDS (``--only drc``, 75 minutes on the 286 windows that it draws) found no marker
  outside the rules that stock blocks break.
- ``gatesim``: every gate-level run of the top stopped at 1 ns on an SRAM wrapper assertion (``a_select_idle``,
  then, once that was corrected, ``a_clocked``) inside slice 0. The core reset reaches a slice through two plain
  retiming flops, so for the first two edges after power-up the slice runs from its arbitrary power-up state, and
  the wrappers' checks were only disabled by the reset itself. They now start at the first reset. Sign-off's ``gatesim``
  on the changed RTL (``--only gatesim``) then passed, 24 of 24. The wrapper unit
  bench (``tests/unit/run_sram.sh``, not run since the SRAM clock gates, whose ports it lacked) was brought up to
  the gated wrappers, starts both tests under port accesses before the first reset (which the old assertions stop at
  2 ns), and has a run in which ``a_select_idle`` must stop a test start under a read.

``levels`` failed because the slice's sign-off report predates that assertion change, and ``record`` because the
figures moved from those recorded in ``runs/signoff.csv``.

Own scripts on the routed top without its ECO
---------------------------------------------

``scripts/flat_timing.sh --threads 4`` on the sign-off run's netlists and extracted parasitics (207,225 leaf
instances, every driver annotated apart from the tree builder's 363 unloaded dummy loads) failed:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Worst setup
     - Worst hold
     - Worst paths across a slice edge
   * - func and mbist, slow
     - -122.1 ps (top to top)
     - -33.0 ps (top to top)
     - setup -90.5 ps from ``core_rst_n`` into slice 3's ``rst_n_q``, -44.2 ps into slice 2's
   * - func and mbist, fast
     - 
     - -44.6 ps (top to top)
     - hold -24.4 ps into slice 0, -6.6 ps into slice 3
   * - shift, fast
     - 
     - -24.4 ps (into slice 0)
     - hold -12.6 ps from top to top

Inside each slice the worst hold is +4.2 ps at the fast corner and +28.4 ps at the slow one. The core reset into the
far slices and the hold into slice 0 are boundary paths that the top's own sign-off times against the slice's
timing views, which do not show them, so the flat run is the one that finds them.

``scripts/scan_shift_sim.sh --top`` on the final netlists shifted a pattern through all 40 chains (747 to 936 flops
each) and passed, once ``tests/scan/scan_cells.v`` had models of the two- and three-drive lockup latches that
repair had put in. ``scripts/layout_figures.sh --level rstore`` passed: 41,804 standard cells at the top (10.4%
SLVT), 207,180 in the block with its four slices (9.7% SLVT), channels of 10.37 um between slices 0 and 1 and
between slices 2 and 3, and register insertion delays of 272.1 to 519.7 ps at the slow corner. The power figures
and the IR maps were not made again on this layout.

The slice's whole sign-off run was made again at commit ``84fb318``, after the wrappers' assertion change, on the
same layout (``signoff run signoff/rstore_slice.toml -j 6``, 18 minutes)::

    SIGNOFF PASS rstore_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +2.2 ps, hold +4.3 ps and 63.73 mW, as before. The synthesis of the changed RTL gives another netlist
(ABC maps the same function differently once the assertions' helper flop is read in), so the slice's next rebuild
will differ from this layout; the run's equivalence check (6 items) passed.
