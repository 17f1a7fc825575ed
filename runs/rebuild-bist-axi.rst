Both levels: rebuild for the BIST select path and the register port
===================================================================

Two faults needed changes to the constraints and the RTL of the laid-out block, so both levels were laid out again
from synthesis, once, with the flow of commit ``ee599f8`` and the RTL of commit ``989c7d4``.

Causes and changes
------------------

BIST select. In each of the 45 SRAM wrappers ``bist_sel_q`` rises at the ``clk`` edge at which the March engine
starts, and the engine's first write leaves in the next cycle through the multiplexers that the select steers,
into the macro's pins and its gates' enables. Both SDCs held the select at 0 in ``func`` and at 1 in ``mbist``, so
that one-cycle path was timed only in ``shift``, at 5 ns. ``mbist`` now leaves the select free and only ``func``
holds it (``3f02d72``). ``mbist`` therefore times the select's path, the engines' paths and, through the same
multiplexers, the functional paths again.

Register port. With W and AR taken in one cycle before AW, ``awready`` stayed low, because it was refused for a
held read address, while the write needed AW and the read needed no held W. AW is now refused for a held read
address only while W is not held (``989c7d4``). The ``regs`` run of the top testbench races a write and a read of
one register in 2 directed and 128 swept orders. On the register port before the change it failed with 14
errors, the orders in which W and AR share a cycle before AW; after it every run passes.

The top's grid also gained an M5 strap pair at every cut row end (``ee599f8``), the fix that the slice already had,
for the rail ends in the centre column that the top's VDD peak came from. On a trial floorplan 2,778 of 4,312 rail
ends lay more than 1 um from an M5 strap on their row, worst 5.3 um; with the pairs 288, worst 1.59 um at the core's
east edge. The routed fix stage now runs before the three mode passes of the top's ECO.

Slice
-----

``make final-slice abstract-slice`` on 4 and 8 threads took 88 minutes from synthesis to views. The detailed route
ended clean after 7 passes (20.6 minutes), and the ECO passes added 64 cells in ``mbist`` and routed 132, 4 and 4
nets again, each with no violation. The whole sign-off run (``signoff run signoff/rstore_slice.toml -j 6
--record``, 11 minutes) ended::

   SIGNOFF PASS rstore_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``slice-rebuild.rst``)
     - Now
   * - setup, SS, func / mbist
     - +9.2 / +9.2 ps
     - +3.9 / +3.9 ps (``u_tracker.successor_q[62]``, a functional path in both)
   * - hold, FF, every mode
     - +3.3 ps
     - +3.8 ps
   * - port register skew, SS
     - 28.8 ps
     - 28.6 ps
   * - clock slew, TT
     - 48.0 ps
     - 47.4 ps
   * - static drop, VDD / VSS
     - 0.58 / 0.67%
     - 0.58 / 0.67%
   * - sign-off workload power
     - 63.7 mW
     - 63.7 mW
   * - mutants, all / control
     - 30 / 18
     - 30 / 18

An own timing run on the final database in ``mbist`` (``report_checks -from`` the nine select flops, slow corner,
extracted wires) reads the select paths at +194.9 ps (replay SRAM 4, into ``wdata_in[16]`` through an AND3 and three
BUFx24 load buffers) to +342.3 ps (bank 2). The project's own scripts on the slice: the scan shift through its 8
chains and the layout figures pass (insertion delay 174.6 to 249.7 ps at the registers, SLVT 8.9%); the view check
fails on ``evt_group`` alone (33.8 ps at SS, 17.6 ps at FF, 24.1 ps at TT), as before, because the slice has no
output buffer of its own on that port yet.

Top
---

``make final-top`` on the signed-off slice's views (4 threads through the tree, 8 for the global route, 12 for
the detailed route and the routed stages) ran synthesis to the tree stages in 14 minutes (12:11 to 12:25). After the
tree stages one endpoint missed setup in ``func`` and ``mbist`` by 78.4 ps: a scan link from a south band register
through its lockup latch to ``req_wdata[1]/SI`` 130 um to the north, which the routed ECO repairs. The global route
(not repaired at this level, as before) left 34 gcells over by one track and read setup -80.6 ps and hold -11.8 ps
in ``func``. The detailed route ended clean after 13 passes in 1 h 44 min (22 passes and 3 h 05 min before). From
pass 4 on its markers all stood within 5 um of the north-east corner of the west FIFO stack's top SRAM (x = 401 to
405 um, y = 139 to 145 um), the spot that ``top-density.rst`` names.

