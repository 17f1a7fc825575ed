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

Second rebuild
--------------

The rebuild with the row-end straps (global route and detailed route of the flow at ``b30d374``, ECO and views
at ``5dd1bff``) passed the static drop with room to spare, and failed one new check:

.. code-block:: text

   pass drop/VDD: 0.58429 % (at most 0.9), 4.09 mV at clkbuf_4_0__f_clock_port_tree_regs (41.742, 47.79)
   pass drop/VSS: 0.67071 % (at most 0.9), 4.7 mV at clkbuf_4_0__f_clock_port_tree_regs (41.742, 47.52)
   FAIL  electrical   16 of 19 items passed
           fail slew/func/SS: 9 pins over; worst place2764/A 0.326 ns (at most 0.32), _60792_/A1 0.3258 ns (at most 0.32)

The nine pins are the loads of one net, ``_19707_``, driven by an ``INVx1`` (six ``OA21x2`` inputs and three
buffers). The first rebuild's routing of the same net had stayed under the limit; the straps moved its wires. No
stage after the global route repaired slew: the ECO stage repaired setup and hold only. The ECO now runs
``repair_design`` on the extracted wires before its timing repair, in every mode, and its routed nets go through
the same incremental route and DRC as its hold buffers. In the mbist ECO it found the one net and buffered it:

.. code-block:: text

   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 2 buffers in 1 nets.
   [INFO RSZ-0032] Inserted 16 hold buffers.
   eco: 0 cells swapped in flavour, 0 resized, 18 added, 41 nets to route

The slice's global and detailed route (0 violations) were kept, since the flow's later changes to those stages
(``GRT_REPAIR``, ``DRT_REPORT_STEP``) are top settings only. The three ECO runs, the final stage, the views and
the GDS were run again (1 h 35 min on 8 threads), and each ECO ended with 0 routing violations.

The whole sign-off run on the result (``signoff run signoff/rstore_slice.toml -j 8 --record``, 21 min while the
top's routes shared the machine) ended:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  ir           drop/VDD 0.58429 %, drop/VSS 0.67071 % (at most 0.9)
   SIGNOFF PASS rstore_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First rebuild
     - Second rebuild
   * - static drop, VDD / VSS
     - 1.021% / 0.95%
     - 0.584% / 0.671% (4.70 mV)
   * - worst slew at SS
     - under 0.32 ns
     - 0.293 ns (0.326 ns before the ECO's slew repair)
   * - setup at SS / hold at FF
     - +10.0 / +3.8 ps
     - +9.2 / +3.3 ps
   * - port register skew, clock slew at TT
     - 28.5 ps, 48.2 ps
     - 28.8 ps, 48.0 ps
   * - sign-off power
     - 63.64 mW
     - 63.66 mW
   * - placed cells, cell area
     - 40,797, 5,752 um\ :sup:`2`
     - 40,823, 5,754 um\ :sup:`2`

The worst drop now stands at a clock buffer of the port register tree in the west logic, away from any row end.
The IR map of this run is ``runs/rstore_slice_ir_map.png`` (``python3 scripts/ir_map.py --vdd
build/signoff/rstore_slice/ir/VDD.voltage.csv --vss build/signoff/rstore_slice/ir/VSS.voltage.csv --bin-um 1.0
--out runs/rstore_slice_ir_map.png``). Hold at FF is +3.3 ps, under the 6 ps that the specification keeps for
flat timing, which is not a sign-off limit; the flat timing of the top will show whether it holds there.
