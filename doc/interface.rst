Interface
=========

``txd_top`` takes groups of eight texel requests from the address unit and
returns one beat of eight RGBA8 texels per group to the filter, in the order
the groups were accepted. Compressed blocks missing from the block cache are
requested from the L1 on the miss port and return on the fill port. Sixteen
texture descriptors, a cache invalidation and four event counters are reached
over APB. This document gives what is seen at the ports and registers. The
internal organisation is in the specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 10 59

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 850 MHz.
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low, asserted asynchronously.
   * - ``req_valid``
     - in
     - 1
     - clk_core
     - A group is offered.
   * - ``req_ready``
     - out
     - 1
     - clk_core
     - The decoder takes the offered group at this edge.
   * - ``req_block``
     - in
     - 288
     - clk_core
     - Texel i's block address (byte address bits 39:4) in bits 36i+35:36i.
   * - ``req_offset``
     - in
     - 72
     - clk_core
     - Texel i's position in its block in bits 9i+8:9i, as {z, y, x} of three
       bits each.
   * - ``req_texture``
     - in
     - 4
     - clk_core
     - Descriptor index of the group.
   * - ``tex_valid``
     - out
     - 1
     - clk_core
     - A beat of texels is offered.
   * - ``tex_ready``
     - in
     - 1
     - clk_core
     - The filter takes the beat at this edge.
   * - ``tex_data``
     - out
     - 256
     - clk_core
     - Texel i in bits 32i+31:32i, R in bits 7:0 and A in bits 31:24.
   * - ``miss_valid``
     - out
     - 1
     - clk_core
     - A miss is offered.
   * - ``miss_ready``
     - in
     - 1
     - clk_core
     - The L1 takes the miss at this edge.
   * - ``miss_addr``
     - out
     - 40
     - clk_core
     - Byte address of the missing block, {block address, 4'b0}.
   * - ``miss_id``
     - out
     - 3
     - clk_core
     - Identifier that the fill returns.
   * - ``fill_valid``
     - in
     - 1
     - clk_core
     - A block returns from the L1. There is no ready.
   * - ``fill_id``
     - in
     - 3
     - clk_core
     - Identifier of the miss that the block answers.
   * - ``fill_data``
     - in
     - 128
     - clk_core
     - The compressed block, bit 0 being bit 0 of the ASTC block.
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk_core``.
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low, asserted asynchronously.
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - APB3 control.
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - Byte address. Bits 1:0 are ignored.
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - Write data.
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - Read data. Zero outside read responses.
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - pclk
     - Access complete, and its error flag.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable. It is also the test enable of the clock gates.
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode. It bypasses the reset synchronizers.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 21 each
     -
     - Scan chains. Bits 4L+3:4L belong to lane L, bits 19:16 to the top's
       clk_core chains and bit 20 to its pclk chain.

Every functional output is driven from a flop, except that ``req_ready``,
``tex_valid`` and ``miss_valid`` are each their unit's flop ANDed with the
inverse of the core's reset register, so that they are 0 while the core's reset
is high. Every functional input goes into a flop, with three exceptions.
``tex_ready`` and ``miss_ready`` drive the load enable of their own output
register, the next state of ``tex_valid`` or ``miss_valid`` and, for
``tex_ready``, the release of the output slot. ``req_valid``, ``req_block`` and
``req_offset`` also select the wave-1 tag macro addresses. The APB inputs are
decoded in the setup cycle into the response flops, the descriptor registers
and the crossings' pending flags. A crossing request rises at the ``pclk`` edge
after S, the edge that ends the setup phase.

Handshakes
----------

A transfer on the request, texel or miss port happens at a rising edge of
``clk_core`` at which valid and ready are both 1. A valid output and its data
hold until they are taken. ``req_ready`` is a flop, computed as if every ready
cycle transferred a group, so it can fall for one cycle after a ready cycle in
which ``req_valid`` was 0. No group is lost or repeated by this. The address
unit may change or withdraw an offered group at any edge that did not take it.

``req_ready`` is 0 during a core reset, during the 64-cycle tag sweep after it
and until the descriptors have been reloaded, during an invalidation, from the
edge after the core sees its request until just after its sweep, which is
before ``apb_pready``, when no output slot is free, and for a cycle when the
group accepted at the previous edge may have to wait in the second intake
entry. ``tex_valid`` and ``miss_valid`` are 0 from the first edge of a core
reset until new traffic produces them.

A fill is registered at the edge where ``fill_valid`` is 1 and is taken in the
next cycle if its id has a miss that was transferred at an earlier edge and has
had no fill since. Fills can return in any order and at most one arrives per
cycle. The following fills are dropped without any error report: fills during
a core reset, fills for an id with no outstanding miss, a second fill for one
miss, and a fill presented at the same edge as its miss transfer. The L1 must
return exactly one fill for every miss transferred after ``rst_n`` last rose,
and none for a miss transferred before that.

APB follows APB3 with registered outputs. An access is taken at the ``pclk``
edge that ends its setup phase (``apb_psel`` high, ``apb_penable`` low), so an
access with no wait states has ``apb_pready`` high in its first access cycle.
An access whose setup phase ends in the APB reset, which lasts inside the
block up to the third ``pclk`` edge after ``presetn`` rises, is taken in its
first access cycle after the reset in which no earlier response is pending,
and completes with wait states. It is performed in full, so a write takes
effect, and it never hangs. A setup phase while an earlier access still
waits, which APB3 does not allow, starts the new access, and nothing is
promised for the earlier one.

Requests and texels
-------------------

A group is eight texel requests and one descriptor index. Block address A maps
to lane ``A[1:0]``, bank ``A[2]``, row ``A[8:3]`` and tag ``A[35:9]``. Texel i
of a beat answers request texel i of its group. The beat of group n leaves
after the beat of group n-1.

Each texel is the ASTC LDR decode of the 128-bit block at its block address,
at texel (x, y, z) of its offset, with the footprint (BX, BY, BZ) and sRGB flag
of the descriptor that ``req_texture`` named when the group was accepted, as
the ASTC chapter of the Khronos Data Format Specification 1.3 defines it for
the LDR profile. The result is converted to RGBA8 as the top eight bits of each
16-bit interpolated channel. With the sRGB flag set the R, G and B endpoints
expand as ``(C << 8) | 0x80`` and alpha as ``(C << 8) | C``. With it clear all
four channels expand as ``(C << 8) | C``. A void-extent block returns the top
eight bits of its constant color, whatever the sRGB flag.

A descriptor whose BX, BY and BZ are all 0 is a null descriptor. The driver
writes one for an unbound texture, whose reads a graphics API defines as zero.
Every texel of a group that names a null descriptor is ``32'h00000000``
(transparent black), whatever its block holds and regardless of its offset and
the sRGB flag. Nothing else about the group changes. Its blocks are looked up,
fetched on a miss and decoded, and its order, latency and throughput are those
of any other group. Release 1.2.1 gave such a group the error color.

A texel that fails one of the checks below returns a fixed value in place of
its decode. The checks are made in the order of the table, and the first that
applies gives the value, so the null check comes ahead of every error check.
The block checks make the whole block an error block. The error color is
magenta, ``32'hFFFF00FF`` (R 255, G 0, B 255, A 255).

.. list-table::
   :header-rows: 1
   :widths: 12 68 20

   * - Kind
     - Condition
     - Texel value
   * - group
     - The group's descriptor is null.
     - ``32'h00000000``
   * - texel
     - A descriptor dimension outside 3 to 6, including a descriptor with one
       or two of its dimensions 0.
     - error color
   * - texel
     - An offset outside the footprint (x not below BX, y not below BY or z
       not below BZ).
     - error color
   * - block
     - A reserved block mode in the 3D table, including bits 3:0 = 0000 and
       the bits 8:5 = 1111 encodings that are not the void-extent pattern.
     - error color
   * - block
     - More than 64 weights, or weight bits outside 24 to 96.
     - error color
   * - block
     - Dual plane with four partitions.
     - error color
   * - block
     - More than 18 color values, or too few color bits for a color range of
       at least 0 to 5.
     - error color
   * - block
     - Any HDR color endpoint mode (2, 3, 7, 11, 14 or 15) in any partition.
     - error color
   * - block
     - An HDR void extent, or a void extent whose coordinates are not all ones
       and have a low value not below the high value on some axis.
     - error color
   * - texel
     - A weight grid larger than the footprint in any dimension (not checked
       for a void extent).
     - error color

Latency and throughput
----------------------

Latency counts rising edges of ``clk_core`` from the edge that accepts a group
to the edge at which the filter takes its beat with ``tex_ready`` high. For a
group that finds the intake idle (no group issuing and both intake entries
empty) and whose blocks are all resident, it is 12 plus the group's wave count:
13 for one wave and 14 for two. A wave carries at most ``TEXEL_PIPES`` texels
to a lane and one block to a lane bank, so with two pipes a group whose lanes
get two texels each, with no two distinct blocks in a lane bank, is one wave,
two blocks in one lane bank give two waves and eight texels of one block four.
A group that waits in the intake, or misses, has no fixed latency.

With all blocks resident, ``tex_ready`` high and one-wave groups, one group
is accepted and delivered per cycle. A stream of w-wave groups runs at one
group every w cycles.

Miss port
---------

Every allocation of a cache entry sends exactly one miss. At most eight misses
are outstanding, one per ``miss_id``. An id is used again only after the row of
its block has been written in its lane. Queued misses are offered lowest id
first. Only the group at the head of the lookup can have misses, so each miss
belongs to the oldest group that has not been completely dispatched.

APB registers
-------------

.. list-table::
   :header-rows: 1
   :widths: 17 17 8 14 44

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000 + 4n, n = 0 to 15
     - DESC n
     - RW
     - 0x0000_0124
     - [2:0] BX, [5:3] BY, [8:6] BZ (dimension values), [9] SRGB. Other bits
       read 0. BX, BY and BZ all 0 make a null descriptor. The reset value
       is a 4x4x4 linear texture.
   * - 0x040
     - CTRL
     - W
     - 0
     - Writing bit 0 as 1 invalidates the block cache. Reads 0.
   * - 0x044
     - STATUS
     - R
     - 0
     - [0] core in reset, as seen in pclk. [1] a crossing transfer or the
       descriptor reload is pending or not yet back to idle.
   * - 0x080
     - COUNT_GROUPS
     - R
     - 0
     - Groups accepted at the request port.
   * - 0x084
     - COUNT_OUTPUTS
     - R
     - 0
     - Beats taken at the texel port.
   * - 0x088
     - COUNT_MISSES
     - R
     - 0
     - Misses taken at the miss port.
   * - 0x08C
     - COUNT_FILLS
     - R
     - 0
     - Fills taken (fills that are dropped are not counted).

STATUS bit 1 is 1 while any of the three crossings has a transfer waiting to
start, its request high or its acknowledge not yet seen low in pclk. A reset of
either domain leaves a descriptor reload waiting, so the bit reads 1 throughout
a core reset, from the ``pclk`` edge after bit 0 rises, and after either reset
until the reload is back to idle. At the nominal clocks it reads 0 from the
twelfth ``pclk`` edge after the reset rises. The bit also reads 1 for one or two
``pclk`` cycles after a DESC write, a CTRL write of 1 or a counter read
completes, while its acknowledge returns to idle.

A write to STATUS or to a counter, and any access to another address, completes
with ``apb_pslverr`` set, ``apb_prdata`` 0 and no wait states, and writes
nothing. A CTRL write with bit 0 clear completes at once and does nothing. The
counters are 32 bits, wrap, and are cleared by a core reset only. Each counter
read captures all four in one core cycle. An event is counted one cycle after
its port edge, so a read trails the port by that cycle and the crossing.

In the table S is the ``pclk`` edge that ends the setup phase, and "cycles" are
the access cycles including the one with ``apb_pready`` high. A descriptor
write is taken by the core at the third ``clk_core`` edge after its request
rises. A group accepted at that edge or later uses the new table, and so does
any group accepted after the write completes. The two other crossings take
the same path.

.. list-table::
   :header-rows: 1
   :widths: 24 34 22 20

   * - Access
     - Condition
     - ``apb_pready``
     - Cycles
   * - DESC read, STATUS read, CTRL read, error responses
     - setup phase ending after the APB reset
     - at S
     - 1
   * - DESC write
     - core running, crossing idle
     - at S+4
     - 5
   * - DESC write
     - core running, a previous transfer or reload not yet idle
     - 5 edges after that transfer is idle
     - at most 13
   * - DESC write, CTRL write of 1
     - core seen in reset at S (S at or after the third ``pclk`` edge after
       ``rst_n`` falls, until STATUS bit 0 reads 0)
     - at S
     - 1
   * - CTRL write of 1
     - core running
     - third ``pclk`` edge after the core acknowledges the finished sweep
     - 5 or more
   * - COUNT read
     - core running, crossing idle
     - at S+4, with the captured value
     - 5
   * - COUNT read
     - core seen in reset at S (S at or after the third ``pclk`` edge after
       ``rst_n`` falls, until STATUS bit 0 reads 0)
     - at S, ``apb_pslverr`` 1, ``apb_prdata`` 0
     - 1
   * - any waiting access
     - ``rst_n`` falls while it waits
     - third ``pclk`` edge after ``rst_n`` falls, ``apb_pslverr`` 1 for a COUNT
       read and 0 otherwise
     - -
   * - DESC read, STATUS read, CTRL read, error responses
     - setup phase ending before the fourth ``pclk`` edge after ``presetn``
       rises
     - fourth ``pclk`` edge after ``presetn`` rises
     - 4 for a setup phase in the first cycle after ``presetn`` rises
   * - DESC write, CTRL write of 1, COUNT read
     - setup phase ending before the fourth ``pclk`` edge after ``presetn``
       rises
     - after its crossing
     - -

Back-to-back accesses of one crossing kind each take the setup cycle and five
access cycles. The three crossings are independent of each other. A DESC write
made while the core is in reset is kept and taken by the reload after the
reset. An invalidation written while the core is in reset is dropped, since the
reset clears the cache.

Resets
------

Each reset's minimum length, alone or together with the other, is six cycles
of ``clk_core`` and six cycles of ``pclk`` with both clocks running (60 ns at
the nominal clocks). Both resets are asserted asynchronously and released
through synchronizers. No port accepts a transfer while the logic behind it is
in reset. An APB access begun during the APB reset waits for the end of the
reset and is then taken.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - The core's logic is reset from the second ``clk_core`` edge after
       ``rst_n`` falls: intake, lookup, miss table, output buffer, counters and
       the core's crossing state. ``tex_valid``, ``miss_valid`` and
       ``req_ready`` are 0 from the first ``clk_core`` edge after ``rst_n``
       falls, so no port transfers at the edge that resets the logic behind it.
       Misses outstanding are forgotten and later fills are dropped. STATUS bit
       0 reads 1 in a read whose setup phase ends at the third ``pclk`` edge or
       later. At the third ``pclk`` edge the pclk side withdraws its requests,
       a waiting DESC write or invalidation completes without error and a
       waiting counter read completes with ``apb_pslverr``. After ``rst_n``
       rises the core clears all tags in a 64-cycle sweep, takes the descriptor
       table reloaded from pclk (about five ``pclk`` cycles after ``rst_n``
       rises) and then raises ``req_ready``. The descriptor registers keep
       their values.
   * - ``presetn`` alone
     - The descriptor registers return to 0x124 and ``apb_pready``,
       ``apb_pslverr`` and ``apb_prdata`` to 0 at the second ``pclk`` edge.
       A slot that held a null descriptor then reads 4x4x4 linear, and its
       groups decode their blocks, until it is written null again.
       Waiting accesses are dropped. The core starts no new crossing transfer
       and finishes one in progress, including an invalidation sweep, while
       traffic continues under the old table. After ``presetn`` rises,
       accesses are answered from the fourth ``pclk`` edge. An access whose
       setup phase fell in the reset is taken after it and performed in
       full. The core takes the reset table three ``clk_core`` edges after
       the reload request. Groups accepted before that edge use the old
       table. Counters are kept.
   * - both
     - Both of the above. The reload is sent once the pclk side is out of
       reset and sees the core out of reset.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Two texels of one group in one block
     - One row read serves every texel of the block in a wave. Texels beyond
       ``TEXEL_PIPES`` in one lane go in the next wave. Both texels return the
       value for their own offset in the same beat.
   * - Two blocks of one group on one lane bank
     - They go in different waves, the block of the lower-numbered texel
       first. Each wave adds one edge of latency. The values are unaffected.
   * - Two blocks of one group on one cache entry
     - The entry holds one of them at a time. A resident block is read first.
       When both miss, the block of the lower-numbered texel is allocated first
       and the other only after all texels of the first have been dispatched.
       Each texel returns its own block's value, and each block causes
       exactly one miss for the group.
   * - A fill and a decode-feed read on one data macro
     - The fill writes the macro in the cycle after it arrives. The decode
       feed never reads the macro that a fill writes in the same cycle, and
       waits a cycle.
   * - A row write and a row read on one lane bank
     - The read goes first. The decoded row waits in the decoder's output
       register, which holds the decoder, until a cycle in which the bank is
       not read. A row is never written earlier than four cycles after its
       allocation, so any read of the entry dispatched before the
       allocation reaches the store first.
   * - A descriptor write with groups in flight
     - Groups accepted before the core takes the new table use the old one,
       groups accepted at that edge or later the new one. Groups accepted
       before the write's setup phase use the old table and groups
       accepted after ``apb_pready`` the new one. For groups accepted between
       the two the choice is free.
   * - An invalidation with misses outstanding
     - ``req_ready`` falls at the edge after the core sees the request. The
       groups already accepted are looked up to the end, their misses filled,
       decoded and written, and their beats keep leaving. Then all tags are
       cleared, one row per cycle over 64 cycles, the core acknowledges,
       ``req_ready`` rises again and ``apb_pready`` follows. Groups accepted
       after the write completes use only data fetched after it. The L1 must
       return all outstanding fills, or the invalidation never completes.
   * - A fill around a core reset
     - A fill during the reset is dropped. A fill after the reset for a miss
       sent before it would be taken as the answer to a new miss with the same
       id. The L1 returns exactly one fill for every miss transferred after
       ``rst_n`` last rose, and none for a miss transferred before that.
   * - An APB reset with groups in flight
     - Traffic continues. Groups accepted before the core takes the reloaded
       reset table use the old descriptors.
   * - Two fills in one cycle
     - Not possible at the port. Fills in any order are taken in their order
       of arrival.