The routed fix stage, now first after the route::

   eco_fix: 127 pins over the slew limit at the slow corner on the extracted wires
   eco_fix: clock net clonenet_1_clk_axi, 34 sinks, 238.1 ps at the slowest
   eco_fix: 65 pins over the slew limit at the slow corner on the global routes
   eco_fix: 27 pins over the slew limit at the slow corner after repair
   eco_fix: 6 pins over the slew limit at the slow corner after repairing the test control nets
   eco_fix: 1 clock nets buffered
   eco_fix: 0 clock cells moved off the rails' unfed ends
   eco_fix: 5 resized, 69 added, 0 moved, 123 nets to route

No clock gate or large clock buffer stands more than 1 um beyond its rails' outermost strap via any more, so the
row-end pairs of the grid do what the stage's moves did. Its route stopped once on a pin without access
(``u_assembler.entry_data_q[108]/SE``), freed the scan enable net there and ran again.

That first run went wrong at the retry. Its first attempt went from 1,679 markers to 77 in two passes and then
stopped on ``DRT-1231``; the retry in the same session then routed the whole die again (28,002 markers after its
first pass, as many as the first detailed route) and ended after 40 passes (1 h 08 min) with 52 markers left, 31 of
them shorts, spread over the block, so the stage failed. The router keeps the design that it had loaded, so a second
route in that session loads it twice. Since ``f37dbc7`` a stopped route frees the pin's net, writes
``5_3_fix_retry.odb`` and fails, and the makefile routes that database in a new session
(``flow/scripts/eco_retry.tcl``). ``make final-top`` from ``5_2_route.odb`` (16:22) repeated the first attempt to the
same stop at the same pin (16:46), and the new session routed the 124 nets in 42 minutes::

   [INFO DRT-0199]   Number of violations = 8.      (first pass, 15 min 21 s)
   [INFO DRT-0199]   Number of violations = 0.      (third pass)
   eco_retry: 124 nets routed, 0 routing violations

The three mode passes then ran on the fixed database (12 threads for their routes):

.. list-table::
   :header-rows: 1

   * - Pass
     - Before the pass (its own extraction)
     - Changes
     - Route
   * - ``mbist`` (17:31 to 18:03)
     - setup -93.67 ps, hold -12.52 ps
     - 37 flavour swaps, 34 drivers sized up for slew, 97 hold buffers, 7 slice inputs delayed; 306 nets
     - 1,526 markers after the first pass, 0 after the sixth
   * - ``shift`` (18:03 to 18:28)
     - setup +770.13 ps, hold +2.09 ps after its repair
     - 3 drivers sized up, 1 slice scan input delayed; 15 nets
     - 0 after the fourth pass
   * - ``func`` (18:28 to 18:50)
     - setup -93.79 ps, hold +2.15 ps
     - 6 flavour swaps, 1 driver sized up; 6 nets
     - 0 after the second pass

The fill and final database followed (144,622 fillers) and the GDS at 18:51: ``make final-top`` took 2 h 29 min from
``5_2_route.odb``, 42 minutes of it in the fix stage's retry.

