Reduction store specification
=============================

The reduction store accumulates FP32 partial sums from the tensor array into a 64 KB gradient buffer held as BF16,
rounding each sum stochastically, and reads the buffer out to the DMA. It takes one packet of sixteen elements per
cycle at 1.2 GHz. The accelerator carries six of these blocks, one beside each HBM3E stack's controller.

The block is built as a hardened slice, ``rstore_slice``, placed four times, and a top, ``rstore``, that holds the
ingress, the distribution, the drain, the register port, the clock root and the memory BIST control. The RTL is
SystemVerilog. The kit is ASAP7, synthesis is that of OpenROAD-flow-scripts, and the physical stages are the
project's own Tcl scripts for OpenROAD. What you see at the ports and registers is given in the interface document;
this document gives how the block works and why its sizes are what they are.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Contents
     - SRAMs
   * - top
     - ``rstore``
     - ingress, FIFO, completion tracker, distribution, north and south bands, drain engine and assembler, AXI4-Lite
       port and registers, counters, top BIST, clock root, reset stages
     - 9 ``fakeregfile_64x64``
   * - partition
     - ``rstore_slice`` (``u_slice0`` to ``u_slice3``)
     - input register, collision tracker, replay buffer, data bank, lanes, slice BIST
     - 4 ``fakeram_256x128``, 5 ``fakeregfile_64x64``

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 833.3 ps
     - every datapath and control register, every SRAM
   * - ``axi_clk``
     - 1666.7 ps
     - the AXI4-Lite protocol logic; made from ``clk`` outside the block, edge aligned, timed as related to ``clk``
   * - ``scan_clk``
     - 5000 ps
     - every register in scan shift; asynchronous to the others

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Held by case analysis
   * - ``func``
     - ``clk``, ``axi_clk``
     - ``test_mode`` = 0, ``scan_en`` = 0, the BIST select register of every SRAM wrapper = 0
   * - ``shift``
     - ``scan_clk`` on every register
     - ``test_mode`` = 1, ``scan_en`` = 1
   * - ``mbist``
     - ``clk``, ``axi_clk``
     - ``test_mode`` = 0, ``scan_en`` = 0

The BIST select is a named register (``bist_sel_q``) in each SRAM wrapper, so that ``func`` times only the
functional paths into the macros. In ``mbist`` the select is free, and the analysis times the March engines' paths,
the select's own path and, through the same multiplexers, the functional paths again. Inside a slice the only clock port is ``clk``. It carries ``scan_clk`` in ``shift``.

Resets
~~~~~~

``rst_n`` (core domain) and ``axi_rst_n`` (AXI domain) pass a two-flop synchroniser with asynchronous assertion and
synchronous release in their own domain, and then two plain flops. Every other flop resets synchronously from the
second plain flop, because no ASAP7 scan flop has an asynchronous reset, and because a reset that reached the other
domain's logic straight from a synchroniser could change inside that domain's setup window. The synchronisers stay
off the scan chains. A slice receives the core reset as an ordinary synchronous input, registered by the top.

A reset of one domain alone must never replay or invent a register command. A command crosses from the AXI domain as
a request toggle with a held payload, and the core answers with its own toggle. While either domain is in reset, and
until both have left it, the core copies the request toggle into its copy and its answer without acting on it.

Address map
-----------

A packet carries two groups. The header address ``A`` is the group address of elements 0 to 7, and ``A + 1`` modulo
2\ :sup:`32` that of elements 8 to 15. For each group, ``g = address - BASE`` modulo 2\ :sup:`32`. A group with
``g`` of 4096 or more is out of range. Otherwise:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits of ``g``
     - Meaning
   * - slice
     - ``g[1:0]``
     - owning slice, interleaved by group
   * - word
     - ``g[11:2]``
     - word within the slice, 1,024 words of eight BF16
   * - bank
     - ``g[3:2]``
     - data bank SRAM
   * - row
     - ``g[11:4]``
     - row within the bank

