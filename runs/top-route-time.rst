Top: detailed-route time, test control trees and the global-route repair
======================================================================

The top's last detailed route (flow of commit ``ca4d2c2``) took 6 h 14 min on 8 threads, which leaves no room in
a working session for its ECO and sign-off. This record reads where that time went, tries one cure that failed,
and rebuilds the top through global route with the fixes of its other misses. The rebuild ran in a second build
folder on the trial slice (busy on the north edge, output buffers at far pins), whose abstract is the one that the
flow now builds; the main build's slice was being rebuilt from the committed flow at the same time.

Where the detailed route spends its time
----------------------------------------

From ``5_2_route.log`` of the ``ca4d2c2`` run:

.. list-table::
   :header-rows: 1

   * - Passes
     - Elapsed
     - Processor time
     - Violations after
   * - 0
     - 33 min
     - 4 h 08 min
     - 33,076
   * - 1 to 3
     - 1 h 31 min
     - 11 h 08 min
     - 2,303
   * - 4 to 17
     - 3 h 53 min
     - 5 h 46 min
     - 4
   * - 18 to 64
     - 17 min
     - 2 h 09 min
     - 3

From pass 4 on, processor time is close to elapsed time, so each pass waits on one or two workers. The first
pass's violations lie on every layer from M2 to M6, 10,469 of them on M2. The routed database's own wiring,
counted in 5 um tiles from ``final.def``, is densest below the ingress pins and at the top of the centre column
(x = 375 to 455 um, y = 135 to 165 um): up to 534 nets, 3,406 wire segments and 3,655 vias a tile, against a few
hundred elsewhere in the bands. That is where the 561 ingress wires come down at four tracks apart and the group
buses for the four slices leave the centre column, and where the last three markers stayed.

Layer adjustments (stopped)
---------------------------

On this evidence M2 and M3 were given more of their tracks back for pin access (adjustments of 0.45 and 0.25 in
place of 0.10), so that the global route would put the through wires higher. The global route of the new top and,
as a check, of the ``ca4d2c2`` tree both stayed in their congestion iterations (``grt::FastRouteCore::mazeRouteMSMD``
in a stack sample) for over 50 minutes, against 32 minutes for the whole stage before, and both runs were stopped.
The north band has no spare horizontal capacity, so the setting was dropped. The detailed route's time follows
from the band's wire count, and the cure is fewer cells and wires in the bands, which the changes below give in
part.

Fixes in this rebuild
---------------------

* Test control trees. The upper levels of the ``scan_en`` and ``test_mode`` trees ran up to 800 um on M2 and M3
  from one buffer (4.32 ns of slew). ``flow/scripts/fanout_tree.tcl`` now repairs the trees' own nets in the same
  stage, without constraints and with every other net untouched, and cuts legs at 100 um. At the slew target alone
  the repair passed a leg of 207 um that reached 354 ps (limit 320 ps) once the tree stages' hold buffers stood
  around its ends, so the first run of this record still has that one pin over the limit; the 100 um cut came
  after it and has not yet run through the tree stages.
* Fanout. The placement repair of the top now caps fanout at 16. One FIFO SRAM output bit of the packet header had
  driven 66 pins and two buffers of 81 and 87 loads (192 ps of slew), 122 ps short of setup in sign-off.
* axi_clk balance. In this placement the ``axi_clk`` port fed a data buffer beside its test mux, and the balance
  took the buffer for the mux (``axi_clk to u_regs has no timed registers below it``). It now takes the one gate
  among the port's sinks.
* Repair on the func global route, setup and hold, which the old tree's misses had made too slow to finish.
* Power grid: M8 at 0.48 um straps, M7 pairs at a 1.28 um pitch in a window over each slice's centre line and over
  each FIFO SRAM column, and M6 pairs over each FIFO SRAM (``runs/top-grid-ir.rst``). Its static drop has not yet
  been read by sign-off on a routed top.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ca4d2c2`` (previous slice)
     - This rebuild (trial slice)
   * - registers on the tree's estimate
     - 259.5 to 533.7 ps
     - 276.6 to 473.8 ps
   * - port registers on the tree's estimate
     - spread 109.0 ps
     - spread 70.6 ps
   * - hold buffers on the tree (mbist, shift)
     - 3,609 and 2,674
     - 1,798 and 2,149
   * - setup after the tree stages (mbist, func)
     - -22.5 and -21.8 ps
     - -1.0 and -0.6 ps
   * - func global route, before repair: registers, port registers
     - spread 106.8 and 37.4 ps
     - spread 74.0 and 34.2 ps
   * - func global route, before repair: setup, hold
     - -65.0 and -37.4 ps
     - -27.1 and -40.3 ps
   * - func global route after its repair and incremental route: setup, hold
     - -44.1 and -38.2 ps (no setup or hold repair)
     - -21.8 and -4.1 ps (213 hold buffers)
   * - global route congestion entries
     - 4
     - 1

The slice's abstract changed between the two columns (busy moved to the north edge, next to the root gates), so
the gain is not the fixes' alone.

The detailed route of this rebuild was started on 7 threads to compare its first pass with the table above, and
stopped after it, since the whole route could not end within the session:

.. code-block:: text

   ca4d2c2, 8 threads:  [INFO DRT-0199]   Number of violations = 33076.
                        [INFO DRT-0267] cpu time = 04:08:12, elapsed time = 00:33:12
   rebuild, 7 threads:  [INFO DRT-0199]   Number of violations = 37023.
                        [INFO DRT-0267] cpu time = 04:55:44, elapsed time = 00:40:50

