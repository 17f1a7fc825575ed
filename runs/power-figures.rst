Power figures compared
======================

The block has two power figures, and before the SRAM clock gates they differed by a factor of three: the sign-off
power check gave 485.3 mW for the whole block and 93.5 mW for one slice, and its static IR check ran at that power,
while ``scripts/power_figures.sh`` gave a peak of 152.0 mW (104.0 mW standard cells and 47.9 mW SRAMs). Both come
from the top's second pass (layout of commit ``bf470e4``) and the slice's first (layout of ``ee2e4ed``). This
record splits both into the same parts. Nothing was run again for it: the numbers were added up from the outputs of
those runs (``power/instances.tsv``, ``power/clocks.log`` and ``report.json`` of each level's sign-off run, and
``build/power/figures.txt``, ``rstore.tsv`` and ``rstore_slice.tsv`` of the script's run).

The sign-off figure (A) is OpenSTA on ``final.odb`` with sign-off's typical extraction, with the activity of the
gate-level run ``test=workload`` between 2,289 and 3,378 ns. It reads the SRAMs from the kit's Liberty, which
charges 1.345 pJ on each edge of an SRAM clock pin whether or not the SRAM is accessed, and then adds each macro's
one-access figure (``power.macro_mw`` of the limits: 4.0 mW per ``fakeram_256x128``, 1.5 mW per
``fakeregfile_64x64``, 3.0 mW per FIFO register file) at one access per cycle. Each slice enters the top with the
93.55 mW of its own run (``tests/cases/slice_workload.hex``). The script's figure (B) uses the same top run and
window, measures the slices in place inside the top, and counts each SRAM at its access figure times the duty of
its enables, with no Liberty energy.

Before the SRAM clock gates
---------------------------

All values are in mW. The slice column of B is the mean of ``u_slice0`` to ``u_slice3`` in the top's run (24.9 to
26.1 mW each), since B has no run of a slice on its own.

.. list-table::
   :header-rows: 1

   * - Part
     - Whole block, A
     - Whole block, B
     - One slice, A
     - One slice, B
   * - SRAM Liberty energy
     - 244.8
     - 0.0
     - 46.4
     - 0.0
   * - SRAM access figures
     - 121.0
     - 47.9
     - 23.5
     - 5.4
   * - Clock network
     - 49.2
     - 40.6
     - 8.9
     - 7.1
   * - Other standard cells
     - 70.3
     - 63.5
     - 14.7
     - 12.9
   * - Total
     - 485.3
     - 152.0
     - 93.5
     - 25.4

The whole-block column of A holds the top's own cells and FIFO SRAMs plus four times the slice column of A. The
SRAM Liberty row holds the internal, switching and leakage power of the SRAM rows. The access row of A is 9 × 3.0
mW at the top plus 4 × 23.5 mW in the slices. In B, the top's nine FIFO SRAMs count 26.5 mW (both enables at a duty
of 0.98) and the four slices 21.5 mW.

The clock network of A is the sign-off's own clock group. It contains the instances with an output pin that
carries a clock in the propagated-clock session (``GROUP clock`` in ``clocks.log``). At the top these are 3792
buffers, 132 clock gates, 417 inverters and 2 AO21 cells, and in a slice 702 buffers, 78 clock gates and 29
inverters. The clock wires are counted in the switching power of the buffers that drive them. The clock network of
B is the clock group of OpenSTA's ``design_power`` plus the switching of the clock port nets. Other standard cells
are the registers and the combinational logic. In B they also hold the 2.3 mW that the drivers spend on the SRAM
input pins (25 fF per clock pin, 5 fF per other pin).

SRAM clock edges
----------------

The Liberty charges 2 × 1.345 pJ per cycle on each SRAM clock pin, which comes to 3.23 mW per pin at 1.2 GHz. A
slice has 14 such pins (one ``clk`` on each of the four banks and ``rclk`` and ``wclk`` on each of the five replay
register files), and the top adds 18 pins on its nine FIFO register files. This estimate gives 45.2 mW per slice and
238.9 mW for the whole block, which is nearly all of the SRAM Liberty row.

