Integration notes
=================

The reduction store, ``rstore``, adds FP32 partial sums from the tensor array into a 64 KB gradient buffer held as
BF16, rounds each sum stochastically and reads the buffer out to the DMA. It takes one packet of sixteen elements per
cycle at 1.2 GHz. The block is a top with the ingress FIFO, the distribution, the drain, an AXI4-Lite register port,
the clock root and the memory BIST control, and four copies of one hardened partition, ``rstore_slice``. It holds 45
SRAMs, 9 in the top and 9 in each slice. The accelerator carries six of these blocks, one beside each HBM3E stack's
controller. These notes give what you need to place and connect them. The ports and registers are defined in the
interface document, and the reasons behind the sizes and budgets in the specification.

What is handed over
-------------------

You build the hand-off set with ``make handoff``. It builds both levels through GDS if they are not current, writes
the abstract, the timing models and the constraints of each level, and copies them into ``build/handoff/rstore`` and
``build/handoff/rstore_slice``. Each folder holds these files, where ``L`` is ``rstore`` or ``rstore_slice``:

=================================================  ====================================================================
File                                               Content
=================================================  ====================================================================
``L.gds``                                          the layout, the top's with the slices' layout inside
``L.lef``                                          the abstract, with pins and obstructions
``L_slow.lib``, ``L_typical.lib``, ``L_fast.lib``  timing model of the ``func`` mode, one per corner
``L.v``                                            gate-level netlist, without supply pins, fill or tap cells
``L.spef``                                         extracted parasitics, from the kit's one set of rules for all corners
``L_func.sdc``, ``L_shift.sdc``, ``L_mbist.sdc``   the block's constraints of each mode, written as plain SDC
=================================================  ====================================================================

Each timing model is written from the routed database with its extracted wires and propagated clocks, in ``func``
only, one corner per session. The clock tree's insertion delay is therefore part of every arc to and from a clock
pin. The model's ports carry no driving cell, so your driver's delay into a pin is yours alone. Each data input's
arcs are taken at the slew that a ``BUFx2_ASAP7_75t_R`` gives into that pin, and the clock pins at an ideal edge.
The block's own derates are taken out, so you apply your own derates to its arcs. In the fast model each output's
clock-to-output is the earliest arrival, since that model serves your hold checks, and in the slow and typical
models the latest. Five slice outputs on long internal wires (``bist_done``, ``out_valid``, ``evt_park``,
``out_data[120]`` and ``out_data[121]``) read 5 to 12 ps earlier in the models than on the routed netlist. The top's model sees each slice through the slice's timing model of the same corner. There is
no model of ``shift`` or ``mbist``, so for those modes you time the netlist with its SPEF and the mode's SDC.

Outline and orientation
-----------------------

The block is five times as wide as it is tall. The four slices stand side by side, slices 0 and 1 at R0 and slices 2
and 3 mirrored (MY) so that their pins face the centre column. A north band above the slices carries the group
buses, and a south band below them carries the drain returns. The derivation is in the specification, section
Floorplan.

=============  ====================================  ====================================
Item           ``rstore``                            ``rstore_slice``
=============  ====================================  ====================================
die            835.65 x 167.13 um                    183.33 x 123.93 um
core           833.49 x 164.97 um (1.08 um margins)  181.17 x 121.77 um (1.08 um margins)
signal layers  M1 to M7                              M1 to M6
supply layers  M1, M2, M5 to M9                      M1, M2, M5, M6 (pins on M6)
=============  ====================================  ====================================

Inside the top the south band is 14.04 um tall and the north band 27.00 um. The west column is 15.34 um wide, the
two channels between slices 10.21 um each and the centre column 64.26 um.

Every pin of the top sits on the die boundary, on the 0.048 um tracks of its layer, as a 0.024 x 0.192 um shape.
Pins on the north and south edges are on M5, and pins on the west edge on M4. The east edge has no pins. The pins are
grouped so that the tensor array feeds the north edge, the DMA takes the south edge, and the register port and the
tester reach the west edge.

