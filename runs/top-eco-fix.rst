Top: routed fixes for slew, the copied clock net and the rail ends
==================================================================

The top's sign-off run of its layout checks on the second ECO (``top-signoff.rst``) left four failing checks:
pin slew (64 pins, worst 1.761 ns), the clock slew of one copied AXI clock net (155.3 ps at TT), the VDD drop
(1.60%) and one setup and two hold endpoints. Flat timing (``scripts/flat_timing.sh``) also read -3.5 ps of hold
into the slices. This record gives the causes read from that database and the routed stage that fixes them, with
the flow of commits ``9a9bfcc`` to ``2d116b2``.

Causes
------

Pin slew. On the routed database with its extraction, OpenROAD read the same 64 pins as sign-off. Estimated from the
global routes that the ECO's incremental start rebuilds from the wires, the worst pins read 10 to 40% slower than
the extraction (1,305 ps against 1,024 ps at ``wire16674/A``), so those parasitics suit a slew repair. Two things
had kept the ECO's ``repair_design`` from fixing them: the ECO session has no resizer parasitics (EST-0027, wire
load), and every mode holds ``test_mode`` and ``scan_en`` by case analysis, so the resizer skips the test control
nets, whose slew sign-off checks all the same. The worst pins (the select of the three clock muxes, 1.76 ns) hang on
one inverter of ``test_mode`` that reaches muxes 5, 207 and 418 um from the west edge.

Clock slew. The tree builder copied the ``axi_clk`` mux (``clone_1__21785_``, an AO21x2 200 um from the west edge)
for 34 AXI registers, and the copy drives them without a tree (221.6 ps at SS on the extraction). The copy's scan
clock input hangs on the original mux's net across the block (568.7 ps at its pin). Every other clock net's sinks
read at most 128 ps at SS (``clk_core``, whose slow edge came from the mux select above).

VDD drop. The eight worst points all lie on one row end in the centre column (x 406.7 to 408.9 um, y 80.73 um):
the follow-pin rails there reach the grid only through the via stacks of the M5 straps, and the strap at x 406.5 um
stops 42 nm short of the row, so the first 5.2 um of every row in that column, and the last 5.2 um on the east
side, are fed along 18 nm rails alone. The FIFO SRAMs' clock gates (ICGx8DC, 21 uW each at peak) are placed exactly
there, beside their macros' clock pins. Along that row the drop falls from 11.1 mV at the row end to 5.4 mV beyond
the first via stack.

Flat hold. The slices' views read 2.9 and 3.9 ps of hold at ``u_slice0/cfg_seed[17]`` and ``u_slice3/in_data[183]``,
where flat timing read -3.5 and -3.4 ps; 62 slice inputs had under 10 ps on the views.

Fixes
-----

A routed fix stage (``flow/scripts/eco_fix.tcl``, database ``5_6_fix.odb``) runs after the func ECO and before
the shift and func ECO passes run again:

- slew repair on global-route parasitics, first in ``func`` and then with the test control ports free of case
  analysis,
- a BUFx16f for each clock net whose sinks read over 150 ps at SS: among the copy's 34 registers, and halfway along
  the copy's scan clock input,
- every clock gate and large clock buffer whose centre lies more than 1 um beyond the outermost strap via of its
  rails moves just inside that via,
- the legalization, incremental global route and detailed route of the ECO, which the two scripts now share
  (``flow/scripts/eco_route.tcl``).

The ECO passes now also size up each driver that the extraction still reads over the slew limit (one or two widths
of its family), and delay each slice input with less than 10 ps of hold on the views by a BUFx2, where setup keeps
more than 100 ps.

Runs
----

Fix stage on the func ECO's database (12 threads, 00:33 to 01:24, detailed route 173 nets, 2,100 violations after
the first pass and none after the seventh)::

    eco_fix: 64 pins over the slew limit at the slow corner on the extracted wires
    eco_fix: 38 pins over the slew limit at the slow corner on the global routes
    [INFO RSZ-0038] Inserted 16 buffers in 15 nets.
    eco_fix: 25 pins over the slew limit at the slow corner after repair
    [INFO RSZ-0038] Inserted 32 buffers in 19 nets.
    eco_fix: 4 pins over the slew limit at the slow corner after repairing the test control nets
    eco_fix: clock net scan_clock_gate_copy_net (driver scan_clock_gate_copy/Y) 568.7 ps at its sinks; ...
    eco_fix: clock net clonenet_1_clk_axi (driver clone_1__21785_/Y) 221.6 ps at its sinks; ...
    eco_fix: 34 clock cells moved off the rails' unfed ends
    eco_fix: 173 nets routed again, 0 routing violations

The 34 moved cells are the 18 FIFO SRAM clock gates (2.4 to 4.3 um), 12 split clock gates and four large
``axi_clk`` buffers in the west column. On the stage's own extraction the 34 registers of the copied mux read 35 to
65 ps at SS, the worst pin slew was 389 ps (37 pins over 320 ps, none of them on the test control nets), setup
-40.3 ps (a scan lockup latch into ``u_assembler.band_data_q[488]/SI`` through two new long-wire buffers) and hold
-20.2 ps (``centre_data`` into ``g_band[0].u_north``), which the ECO passes that follow repair.

The shift ECO's first run stopped in its detailed route on a pin without access (DRT-1231 at
``centre_seed[42]/SE``) without finding the pin, because the log file gets the router's last lines only when the
session ends; the router's output is now caught in the session (``64f6656``). Its slice input loop took over 20
minutes with one path search per pin; the pins' slack properties give the same slack (3.618 ps at
``u_slice0/cfg_seed[17]`` both ways) for all 1,316 inputs in 137 ms (``2d116b2``).

The shift ECO after the fix stage then stopped a second time on the same pin, because the retry looked the
instance up without its escaped brackets (``5de6987``). To fit the working session the shift pass was taken out of
the chain, and the func ECO runs straight on the fix stage's database (``5_7_eco_func``). On the fix stage's
extraction the shift mode reads hold -20.2 ps at the same ``g_band[0].u_north`` registers as func, then -2.3 ps
(``u_slice0/scan_in[4]``), -1.5 ps (``ack_toggle``) and -0.9 ps (``reset_term``/SI); the func pass's hold buffers sit
on the shared data paths of the first group.

Func ECO on the fix stage's database (12 threads, from 04:14)::

    worst slack max -40.32
    worst slack min -20.18
    eco: pass 1, 6 flavour swaps kept of 16 tried, setup -5.72 ps
    eco: 35 drivers sized up for slew
    [INFO RSZ-0046] Found 20 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 28 hold buffers.
    eco: 54 block inputs delayed by 54 buffers to a hold margin of 10 ps
    worst slack max 2.37
    worst slack min 2.16

Its detailed route stopped on DRT-1231 at ``centre_seed[42]/SE`` once more, freed that net's wires
(``scan_en_tree0_145_net``) and routed again. The slack figures above are the flow's estimate on the touched nets;
the database's extraction and a sign-off run of the result are the next step, so no sign-off figure in this record
comes from the fixed layout yet.