One endpoint stays under setup in ``func`` and ``mbist``, which no pass could repair: the scan link from the south
band's ``u_assembler.band_data_q[31]`` through its lockup latch ``scan_lockup_0_46`` (at x = 134.4, y = 11.9 um) to
``req_wdata[1]/SI`` (at x = 177.8, y = 143.6 um), an ``axi_clk`` register. The latch opens at clk's falling edge and
the register captures at the next ``axi_clk`` rise, 416.7 ps later, but the latch's clock arrives 488.4 ps into the
tree and the register's 176.0 ps, so 72.4 ps are left after uncertainty and setup, and the latch's own delay
(54.6 ps) and the 130 um of wire through two BUFx12f (109.5 ps) take 164 ps (fix stage's extraction, slow corner,
``mbist``: -93.67 ps). A trial on the fix stage's database that moved the latch beside the capturing register and
removed the two buffers read -231.7 ps on placement estimates, because the latch keeps its clock from the launching
flop's branch, which then reaches it at 770.6 ps with a 216 ps slew; the trial was not kept. A link in the other
direction, from an ``axi_clk`` register through a latch opened at ``axi_clk``'s falling edge into a clk register,
would have a half ``axi_clk`` period plus the 312 ps of insertion difference. The restitch stage takes a chain's
clock roots in the order of distance, so the fix belongs there (the ``axi_clk`` group before the ``clk`` group in a
chain that has both), at a later layout.

Top sign-off
~~~~~~~~~~~~

The whole sign-off run (``signoff run signoff/rstore.toml -j 8 --record``, 31 minutes) ended::

   SIGNOFF OPEN rstore (not signed off): 25 passed; open: ir, slack, clocks, electrical

Every other check passed, among them DRC and LVS, the bench on RTL and netlists, coverage (99.01 / 98.65%),
mutants (29 of 30, 19 of 20 control), equivalence, port register skew (clk 25.7 ps at SS and 33.4 ps at FF against
41.7 ps, ``axi_clk`` 60.8 ps against 83.3 ps) and the VDD drop. The failing items:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Where
   * - setup, func and mbist, SS
     - -93.8 ps, 30 endpoints, -292.8 ps in all
     - the scan link above, and 29 clock gate enables fed from ``ing_valid`` (-1.8 to -11.4 ps)
   * - setup, func and mbist, TT
     - -12.3 ps, 1 endpoint
     - the scan link
   * - hold, func and mbist, FF
     - -1.7 ps, 9 endpoints
     - ``req_wdata[3]`` into ``base[3]`` through 17 hold buffers
   * - hold, shift, FF
     - -0.4 ps, 4 endpoints
     - ``u_assembler.band_data_q[328]`` into ``line_q[840]``
   * - clock slew, TT, every mode
     - 96.1 ps, 10 pins
     - leaf ``balance_leaf_3470``, one BUFx16f for 7 AXI registers spread over the west end
   * - pin slew, every mode and corner
     - 532 ps, 2 or 3 pins
     - ``_21252_/B`` behind a BUFx24 on a long wire; two scan inputs behind lockup latches (373 and 328 ps)
   * - VSS static drop
     - 1.64% (11.5 mV) at 371.0 mW
     - ``balance_3508``, one of 6 BUFx16f after slice 2's trunk clock gate, at the top of the centre column

The gating misses come from the ports' reference. The routed ECO reads its constraints before the extraction, so
the mean clock arrival that the port budgets count from falls on another register, 15.2 ps earlier than in the
sign-off's timing. Read after the extraction, the same database shows the same 29 enables at -1.8 to -11.2 ps (own
timing run in ``func``, slow corner). The hold path reads +2.9 ps in an own run with both corners loaded in one
session, as in the ECO, against -1.7 ps in the sign-off's fast-corner session. Both the scan link and this hold path
start or end at the registers of the copied ``axi_clk`` mux (``clone_1__22081_``), which the balance stage leaves at
about 176 ps of insertion delay while the rest of ``axi_clk`` and clk sit near 490 ps: the stage balances only one
of the gates that the ``axi_clk`` port drives.

