Interface
=========

The reduction store has four interfaces: the ingress from the tensor array, the credit return, the drain to the DMA,
and an AXI4-Lite register port. This document gives what you see at each of them, and at the ports of the hardened
slice, fully enough to verify the block from. Sizes and number formats are those of the specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk``
     - in
     - core clock, 1.2 GHz
   * - ``rst_n``
     - in
     - core reset, active low, may be asserted asynchronously
   * - ``axi_clk``
     - in
     - AXI clock, 600 MHz, made from ``clk`` outside the block; every rising edge of ``axi_clk`` coincides with a
       rising edge of ``clk``
   * - ``axi_rst_n``
     - in
     - AXI reset, active low, may be asserted asynchronously
   * - ``scan_clk``
     - in
     - scan shift clock, 200 MHz, asynchronous to both
   * - ``test_mode``
     - in
     - 1 selects ``scan_clk`` for every register and opens every clock gate; 0 in functional use
   * - ``scan_en``
     - in
     - scan shift enable, 0 in functional use
   * - ``scan_in[39:0]``, ``scan_out[39:0]``
     - in, out
     - 40 scan chains, stitched after placement (``scan_out`` is low in the RTL)

Each reset passes a two-flop synchroniser in its own domain and then two more plain flops, so that the logic of the
domain sees both its assertion and its release on a clock edge. The core logic is in reset from the second ``clk``
edge after ``rst_n`` falls until the fourth edge after it rises. A reset of one domain leaves the other running:

* A core reset drops every packet in the block, ends a running drain at once without ``drn_last``, clears the
  registers of the core domain (``BASE``, seeds, counters, drain and BIST state) and leaves the gradient buffer
  undefined. The sender's credit count and the DMA's transfer belong to the core reset domain, so both must be reset
  with it. After release, once the reset term (four further cycles) has ended, ``crd_return`` rises at the ninth
  ``clk`` edge after ``rst_n`` rises and stays high for 64 cycles, one credit each.
* An AXI reset ends the AXI transaction in progress without a response and leaves all core state and all traffic
  untouched. A command whose request had reached the core before the reset is carried out once; none is repeated or
  invented.

No port accepts a transfer while the logic behind it is in reset, including the synchroniser's release cycles:
``ing_valid`` is ignored, ``crd_return`` and ``drn_valid`` stay low, and ``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready`` stay low.

Ingress and credits
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``ing_valid``
     - in
     - 1
     - a packet is present; the sender spends one credit
   * - ``ing_addr``
     - in
     - 32
     - group address ``A`` of elements 0 to 7; elements 8 to 15 belong to ``A + 1`` modulo 2\ :sup:`32`
   * - ``ing_mask``
     - in
     - 16
     - bit ``i`` enables element ``i``
   * - ``ing_data``
     - in
     - 512
     - sixteen FP32 partial sums, element ``i`` in bits ``32i+31`` to ``32i``
   * - ``crd_return``
     - out
     - 1
     - one credit returned in this cycle

The sender starts with no credit after a core reset and may assert ``ing_valid`` once per credit. The block accepts
every packet that is offered with a credit, in the cycle in which it is offered, except while the BIST runs, when the
packet is ignored, its credit is not returned, and ``CNT_REFUSED`` counts it. A packet is outstanding from its
acceptance until its credit comes back, which happens once both of its groups have been written, dropped or masked
out. At most 64 packets are outstanding.

For each group, ``g = address - BASE`` modulo 2\ :sup:`32`. A group with ``g`` of 4096 or more is dropped and counted
in ``CNT_DROPPED``, whatever its mask. A group in range whose eight mask bits are all zero is dropped and not
counted. Otherwise its element ``i``
is added to BF16 element ``i`` of word ``g[11:2]`` of slice ``g[1:0]``, by the arithmetic of the specification.
Masked elements keep their stored value exactly.

Groups of one word are added in the order in which their packets were accepted. Groups of different words are not
ordered. Because each lane's generator steps once for each element it rounds, the random bits that a group receives
depend on the order in which the slice issues its groups, which the specification fixes for a given arrival pattern.

Drain
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``drn_valid``
     - out
     - 1
     - a line is present
   * - ``drn_ready``
     - in
     - 1
     - the DMA takes the line in this cycle
   * - ``drn_data``
     - out
     - 256
     - sixteen BF16 of line ``L``: the eight elements of group ``2L`` in bits 127 to 0 (element 0 in bits 15 to 0),
       those of group ``2L + 1`` in bits 255 to 128
   * - ``drn_last``
     - out
     - 1
     - with ``drn_valid``: this is the last line of the drain

