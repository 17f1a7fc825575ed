Top: placement density and the detailed route
=============================================

The top's detailed route on the signed-off slice left 14,281 violations after its third pass, three quarters of
them in the north band between x = 350 and 500 um (``top-route-time.rst``). This record finds the cause in the
placement, changes the top's global placement, and routes the rebuilt top.

Cause
-----

Cell area and pins of the routed top's global-route database, counted in 10 by 4 um bins over the centre of the
north band (standard cells only, bins that overlap a slice or SRAM counted against their whole area):

.. list-table::
   :header-rows: 1

   * - Rows (y, um)
     - Cell area of the bin
     - Pins per um\ :sup:`2`
   * - 159 to 167, below the ingress pins (x = 370 to 470 um)
     - 30 to 98%
     - 8 to 24
   * - 147 to 159, middle of the band
     - 0 to 61%, most bins below 25%
     - 0 to 16
   * - 139 to 147, foot of the band above the slices and the centre column
     - 26 to 85%
     - 5 to 18

The placer's own summary gave the reason. The top's movable cells take 4,770 um\ :sup:`2` of 37,905 um\
:sup:`2` of free area (13%), and its report suggests a target density of 0.25 for half the free space. At the
flow's target density of 0.62, cells gather at 62% wherever their nets pull them: the ingress registers and their
port buffers in a strip under the 561 ingress pins, the band registers in a strip at the slices' north edges. Both
strips lie across the path of the group buses, which leave the centre column along the band, so the router has
to find pin access for 15 to 24 pins per um\ :sup:`2` in the tracks that carry the through wires. The global
route's capacity model does not see this, which is why its overflow (126 gcells of one track) was small while the
detailed route's markers were not.

Fix
---

The top's global placement now runs at a target density of 0.35 and routability driven, which raises the area of
cells in bins whose wiring estimate is above capacity (``flow/top/config.mk``, ``flow/top/global_place.tcl``,
commit ``798ee1d``). The slice keeps its own placement settings. The top was rebuilt in the main build from
global placement to global route on the signed-off slice's views (12:25 to 12:56, 4 threads). The placer ran 21
routability iterations without reaching its target and kept its least congested state (weighted congestion 1.142,
cell area inflated by 8.9%); the wire length estimate rose from 654 to 670 mm.

.. list-table::
   :header-rows: 1

   * - Figure
     - Density 0.62 (``5dd1bff``)
     - Density 0.35, routability driven
   * - Cell area in the bins above (highest)
     - 98%
     - 43%
   * - Pins per um\ :sup:`2` in the bins above (highest)
     - 24.3
     - 10.7
   * - Setup after the tree stages (func)
     - -43.2 ps
     - +9.1 ps
   * - Hold after the tree stages (func)
     - +4.1 ps
     - +4.1 ps
   * - Global route, unrepaired setup / hold (func)
     - -54.2 / -32.8 ps
     - -15.2 / -16.4 ps
   * - Global route, gcells over capacity
     - 126 (104 above slice 1)
     - 23 (none between x = 350 and 500 um)
   * - Global route, port registers
     - 470.6 to 518.4 ps (spread 47.8)
     - 476.0 to 513.2 ps (spread 37.2)
   * - Global route, all top registers
     - 450.9 to 518.4 ps (spread 67.6)
     - 451.6 to 566.7 ps (spread 115.2)
   * - Global route, run time
     - 32 min
     - 11 min
   * - Detailed route, pass 0
     - 38,897 in 45 min (machine shared)
     - 25,670 in 27 min

The spread of the top's registers on the global route grew: the tree's delay buffers bring the early leaves up to
464 ps, and the latest leaves now reach 553 ps, since the cells of a leaf lie further apart. That spread is within
the clock period and shows as hold work for the routed ECO.

The placement picture ``runs/rstore_place.png`` (placement density over the outline) is from this rebuild.

Repair on the global route
--------------------------

The top's global route is left unrepaired because every repair on the previous placement stopped or stalled in
the router's incremental 3D maze routing (``top-route-time.rst``). The same func stage was run once more on the
rebuilt top with the repair switched on (``GRT_REPAIR=1``, 3 threads, in a build folder of its own, beside the
detailed route below). It finished in 23 minutes without a router error:

.. code-block:: text

   worst slack max -15.15          (before repair)
   worst slack min -16.35
   [INFO RSZ-0038] Inserted 26 buffers in 23 nets.
   [INFO RSZ-0040] Inserted 53 buffers.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 162 hold buffers.
   worst slack max 6.38            (after the incremental route of the repaired nets)
   worst slack min 1.06