The project's own scripts on this layout: the scan shift of the 40 chains passes on the final netlist, the layout
figures pass (SLVT 12.4% of the top's cells, 9.6% of the block, channels 10.21 um), and the flat timing fails as the
sign-off does (setup -93.8 ps in func and mbist at the scan link, -12.1 ps from the north band into slice 0's
``s0_data_q[4]``; hold -1.7 ps at the fast corner, -0.4 ps in shift). The IR map is ``rstore_ir_map.png`` and the
picture ``rstore_route.png``.

Power figures with gradient data
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/power_figures.sh`` on the final top and the signed-off slice, with their own extraction (13 min 47 s,
PASS), is the first run of the power workloads that send random FP32 gradients onto a filled buffer. All values are
in mW; the SRAMs count at their access figure times the duty of their enables, on the typical-only SRAM views, so
every figure is an estimate.

.. list-table::
   :header-rows: 1

   * - Part
     - Peak (full ingress rate)
     - Idle (no traffic)
     - Partial (one slice, a quarter of the rate)
   * - Clock network
     - 53.6
     - 14.6
     - 25.8
   * - Sequential
     - 44.7
     - 2.7
     - 11.2
   * - Combinational
     - 33.9
     - 0.3
     - 6.2
   * - Drivers into SRAM inputs and clock ports
     - 2.2
     - 0.0
     - 0.4
   * - Standard cells in all
     - 134.3
     - 17.6
     - 43.6
   * - SRAMs
     - 47.9
     - 0.0
     - 8.8
   * - Total
     - 182.2
     - 17.6
     - 52.3

Idle standard-cell power is 13.1% of full load (limit 15%) and partial load 28.7% of full load (limit 40%), both
passing. Against the figures of the earlier layout and workloads (``power-figures.rst``: 149.4, 7.0 and 37.0 mW) the
data path parts rose with the gradient data (sequential 37.2 to 44.7 mW, combinational 23.2 to 33.9 mW), and the
clock network rose with the layout (39.4 to 53.6 mW at peak, 5.1 to 14.6 mW at idle, 14.4 of it in the top). The
idle clock power comes from the top's ungated tree, which this layout's balance stage lengthened with 3,542 delay
buffers (2,950 on leaves); how much of the rise each part of the tree takes has not been measured. The sign-off
run's workload power (371.0 mW, with the SRAMs counted twice as ``power-figures.rst`` explains) sets the IR check's
current.

Flow changes for the top's next layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Reading the failing paths gave four causes in the flow, each changed after this layout was signed off:

.. list-table::
   :header-rows: 1

   * - Cause
     - Evidence
     - Change
   * - The balance stage brings only one gate on the ``axi_clk`` port to the reference, not the tree builder's
       copy of the mux, whose 34 registers sit 312 ps early
     - the scan link (-93.8 ps) and the hold chains from ``req_wdata`` into the core
     - each copy gets a root buffer among its sinks and a delay chain ahead of it (``0856e1c``)
   * - ``read_spef`` without ``-corner`` annotates only the slow corner of the ECO's two-corner session
     - ``req_wdata[3]`` into ``base[3]``: +2.9 ps in the ECO's session, -1.72 ps with the fast corner annotated
       and -1.72 ps in sign-off
     - the ECO stages read the SPEF for both corners (``42a0973``)
   * - The ECO reads the SDC before the SPEF, so its port budgets count from a reference register 15.2 ps earlier
       than sign-off's
     - 29 clock gate enables: +4.0 ps in the ECO's timing, -11.4 ps in sign-off
     - SPEF first, then the SDC, then the SPEF again (``42a0973``)
   * - The fix stage buffers clock nets only above 150 ps at the slow corner, and the balance stage's delay chains
       are BUFx16f stacks
     - one leaf at 96.1 ps against 60 ps; the VSS peak at 6 BUFx16f after slice 2's trunk gate
     - register clock leaves above 60 ps get a buffer (``09807f6``); delay chains of BUFx4 (``2dcfc80``)

The balance stage's own trials on the top's built tree (``4_1_cts.odb`` of this layout, scratch folders): with BUFx4
chains and a 25 ps first estimate, slices 1 and 2 land at 488.8 and 492.0 ps against 485.9 ps, ``axi_clk`` at 493.9
against 508.1 ps and the scan clock at 179.4 against 186.6 ps (a 15 ps estimate overshot ``axi_clk`` by 159 ps). With
the copy balanced (BUFx16f chains, run through global route at 4 threads), the copy's registers reach 503.2 ps, the
scan link reads +62.3 ps and func setup -13.2 ps at global route (``drn_data[57]``), hold -8.0 ps, with 5,120 hold
buffers instead of 5,540 and 46 gcell overflows on 40 edges (40 on 34 before).

``make`` through ``5_1_grt.odb`` with all four changes (the tree stage again, then balance to global route on 4
and 8 threads, 19:52 to 20:05) gave the same balance as the trials (the copy's 34 registers at 503.9 ps, 3,545
delay buffers), worst setup +9.8 ps in ``mbist`` and +10.4 ps in ``func`` after the tree repairs, and at global route
in ``func`` setup -14.0 ps and hold -8.2 ps (-80.6 and -11.8 ps for this layout), with 44 gcells over by one or two
tracks (34 before). Its detailed route (12 threads, 20:09 to 21:00, while a local CI run shared the machine at low
priority) ended clean after 9 passes in 49 minutes, against 13 passes and 1 h 44 min for the signed-off layout::

   [INFO DRT-0199]   Number of violations = 26331.     (first pass)
   [INFO DRT-0199]   Number of violations = 23.        (seventh and eighth passes)
   [INFO DRT-0199]   Number of violations = 0.

The routed fix stage on it first stopped at its fifth clock buffer: the incremental global route inside the
resizer's parasitic update raised ``GRT-0232`` (routing congestion too high) and the session ended on ``EST-0104``.
The routed wires fill some gcells past their capacity, and the incremental router refuses that, so the ECO's router
now allows congestion (``e634996``). Run again from 21:27, the stage read 140 pins over the slew limit on the
extraction and 5 after repair, buffered the register clock leaves over 60 ps (four gated leaves of 61.3 to 72.7 ps
and one balance leaf at 60.0 ps) and took 152 nets to its route (5 resized, 85 added). That run was stopped during its route, and the stage was run
again below.

Top, second layout
------------------

``make final-top`` (flow of ``e634996``, on the signed-off slice's views and GDS) ran on from ``5_2_route.odb`` in
one piece, 22:23 to 02:24, on 12 threads for the routed stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - What it did
     - Its route
   * - fix
     - 140 pins over the slew limit on the extraction, 5 after repair on the global routes; 8 register clock leaves
       over 60 ps buffered (four gated leaves of 61.3 to 67.7 ps, the band gate's leaf at 72.7 ps, balance leaves at
       60.0, 68.1, 76.7 and 80.5 ps); 5 resized, 85 added
     - 152 nets, clean after 7 passes (2,016 markers after the first), 1 h 00 min
   * - mbist
     - from setup -93.6 ps (``entry_last_q[1]`` through ``_21252_``) to -4.4 ps after 73 flavour swaps, hold -3.4 ps
       before; 38 drivers sized for slew, 34 hold buffers; 73 swapped, 46 resized, 56 added
     - 207 nets, clean after 8 passes, 1 h 57 min; passes 3 to 6 took 15 to 25 minutes each on one worker
   * - shift
     - 0 swapped, 4 resized, 4 added (hold -18.3 ps before)
     - 21 nets, clean after 3 passes, about 22 minutes
   * - func
     - from setup -11.5 ps (FIFO SRAM 8's ``wdata_in[37]``) to -4.4 ps after 8 flavour swaps, then 2 resized
     - 17 nets, clean
   * - finish and GDS
     - 144,588 fillers, extraction, GDS merged with the slice's
     -

In the mbist route's passes 3 to 6 (logged as "guides tiles" iterations) one worker ran alone for most of each
pass: one thread was busy for over an hour, in ``FlexDRWorker::route_queue`` (a stack read with gdb); which net it
held was not found. An own timing run on the
mbist pass's database (``func``, both corners, extracted wires) read setup -11.5 ps and hold +2.2 ps, and
``_21252_``'s input at 489 ps of slew.

The whole sign-off run (``signoff run signoff/rstore.toml -j 8 --record``, 37 minutes, 02:27 to 03:04) ended::

   SIGNOFF FAIL rstore (not signed off): 25 passed; failed: slack; open: ir, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Setup and hold now pass in every mode and corner (setup +2.8 ps at SS in ``func`` and ``mbist``, +81.9 ps at
TT, +108.5 ps at FF; hold +2.2 ps at FF, +5.3 ps at TT and +7.6 ps at SS in every mode), and the slack check failed only because the
pending rows of the first layout's misses had nothing left to fail under; they are removed. With the rows removed,
``signoff run signoff/rstore.toml --only slack,clocks,electrical,ir -j 8`` (its own output folder) read slack PASS,
63 of 63 items. Every other check
passed apart from these three:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Where and why
   * - pin slew, every mode and corner
     - 511.9 ps at SS (510.4 FF, 509.8 TT); at SS also ``input641/Y`` at 337.8 ps
     - ``_21252_/B`` on ``net15300``, from ``place15301`` (BUFx24, south band, x = 292.6, y = 12.7 um) to the XNOR
       in the north band (y = 148.8 um): routed 308 um, 305 of them on M2 to M4 around slice 1, instead of 136 um
       across it on M7, with no buffer on it. The ECO's slew repair can only size the driver, and the fix stage's
       repair on the global routes did not see this net over the limit. ``input641`` drives slice 1's
       ``scan_in[4]`` from the west edge over 266 um of M6.
   * - clock slew, TT, every mode
     - 109.1 ps, 4 of 8,409 pins
     - ``u_clock_root.busy_q[0]`` and three registers beside it (x = 404 to 410 um) on ``balance_leaf_3348``: the fix
       stage gave the leaf's 3 farthest sinks a buffer 35 um west of the driver (BUFx8), which still drives that
       buffer and these 4 registers 50 to 57 um to its east, over 139 um of wire, 69 um of it on M2 along the registers'
       row, although the ECO's router is given M4 to M7 for clock nets
   * - VSS static drop
     - 1.57% (11 mV) against 1.5%; VDD passes
     - the trunk buffer after slice 2's trunk clock gate (``u_clock_root_g_slice__2___u_gate_u_icg_trunk0``, 418.7,
       140.9 um) at the top of the centre column, where the balance stage's delay chain for that slice stands

The project's own scripts on this layout: the scan shift of the 40 chains and the four-state runs pass, the layout
figures pass (SLVT 12.6% of the top's 42,577 cells, 9.6% of the block's 206,249,
channels 10.21 um), and the flat timing fails on setup at the slow corner in ``func`` and ``mbist``:
-12.6 ps (-136.3 ps in all) from ``core_rst_n`` into slice 3's ``rst_n_q`` through the slice's 6 hold buffers,
which the slice's timing model meets in sign-off, and -9.2 ps at four of the top's clock gate enables
(``_39184__part57`` to ``part60``); hold passes at both corners in every mode (worst +0.5 ps, top into slice 0).

``scripts/power_figures.sh`` on this layout and the signed-off slice (their own extraction, PASS), in mW, on the
typical-only SRAM views, so every figure is an estimate:

.. list-table::
   :header-rows: 1

   * - Part
     - Peak (full ingress rate)
     - Idle (no traffic)
     - Partial (one slice, a quarter of the rate)
   * - Clock network
     - 39.3
     - 5.1
     - 14.1
   * - Sequential
     - 42.1
     - 1.6
     - 9.8
   * - Combinational
     - 33.9
     - 0.3
     - 6.2
   * - Drivers into SRAM inputs and clock ports
     - 2.2
     - 0.0
     - 0.4
   * - Standard cells in all
     - 117.5
     - 7.0
     - 30.5
   * - SRAMs
     - 47.9
     - 0.0
     - 8.8
   * - Total
     - 165.4
     - 7.0
     - 39.2

Idle standard-cell power is 5.9% of full load (limit 15%) and partial load 23.7% (limit 40%). The clock network
fell from 53.6 to 39.3 mW at peak and from 14.6 to 5.1 mW at idle against the first layout: the BUFx4 delay chains
(3,545 buffers) replace the BUFx16f stacks, and the clock network is back at the figures of the layouts before
(39.4 and 5.1 mW, ``power-figures.rst``).

The next changes, from these misses, are in the fix stage: a buffer at the middle of the route of a net whose
extracted slew stays over the limit with its driver at the largest size, and a second look at each clock leaf that
it buffers, splitting it on both sides of the driver. The VSS peak needs the trunk buffer and the delay chain after
slice 2's gate spread along the column, or another strap there.