The first pass found 12% more violations with the same share on each layer, and the most added on M7 (shorts
386 to 627) and V6 (cut spacing 521 to 878), where the new grid's M7 pairs and their via arrays stand. The 2,300
fewer hold buffers did not make the route easier. The top's detailed route therefore stays at about six hours on
8 threads, and it is run at the start of a working session of its own.

Global route on the current slice (stopped twice in the router)
----------------------------------------------------------------

The main build's top was then built on the rebuilt slice's views with the same flow. Floorplan to tree took 25
minutes; the tree came out wider than on the trial slice (registers 250.9 to 470.8 ps, port registers spread
142.8 ps, 5,816 hold buffers, setup -43.2 ps in func after the tree stages). The func global route read -54.4 ps
setup and -34.4 ps hold before repair, and its repair then stopped inside the router:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: _38858__part24_gclk
   [ERROR GRT-0183] Net net15034: heap underflow during 3D maze routing.
   Error: global_route.tcl, 43 GRT-0183

The line is ``repair_design``, which routes the nets that it changes through the global router. Since the router
had just dropped a clock net's spacing rule, a second run took the rule off every clock net (826 nets) before
routing. It read -57.0 ps and -36.2 ps before repair and stopped at the same command on another net
(``[ERROR GRT-0183] Net net22192: heap underflow during 3D maze routing.``), so the spacing rule is not the cause
and that change was taken out again. The trial top had passed the same stage. The next attempt repairs slew and
load on the placement estimate instead of inside the global route's session; the top has no global route on the
current slice yet.

Global route without repair
---------------------------

Four runs of the func global route from the same tree database (first rebuilt slice's views, 4 or 6 threads, each
in a folder of its own) looked for a repair that the router would finish:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 1
     - layer assignment without resistance awareness
     - setup -826.9 ps and hold -52.7 ps before repair, worst clock slew 103.4 ps; ``repair_design`` ended (269
       buffers in 179 nets); stopped in the setup repair, since the route itself is unusable
   * - 2
     - each repair command caught and the stage carried on
     - ``repair_design`` stopped with GRT-0183 on ``net15034`` as before; the setup repair then stopped at once
       with ``[ERROR GRT-0172] Invalid index for position (653, 24).``, so the router's state is lost after
       the first error
   * - 3
     - ``grt::set_resistance_aware 0`` after the route, before the repair
     - the same GRT-0183 on ``net15034``
   * - 4
     - no ``repair_design``, setup and hold repair only
     - no error, but the setup repair had not finished its first iteration after 38 minutes; a stack sample showed
       it in ``grt::FastRouteCore::mazeRouteMSMDOrder3D`` under ``GlobalRouter::updateDirtyRoutes``, the
       same 3D maze routing, and the run was stopped

Without the resistance-aware layer assignment, long nets that go round the slices stay on M2 and M3 and the route
misses setup by 826.9 ps, so that assignment stays. With it, every repair that reroutes nets goes through the
router's incremental 3D maze routing, which stops (runs 2 and 3) or stalls (run 4) on this database. The trial top
had passed the same stage, so the fault depends on the data. The OpenROAD tracker has this error as a known fault
of the 3D maze routing (issues 3494, 5727 and 10273), fixed after the version installed here by restoring the
edge instead of stopping.

The top's global route is therefore left unrepaired (``GRT_REPAIR = 0`` in ``flow/top/backend.mk``), and the
routed ECO repairs slew and load as well as setup and hold on the extracted wires. The ECO's ``repair_design``
was added for the slice (``runs/slice-rebuild.rst``) and serves the top the same way. The top's detailed route
now writes its markers every second pass, so that the next route shows where its late passes spend their time,
and runs on 12 threads, since it runs alone after the slice.

Top on the signed-off slice
---------------------------

The main build's top was then rebuilt from its tree stage on the signed-off slice's views with this flow (tree to
global route in 45 minutes). Tree stages and global route read:

.. code-block:: text

   worst slack max -43.22          (func, after the tree stages)
   worst slack min 4.06
   clock_report: global route, 7330 registers at 450.9 to 518.4 ps (mean 481.3, spread 67.6)
   clock_report: global route, 561 port registers at 470.6 to 518.4 ps (mean 490.6, spread 47.8)
   clock_report: global route, worst clock slew 63.7 ps at u_resets.u_core_sync.settle_q[0]$_DFF_P_/CLK
   worst slack max -54.17
   worst slack min -32.76
   global_route: no repair on the global route at this level

The global route left 126 gcells with an overflow of one track, against 1 on the trial slice and 4 for
``ca4d2c2``: 104 of them in the north band above slice 1 (x = 250 to 400 um, y = 130 to 150 um), 4 at the top of
the centre column, 13 in the south band beside the centre column and 5 in the north band above slices 2 and 3. The same
route on the slice's views before its slew ECO (arcs within 0.03 ps of these) gave the same congestion report,
and its detailed route, started at low priority beside the other runs, found 38,897 violations in its first pass
in 45 minutes on 12 threads (33,076 for ``ca4d2c2``, 37,023 for the trial top). That route was started only to
read its first passes and cannot end within the working session; a whole detailed route does not fit a session
together with the top's ECO and sign-off.

Its third pass (28 minutes) left 14,281 violations, and its marker report (``5_2_route_drc.rpt-2.rpt``, the first
that the flow's new report step writes) places them:

.. list-table::
   :header-rows: 1

   * - Region
     - Markers after pass 2
   * - north band, x = 350 to 500 um (below the ingress pins, which span about 364 to 472 um)
     - 10,625
   * - north band elsewhere
     - 1,768
   * - between the bands (centre column and the channels)
     - 1,275
   * - south band
     - 613

Three quarters of the markers sit under the ingress pins, where the 561 ingress wires come down at four tracks
apart across the north band that carries the group buses out of the centre column, so that is where the cure for
the route's time must act.