``A`` and ``A + 1`` always fall in different slices, so a packet never waits for one slice twice and a slice
receives at most one group per cycle. A drain line ``L`` is local groups ``2L`` and ``2L + 1``, which lie in slices
0 and 1 for an even ``L`` and in slices 2 and 3 for an odd one, both at word ``L >> 1``.

Number formats
--------------

Each element is added and rounded by one lane, in this order:

1. The stored BF16 value is widened to FP32 by appending sixteen zero bits. A subnormal becomes a zero of its sign.
2. A subnormal FP32 partial sum becomes a zero of its sign.
3. The two are added in binary32 with round to nearest even. A NaN operand, or infinities of opposite sign, give a
   NaN. An overflow gives an infinity. An exact zero sum of operands of opposite sign is +0, and -0 + -0 is -0. A
   subnormal sum becomes a zero of its sign.
4. A NaN sum gives the BF16 NaN 0x7FC0. An infinite or zero sum gives its upper sixteen bits. Any other sum ``s`` is
   rounded stochastically: the lane's generator gives sixteen random bits ``r``, and the result is the upper half of
   the 32-bit sum ``s + r`` of the bit patterns. A carry into the exponent is a correct rounding, and a carry from the
   largest finite value gives infinity.
5. A masked element keeps its stored value exactly.

Each lane has a 32-bit xorshift generator (shifts 13 left, 17 right, 5 left). The random bits are the low sixteen
bits of its state before the step, and the state steps once each time the lane processes an enabled element of an
add, whatever its value. Lane ``i`` of a slice loads ``seed ^ (0x9E3779B9 * (i + 1))`` (32-bit product), or
``0x9E3779B9 * (i + 1)`` alone where that would be zero, so that no generator is ever zero. A reset loads them with
a seed of 0, and a write of ``SEEDn`` loads slice ``n``. A load wins over a step in the same cycle.

Ingress, credits and completion
-------------------------------

The ``ing_`` inputs are registered at the north edge. A packet that is accepted gets the lowest free tag of 64, and
the ingress works out each group's offset ``g`` from a local copy of ``BASE``, with its range and send bits, before it
writes the FIFO, so that the long subtract does not follow the FIFO's read. The FIFO holds 64 entries of 576 bits in
nine ``fakeregfile_64x64`` side by side: 512 bits of data, 16 of mask, 12 of offset, 2 range and 2 send bits, 6 bits
of tag and 26 spare. It cannot overflow, because at most 64 packets are outstanding.

Flow control is by credits. The sender starts with none. Once the core logic has left reset and the reset term of the
clock gates has ended, the block returns 64 credits on ``crd_return``, one per cycle, and after that it returns one
credit for each packet whose two groups have both completed. Credits queue in a counter and leave one per cycle.

The completion tracker is a table of 64 entries indexed by tag, with a done bit for each group. The four slices can
each complete one group per cycle, and the distribution completes both groups of a packet at once when they are
dropped. A tag is freed, and a credit counted, when both done bits are set.

Distribution and the north band
-------------------------------

The distribution reads one packet per cycle from the FIFO, drops and completes the groups that the ingress marked out
of range or fully masked, and sends each other group to its slice as an add op. An op on the group bus
holds 256 data bits, 8 mask bits, 10 word bits, 6 tag bits, 2 op bits and a valid bit. The bus runs in the north band,
with one register stage in the centre column and one above each slice, and nothing but wire and repeaters between
them. Slices never stall their input, so the distribution needs no flow control from them. It stops taking packets
only while a drain runs.

Drain
-----

A drain is started from the register port with a first line, a line count and a clear flag. The drain engine holds the
distribution, waits until every packet that has left the FIFO has completed, and then sends a read op (or read with
clear) for each line to the two slices that hold it, at most one line per cycle. Read data returns on each slice's
``out_`` port with its word index, through a register stage in the south band, to the assembler in the centre
column, which places each word by its index and emits whole lines on ``drn_`` in ascending order. The engine sends a
line only when the assembler has room for it, so that a ``drn_ready`` held low never loses data. Drain ops raise no
completion. The DMA's transfer belongs to the core reset domain: a core reset ends a drain at once without
``drn_last``. A drain start is refused while a drain or the BIST runs, and a running drain keeps the parameters that
it started with.