A drain is started by writing ``DRAIN_CTRL`` after ``DRAIN_FIRST`` and ``DRAIN_COUNT``. The block stops taking packets
out of its FIFO, waits until every packet taken out has completed, and then sends lines ``DRAIN_FIRST`` to
``DRAIN_FIRST + DRAIN_COUNT - 1`` in ascending order, at most one per cycle while ``drn_ready`` is high. ``drn_valid``,
``drn_data`` and ``drn_last`` hold while ``drn_ready`` is low. With the clear flag, every element of the drained lines
reads as stored and is then zero. Packets accepted during the drain wait in the FIFO and are added after the drain
ends. Whether a packet accepted in the few cycles around the start is added before or after the drain is not
specified, so software that needs an exact cut stops sending and waits for its credits before it starts the drain.

A drain start is refused with SLVERR and has no effect if ``DRAIN_COUNT`` is 0, if
``DRAIN_FIRST + DRAIN_COUNT - 1`` exceeds 2047, or if a drain or the BIST is running. A drain runs, and
``STATUS[0]`` is set, until its last line has been taken on ``drn_``. A running drain keeps the first line, count and
clear flag that it started with, whatever is written later.

Register port
-------------

The AXI4-Lite slave runs on ``axi_clk`` with 32-bit data and a 12-bit byte address. ``AWPROT`` and ``ARPROT`` are not
implemented. One access is handled at a time, and the ready outputs stay low while an access is in progress. ``AW``
and ``W`` may arrive in either order or together. When a read address is accepted in the same cycle as a write
address or write data, the write goes first, its response is taken, and the read then returns the new value. The
response is OKAY (0) or SLVERR (2).

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``ID``
     - RO
     - 0x5253_0100
     - identification; answered by the AXI domain, also while the core is in reset
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - [0] drain running, [1] BIST running, [2] BIST done (cleared by a BIST start), [3] BIST failed, [4] set from the
       second cycle after a packet is accepted until the cycle after its tag is freed, which is at least one cycle
       before its credit leaves, [13:8] lowest failing SRAM
   * - 0x008
     - ``BASE``
     - RW
     - 0
     - group address of local group 0
   * - 0x010 + 4n
     - ``SEEDn``
     - RW
     - 0
     - seed of slice ``n`` (0 to 3); a write loads the slice's generators
   * - 0x020
     - ``DRAIN_FIRST``
     - RW
     - 0
     - [10:0] first line of the next drain. Bits 31 to 11 are not stored and read as 0.
   * - 0x024
     - ``DRAIN_COUNT``
     - RW
     - 0
     - [11:0] number of lines of the next drain. Bits 31 to 12 are not stored and read as 0.
   * - 0x028
     - ``DRAIN_CTRL``
     - WO
     - 
     - a write with [0] set starts a drain, [1] selects clear; reads as 0
   * - 0x030
     - ``BIST_CTRL``
     - WO
     - 
     - a write with [0] set starts the memory BIST; reads as 0
   * - 0x040
     - ``CNT_PACKETS``
     - RO
     - 0
     - accepted packets
   * - 0x044
     - ``CNT_GROUPS``
     - RO
     - 0
     - groups added to the buffer
   * - 0x048
     - ``CNT_PARKED``
     - RO
     - 0
     - groups that parked in a replay buffer
   * - 0x04C
     - ``CNT_DROPPED``
     - RO
     - 0
     - groups dropped as out of range
   * - 0x050
     - ``CNT_REFUSED``
     - RO
     - 0
     - packets offered while the BIST ran

The failing SRAM number is 0 to 8 for FIFO SRAMs 0 to 8, and ``9 + 9s + k`` for SRAM ``k`` of slice ``s``, where
``k`` is 0 to 3 for data banks 0 to 3 and 4 to 8 for replay SRAMs 0 to 4. Counters are 32 bits wide, wrap, and are
cleared only by a core reset.

An access to an unmapped or unaligned address, and a write to a read-only register, completes with SLVERR and has no
effect. Every read that is answered with SLVERR returns 0. A write with ``WSTRB`` all zero to a writable register
completes with OKAY and writes nothing. Otherwise ``WSTRB`` is ignored and the whole register is written. A write of
``DRAIN_CTRL`` or ``BIST_CTRL`` with bit 0 clear completes with OKAY and has no effect.

