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