=====  ==========================================================================================================
Edge   Ports, from west to east or from south to north
=====  ==========================================================================================================
north  ``ing_data[255:0]``, then ``ing_valid``, ``crd_return``, ``ing_mask``, ``ing_addr``, then
       ``ing_data[511:256]``, in one row centred on the middle of the edge, on average four tracks apart
south  ``drn_data[127:0]``, then ``drn_valid``, ``drn_ready``, ``drn_last``, ``rst_n``, ``clk``, then
       ``drn_data[255:128]``, centred on the middle of the edge
west   ``scan_out[39:0]`` from 1 to 40 um, the ``s_axi_`` ports with ``axi_clk`` and ``axi_rst_n`` from 42 to
       122 um, then ``test_mode``, ``scan_en``, ``scan_clk`` and ``scan_in[39:0]`` up to 1 um below the north edge
east   none
=====  ==========================================================================================================

=======  ==========  ===========  ==============================================================
Layer    Direction   Track pitch  Use in the block
=======  ==========  ===========  ==============================================================
M1, M3   vertical    0.036 um     signals, and the cell rails on M1
M2       horizontal  0.036 um     signals and cell rails
M4       horizontal  0.048 um     signals, west edge pins, the SRAMs' supply bars
M5       vertical    0.048 um     signals, north and south edge pins, clock nets, supply straps
M6       horizontal  0.064 um     signals, clock nets, supply straps, the slices' supply pins
M7       vertical    0.064 um     the top's only signal layer over the slices, supply straps
M8       horizontal  0.080 um     supply straps only
M9       vertical    0.080 um     supply straps only
=======  ==========  ===========  ==============================================================

The abstract of each level blocks every layer that the level uses over its whole outline. A slice leaves M7 and
above free, which is how the top crosses it. The top uses every layer from M1 to M9, so its abstract leaves no
routing resource over the block and you must route your signals around it. The bump positions given below are in
the block's own coordinates at R0, the orientation in which its IR drop was checked.

Power hook-up
-------------

The block has one supply, VDD with VSS. It brings its own grid up to M9 and expects the bumps directly above it.
The bumps stand on a 50 um grid starting at (25, 25) um in the block's coordinates, which gives 17 columns at x = 25
to 825 um and 3 rows at y = 25, 75 and 125 um, 51 bumps in all. VDD and VSS alternate like a checkerboard, with VDD
at (25, 25), so the block has 26 VDD and 25 VSS bumps. Each pad is taken as 20 um square and covers two M9 straps of
its own net. The IR check feeds each bump at points every 2 um along those two straps under the pad, and takes each
bump as an ideal source, so the shares below cover the block's own grid only.

=========  =====================  ===========================  ================================================
Layer      Strap width, each net  Pitch of a VDD and VSS pair  Joins
=========  =====================  ===========================  ================================================
M9         4.0 um, 1 um apart     10.0 um                      the bumps, and M8 through V8 arrays at a 0.25 um
                                                               cut pitch
M8         0.48 um, 0.04 um apart 1.04 um                      M7
M7         0.544 um               5.44 um                      the slices' M6 supply pins, the top's M6 straps
M6 and M5  0.288 um and 0.12 um   5.4 um                       the M2 and M1 rails, the SRAMs' M4 bars
=========  =====================  ===========================  ================================================

M7 pairs stand at a 1.28 um pitch, in place of the 5.44 um pattern, in a 7.2 um window over each slice's centre
line and across the width of each FIFO SRAM column, and M5 straps at a 0.9 um pitch and M6 pairs at 2.7 um cover the FIFO SRAMs'
supply bars, because the IR check feeds each macro's supply pins at the macro's centre line. Inside a slice, every
row end at an SRAM's keep-out has an M5 pair of its own. Current enters at the bumps, spreads on M9 and M8, and goes down through M7 to the slices' M6 pins and to the top's
own M6 and M5 straps. Inside a slice it runs on M6 and M5 down to the rails, with M5 straps at 1.8 um over every SRAM.
You add no straps of your own over the block.