Slice pipeline
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - S0
     - input register at the slice port
   * - S1
     - address match against the in-flight table and the parked table; issue, park or replay issue; write of a parking
       op into the replay SRAMs
   * - S2
     - bank read address to the SRAM; a replayed op's data comes out of the replay SRAMs
   * - S3
     - SRAM data out, bank select, widen BF16 to FP32, flush subnormals, exponent compare
   * - S4
     - swap and align
   * - S5
     - mantissa add
   * - S6
     - normalise
   * - S7
     - round to FP32, stochastic round to BF16, flush, specials, generator step
   * - S8
     - write-back register, SRAM write, completion

An op presented at the slice port in cycle ``c`` is in S0 in cycle ``c + 1`` and in S8 in cycle ``c + 9``, at the end
of which its word is written. The group latency is therefore 9 cycles, within the bound of 10. Every op either issues
or parks, so S0 never stalls. A drain op takes the same path: its data is captured from the SRAM at S3 and leaves on
``out_`` in the next cycle, and a read with clear writes zeros at S8.

Collision tracker
~~~~~~~~~~~~~~~~~

The in-flight table holds the word of each op in S2 to S7, six entries. An op in S8 is written at the end of its cycle,
before an op issued in the same cycle reads at S2, so it needs no entry. The parked table has 64 entries of word,
valid and ``head`` bits, with their ages, in flops beside the replay SRAMs, which hold each parked op's data, mask,
tag and op. In every cycle, with ``N`` the op in S1 and ``W`` the bank that the op now in S7 will write in the next
cycle:

1. A parked entry is ready when it is ``head`` (no older valid entry has its word) and its word is in no in-flight
   entry. It is eligible when it is ready and its bank differs from ``W``.
2. If an entry is eligible, the oldest eligible entry issues from the replay buffer, and ``N``, if present, parks.
3. Otherwise ``N`` issues if its word is in no in-flight entry and in no valid parked entry and its bank differs from
   ``W``. Otherwise it parks.
4. A parking op takes the lowest free entry and is the youngest. It is ``head`` when no entry that remains after this
   cycle's issue has its word, which can happen while its word is in flight because the same cycle's replay issue
   took that word.

There is no other stall and no bypass. So groups of one word are written in arrival order, at most one op of a word
is between issue and write-back, the SRAM of a bank sees at most one access per cycle, and groups of other words pass
parked ones. A word that arrives in every cycle (a hot address) is written once every seven cycles. The parked table
cannot overflow, because each of the 64 outstanding packets has at most one group in a slice, and drain ops run only
while no group is outstanding.

These rules decide the order in which each lane's generator steps, so they are fixed exactly here, in the reference
model and in the pipeline model.

The tracker meets the one-cycle decision at 1.2 GHz by keeping the parked table as a queue in age order, so that the
oldest eligible entry is the first one, and by doing most of the work outside S1. Each entry's eligible bit is
registered, computed a cycle ahead from its head bit, its in-flight state and the bank of the next write-back. The new
op is compared with the later pipeline stages and with the parked words while it is still in S0, so only the compare
with S2 is left in S1. An issued entry is marked invalid at once, and the gap that it leaves in the queue is closed in
the next cycle. Under the other rules the new op's compare with the parked words never changes whether it issues (if
a parked entry has its word, either a replay issues or the word is in flight or the bank rule holds the op), which
the pipeline model showed and the slice's own unit bench checks in every cycle, so that compare only sets the head bit
of a parking op.

Lanes
~~~~~