The fault depends on the route's data, as noted before, and this placement does not reach it. The flow keeps the
repair off for now, because the detailed route below was started from the unrepaired global route; the next
rebuild of the top can switch it on and leave less work to the routed ECO.

Detailed route
--------------

The detailed route of the rebuilt top (12 threads, alone on the machine apart from a CI run) ended with no
violation after 22 passes, in 3 h 05 min with pin access (12:57 to 15:59), against 6 h 14 min on 8 threads for
``ca4d2c2``:

.. code-block:: text

   [INFO DRT-0195] Start 22nd guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 19:11:23, elapsed time = 02:58:30, memory = 8721.87 (MB), peak = 12621.87 (MB)

.. list-table::
   :header-rows: 1

   * - Passes
     - Elapsed
     - Violations after (this route)
     - Violations after (``ca4d2c2``)
   * - 0
     - 27 min
     - 25,670
     - 33,076
   * - 1 and 2
     - 48 min
     - 3,773
     - 8,544
   * - 3 to 11
     - 37 min
     - 45
     - 398
   * - 12 to 22
     - 1 h 06 min
     - 0
     - 24 after pass 18, 3 after pass 64

From pass 4 on, each pass waits on one worker again, and pass 12 alone took 36 minutes. Its report
(``5_2_route_drc.rpt-12.rpt``) puts all 17 of its markers within 1.5 um of the north-east corner of the west
FIFO stack's top SRAM (x = 400.5 to 401.8 um, y = 138 to 144 um), where the read data of the FIFO SRAMs leaves
the centre column between that corner and the top's M5 straps over the stack, and turns into the north band.
That corner is the place to look if the top's route time is to come down further.

The routed picture ``runs/rstore_route.png`` is drawn from this route's database (``5_2_route.odb``, before the
ECO) by ``flow/top/image.tcl``.

Routed ECO
----------

The ECO stage then ran on this route, mode by mode, 8 threads each.

mbist (17:25, ``5_3_eco_mbist.odb``). On its own extraction the routed top read -53.9 ps setup and -20.6 ps hold.
Five passes of threshold swaps kept 153 of 257 and brought setup to +2.0 ps; ``repair_design`` resized 13 cells
and added 26 buffers at 68 slew violations, and hold repair added 45 buffers at 56 endpoints, which left +2.5 /
+2.1 ps on the estimate of the touched nets. The incremental route of the 161 touched nets took 1 h 12 min and
ended clean:

.. code-block:: text

   eco: 153 cells swapped in flavour, 13 resized, 71 added, 161 nets to route
   worst slack max 2.54
   worst slack min 2.06
   [INFO DRT-0199]   Number of violations = 959.     (pass 0, 28 min)
   [INFO DRT-0199]   Number of violations = 71.      (pass 1, 26 min)
   [INFO DRT-0199]   Number of violations = 0.       (pass 5)
   eco: 161 nets routed again, 0 routing violations

On ``ca4d2c2`` the same stage's route left 1,313 and 200 violations after its first two passes and did not
finish.

shift (18:17 to 19:02, ``5_4_eco_shift.odb``). The shift ECO was started again from the mbist ECO's database in the
next session, with the incremental route on 12 threads (commit ``860056a``; the mbist run above had 8). On the
extraction of the mbist ECO's database, shift read -62.2 ps hold. Repair added 3 slew buffers and 102 hold buffers at
126 endpoints (+2.0 ps on the estimate), and the incremental route of the 213 touched nets ended clean:

.. code-block:: text

   eco: 0 cells swapped in flavour, 0 resized, 105 added, 213 nets to route
   worst slack min 2.03
   [INFO DRT-0199]   Number of violations = 348.     (pass 0, 17.6 min)
   [INFO DRT-0199]   Number of violations = 20.
   [INFO DRT-0199]   Number of violations = 19.
   [INFO DRT-0199]   Number of violations = 0.
   eco: 213 nets routed again, 0 routing violations

func (19:02 to 19:47, ``5_eco.odb``). On the shift ECO's extraction func read -49.2 ps setup and +2.1 ps hold.
Three passes of threshold swaps kept 25 and brought setup to +1.75 ps, one pin swap gave +2.27 ps, and 3 buffers
went in at 42 slew violations. The first pass of the route over its 12 nets left 277 markers (17.5 min), the
next left 2, and the fourth ended with none:

.. code-block:: text

   eco: 25 cells swapped in flavour, 0 resized, 3 added, 12 nets to route
   worst slack max 2.27
   worst slack min 2.09
   eco: 12 nets routed again, 0 routing violations

The first pass took 17.5 to 17.6 minutes on 12 threads with 213 touched nets as with 12 (3 h 17 min of processor
time each), so its time is set by the die rather than by the ECO; on 8 threads the mbist run's first pass took 28
minutes.