Most of these edges come in cycles without an access. The sign-off activity gives the banks an enable duty of 0.28
and the replay register files 0.074 in the slice's own run, and the FIFO 0.98 at the top. Weighted by one minus the
duty of the matching enable, about 39.1 mW per slice and 157.6 mW for the whole block of A are clock edges in cycles
without an access. These two values are estimates, since they take the enable duty as the share of cycles with an
access.

What could not be split
-----------------------

The power of the register clock pins could not be separated. Both ``instances.tsv`` and B's ``design_power`` give
one value per instance, so the clock pin energy of each flop stays in the other standard cells of both columns.
The SRAM Liberty row of A could not be split into clock pin and access energy either, because the table has
one internal power per SRAM. The clock pin share above is therefore an estimate from the Liberty values.

Why A is above B
----------------

A is 333.3 mW above B for the whole block, and 244.8 mW of that is SRAM Liberty energy that B never reads, most of
it clock edge energy that the kit's Liberty charges on each cycle, with or without an access. A also counts the SRAMs
twice, once through their Liberty and again through an access figure at one access per cycle, which gives 121.0 mW
against the 47.9 mW that B weights by the enable duty. The workloads differ in the slices only, because A counts
each slice at its own run (enable duty of 0.28 on the banks) and B measures the slices inside the top's window (0.24
to 0.26), and the slices carry 14.3 mW of the remaining 15.5 mW in the standard cells. The sign-off IR check is
therefore the stricter one, because it solves the grid for 3.2 times the power of B, three quarters of it SRAM
power, and each row of A is at or above the same row of B.


After the SRAM clock gates
--------------------------

The slice's whole sign-off run on the closure pass's layout (``closure-clock.rst``) gives, in the same parts:

.. list-table::
   :header-rows: 1

   * - One slice, sign-off figure
     - Before
     - After
   * - SRAM Liberty energy
     - 46.4
     - 17.2
   * - SRAM access figures
     - 23.5
     - 23.5
   * - Clock network
     - 8.9
     - 14.1
   * - Other standard cells
     - 14.7
     - 14.1
   * - Total
     - 93.5
     - 68.9

The SRAM Liberty row is the macros' power (40.7 mW) less the access figures. The clock network grew by 5.2 mW,
because the 78 inferred gates became 268 sized gates near their registers and the 14 SRAM gates are ``ICGx8DC``
cells. The top and the project's own three workload figures have not been measured again on the new slice.

Workload figures of the final databases
---------------------------------------

``scripts/power_figures.sh`` on the top's database after its second ECO (flow of ``90823a9``, the database of the
layout checks in ``top-signoff.rst``) and the signed-off slice, both with their own extraction (23 min 41 s, PASS,
every group finite and equal when computed twice). All values are in mW. The SRAMs count at their access figure times
the duty of their enables; they rest on the typical-only SRAM views and the figures are estimates.

.. list-table::
   :header-rows: 1

   * - Part
     - Peak (full ingress rate)
     - Idle (no traffic)
     - Partial (one slice, a quarter of the rate)
   * - Clock network
     - 39.4
     - 5.1
     - 14.2
   * - Sequential
     - 37.2
     - 1.6
     - 9.3
   * - Combinational
     - 23.2
     - 0.3
     - 4.5
   * - Drivers into SRAM inputs and clock ports
     - 1.7
     - 0.0
     - 0.3
   * - Standard cells in all
     - 101.5
     - 7.0
     - 28.3
   * - SRAMs
     - 47.9
     - 0.0
     - 8.8
   * - Total
     - 149.4
     - 7.0
     - 37.0

Each group holds its own leakage, 0.5 mW in all at peak and 0.6 mW at idle. Idle standard-cell power is 6.9% of full
load (limit 15%), and partial load is 24.8% of full load with SRAMs counted (limit 40%). At idle the top's clock
network takes 4.9 of the 7.0 mW: the trunk above the slices' root gates and the AXI domain keep toggling, while each
slice, its root gate closed, draws 0.12 mW, nearly all leakage. At partial load the busy slice takes 16.4 mW and the
top 11.6 mW, of which 6.8 mW is its clock network. Against the second pass (152.0, 7.05 and 36.7 mW) the peak fell by
2.6 mW.