``LANES`` copies of the widen, add and round datapath, each with its own generator. With 8 lanes a group passes in
one cycle. With fewer, a group takes ``ceil(8 / LANES)`` cycles, lane ``l`` rounds elements ``l``, ``l + LANES`` and so
on in that order, and the slice issues one op every ``ceil(8 / LANES)`` cycles.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Organisation
     - Level
   * - ingress FIFO
     - ``fakeregfile_64x64``
     - 9
     - 64 x 576, two-port
     - top
   * - replay buffer
     - ``fakeregfile_64x64``
     - 5 per slice
     - 64 x 320, two-port
     - slice
   * - data bank
     - ``fakeram_256x128``
     - 4 per slice
     - 256 x 128 each, single-port
     - slice

Every SRAM sits behind a wrapper that holds its own March C- engine and its BIST select register. The simulation
models of both macros are the project's own, because the kit's model of ``fakeregfile_64x64`` has other ports and its
model of ``fakeram_256x128`` ORs each write into the old data.

SRAM clock gates
~~~~~~~~~~~~~~~~

Every SRAM clock pin has its own clock gate in the wrapper, 74 in all (two on each of the 23 register files' ``rclk``
and ``wclk``, one on each of the 16 banks' ``clk``, 9 of each kind of register file in the top and 14 gates in each
slice). The kit's Liberty charges 1.345 pJ on each edge of each SRAM clock pin whether or not the macro is accessed,
which is 3.2 mW for each running pin at 1.2 GHz. A gate passes the edge that ends a cycle only if its enable was
high in that cycle:

.. list-table::
   :header-rows: 1

   * - SRAM port
     - Gate enable in function
     - Accessed when
   * - FIFO write
     - ``wen``
     - the same
   * - FIFO read
     - ``ren``
     - the same
   * - bank
     - ``ce`` (read at S2 or write at S8 of this bank)
     - the same
   * - replay write
     - an op in S1
     - the op parks
   * - replay read
     - the tracker holds a parked entry or a release
     - a parked entry issues

The replay enables open more often than the accesses, because the park and replay decisions are made late in S1, on
the slice's most critical path, and the gate's latch would need them earlier than the macro's own enable pins do.
While the BIST runs, each gate follows its March engine's own read or write. ``test_mode`` opens every gate, so in
``shift`` every SRAM is clocked by ``scan_clk`` and written with whatever the chains hold, and the hold checks at
the macro pins in ``shift`` are real. Each gate's clock input is hung one buffer above the nearest leaf of the
register tree, so that its delay stands for that buffer's and the macro is clocked with the registers around it.

A gated cycle looks to the logic like an idle one: the macro models, like the macros, keep their read data until the
next read, and the FIFO output under the drain's hold, the replay data of a group held in S2 and the bank data of an
op held in S3 with fewer lanes rely on it. The gate's latch takes its first value in the first low phase of the
clock, so an SRAM holds no defined data after power-up and nothing reads a word before it has been written.

Each wrapper carries assertions for the bench: the macro's clock pulses in every cycle in which its port is
accessed, and never while the gate's enable is low, outside ``test_mode``; the two ports of a register file never
meet on one word in one cycle, since their edges no longer come from one net; and the BIST select changes only in a
cycle in which the unit leaves the macro idle. The select rises at the ``clk`` edge at which the engine starts, and
the engine's first write (element ``UP_W0``, address 0) leaves in the next cycle through the multiplexers that the
select steers, into the macro's enable, address and data pins and into the enables of its clock gates. That is a
one-cycle path at ``clk``, and ``mbist`` times it.

Clock structure and power
-------------------------

The clock root sits in the centre column. ``clk`` and ``scan_clk`` meet in a test clock multiplexer there, selected by
``test_mode``, and so do ``axi_clk`` and ``scan_clk``. Each slice's branch has a clock gate at the root, so that the
trunk to an idle slice stops as well as the slice. Its enable is the OR of three terms:

.. list-table::
   :header-rows: 1

   * - Term
     - Source
     - Covers
   * - reset
     - the core reset stages, held four cycles past release
     - every slice register sees the reset, whatever its power-up state
   * - wake
     - the top, for slice ``s``
     - every top register that holds an item for the slice (an op in a band stage, a seed load, a BIST start), until
       the slice's own ``busy`` covers the item at the gate
   * - busy
     - the slice's registered output, registered again beside the gate on the root clock
     - S0 to S8, parked entries, drain returns, a seed load, the BIST

