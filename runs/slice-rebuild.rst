Slice: rebuild from the committed flow, and the drop at cut row ends
===================================================================

The signed-off slice layout had been built with the flow of commit ``f4af574``, and the flow's later slice
changes (busy on the north edge, output buffers at far pins, ECO hold margin 8 ps) had signed off only in a second
build folder on older RTL. The slice was therefore rebuilt in the main build from synthesis on, with the RTL and
flow of commit ``47cdc77``, on 8 threads for routing and ECO (synthesis to views in 2 h 55 min).

First rebuild
-------------

Its whole sign-off run failed on one check:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1001 s
           fail drop/VDD: 1.021 % (at most 0.9), 7.15 mV at clkbuf_leaf_25_clock_port_tree (81.702, 119.61)
           fail drop/VSS: 0.95 % (at most 0.9), 6.65 mV at clkbuf_3_7_0_clock_port_tree (129.492, 98.28)
   SIGNOFF FAIL rstore_slice (not signed off): 27 passed; failed: ir

Only two spots are over the share, each a clock buffer of the port register tree in the last sites of a row that
ends at a replay SRAM's keep-out (row ends at x = 82.35 and 130.14 um). The regular M5 straps nearest to them
stand at x = 82.32 and 130.92 um, just beyond the row ends, so the M1 and M2 rails there reach no via and the last
sites are fed from the strap 5.4 um to the west along 18 nm rails. The earlier layouts had no large cell in such a
place. Every other figure met its limit: setup +10.0 ps at SS, hold +3.8 ps at FF, port register skew 28.5 ps,
clock slew 48.2 ps at TT, 63.64 mW, die area 22,720 um\ :sup:`2` (the outline follows synthesis, and this
netlist is 25 um\ :sup:`2` smaller than the last one).

Fix
---

``flow/slice/grid.tcl`` now adds an M5 strap pair just inside every row end that a macro's keep-out cuts
(12 positions in this floorplan). On the gridded floorplan the pairs stand at x = 81.79 to 82.10 um and 129.60 to
129.91 um, and the grid is connected (``PSM-0040`` on both nets). The slice was rebuilt from its floorplan with it.
