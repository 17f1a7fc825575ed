Design review
=============

The plan of the reduction store was reviewed against its requirements before design work started, by readers who
worked concrete cases through it: normal operation, limits and errors, mode and reset changes, and the budgets.
A second reading of the plan later added cases R1 to R3, and a review of the SRAM clock gates, read against the
requirements and the specification alone before their RTL was written, added SG1 to SG5. Each finding below shows a failing case of the plan as it
then stood, the fix that the design carries, and the test or run that covers it now. Where a cover is still to be
run, the row says so.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR1
     - high
     - A slice root gate enabled only by ``busy`` or ``wake`` gives a slice whose ``busy`` powers up at 0 no clock
       edge during reset. Its synchronously reset flops keep random values, a ``done_`` register stuck at 1 frees a
       tag every cycle, and credits exceed 64. The same happens after scan shift, and for an idle slice during a core
       reset in mid-traffic.
     - The synchronised core reset, held four cycles past its release, is ORed into the enable of every root and unit
       clock gate.
     - ``rstore_tb`` runs ``reset_core`` and ``gating``; gate-level runs from three random starts and all ones on the
       routed slice and on the routed top (``gatesim`` of each level's whole sign-off run, ``runs/slice-route.rst`` and
       ``runs/top-route.rst``).
   * - DR2
     - high
     - A ``wake`` that is one cycle ahead lets one edge through. An isolated group into an idle slice is either never
       captured at S0, or captured with no further edge, so it is lost or frozen, its credit leaks, and a later drain
       waits forever. Seed loads and BIST starts are lost in the same way.
     - ``wake`` covers every top register that holds an item for the slice until the slice's registered ``busy``,
       registered again beside the gate, covers it.
     - ``rstore_tb`` run ``gating``; ``rstore_slice_tb`` checks that ``busy`` covers every item.
   * - DR3
     - high
     - A ready parked entry that issues regardless of bank reads a bank that the write stage writes in the same cycle.
       X and Y (both bank 0) issue in cycles 1 and 2, Z (bank 0) parks on X's write in cycle 7 and issues in cycle 8,
       so it reads bank 0 in cycle 9 while Y writes it.
     - A parked entry issues only when its bank differs from the bank that the op now in S7 writes in the next cycle.
     - Pipeline model (bank access invariant); ``rstore_slice_tb`` run ``banks``; ``rstore_tb`` run ``collisions``.
   * - DR4
     - medium
     - The throughput figure counted the first 64 packets, which the 64 reset credits admit in 64 cycles even if no
       group ever completes. With 4 to 7 lanes a slice issues one group every two cycles, the mean arrival rate of a
       uniform spread, so its backlog drifts to the credit limit.
     - The figure is taken over packets 257 to 320 of a uniform random run of at least 1,024 packets. ``LANES`` stays 8
       unless a count shows another value that meets throughput.
     - ``rstore_tb`` run ``workload`` (figure ``bench_ingress_cycles_1024``, goal at most 64).
   * - DR5
     - high
     - A BIST started with packets in the FIFO rewrites the FIFO SRAMs while the pointers still show entries. The
       distribution then sends zeros with tag 0, frees tag 0 repeatedly, and returns credits for packets that never
       completed.
     - A BIST start is refused with SLVERR unless the block is idle. Packets offered during the test are ignored and
       counted, and a core reset must follow the test before traffic.
     - ``rstore_tb`` run ``bist`` (refused start under traffic, ``CNT_REFUSED``).
   * - DR6
     - medium
     - A core reset during a drain dropped ``drn_valid`` without ``drn_last``, and the DMA kept waiting for the rest of
       the transfer.
     - The DMA's transfer belongs to the core reset domain. A core reset ends the drain at once without ``drn_last``,
       and the DMA is reset with the core.
     - ``rstore_tb`` run ``reset_core`` (reset during a drain).
   * - DR7
     - low
     - A drain of 16 lines from line 2040 wrapped the 10-bit word field and read, and with clear zeroed, lines 0 to 7.
     - A drain with a zero count or a last line beyond 2047 is refused with SLVERR.
     - ``rstore_tb`` run ``drain`` (refused drains).
   * - DR8
     - medium
     - The ``busy`` path from the slice to its root gate is launched after the trunk and the slice tree and captured
       near the root. At the slow corner about 520 ps remain after uncertainty, gate setup, clock-to-output and 200 um
       of wire, and a stock slice tree of up to 480 ps fails it.
     - The slice insertion delay is held at or below 300 ps at the slow corner, and the ``busy`` output delay of the
       slice is derived from that cap.
     - ``scripts/layout_figures.sh`` on the routed slice: 458.1 ps at most, so the cap is missed (listed in
       ``signoff/pending``); slice and top sign-off timing in ``runs/slice-route.rst`` and ``runs/top-route.rst``;
       ``scripts/flat_timing.sh``, which times ``u_slice0``'s ``busy`` into ``u_clock_root.busy_q[0]`` at -94.2 ps
       at the slow corner.
   * - DR9
     - medium
     - The slice's IR share and its power at the top were judged at its own bench power, which keeps few groups in
       flight, about a fifth of the slice's peak current.
     - The slice's power workload is a run at 0.5 groups per cycle on uniformly random words with random data.
     - ``rstore_slice_tb`` run ``workload`` as the slice's power workload; the slice's sign-off run gives 93.5 mW and
       a static drop of 1.92% against its 0.6% share (missed, listed in ``signoff/pending``).
   * - R1
     - high
     - Every flop resets in its own domain, the AXI command toggle and the core's copy too. After an odd number of
       commands a core reset alone clears the copy while the toggle stays 1, so after release the core repeats the
       last command (a BIST start that is then allowed, losing packets sent on the new credits). An AXI reset alone
       returns the toggle to 0, and the core executes a command that nobody issued.
     - While either domain is in reset, and until both have left it, the core copies the toggle and sets its answer
       toggle equal to it without acting.
     - ``rstore_tb`` runs ``reset_core`` and ``reset_axi`` after odd and even command counts; the control unit test.
   * - R2
     - high
     - A reset synchroniser clears at once when its pin falls. Its output then changes inside the setup window of
       flops of the other, still running domain (the AXI flops that choose SLVERR, or the core flops that sample the
       command payload), which can go metastable or split, and nothing repairs the domain that is not being reset.
     - Two plain flops follow each reset synchroniser. Every synchronous reset, clock-gate reset term and reset status
       is taken from the second, so assertion is synchronous as well as release.
     - ``rstore_tb`` reset runs; the crossings check of the top, whose ``reset`` entries for both synchronisers pass
       (``runs/top-route.rst``).
   * - R3
     - medium
     - A drain start written while a drain or the BIST runs was legal. Reloading the engine's counters would lose the
       rest of the first drain and mark the wrong line with ``drn_last``; a drain during the BIST would send test
       patterns to the DMA as gradients.
     - A drain start is refused with SLVERR and no effect while a drain or the BIST runs. A running drain keeps the
       parameters that it started with.
     - ``rstore_tb`` run ``drain`` (start during a drain and during the BIST).
   * - SG1
     - high
     - The replay write gate enabled by the park decision. Ops on word 0 in cycles c and c + 1 make the second park
       late in c + 3, on the slice's most critical path, and the gate's latch needs the decision earlier than the
       macro's ``wen_in`` does. A late enable keeps the clock off, the parked entry reads the slot's old data in
       c + 9, and the op's credit is lost.
     - The replay write gate opens for every op in S1, and the read gate whenever the tracker holds a parked entry
       or a release, both from registers. The macro's own enables stay exact.
     - assertions ``a_write_clocked`` and ``a_read_clocked`` in every slice bench run; setup at the gates in the
       slice's timing runs
   * - SG2
     - medium
     - A gate hung on the same leaf as the registers clocks its macro one gate delay late: read data launches late
       (S3 bank path, replay data in S2, FIFO data), and every macro input loses that much hold.
     - The gate's clock input is hung one buffer above the nearest leaf, so that the buffer's delay stands for the
       gate's.
     - ``flow/scripts/cts.tcl``; SRAM against register insertion in ``scripts/layout_figures.sh``
   * - SG3
     - low
     - The wrapper instantiates the RVT gate, which slows more than the SLVT tree at the slow corner, so a balance made
       at one corner does not hold at the other.
     - Every clock gate goes to SLVT at the tree stage, the SRAM gates as ``ICGx2``.
     - ``flow/scripts/clock_gates.tcl``
   * - SG4
     - low
     - The BIST select was held constant by case analysis in every mode, so a switch of the select that changes a
       gate's enable went through an untimed path, and a late change at a latch-based gate can cut a clock pulse. The
       engine's first write follows the select's rise by one cycle, through the multiplexers that the select steers.
     - The functional enables are idle whenever the select changes (a BIST start needs an idle block, and a core
       reset follows the test). ``mbist`` leaves the select free, so the select's path into the macro pins and the
       gate enables is timed at ``clk`` as a one-cycle path, and only ``func`` holds it at 0.
     - assertion ``a_select_idle`` in every bench run with the BIST (``bist`` and ``reset`` of the slice, ``bist`` of
       the top); setup and hold of ``mbist`` in the sign-off of both levels
   * - SG5
     - low
     - An assertion that samples the gated clock at the rising edge sees it low in every cycle.
     - The gated clock is sampled at the falling edge, against the enable presented before the rising edge.
     - the assertions fail on a copy of the bank wrapper with its gate held open (slice run ``banks``)