The clock root keeps its own copy of the items in the band's centre stage, one cycle late, which always equals what
the stage above each slice holds, so that the slice gates' enables come from registers beside them and not from the
band 380 um away. The FIFO, the band and the drain with the assembler have their own root gates with the reset term;
the registers and counters rely on the gates that synthesis infers from their enables. Inside each unit,
synthesis puts clock gates on register enables. The test input of every clock gate is ``test_mode``.

Clock tree
~~~~~~~~~~

Both levels build their trees the same way below the root. Every clock gate goes to the SLVT cell, like the tree's
buffers, so that delays along every branch scale alike between the corners. A gate that synthesis inferred is split
into copies by location until the registers of each copy lie within a set diameter (20 um and at most 16 registers
in the slice, 60 um at the top), each copy stands at the centre of its registers, and it is sized by the number of
pins that it drives (``ICGx1`` to ``ICGx5``), so that a gated branch is a local one. In the slice each gate then
drives its registers directly, and the tree builder balances the gates' clock pins against the free registers
without building a tree below them. With its own tree below every gate, the slice's latest registers were clocked
60 ps later and the builder padded the free branches to match. An SRAM's gate (``ICGx8DC``,
since a macro clock pin is 25 fF) stands beside its macro's pin and takes the clock from the tree buffer whose
arrival is earlier than the nearest leaf by about the gate's own delay, so that the macro is clocked with the
registers around it. Clock nets route on M5 and M6 with double spacing, and the tree is built and timed with those
layers' resistance and capacitance. In the slice a buffer at the ``clk`` pin drives the tree, so that the pin
carries one buffer's input, both under the top's trunk and in the slice's own timing views.

The root mux stands in the centre column on the slices' north edge, and a port buffer drives the column from the
``clk`` pin at the south edge. The four slice gates stand beside the root mux and take the clock straight from it.
They, and the registers and gates that form their enables (the OR of the reset, wake and busy terms), are fixed in
rows just north of the root before global placement, so that the enable paths stay a few micrometres long.
Each drives its slice's ``clk`` pin through a trunk of buffers along the north band, one at least every 70 um, so
that a slice's pin is clocked about 110 ps after the root (slices 1 and 2) or 200 ps (slices 0 and 3) before the
balance below. A buffer after the root mux drives the rest of the top, which is split into regions: the north band
west and east of the root, the south band west and east, the centre column and the west column. Registers and gates
in the channels between slices join the nearer band. Each region has a buffer of its own, and the tree builder
builds one tree below each, so that no branch of the tree leaves its band or column. The north band and the centre
column are entered at the root, the south band through a trunk down the middle of the centre column, and the west
column through a trunk along the north band. A single tree over the whole block drew branches straight across the
slices, which block M1 to M6 at the top, and the router took them round the slices: on the global route the top's
registers were then clocked up to 270 ps later than the tree's estimate. The clock muxes use the SLVT cell as the
gates do, and the root mux the two-drive cell.

The built tree is then balanced and sized in four steps, at the slow corner:

* Each leaf of the root clock whose registers are clocked before three quarters of the root clock's registers gets
  a chain of small buffers between the leaf and its registers, to within 15 ps of that arrival. The leaves on the
  free clock pass no gate, and the tree builder does not balance gated against free branches.
* Each slice's trunk gets delay buffers at its start, so that its registers (the arrival at its pin plus the mean of
  the view's shortest and longest clock tree paths) are clocked with the top's registers on average.
* ``axi_clk`` gets delay buffers after its mux, to the mean arrival of the register file's registers, and the scan
  clock reaches each mux as much later than the root mux as the mux's own clock does in ``func``, so that ``shift``
  sees the same skew between the two clock domains.
* Every clock buffer whose registers see more than 75 ps of slew at the slow corner is sized up, which leaves
  margin to the 60 ps that sign-off allows at the typical corner.