Every register but ``ID`` lives in the core domain. The AXI domain passes each such access to the core domain as a
request toggle with a held address and data, and the core answers with a toggle and a held response. The outcomes
where an access meets another event are as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - access to a core register while the core domain is in reset
     - An access is judged in the ``axi_clk`` cycle after its last channel is taken (a read taken with a write, in the
       cycle after the write's response is taken). If the core logic is in reset then, the access gets SLVERR and has
       no effect, whatever ``WSTRB``. ``ID`` reads OKAY throughout.
   * - core reset while an access waits for the core
     - SLVERR and no effect if the core had not acted; OKAY if it acted in a cycle before its reset, whose effect the
       reset then clears
   * - AXI reset while an access is in progress
     - the response is lost; the access has acted exactly once if the core had seen its request, and not at all
       otherwise
   * - access in the first cycle after the core reset ends
     - normal, once the AXI domain samples the core reset as released
   * - access in the first cycle after the AXI reset ends
     - the ready outputs are still low in that cycle; the access is taken in the next ``axi_clk`` cycle and completes
       normally
   * - ``SEEDn`` write while groups of slice ``n`` are in flight
     - the generators load the new seed in one cycle; a group rounding in that cycle uses the old state, and
       which of the groups in flight see the old or the new seed is not specified
   * - ``BASE`` write during traffic
     - applies to packets accepted after the write reaches the core domain; the boundary is not specified
   * - BIST start while ``STATUS[0]``, ``STATUS[1]`` or ``STATUS[4]`` is set
     - SLVERR, no effect
   * - drain start during a drain or the BIST
     - SLVERR, no effect

Memory BIST
-----------

A write of ``BIST_CTRL`` with bit 0 set starts a March C- test of all 45 SRAMs at once, if ``STATUS[0]``,
``STATUS[1]`` and ``STATUS[4]`` are all 0 in the cycle ``k`` in which the core acts on the write. In cycle ``k``,
``STATUS[4]`` covers the packets offered up to cycle ``k - 2``. Packets offered in cycles ``k - 1`` to ``k + 1`` are
accepted, credited and added before the March test starts. Packets offered from cycle ``k + 2`` until the cycle
after ``STATUS[1]`` falls are ignored, not credited, and counted in ``CNT_REFUSED``, so every packet offered after
the write's response is refused. ``STATUS[1]`` is set from cycle ``k + 2`` until every SRAM has finished, then
``STATUS[2]`` is set, with ``STATUS[3]`` and ``STATUS[13:8]`` giving the result. The test overwrites the FIFO, the
replay buffers and the gradient buffer, so a core reset must follow it before traffic. The same holds after scan test.

Slice ports
-----------

The slice ``rstore_slice`` is hardened once and placed four times. Every one of its ports is registered inside the
slice, and the top registers them too.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - the slice's branch of the core clock, after its root gate
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's reset stages
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - scan chains, stitched after placement (``scan_out`` is low in the RTL)
   * - ``in_valid``
     - in
     - 1
     - an op is present
   * - ``in_op``
     - in
     - 2
     - 0 add a group, 1 drain read, 2 drain read with clear (3 is not sent and acts as 2)
   * - ``in_word``
     - in
     - 10
     - word within the slice
   * - ``in_mask``
     - in
     - 8
     - element enables of an add
   * - ``in_data``
     - in
     - 256
     - eight FP32 partial sums, element ``i`` in bits ``32i+31`` to ``32i``
   * - ``in_tag``
     - in
     - 6
     - packet tag, returned on ``done_tag``
   * - ``cfg_seed_valid``, ``cfg_seed``
     - in
     - 1, 32
     - load the lane generators from the seed
   * - ``out_valid``, ``out_word``, ``out_data``
     - out
     - 1, 10, 128
     - drain read data: eight BF16 of the word, element ``i`` in bits ``16i+15`` to ``16i``
   * - ``done_valid``, ``done_tag``
     - out
     - 1, 6
     - an add was written back
   * - ``evt_group``, ``evt_park``
     - out
     - 1
     - event pulses for the counters
   * - ``bist_start``
     - in
     - 1
     - start the slice's BIST
   * - ``bist_done``, ``bist_fail``, ``bist_fail_ram``
     - out
     - 1, 1, 4
     - end of the BIST, its result and the lowest failing SRAM
   * - ``busy``
     - out
     - 1
     - an item is inside the slice; the top keeps the slice's clock running while it is high

The slice never stalls its input. An op presented in cycle ``c`` is captured at the end of ``c``. Without contention
an add is written at the end of cycle ``c + 9``, the cycle in which ``done_valid`` is high, so the group latency is 9
cycles. A drain read returns its word on ``out_`` in cycle ``c + 5``. A seed load presented in cycle ``c`` replaces the
generators' state at the end of cycle ``c + 1``, so a group that rounds in cycle ``c + 1`` uses the old state and its
step is lost to the load. ``evt_group`` is high with ``done_valid``, and ``evt_park`` is high in the cycle after the S1
cycle of every op that parks, drain ops included.

The slice registers ``rst_n`` like its other ports, so a reset acts one cycle after ``rst_n`` changes. Every op and
table entry inside is dropped, the generators load the reset seed, and words that were being written hold undefined
values. The slice takes ops again from the second cycle in which ``rst_n`` is high, which the top always respects
because it sends nothing until its own reset term has ended. ``busy`` is high from cycle ``c + 1`` through the first
cycle in which no register of the slice holds the item, so an add without contention keeps it high from ``c + 1``
through ``c + 10``.