The static IR limit is 3% at 1.25 times the peak power, which is 2.4% at the peak power that sign-off simulates. The
specification, section IR drop, shares it between the levels:

=======================================  ===================
Part of the grid                         Share at peak power
=======================================  ===================
the top's grid, M7 to M9 from the bumps  1.5%
inside a slice, M1, M2, M5 and M6        0.9%
=======================================  ===================

Clocks
------

============  ======================================  ====================================  ==========================
Clock         Frequency                               Pin                                   Use
============  ======================================  ====================================  ==========================
``clk``       1.2 GHz (833.3 ps)                      south edge, centre                    every datapath and control
                                                                                            register, every SRAM
``axi_clk``   600 MHz (1666.6 ps in the constraints)  west edge, among the ``s_axi_`` pins  the AXI4-Lite logic
``scan_clk``  200 MHz (5000 ps)                       west edge, above the register port    every register while
                                                                                            ``test_mode`` is 1
============  ======================================  ====================================  ==========================

You make ``axi_clk`` from ``clk`` outside the block by dividing it by two, so that every rising edge of ``axi_clk``
coincides with a rising edge of ``clk``. The block times the two as related clocks. Its constraints declare both at
their pins with rising edges at 0 and no latency between them, and ``axi_clk`` at exactly twice the period of
``clk`` so that the waveforms stay aligned. The timing therefore assumes that the two edges coincide at the pins.
The only allowance is the clock uncertainty of 25 ps for setup and 8 ps for hold that every clock carries, so you
must balance the two clock nets up to the block's pins. Inside the block ``axi_clk`` is delayed after its mux to the
mean arrival of the register file's registers. ``scan_clk`` is asynchronous to both and is timed only in ``shift``,
where it is the only clock.

