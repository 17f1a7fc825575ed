Slice: clock tree and routing
=============================

The first routed slice came from the placed slice of ``slice-place-scan.rst`` (40,017 cells, func WNS +36.4 ps,
mbist +39.2 ps, 53.0% starting utilization). Each figure below is at the slow corner for setup and the fast corner
for hold, with the SDC's derates and uncertainties, from the stage logs in ``build/rstore_slice/logs``.

Clock tree
----------

The tree is built from SLVT buffers with the SRAM clock pins taken off and hung on the nearest register leaf
afterwards. Repair then runs per mode on the built tree: mbist first, because the BIST paths into the SRAMs need
most of the hold buffers, then shift (hold only), then func.

.. list-table::
   :header-rows: 1

   * - Figure (``scripts/layout_figures.sh`` on ``4_cts.odb``, wires estimated)
     - Value
   * - register insertion delay, min / mean / max
     - 183.8 / 245.3 / 278.9 ps (cap 300 ps)
   * - register skew
     - 95.2 ps
   * - SRAM clock pins, min / max
     - 249.7 / 277.5 ps
   * - hold buffers, mbist / shift / func
     - 3,461 / 1,922 / 15
   * - func setup / hold after repair
     - +9.3 / +8.0 ps

Global routing
--------------

The first global route used the flow's 25% layer derating. It found no overflow at 24% use, yet the timing on its
wires fell apart::

    worst slack max -280.41
    worst slack min -115.35

Two causes showed in the paths. A one-drive clock gate sat beside its enable logic 21 um from the first buffer of
its branch, and on routed wires its output reached 307 ps of slew and 169 ps of delay (49 ps on placement
estimates), which skewed every register below it. And two-pin nets across the middle of the slice took long
detours: ``_30063_``, 21 um from end to end past the middle replay SRAM, was routed down to y = 76 um on M6 and
back, 22.9 fF of wire against 3.7 fF estimated. The replay SRAM above the back-to-back bank pair blocks M1 to M4 of
the middle column, so east-west wires there share M6 and the narrow row gap above the banks.

Two fixes went into the next run. Each clock gate is moved to the centre of the registers it gates before the tree
is built, so the tree starts its gated branch at the gate. The derating was lowered to 10%, which alone brought the
same net back to 3.9 fF and the worst path to -82 ps in a trial route.

.. list-table::
   :header-rows: 1

   * - After global routing, func
     - 25% derating, gates in place
     - 10% derating, gates moved
   * - setup WNS before repair
     - -280.4 ps
     - -70.5 ps
   * - hold WNS before repair
     - -115.4 ps
     - -57.5 ps
   * - setup / hold WNS after repair
     - not reached (run stopped)
     - +1.3 / -10.6 ps

Detailed routing and ECO
------------------------

Detailed routing of that run converged to no violations in 7 iterations (14.6 minutes on 8 threads). The first
ECO extracted the routed wires and found mbist hold at -78.6 ps over 1,275 endpoints, since only func had been
repaired on global-route wires. It added 2,695 hold buffers and moved cells, unrouted their 1,915 nets and routed
them again incrementally, and the detailed router broke: 1.4 million markers in its first iteration, broken
connectivity on the kept nets, and a crash. A second attempt that only swapped threshold flavours crashed in
``repair_timing`` as soon as it swapped a cell (``grt::GlobalRouter::addDirtyNet`` from ``dbInst::swapMaster``).
Hold is now repaired per mode on its own global route before detailed routing, and the ECO stage times the routed
database from a separate extraction and lists what is left.

.. list-table::
   :header-rows: 1

   * - After global routing and repair, per mode
     - Setup WNS
     - Hold WNS
   * - mbist
     - +10.3 ps
     - -4.3 ps
   * - shift
     - +2,697 ps
     - -4.6 ps
   * - func
     - +8.7 ps
     - +6.6 ps

Sign-off run
------------

The whole ``signoff run signoff/rstore_slice.toml`` on the routed slice of commit ``39ac5ff`` ended FAIL only on
stale pending rows. The layout was rebuilt from an empty build folder at commit ``ee2e4ed`` with the same figures,
and its whole run with ``--record`` at commit ``a9f659c`` ended ``SIGNOFF OPEN`` (24 passed; open: ir, slack,
clocks, electrical). Everything else passed except these items, now in ``signoff/pending``::

    slack   setup/func/SS : -0.051432 ns ... 43 of 12895 endpoints miss, by 0.542 ns in all
    slack   hold/shift/SS : -0.015082 ns ... u_replay.g_macro[2].u_sram.bist_addr[1] ... to s1_payload_q[138]/SI
    clocks  port_skew/func/SS/clk : 0.10791 ns (at most 0.041665) ... 411 of 474 port registers over
    electrical  slew/func/SS : 6056 pins over; worst ... /SE 153.8 ns (at most 0.32)
    ir      drop/VDD : 1.9176 % (at most 0.6), 13.4 mV at u_replay.g_macro[1].u_sram.u_macro

An earlier run of the same layout had also failed routing (22,293 markers, mostly Min_Area on M2), DRC and LVS,
because its ECO stage wrote the database after ``extract_parasitics``, which drops the router's patches, and the
functional comparison (2,429 registers) because the clock gates' test input was left free. Both were fixed before
this run: routing, DRC, LVS, equivalence, gate-level simulation of all twelve bench runs (BIST included), power and
crossings now pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimated at CTS
     - Routed and extracted
   * - register insertion, min / mean / max (``layout_figures.sh``)
     - 183.8 / 245.3 / 278.9 ps
     - 282.7 / 343.8 / 458.1 ps
   * - register skew
     - 95.2 ps
     - 175.5 ps
   * - setup WNS, func, slow corner
     - +9.3 ps
     - -51.4 ps
   * - SLVT share
     - 11.1%
     - 10.6%
   * - workload power (sign-off run)
     - 
     - 93.5 mW, of which 69.9 mW in SRAMs
   * - static IR drop
     - 
     - 1.92% (share 0.6%)

The routed tree is far slower than its estimate, which the builder made with M5's resistance on every clock wire.
The latest register, ``s0_data_q[9]`` at 458.1 ps, sits behind a one-drive clock gate whose output drives 13.9 fF
at 218 ps of slew and 97.8 ps of delay, after two delay buffers that the builder put on the free branch to balance
the gated ones (a report of ``final.odb`` with ``final.spef``, run by hand)::

    1   13.9  218.2   97.8 1093.2 ^ _66782_/GCLK (ICGx1_ASAP7_75t_R)
              220.3   11.5 1104.7 ^ clkbuf_0__34239_/A (BUFx16f_ASAP7_75t_SL)

The same late clock at the input registers costs nine hold buffers (290 ps) on each ``in_data`` bit. Every clock
gate is an ``ICGx1``, because ``ICG*`` is among the cells that synthesis and repair may not use. The tree, the scan enable net (to be buffered as a
fan-out tree at placement) and the replay SRAMs' supply straps are the work of the next pass.
