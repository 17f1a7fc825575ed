Runs
====

Every run of the physical flow that decided something. Timing is at the slow corner (setup) or the fast corner
(hold), with 5% derates and 25 ps (setup) or 8 ps (hold) of uncertainty, ideal clocks before the tree. Hold is not
repaired before the clock tree, so its figure only shows the size of the work ahead. Overflow is from a trial global
route of the placed top or the stage's own global route. Figures of a routed level come from its whole sign-off run
on extracted wires; earlier stages use estimated wires.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS func / mbist
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (cells + macros)
     - Record
   * - synthesis, 8 lanes
     - slice
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 4,887 + 6,788 um\ :sup:`2`
     - ``slice-lanes.rst``
   * - synthesis, 4 lanes
     - slice
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 3,730 + 6,788 um\ :sup:`2`
     - ``slice-lanes.rst``
   * - placement, repair in func only
     - slice
     - placement
     - +1.3 / -271 ps
     - 
     - 
     - not routed
     - not routed
     - 
     - ``slice-place-mbist.rst``
   * - placement, repair in mbist then func
     - slice
     - placement
     - +1.2 / +15.1 ps
     - 0 / 0
     - -7.3 ps
     - not routed
     - not routed
     - 5,352 + 6,788 um\ :sup:`2`, 55.1%
     - ``slice-place-mbist.rst``
   * - global placement, tracker closing a cycle late
     - slice
     - global placement
     - +38 ps (before repair)
     - 0
     - 
     - not routed
     - not routed
     - 
     - ``slice-tracker.rst``
   * - placement, scan chains stitched
     - slice
     - placement
     - +40.9 / +45.4 ps
     - 0 / 0
     - -7.3 ps
     - not routed
     - not routed
     - 5,355 + 6,788 um\ :sup:`2`, 55.0%
     - ``slice-place-scan.rst``
   * - first placement
     - top
     - placement
     - -162 / -162 ps
     - -2,296 ps
     - 
     - 2,943
     - not routed
     - 
     - ``top-place.rst``
   * - band 27 um, FIFO stacks from the band
     - top
     - placement
     - -77 / -77 ps
     - -914 ps
     - 
     - 217
     - not routed
     - 
     - ``top-place.rst``
   * - registered top paths, chains stitched
     - top
     - placement
     - +19.2 / +19.2 ps
     - 0
     - 
     - 2,174
     - not routed
     - 
     - ``top-place.rst``
   * - views from the stitched slice
     - top
     - placement
     - -7.0 / -7.0 ps
     - -9.1 ps
     - +41 ps
     - 1,736
     - not routed
     - 4,743 + 93,067 um\ :sup:`2`, 71.1%
     - ``top-place.rst``
   * - placement of the first full pass
     - slice
     - placement
     - +36.4 / +39.2 ps
     - 0 / 0
     - 
     - not routed
     - not routed
     - 5,352 + 6,788 um\ :sup:`2`, 55.0%
     - ``slice-route.rst``
   * - clock tree, repair per mode
     - slice
     - clock tree
     - +9.3 / +9.6 ps
     - 0 / 0
     - +8.0 ps
     - not routed
     - not routed
     - 
     - ``slice-route.rst``
   * - global route at 25% derating
     - slice
     - global route (stopped)
     - -280.4 ps (func, before repair)
     - 
     - -115.4 ps
     - 0
     - not routed
     - 
     - ``slice-route.rst``
   * - global route at 10%, repair per mode
     - slice
     - global route
     - +8.7 / +10.3 ps
     - 0 / 0
     - +6.6 ps (func)
     - 0
     - not routed
     - 
     - ``slice-route.rst``
   * - first full pass, routed, whole sign-off run (commit ``39ac5ff``; rebuilt at ``ee2e4ed`` with the same
       figures, whole run at ``a9f659c``)
     - slice
     - GDS, whole sign-off run
     - -51.4 / -51.4 ps
     - -542 ps (43 endpoints)
     - -15.1 ps
     - 0
     - 0 router, 0 judged DRC
     - 6,076 + 6,788 um\ :sup:`2`, 58.6%
     - ``slice-route.rst``
   * - closure pass: SRAM clock gates, rebuilt tree and grid, routed, ECO in mbist and func, whole sign-off run
     - slice
     - GDS, whole sign-off run
     - +5.6 / +5.6 ps
     - 0
     - -6.7 ps (FF, 4 endpoints)
     - 0
     - 0 router, 0 judged DRC
     - 6,097 + 6,788 um\ :sup:`2`, 58.8%
     - ``closure-clock.rst``
   * - closure pass after a shift ECO to 8 ps of hold, whole sign-off run (flow of commit ``afcd0cb``)
     - slice
     - GDS, whole sign-off run
     - +5.5 / +5.5 ps
     - 0
     - -1.7 ps (FF, 1 endpoint)
     - 0
     - 0 router, 0 judged DRC
     - 6,107 + 6,788 um\ :sup:`2`, 58.9%
     - ``closure-clock.rst``
   * - gates without trees below them, chains restitched, built from an empty folder, whole sign-off run (flow
       of commit ``f4af574``, run recorded at ``5ddffda``)
     - slice
     - GDS, whole sign-off run: SIGNOFF PASS
     - +2.2 / +2.2 ps
     - 0
     - +4.3 ps (FF)
     - 0
     - 0 router, 0 judged DRC
     - 5,777 + 6,788 um\ :sup:`2`, 57.4%
     - ``slice-signoff-pass.rst``
   * - trial tree with the slices' insertion delay
     - top
     - clock tree (stopped)
     - -552 ps (mbist, before repair)
     - 
     - -307 ps
     - not routed
     - not routed
     - 
     - ``top-route.rst``
   * - tree without the slices' insertion delay, repair per mode
     - top
     - clock tree
     - -285.0 / -285.0 ps
     - 
     - -321.6 ps (func)
     - not routed
     - not routed
     - 
     - ``top-route.rst``
   * - global route at 10%, func repair for slew only
     - top
     - global route
     - -273.0 ps (func)
     - 
     - -421.5 ps
     - 0
     - not routed
     - 
     - ``top-route.rst``
   * - first full pass, routed, whole sign-off run (layout of ``ee2e4ed``, run at ``a9f659c``)
     - top
     - GDS, whole sign-off run
     - -286.1 / -286.1 ps
     - -53.3 ns (861 endpoints)
     - -419.4 ps
     - 0
     - 0 router, 0 judged DRC
     - 5,844 + 93,067 um\ :sup:`2`, 72.0%
     - ``top-route.rst``
   * - second pass: clock structure and balance, wide M8 and M9, repair per mode
     - top
     - clock tree
     - -268.2 ps (func) / -271.9 ps (mbist)
     - 
     - +0.5 ps (func), -72.7 ps (mbist), -48.3 ps (shift)
     - not routed
     - not routed
     - 
     - ``top-clock-grid.rst``
   * - second pass, routed, whole sign-off run (layout and run at ``bf470e4``)
     - top
     - GDS, whole sign-off run
     - -421.7 / -421.7 ps
     - -35.3 ns (883 endpoints)
     - -25.3 ps (SS), -67.9 ps (FF), -111.9 ps (shift, FF)
     - 0
     - 0 router, 0 judged DRC
     - 
     - ``top-clock-grid.rst``
   * - rebuild on the signed-off slice: gates without trees below, grid at the macros' centres, global route
       probe before repair (flow of commit ``4e7cad0``)
     - top
     - global route
     - -1827.4 ps before repair, -383.9 ps after slew repair (func)
     - 
     - -210.8 ps before repair, -210.2 ps after
     - 1 track in 12 places
     - not routed
     - 
     - ``top-rebuild.rst``
   * - clock nets allowed on M7 as well (flow of commit ``1bfecf2`` with ``CTS_CLOCK_LAYERS = M5 M6 M7``), global
       route
     - top
     - global route
     - -1004.5 ps before repair, -318.5 ps after slew repair (func)
     - 
     - -555.8 ps before repair, -228.9 ps after
     - not read
     - not routed
     - 
     - ``top-rebuild.rst``
   * - clock tree by region (flow of commit ``6d37887``), global route
     - top
     - global route
     - -758.0 ps before repair, -160.8 ps after slew repair (func)
     - 
     - -56.3 ps before repair, -55.8 ps after
     - 34 gcells (41 tracks) on the first route, not read after the repair's incremental route
     - 
     - 
     - ``top-rebuild.rst``
   * - detailed route of the tree by region (flow of commit ``6d37887``), stopped in its fourth pass
     - top
     - detailed route
     - 
     - 
     - 
     - 
     - 25,885, 5,937, 4,481 after passes 0 to 2; 2,447 at half of pass 3
     - 
     - ``top-rebuild.rst``
   * - root enable cones along their chains and sized up, resistance-aware layer assignment (flow of commit ``ca4d2c2``), global route
     - top
     - global route
     - -65.0 ps before repair, -44.1 ps after slew repair (func)
     - 
     - -37.4 ps before repair, -38.2 ps after
     - 126 gcells (139 tracks) on the first route; the stage's report after 50 iterations lists 4 gcells, one track each
     - routed, see the next row
     - 
     - ``top-rebuild.rst``
   * - detailed route of the global route of ``ca4d2c2``, 6 hours 14 minutes on 8 threads
     - top
     - detailed route
     - 
     - 
     - 
     - 4 gcells, one track each, in the stage's report
     - 33,076, 9,995, 8,544 after passes 0 to 2; 136 after pass 14; 3 from pass 33 to pass 64
     - 
     - ``top-rebuild.rst``
   * - ECO in mbist on the routed top, three attempts at the route of its touched nets
     - top
     - ECO, stopped
     - -26.6 ps (mbist, stage's own extraction, after 458 swaps)
     - 
     - +2.1 ps after 62 hold buffers
     - 
     - DRT-1231 twice; then 1,313 after the first pass of the incremental route, stopped
     - 
     - ``top-rebuild.rst``
   * - sign-off run of the routed top without its ECO (layout of ``ca4d2c2``, run at ``71fa718``)
     - top
     - GDS, whole sign-off run
     - -122.1 / -122.1 ps
     - -13.57 ns (func)
     - -44.6 ps (FF, func); -12.6 ps (FF, shift)
     - 
     - 3 routing markers; 8 ``M6.AUX.3`` from the GDS stage's merge
     - 5,914 um\ :sup:`2` top cells (sign-off's figure)
     - ``top-rebuild.rst``
   * - slice sign-off again after the wrappers' assertion change (layout of ``f4af574``, run at ``84fb318``)
     - slice
     - whole sign-off run, SIGNOFF PASS
     - +2.2 / +2.2 ps
     - 0
     - +4.3 ps
     - 
     - 0
     - 5,777 um\ :sup:`2` cells
     - ``top-rebuild.rst``
   * - slice with busy on the north edge, output buffers at far pins, ECO hold margin 8 ps (not in the flow)
     - slice
     - ECO in mbist, stopped
     - +10.3 ps on the global route (func)
     - 
     - +8.1 ps on the global route (func)
     - 
     - 0 after detailed route; ECO stopped by DRT-1231
     - 
     - ``top-rebuild.rst``
   * - the same slice, ECO routing again the nets that end on a worker edge inside a pin (not in the flow)
     - slice
     - whole sign-off run, SIGNOFF PASS
     - +2.6 ps
     - 0
     - +7.4 ps
     - 
     - 0
     - 
     - ``top-rebuild.rst``
   * - slice rebuilt from the committed flow (RTL and flow of ``47cdc77``, run at ``9aaf504``)
     - slice
     - whole sign-off run, SIGNOFF FAIL (static drop only)
     - +10.0 / +10.0 ps
     - 0
     - +3.8 ps
     - 
     - 0
     - 5,752 + 6,788 um\ :sup:`2`
     - ``slice-rebuild.rst``
   * - top on the trial slice, M2 and M3 adjustments 0.45 and 0.25 (not in the flow)
     - top
     - global route, stopped after 53 min in its congestion iterations
     - 
     - 
     - 
     - 
     - 
     - 
     - ``top-route-time.rst``
   * - top on the trial slice, fanout cap, test control repair, func repair on the global route, new grid
     - top
     - first pass of the detailed route, stopped
     - -21.8 ps (func, global route)
     - 
     - -4.1 ps (func, global route)
     - 1 congested gcell
     - 37,023 after pass 0
     - 
     - ``top-route-time.rst``
   * - top on the rebuilt slice, with and without the clock nets' spacing rule
     - top
     - global route, repair stopped in the router twice (GRT-0183)
     - -54.4 / -57.0 ps before repair (func)
     - 
     - -34.4 / -36.2 ps before repair (func)
     - 
     - 
     - 
     - ``top-route-time.rst``
   * - slice with the row-end straps (route at ``b30d374``, ECO and views at ``5dd1bff``)
     - slice
     - whole sign-off run, SIGNOFF FAIL (slew at nine pins, 0.326 ns against 0.32 ns)
     - +9.3 / +9.3 ps
     - 0
     - +3.3 ps
     - 
     - 0
     - 5,754 + 6,788 um\ :sup:`2`
     - ``slice-rebuild.rst``
   * - the same route, slew and load repaired in the ECO (``5dd1bff``)
     - slice
     - whole sign-off run, SIGNOFF PASS
     - +9.2 / +9.2 ps
     - 0
     - +3.3 ps
     - 
     - 0
     - 5,754 + 6,788 um\ :sup:`2`
     - ``slice-rebuild.rst``
   * - top on the rebuilt slice, global route repair variants (no resistance awareness; errors caught; awareness off for the repair; no repair_design)
     - top
     - global route; each repair stopped or stalled in the router's 3D maze routing
     - -826.9 ps before repair without resistance awareness, else -54.4 ps (func)
     - 
     - -52.7 / -34.4 ps (func)
     - 
     - 
     - 
     - ``top-route-time.rst``
   * - top on the signed-off slice, global route unrepaired (``5dd1bff``)
     - top
     - first pass of the detailed route, stopped
     - -54.2 ps (func, global route)
     - 
     - -32.8 ps (func, global route)
     - 126 gcells
     - 38,897 after pass 0
     - 
     - ``top-route-time.rst``
   * - top on the signed-off slice, placement density 0.35, routability driven (``798ee1d``)
     - top
     - detailed route, 22 passes in 3 h 05 min
     - +9.1 ps after the tree stages, -15.2 ps on the global route (func, unrepaired)
     - 
     - -16.4 ps (func, global route, unrepaired)
     - 23 gcells
     - 0
     - 
     - ``top-density.rst``
   * - the same top, routed ECO in mbist, then shift (``798ee1d``)
     - top
     - mbist ECO, its incremental route clean in 1 h 12 min; shift ECO stopped in its route
     - -53.9 ps routed (mbist), +2.5 ps after repair (estimate on the touched nets)
     - 
     - -20.6 ps routed (mbist), +2.1 ps after repair; shift -62.2 ps before its repair
     - 
     - 0
     - 
     - ``top-density.rst``
   * - the same top, routed ECO in shift and func, 12 threads (``860056a``)
     - top
     - shift and func ECO, each incremental route clean in 45 min
     - func -49.2 ps routed, +2.3 ps after repair (estimate on the touched nets)
     - 
     - shift -62.2 ps routed, +2.0 ps after repair; func +2.1 ps
     - 
     - 0
     - 
     - ``top-density.rst``
   * - the same top, whole sign-off run on its final database (ECO with the flow of ``860056a``)
     - top
     - sign-off, SIGNOFF FAIL on ir, slack, clocks, electrical
     - -73.2 / -73.2 ps
     - -7.54 ns (func)
     - -4.5 ps (func), -7.3 ps (shift)
     - 
     - DRC, LVS and routing clean
     - 206,358 cells in the block, 43,066 in the top
     - ``top-signoff.rst``
   * - the same top, routed ECO again with complete parasitics, layout checks of sign-off (``ed47d0c``)
     - top
     - sign-off ``--only`` 21 layout checks, open on ir, slack, clocks, electrical
     - -8.3 / -8.3 ps, one endpoint
     - -8.3 ps (func)
     - -1.0 ps (func), -1.1 ps (shift), one endpoint each
     - 
     - LVS and routing clean; DRC not run
     - 206,328 cells in the block, 43,036 in the top
     - ``top-signoff.rst``
   * - the same top, routed fix stage for slew, copied clock nets and rail ends (``9a9bfcc``)
     - top
     - fix stage, 173 nets routed again, clean after 7 passes in 51 min
     - -40.3 ps (func, flow's extraction)
     - 
     - -20.2 ps (func and shift, flow's extraction)
     - 
     - 0
     - 
     - ``top-eco-fix.rst``
   * - the same top, func ECO on the fix stage (``5de6987``)
     - top
     - func ECO, 35 drivers sized for slew, 28 hold buffers, 54 slice inputs delayed; route stopped once on DRT-1231
       and run again
     - +2.4 ps (estimate on the touched nets)
     - 
     - +2.2 ps (estimate on the touched nets)
     - 
     - 
     - 
     - ``top-eco-fix.rst``
   * - slice rebuilt with the BIST select timed in mbist (flow of ``ee599f8``)
     - slice
     - whole sign-off run, SIGNOFF PASS
     - +3.9 / +3.9 ps
     - 0
     - +3.8 ps
     - 
     - 0
     - 5,761 + 6,788 um\ :sup:`2`
     - ``rebuild-bist-axi.rst``
   * - top on the rebuilt slice, row-end straps, fix stage first (flow of ``ee599f8``)
     - top
     - detailed route clean (13 passes, 1 h 44 min); fix stage stopped with 52 violations after its retry rerouted
       the die
     - -80.6 ps (func, global route)
     - 
     - -11.8 ps (func, global route)
     - 34 gcells over by one
     - 0 (route), 52 (fix stage)
     - 
     - ``rebuild-bist-axi.rst``
   * - top on the rebuilt slice, ECO retry in a session of its own (flow of ``f37dbc7``)
     - top
     - whole sign-off run, SIGNOFF OPEN (ir, slack, clocks, electrical)
     - -93.8 / -93.8 ps
     - -292.8 ps (func, SS)
     - -1.7 ps (FF)
     - 
     - 0
     - 6,111 um\ :sup:`2` top cells (sign-off's figure)
     - ``rebuild-bist-axi.rst``
   * - top with the copied mux balanced, BUFx4 delay chains (flow of ``0856e1c``)
     - top
     - detailed route clean (9 passes, 49 min)
     - +10.4 ps (func, tree repair); -14.0 ps (func, global route)
     - 
     - -8.2 ps (func, global route)
     - 44 gcells over by one or two
     - 0
     - 
     - ``rebuild-bist-axi.rst``
   * - the same top through its routed fix stage, ECO passes and GDS (flow of ``e634996``)
     - top
     - whole sign-off run: setup and hold pass; open on pin slew, clock slew and VSS drop
     - +2.8 / +2.8 ps
     - 0
     - +2.2 ps (FF)
     - 
     - 0
     - 6,056 um\ :sup:`2` top cells (sign-off's figure)
     - ``rebuild-bist-axi.rst``