Points settled in the specification
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 45 35 20

   * - Point
     - Settled as
     - Covered by
   * - An AXI write is seen by the core domain on two ``clk`` edges.
     - Commands cross as a toggle with a held payload, so each acts once.
     - ``rstore_tb`` run ``regs``
   * - A subnormal FP32 sum reaches the stochastic rounding.
     - It is flushed to a zero of its sign first.
     - reference model self-test; ``rstore_slice_tb`` run ``specials``
   * - ``A + 1`` at the top of the address space.
     - It wraps modulo 2\ :sup:`32` and is range-checked like ``A``.
     - ``rstore_tb`` run ``ranges``
   * - Drain ops and completions.
     - Drain ops raise no completion and step no generator.
     - ``rstore_slice_tb`` run ``drain``
   * - The first credit after a core reset.
     - The sender and the block leave the core reset together, and credits start only once the reset term has ended.
     - ``rstore_tb`` run ``reset_core``
   * - Hold between ``axi_clk`` and ``clk``.
     - The ``axi_clk`` tree is balanced to the ``clk`` branch that serves the register file.
     - ``flow/scripts/balance.tcl`` in the top's clock tree stage (``runs/top-route.rst``)
   * - Capacity of the north band and the centre column.
     - Both are sized from the first placement's trial global route: the band went from 24 to 27 um.
     - top placement runs (``runs/top-place.rst``)
   * - The SRAM share of partial-load power.
     - Three slices are gated at their root in the partial-load workload.
     - ``scripts/power_figures.sh`` on the placed databases; on the routed ones its clock model stops the top's
       measurement (``runs/top-route.rst``)
   * - The FIFO SRAMs at peak load.
     - They count at twice the one-access figure for IR, being read and written in every cycle.
     - the FIFO SRAMs' 3.0 mW in the top's sign-off limits; the IR check of the top's whole run (``runs/top-route.rst``)
   * - S1 holds 70 address matches and an oldest-first pick among 64 entries in one cycle.
     - The in-flight table has six entries (S2 to S7). Eligible bits are registered a cycle ahead, the new op's
       compares are made in S0, and the queue closes its gap a cycle after an issue.
     - slice placement timing (``runs/slice-tracker.rst``)
   * - One slot of a register file read and written in one cycle, since the two ports now have gates of their own.
     - The tracker frees a replayed slot a cycle after its read, and the FIFO never reads an entry in its write cycle.
     - assertion ``a_ports_apart`` in every bench run
   * - The SRAMs at power-up and in scan shift.
     - Their gates' latches load in the first low phase, so no SRAM holds defined data after power-up, and
       ``test_mode`` opens every gate in shift. Nothing is read before it is written, and a core reset follows scan
       test.
     - ``rstore_tb`` runs ``reset_core`` and ``bist``
   * - A seed write against rounding in flight.
     - A seed load wins over a generator step in the same cycle. Its order against groups already in the slice is free.
     - ``rstore_slice_tb`` run ``seed``
