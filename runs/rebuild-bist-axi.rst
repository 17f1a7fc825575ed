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

The run again went wrong there. Its first attempt went from 1,679 markers to 77 in two passes and then stopped on
``DRT-1231``; the retry in the same session then routed the whole die again (28,002 markers after its first pass,
as many as the first detailed route) and ended after 40 passes (1 h 08 min) with 52 markers left, 31 of them
shorts, spread over the block::

   Error: eco_fix.tcl, 261 eco: 52 routing violations left, 0 before the ECO, see .../5_3_fix_drc.rpt

The database after the detailed route (``5_2_route.odb``) is kept. The retry has to route only the ECO's nets, for
example from a database written with the freed net in a new session, before the fix stage and the mode passes
can run to the end. The top's sign-off run and the project's own scripts on it have not been run.