Reset, seed and drain timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice registers ``rst_n`` like its other ports, so its reset acts one cycle after the pin changes and the slice
takes ops again from the second cycle in which ``rst_n`` is high. A seed load replaces the generators' state at the
end of the cycle after it is presented, and a step in that cycle is lost to the load. ``evt_park`` is high in the
cycle after the S1 cycle of every op that parks, drain ops included.

Sizes and budgets
-----------------

Lanes and size
~~~~~~~~~~~~~~

The first synthesis of the slice (OpenROAD-flow-scripts at the slow corner, clock gates inferred) counted the slice at
both ends of the allowed lane range:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Cell and macro area
   * - 8
     - 37,078
     - 11,425 um\ :sup:`2`
   * - 4
     - 29,247
     - 10,381 um\ :sup:`2`

One lane therefore costs about 1,960 cells and 260 um\ :sup:`2`, about 2% of the slice's area with its SRAMs. With 4
to 7 lanes a slice issues one group every two cycles, which is exactly the mean arrival rate of a uniform spread, so
the backlog of a slice drifts to the credit limit and the throughput target fails. ``LANES`` is therefore 8, the
default in the RTL. The slice is larger than its first estimate of 26,000 instances, because ASAP7 maps the same
logic to more and smaller cells and because the 64-entry collision tracker alone takes about 14,000 cells. The size
limit of the slice partition (52,000 planned cells) covers this count with margin, so nothing was cut from its
function. The top, with the slices as black boxes, maps to 25,565 cells, against a limit of 42,000 (1.5 times its planned 28,000); its own estimate of 14,000 instances was low for the same reasons, and the north band's 2,500 pipeline flops and the assembler's line buffer take most of it.

As placed and routed, with scan flops, clock trees, port buffers, tie cells and hold buffers and without taps and
fillers, the signed-off slice holds 40,823 cells and its 9 SRAMs (layout routed with the flow of commit ``b30d374``)
and the final top 43,036 cells and its 9 SRAMs (ECO with the flow of commit ``90823a9``), so the block holds 206,328
cells and 45 SRAMs (``scripts/layout_figures.sh`` on the final databases)
against the first estimate of about 118,000 instances. Most of the difference is the slice's: eight lanes, which the
throughput needs, and the 64-entry parked table with its oldest-first pick, placed four times. Nothing was padded or
cut to reach either figure.

Credit and latency arithmetic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An isolated packet returns its credit 19 cycles after it is accepted:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - ingress register
     - 1
   * - FIFO write and read
     - 2
   * - distribution
     - 1
   * - north band, centre and slice stages
     - 2
   * - slice, port to write-back
     - 9
   * - completion tracker
     - 3
   * - credit register
     - 1