``clk`` enters a port buffer at the south edge, which drives it up the centre column to the clock root on the
slices' north edge. There ``clk`` and ``axi_clk`` each meet ``scan_clk`` in a test clock mux selected by
``test_mode``. Each slice's branch then passes a clock gate at the root, whose enable is the OR of a reset term
(held four cycles past the core reset's release), a wake term from the top and the slice's own ``busy``. The FIFO,
the north band and the drain with its assembler have root gates of their own with the reset term. Every SRAM clock
pin has its own gate beside the macro, 74 in all, and synthesis puts gates on the register enables. The test input
of every gate is ``test_mode``.

The idle power budget (15% of the standard-cell power at full load) relies on these gates. An idle slice has its
trunk and tree stopped at the root, and an idle SRAM receives no clock edge. ``test_mode`` opens every gate, so you
must hold it at 0 in functional use.

Resets
------

``rst_n`` (core domain, on ``clk``) and ``axi_rst_n`` (AXI domain, on ``axi_clk``) are active low and may be
asserted asynchronously. Each passes a two-flop synchroniser with asynchronous assertion and synchronous release,
then two plain flops, and every other flop of the domain resets synchronously from them. The core logic is in reset
from the second ``clk`` edge after ``rst_n`` falls until the fourth edge after it rises. The synchronisers are kept
off the scan chains, and each slice receives the core reset as an ordinary synchronous input from the top. The
constraints bound the path from each reset pin to 833.3 ps and drop its hold check.

A core reset alone drops every packet in the block, ends a running drain at once without ``drn_last``, clears
``BASE``, the seeds, the counters and the drain and BIST state, and leaves the gradient buffer undefined. The
sender's credit count and the DMA's transfer belong to the core reset domain, so you must reset both with
``rst_n``. An AXI reset alone ends the AXI transaction in progress without a response and leaves every core register
and all traffic untouched. A register command that had reached the core before either reset is carried out once,
and none is repeated or invented. No port accepts a transfer while the logic behind it is in reset.

Bring the block up in this order:

1. Keep ``clk`` and ``axi_clk`` running, and assert ``rst_n`` and ``axi_rst_n`` together with the reset of the
   credit sender and the DMA. Hold ``rst_n`` low for at least four ``clk`` edges and ``axi_rst_n`` for at least four
   ``axi_clk`` edges, so that the logic of each domain sees its reset.
2. Release the resets in either order. ``ID`` reads OKAY once the AXI domain is out of reset, and every other
   register answers SLVERR until the core domain is out of reset too.
3. Wait for the 64 start-up credits, write ``BASE`` and any seeds that you use, and clear the buffer with a drain
   with clear of all 2,048 lines, because the SRAMs power up with unknown contents.
4. Send packets.

After a memory BIST or a scan test you must apply a core reset again before any traffic.

Port budgets
------------

Every budget below is the time outside the block, counted from the mean clock arrival at the block's own registers
rather than from its clock pin. The minimum delay is 0 on every port. Every input, clocks included, is driven by a
``BUFx2_ASAP7_75t_R`` and every output drives 10 fF. The block's constraints use derates of 0.95 (early) and 1.05
(late), and 0.90 and 1.10 on its SRAMs, whose kit views exist only at the typical corner.

=======================================================  ============  =================  =================
Ports                                                    Clock         Input delay, max   Output delay, max
=======================================================  ============  =================  =================
``ing_valid``, ``ing_addr``, ``ing_mask``, ``ing_data``  ``clk``       420 ps
``crd_return``                                           ``clk``                          420 ps
``drn_valid``, ``drn_data``, ``drn_last``                ``clk``                          335 ps
``drn_ready``                                            ``clk``       420 ps
``s_axi_`` ports                                         ``axi_clk``   750 ps             750 ps
the data and scan ports in ``shift``                     ``scan_clk``  2000 ps            2000 ps
``scan_in``, ``scan_out`` in ``func`` and ``mbist``      none          2000 ps, no hold   2000 ps, no hold
``rst_n``, ``axi_rst_n``                                 none          833.3 ps, no hold
=======================================================  ============  =================  =================

If you time a slice on its own, its budgets are 30% of the period on its inputs (250 ps), 40% on its outputs
(333 ps) and 550 ps on ``busy``, and in ``shift`` 1500 ps on inputs and 2000 ps on outputs, with the same driver
and load. The specification derives them in its section Partition port budgets.

Credits, drain and register port
--------------------------------

The sender starts with no credit. Once the core logic has left reset and the reset term has ended (four further
cycles), ``crd_return`` is high for 64 consecutive cycles, one credit each. After that the block returns one credit
for each packet whose two groups have both been written, dropped or masked out. The sender asserts ``ing_valid``
once per credit, and at most 64 packets are outstanding. An isolated packet returns its credit 19 cycles after it is
accepted. While the BIST runs, an offered packet is ignored and not credited.

A drain is started from the register port. You write ``DRAIN_FIRST`` and ``DRAIN_COUNT`` and then ``DRAIN_CTRL``
with bit 0 set (bit 1 selects clear). The block sends the lines in ascending order, at most one per cycle while
``drn_ready`` is high, and holds ``drn_valid``, ``drn_data`` and ``drn_last`` while ``drn_ready`` is low.
``drn_last`` marks the last line. With ``drn_ready`` held high a drain delivers about 0.8 lines per cycle. A start
is refused with SLVERR if the count is 0, if the last line would exceed 2047, or if a drain or the BIST runs.

The register port is an AXI4-Lite slave on ``axi_clk`` with 32-bit data and a 12-bit byte address, without
``AWPROT`` or ``ARPROT``. It handles one access at a time and answers OKAY or SLVERR. The registers that integration
needs are listed below, and the full map is in the interface document, section Register port.

==============  ================================================  ======================================================
Address         Name                                              Use
==============  ================================================  ======================================================
0x000           ``ID``                                            reads 0x5253_0100, also while the core is in reset
0x004           ``STATUS``                                        [0] drain running, [1] BIST running, [2] BIST done,
                                                                  [3] BIST failed, [4] set from the second cycle
                                                                  after a packet is accepted until the cycle after
                                                                  its tag is freed, which is at least one cycle
                                                                  before its credit leaves, [13:8] lowest failing
                                                                  SRAM
0x008           ``BASE``                                          group address of local group 0
0x010 + 4n      ``SEEDn``                                         seed of slice n
0x020 to 0x028  ``DRAIN_FIRST``, ``DRAIN_COUNT``, ``DRAIN_CTRL``  drain start
0x030           ``BIST_CTRL``                                     bit 0 starts the memory BIST
==============  ================================================  ======================================================

BIST and scan
-------------

The memory BIST runs March C- on all 45 SRAMs at once, with the ``func`` settings of ``test_mode`` and ``scan_en``
(both 0) and both functional clocks running:

1. Stop sending packets and wait until every credit is back and ``STATUS[4]`` and ``STATUS[0]`` read 0.
2. Write 0x1 to ``BIST_CTRL`` (0x030). An SLVERR response means that the start was refused, because ``STATUS[0]``,
   ``STATUS[1]`` or ``STATUS[4]`` was set when the core acted on the write.
3. Poll ``STATUS`` until bit 2 (done) is set. Bit 1 is set while the test runs, which takes at least 2,560 ``clk``
   cycles.
4. Read the result. ``STATUS[3]`` set means a failure, and ``STATUS[13:8]`` names the lowest failing SRAM, 0 to 8
   for FIFO SRAMs 0 to 8 and ``9 + 9s + k`` for SRAM ``k`` of slice ``s`` (``k`` is 0 to 3 for the data banks and 4
   to 8 for the replay SRAMs).
5. Apply a core reset, because the test overwrites the FIFO, the replay buffers and the gradient buffer.

Scan test uses 40 chains at the top's ports. ``scan_in[7:0]`` and ``scan_out[7:0]`` are the top's own 8 chains, and
``scan_in[8s+15:8s+8]`` and ``scan_out[8s+15:8s+8]`` are the 8 chains of slice ``s``. In the top's second pass the
chains held 747 to 936 flops, and each chain of the current slice holds 747. Every scan flop has only an inverting
output, so a chain of odd length returns its input inverted. The tester drives ``scan_in`` and samples ``scan_out``
one register away from the west edge, with the budgets above.

=====  =============  ===========  =================================================================================
Mode   ``test_mode``  ``scan_en``  Clocks
=====  =============  ===========  =================================================================================
func   0              0            ``clk``, ``axi_clk``, with the BIST select register of every SRAM wrapper at 0
mbist  0              0            ``clk``, ``axi_clk``, with the BIST select registers free
shift  1              1            ``scan_clk`` on every register (the shift simulation holds ``clk`` and ``axi_clk``
                                   low)
=====  =============  ===========  =================================================================================

With ``test_mode`` at 1 and ``scan_en`` at 0, every register captures on ``scan_clk``. This capture setting is not
one of the timed modes. ``test_mode`` also opens every SRAM clock gate, so in ``shift`` every SRAM is clocked and
written with whatever the chains hold. Apply a core reset after scan test, as after the BIST.

Power and IR figures
--------------------

The figures below are those of the results table in the project overview, section Targets and results, each with
the run that made it. The workload figures come from the final top and the signed-off slice, with power workloads
that send random FP32 gradients onto a filled buffer.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - peak workload power
     - 165.4 mW (117.5 mW standard cells, 47.9 mW SRAMs)
     - ``scripts/power_figures.sh`` on the final top (flow of commit ``e634996``), run record *Both levels: rebuild
       for the BIST select path and the register port*, section *Top, second layout*
   * - idle standard-cell power
     - 7.0 mW, 5.9% of 117.5 mW (limit 15%)
     - same
   * - partial-load power
     - 39.2 mW, 23.7% of 165.4 mW (limit 40%)
     - same
   * - sign-off workload power, one slice
     - 63.7 mW
     - the slice's whole sign-off run, same run record
   * - sign-off workload power, whole block
     - 370.8 mW
     - the top's whole sign-off run, same section
   * - static IR drop, one slice
     - 0.58% on VDD and 0.67% on VSS (4.70 mV) at 63.7 mW, against 0.9%
     - the slice's whole sign-off run
   * - static IR drop, top
     - 1.24% on VDD (8.67 mV) and 1.57% on VSS (11.0 mV) at 370.8 mW, against 1.5%
     - the top's whole sign-off run

The two kinds of power figure serve different purposes. The sign-off figure, which also sets the current of the IR
check, counts every SRAM twice, once through the kit's Liberty energy and once through an assumed one-access figure
per cycle (4 mW for a ``fakeram_256x128``, 1.5 mW for a ``fakeregfile_64x64`` and 3 mW for each FIFO SRAM), so it is
well above the peak. The script counts each SRAM at its access figure times the duty of its enables. The run record
*Power figures compared* sets the two against each other part by part.

Several of these figures are estimates. The kit's SRAM views exist only at the typical corner, so the SRAMs' power,
and their timing at the slow and fast corners, come from typical data. The top's figures see each slice through its
abstract and timing views. The top's sign-off run counts each slice at the power of the slice's own run and puts
that whole current in at the slice's centre. On the final top the worst drop is 11.0 mV on VSS at the trunk buffer
after slice 2's trunk clock gate, at the top of the centre column.

Open items
----------

The block is not signed off. The slice is signed off (SIGNOFF PASS, ``runs/rebuild-bist-axi.rst``). The top, laid
out a second time on that slice with the BIST select's path timed in ``mbist`` and the register port's mend, meets
setup and hold in every mode and corner in its whole sign-off run; it misses on the three items below (run record
*Both levels: rebuild for the BIST select path and the register port*, section *Top, second layout*), and DRC, LVS,
routing, port register skew, power, equivalence and every function check passed. The complete sign-off has not yet
been run in one piece from a clean checkout.

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - slice hold margin
     - The signed-off slice's hold slack is 3.8 ps at the fast corner, under the 6 ps that the specification keeps
       inside the slice for flat timing.
   * - slice timing model
     - The signed-off slice's model gives ``evt_group`` 33.8 ps earlier at the slow corner than its routed
       netlist, because its output buffer is fed from the ``done_valid`` port's net, whose load the model cannot
       see; every other port agrees within 5 ps. Keep the load on ``done_valid`` small, or add the difference.
   * - top timing
     - Setup and hold pass in every mode and corner (setup +2.8 ps at the slow corner, hold +2.2 ps at the fast
       corner). Flat timing across the hierarchy reads setup -12.6 ps at the slow corner from ``core_rst_n`` into
       slice 3's ``rst_n_q``, which the slice's timing model meets, and -9.2 ps at four of the top's clock gate
       enables; hold passes there too.
   * - top clocks
     - The clock slew is 109.1 ps against 60 ps at the typical corner at 4 registers of one leaf, 50 to 57 um from its
       driver. Port register skew is within its limits.
   * - top electrical rules
     - Up to two pins are over the 320 ps slew limit in every mode (one at the typical and fast corners): 511.9 ps at
       one gate input whose 308 um net runs around slice 1 on the lower metals with no buffer, and 337.8 ps at the
       input buffer of slice 1's ``scan_in[4]``.
   * - top IR drop
     - 1.57% on VSS (11.0 mV) against 1.5%, at the trunk buffer after slice 2's trunk clock gate at the top of the
       centre column; VDD 1.24%. Sign-off workload power 370.8 mW.