At one packet per cycle the sender needs 19 credits in flight, so the 64 credits leave 45 cycles for groups that park
behind a collision or a bank conflict before the sender runs dry. On a uniform spread over 4,096 groups a slice sees
0.5 groups per cycle and parks about a fifth of them (503 of 2,560 in the top's workload run). A parked group waits a
few cycles, well inside the 45-cycle margin, so the ingress runs at full rate; the sustained workload measures it
over packets 257 to 320 of 1,280. A word that is written in every cycle (a hot address) is written once
every seven cycles, since the next group of that word issues when the previous one has left S7.

A drain line takes about ten cycles from its request to its release from the assembler, which has eight line slots,
so a drain delivers about 0.8 lines per cycle while ``drn_ready`` stays high (2,048 lines in 2,558 cycles from the
first line to the last in the top testbench).

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every slice port is registered on both sides, so each path across the slice's edge is one register-to-register path
shared between the levels. The budgets count from the mean clock arrival at the slice's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the slice
     - Reason
   * - inputs
     - 30% of the period (250 ps)
     - the band register just above the north edge, its clock-to-output, up to 100 um of wire and the skew to the slice
   * - outputs but ``busy``
     - 40% of the period (333 ps)
     - the route to the centre column or to the band register above the slice
   * - ``busy``
     - 550 ps
     - see below

``busy`` is captured in a register beside the slice's root clock gate, while the slice launches it only after the
gate, the trunk and the slice's own tree. The budget was set for a capture register clocked from the root, which
loses the slice's insertion delay (at most 300 ps at the slow corner), the trunk with its gate (130 ps), about 200 um
of wire back to the root (100 ps) and the setup there (20 ps), which is 550 ps of the 833 ps cycle. The slice keeps
the remaining 258 ps for its ``busy`` register and its route to the pin. That is also why the slice's insertion
delay is capped at 300 ps. In the layout the capture register sits on the balanced tree, with the slice's
registers, and the budget holds with room to spare. The root gates themselves take the clock from the root, about 580 ps before the
balanced registers that launch their enables, so an enable keeps about 250 ps of the cycle at the slow corner for
clock-to-output, the OR of its terms and the gate's setup. The enable logic must therefore stand beside the gates at
the root.

IR drop
~~~~~~~

Static drop is linear in current, so the limit of 3% at 1.25 times the peak power is 2.4% at the peak power that
sign-off simulates. It is shared as 1.5% for the top grid (M7 to M9 from the bump array) and 0.9% inside a slice
(M1, M2, M5 and M6). The first shares, 1.8% and 0.6%, were moved after the first full pass, whose drops (top 3.10% at
485 mW, slice 1.92% at 93.5 mW) were 1.7 and 3.2 times over them, so that each level has about the same work left.

Two power figures serve different targets:

.. list-table::
   :header-rows: 1

   * - Figure
     - SRAMs counted as
     - Used for
   * - sign-off workload power, the current of the IR check
     - the kit's Liberty energy for the simulated activity (1.345 pJ on every edge of every running clock pin, plus
       the access energy), plus the one-access-per-cycle figure of each SRAM (4 mW for a 256x128, 1.5 mW for a 64x64,
       3 mW for each FIFO SRAM, which is read and written in every cycle at peak)
     - static IR drop
   * - ``scripts/power_figures.sh``, peak, idle and partial load
     - the one-access figure times the accesses per cycle of each port in the workload; Liberty SRAM energy is left
       out
     - the idle and partial-load ratios and the reported peak

The sign-off figure counts every SRAM twice, once through its Liberty and once through its access figure, and counts
each slice at its own power workload, so it is well above the project's peak and the IR check made with it is the
stricter one. The two figures are reconciled in the records of the runs. The slice's power workload is its bench run
at 0.5 groups per cycle on uniformly random words with random data, the slice's share of the peak.

Floorplan
---------

The outline is five times as wide as it is tall, with the slices side by side along its length. From west to east:

.. list-table::
   :header-rows: 1

   * - Region
     - Holds
   * - west column
     - AXI4-Lite port, registers, test control
   * - ``u_slice0``, ``u_slice1``
     - R0
   * - centre column
     - FIFO SRAMs, completion tracker, drain assembler, clock root
   * - ``u_slice2``, ``u_slice3``
     - MY, so that their pins face the centre

A north band runs the whole width above the slices and carries the group buses, with one register stage above each
slice. A south band carries the drain returns to the centre. Slices take their group input, control and clock on
their north edge and drive drain data on their south edge. ``busy`` leaves on the north edge at the end that faces
the centre column, because the top captures it beside the slice's root gate there. Horizontal signals can cross the
block only in the bands, because the slices take M1 to M6, and the top routes over the slices only on M7, which is
vertical. The channels between slices are plain and at most 12 um wide.

The top's outline follows from the slice. The slice's abstract is 183.49 x 123.93 um. The south band is 14.04 um and
the north band 27.00 um, so the core is 164.97 um tall and the die 167.13 um with its margins. Five times that gives
a die 835.65 um wide. The four slices take 733.97 um of it, the west column 15.34 um and the two channels 10.04 um
each, and the centre column takes the rest, 63.94 um, once the slices are snapped to the site grid with every pin on
an M5 track. The north band was first 24 um; a trial global route then filled 76% of M4, 60% of M6 and 70% of M2
where the group buses leave the centre column, so it was raised to 27 um, which now reads 66%, 51% and 70%. The FIFO
SRAMs hang from the band floor in two stacks of four on either side of the centre column, pins facing each other, with
the ninth between them at the top, because a stack standing on the south edge blocked the drain returns entering the
column.

The slice outline is set from its synthesis so that its starting utilization, standard cells and macros over the
core, is 53%: 11,704 um\ :sup:`2` of cells and macros give a core of 181.33 x 121.77 um in a die of
183.49 x 123.93 um. Inside the slice the five replay SRAMs sit near the north edge, beside the tracker that writes
them, and the four bank SRAMs around the lanes, each with its pin edge facing the logic that uses it and at least
5 um of placement in front of it.

Power grid
~~~~~~~~~~

The slice grid has M1 and M2 rails, M5 and M6 straps, and its supply pins on M6. The top adds M7, M8 and M9 straps
over the whole block and joins the slices' M6 pins from M7. The IR sources are the bump array at a 50 um pitch, VDD
and VSS alternating, each bump given as points on the M9 straps under its pad.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps (each net)
     - Pitch of a VDD and VSS pair
   * - M7
     - 0.544 um, crossing the slices' M6 pins
     - 5.44 um
   * - M8
     - 0.48 um, 0.04 um apart
     - 1.04 um
   * - M9
     - 4.0 um
     - 10.0 um

M8 and M9 carry no signals. Straps under 0.5 um need only 0.04 um between them, so narrow M8 straps give each net
46% of the layer. The IR solver feeds a macro's supply pins at their middle, so the grids are strengthened where the
current enters: at the top, M7 pairs at a 1.28 um pitch in a 7.2 um window over each slice's centre line and across
each FIFO SRAM column, and M6 pairs over each FIFO SRAM; in the slice, M5 straps at a 1.8 um pitch over every SRAM,
with via arrays on its M4 bars, and an M5 pair just inside every row end that an SRAM's keep-out cuts, since such a
row's rails can end short of the regular straps. Each bump's pad is taken as 20 um
square, which covers two M9 straps of its own net, and ``flow/top/bumps.tcl`` gives each of them points every 2 um
under the pad (``signoff/rstore_bumps.toml``).

Verification
------------

Two Murphi models run under ``make model``. The message model (two slices of two words, two credits, four packets,
two drains) covers the sender's credits, the FIFO, tags, distribution, parking, replay, completion and the drain
hold. The pipeline model (four words over two banks, three parked entries, six arrivals) follows S1 to S8 cycle by
cycle with the in-flight table, the parked table, the bank rule and the bank contents. Both check per-word order, no
lost or duplicated group, no replay overflow and deadlock, and the pipeline model also checks at most one access per
bank per cycle and at most one op of a word between issue and write-back. Neither covers reset or fewer than 8 lanes.
Runs of the models with rules deliberately broken gave the cases that the slice testbench now carries, among them a
faster trigger of the bank conflict (words 0, 4 and 0 of bank 0 in consecutive cycles).

The reference model (``model/rstore_ref.py``) is bit exact for the lanes, the address map and the slice's issue order.
The slice testbench replays cases that the model generates and checks every completion, its cycle and every value.
The top testbench is written from this specification and the interface document, and checks values with data whose
sums are exact in BF16 wherever the issue order is not known. The runs of both testbenches are listed in their own
document in ``tb/``.

RTL freeze
----------

The RTL is frozen at commit ``d8d52da``, the last commit that changed ``rtl/``. Both levels reach the 90% line and
branch coverage of the sign-off command there (slice 99.1% and 98.6%, top 98.5% and 97.9%, in runs of ``signoff run
--only coverage``), and every landing runs coverage as well as the testbenches and mutants. From the freeze on, an
RTL change needs a reason from a report, a review finding or a failing test, named in its commit message and in the
run record that follows it.
