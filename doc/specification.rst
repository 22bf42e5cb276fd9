Specification
=============

aubrieta-txd is the ASTC 3D volume-texture decoder of one GPU texture unit. It
takes groups of eight texel requests from the texture unit's address unit and
returns eight RGBA8 texels per group, in request order, to the filter.
Compressed 128-bit ASTC blocks are fetched from the L1 on a miss, kept in a
block cache at the top, decoded once into a 768-bit row and kept decoded in
the lane that owns the block. Four identical lanes do the per-texel work. The
design runs at 850 MHz on ASAP7 with LVT and RVT cells only.

The ports, registers, texel format and decode rules are given in the
Interface document. This document gives the design behind them.

Design overview
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Top module and sign-off level
     - ``txd_top``
   * - Partition module and level
     - ``txd_lane``, placed four times as ``u_lane0`` to ``u_lane3``
   * - Clocks
     - ``clk_core`` 850 MHz (1.176 ns), ``pclk`` 100 MHz, asynchronous
   * - Resets
     - ``rst_n`` (core) and ``presetn`` (APB), active low, asserted
       asynchronously
   * - Modes
     - ``func``, and ``shift`` with every clock at 100 MHz
   * - Texel pipes per lane
     - ``TEXEL_PIPES`` = 2
   * - Block cache
     - 512 compressed blocks, direct mapped, one tag macro per lane bank
   * - Decoded rows
     - 128 per lane, 64 in each of two banks
   * - Throughput
     - 8 texels per cycle with two texels per lane and no bank conflict
   * - Latency, resident blocks, idle intake
     - 12 edges plus the number of waves (13 for one wave, 14 for two)

A block address A maps to lane ``A[1:0]``, bank ``A[2]``, row ``A[8:3]`` and
tag ``A[35:9]``. The compressed entry of lane L, bank B and row R, and the
decoded row of the same lane, bank and row, hold the same block. The decoded
row depends on the 128-bit block alone. The footprint and sRGB flag are read
from the descriptor at the intake and travel with each texel, so two
descriptors that reach one block, such as an sRGB and a linear view, both
decode correctly from one row.

Units
-----

Top units, from west to east along the spine:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - Request intake (``u_intake``)
     - Request register and one second entry, wave-1 tag addresses from the
       ports, descriptor lookup, output-slot credit
   * - Lookup (``u_lookup``)
     - Wave planning of the head group, tag compare, served bits, repeated
       passes, allocation
   * - Tag store (``u_tags``) and sweep (``u_sweep``)
     - Eight 64x28 tag macros, one per lane bank, and the sweep that clears
       them after a core reset and for an invalidation
   * - Miss control (``u_miss``)
     - Miss table of eight entries, miss port, fill acceptance, decode feed
       and row-write hold-back
   * - Block data (``u_data``)
     - Two 256x128 macros, one per bank, holding the compressed blocks
   * - Dispatch (``u_dispatch``)
     - One wave to the lanes: per bank read and row, per pipe offset,
       footprint, sRGB flag, slot and position
   * - Collect (``u_collect``)
     - Output buffer of 16 group slots, texel port
   * - Configuration (``u_config``)
     - Both reset synchronizers, APB slave, 16 descriptors, event counters and
       the four clock-domain crossings

Lane units:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - Feed buffer
     - Holds one compressed block while the decoder works on another
   * - Header and integer-sequence decoder
     - Block mode, partitions, color endpoint modes, integer-sequence
       decoding and unquantization of weights and colors, one 768-bit row
       every four cycles
   * - Decoded-block store
     - Two banks of 64 rows, each bank three 64x256 macros written together
   * - Row crossbar
     - Either bank's row to any texel pipe. One read serves every texel of
       its block in the wave.
   * - Texel pipe (two)
     - Tetrahedron selection, simplex weight infill, dual-plane second weight,
       3D partition hash, endpoint selection, interpolation to RGBA8, sRGB
       expansion, and the error and null colors

Data flow
---------

A group is accepted into the request register. Its waves are planned there,
before any tag is read. The head group's waves read the tag macros, one wave
per cycle, and each texel whose block is resident is dispatched to its lane.
The dispatch register, a spine register at the lane edge and the lane's input
register carry the wave to the store, which is read once per bank. The row
crossbar hands each row to the pipes that need it, and each pipe produces one
texel seven cycles after the lane's input register. The texels return through
the collect register to the group's slot in the output buffer, and a group
leaves when all eight have arrived and all earlier groups have left.

A block that misses is allocated in its entry. Its tag is written valid, a
miss-table entry records its lane, bank, row and tag, and a miss is sent with
the entry's id. The fill is written into the data macro of its bank in the
cycle after it arrives. The decode feed reads it back when the owning lane has
a credit and sends it to the lane's feed buffer. The decoder writes the row
into the store in a cycle in which the bank is not read, and the lane reports
the row written. The report frees the miss-table entry, and the next lookup
pass finds the block resident.

A group that names a null descriptor takes the same path. Its blocks are
looked up, allocated and fetched on a miss, decoded and read from the store,
and only its texels' values differ. Its blocks can therefore evict other
textures' blocks from their cache entries, which then miss again at their next
use. The blocks are fetched at whatever block addresses the group carries.

The decoded row is packed as follows, in the concatenation of the bank's three
macros with macro k holding bits 256k+255:256k.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 447:0
     - 64 weights of 7 bits, unquantized (0 to 64), weight i at 7i+6:7i in
       ASTC weight order. Dual plane stores plane p of grid point g at 2g + p.
       Unused weights are 0.
   * - 703:448
     - Endpoints, 8 bits each: partition p, endpoint e, channel c at
       448 + 64p + 32e + 8c. Unused partitions are 0. A void extent keeps its
       color's top eight bits in partition 0, endpoint 0.
   * - 713:704
     - Partition seed, zero for one partition
   * - 715:714
     - Partition count minus one
   * - 716, 718:717
     - Dual plane, and its channel (zero for a single plane)
   * - 727:719
     - Weight grid WX, WY, WZ (2 to 6 each, zero for a void extent or error)
   * - 728
     - Void extent (LDR constant color)
   * - 729
     - Error block. An error row is exactly this bit set.
   * - 767:730
     - Zero

Cache protocol
--------------

The protocol below is model-checked in Murphi at the smallest size at which
requests collide, as the Protocol models document describes.

Lookup passes
~~~~~~~~~~~~~

Groups are looked up in order, and only the head group can allocate entries or
have misses outstanding, so at most eight misses are outstanding. The head
group keeps a served bit per texel. A pass works on the unserved texels and is
issued as waves planned from them:

* For each lane bank the block of the lowest-numbered pending texel of that
  lane bank is selected, and its tag macro is read once in the wave. A texel
  is pending until it has been placed in a wave of the pass.
* A texel whose block is the selected block of its lane bank joins the wave if
  fewer than ``TEXEL_PIPES`` lower-numbered texels of its lane have joined.
  The k-th texel of a lane goes to pipe k. A lane bank whose selected block
  has no texel in the wave, because its lane was full, is still read.
* The next wave is planned at once from the pending texels, before the tag
  results of this wave are known.

A block is resident when its tag word is valid and equal and no miss-table
entry is on its lane, bank and row. In each wave the texels whose blocks are
resident are dispatched and marked served. The others stay unserved, and the
rest of the wave is dispatched regardless. A texel whose tag matches but whose
entry has a miss-table entry waits. A texel whose tag differs or is invalid
misses.

The lookup repeats while any texel of the head group is unserved. A new pass
starts when a lane has reported a row written since the last pass of the
group started, or when the last pass held back a missing texel because a wave
of that pass read the texel's entry, dispatching another block's texel from
it. If the condition arose during that pass, the new pass starts right after
its allocations. A texel held back by an entry found waiting needs no such
repeat, since that entry's row write is reported later and starts the next
pass. Without the repeat after a read entry, a group whose resident block and
missing block share an entry, with no miss outstanding, would wait for ever.
A group is looked up by one pass at a time, and the waves of one group are
never interleaved with another group.

Allocation
~~~~~~~~~~

After the last wave of a pass has been compared, the missing texels are
allocated one per cycle, lowest texel index first. The choice is registered,
and in the next cycle the tag word is written and the miss-table entry (the
lowest free id) is filled. A missing block is not allocated when:

* its entry has a miss-table entry (a miss outstanding, a fill not yet
  decoded or a row not yet written),
* its entry is claimed for the pass, that is, a texel of the pass on the
  same lane, bank and row had a matching tag (valid and equal) in a wave of
  the pass, whether that texel was dispatched or waited on a miss-table entry,
* another block has been allocated to its entry in this pass, or
* no miss id is free.

Such a texel is dropped from the pass's allocations and waits for a later
pass. The claim closes a window found by the cycle model. A miss-table entry
can be freed between the wave that found a block waiting and the end of the
pass, and without the claim a second block of the same entry would then evict
the first before it is read. With a fixed L1 latency that repeats for ever. A
group whose resident block and missing block share an entry therefore takes
one pass more, since the missing block is allocated in the pass after the
resident one was read.

When the head group allocates, the tag results already read for the group
behind it are discarded, and that group's tags are read again when it becomes
the head. A port-read result is used only when the head is empty in its
compare cycle.

Fills, decode and row write
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fill is taken in the cycle after it arrives if its id has a transferred miss
and no fill yet, and it writes its data macro then. The decode feed sends one
block per cycle over all lanes, lowest filled id first, to a lane with a
credit. Each lane has two credits, returned by its row-written reports. The
feed never reads the data macro that a fill writes in the same cycle. The
decoder takes a block at most every four cycles and has a row ready eleven
cycles after taking it. The row waits in the decoder's output register until
a cycle in which its bank is not read, since the store gives reads priority.
The lane reports the row written in the next cycle, and the top sees the
report one register later.

A decoded row is never written while a read dispatched before its allocation
is still on its way. The feed of a block starts no earlier than four cycles
after its allocation, which covers the three cycles from the dispatch register
to the store read. The decode path is always longer, so the hold-back is a
guard. Data macros and decoded rows are never cleared. Only the tags are.

Invalidation
~~~~~~~~~~~~

A CTRL write of 1 reaches the core as a request held until the core
acknowledges. ``req_ready`` is 0 from the edge after the core sees the request
until just after its sweep, which is before ``apb_pready``. The groups already
accepted are looked up to the end, all their misses are filled, decoded and
written, and their beats keep leaving. When the intake, the head and the miss
table are empty, all eight tag macros are written invalid, one row per cycle
over 64 cycles. The core then raises its acknowledge, which its crossing holds
until the request falls. Because the miss table is empty before the sweep, no
fill from before the invalidation can land after it, and a group accepted
after the write completes uses only data fetched afterwards.

Model results
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Finding
     - Result
   * - Allocation while a miss is outstanding on the entry
     - Two owners of one entry in both models, in the cycle model with the
       group A, B, C of the second review. Run on, the message model writes a
       fill as a row under another block's tag.
   * - Outstanding check made only at the allocation
     - A block waiting on its own row is evicted before it is read, and is
       fetched again. Claiming every entry on which a wave of the pass found
       a matching tag removes it.
   * - Tag results of the group behind kept after an allocation
     - A texel is served from a row that holds another block.
   * - Row-write hold-back with a one-cycle decode
     - No read is overtaken.

Pipeline and latency
--------------------

Latency counts rising edges from the edge that accepts the request to the edge
at which the filter takes its texels with ``tex_ready`` high, for a group that
finds the intake idle.

.. list-table::
   :header-rows: 1
   :widths: 8 70 12

   * - Edge
     - Register
     - Level
   * - 0
     - Request register. Wave-1 tag macro read, its addresses selected from
       the ports (lowest-numbered texel of each lane bank).
     - top
   * - 1
     - Tag compare, miss-table check, wave schedule, dispatch register
     - top
   * - 2
     - Spine register at the lane edge
     - top
   * - 3
     - Lane input register, store address, grid position candidates
     - lane
   * - 4
     - Store read (macro output)
     - lane
   * - 5
     - Row crossbar, grid select, partition hash multiply
     - lane
   * - 6
     - Tetrahedron selection, corner indices, partition hash part 1
     - lane
   * - 7
     - Four corner selects, partition hash part 2
     - lane
   * - 8
     - Infill weights, partition choice, endpoint selection
     - lane
   * - 9
     - Interpolation products
     - lane
   * - 10
     - Interpolation sum, expansion, rounding, error or null color, lane
       output register
     - lane
   * - 11
     - Collect register at the spine
     - top
   * - 12
     - Output buffer to ``tex_data`` register
     - top
   * - 13
     - Taken by the filter
     - outside

Each further wave adds one edge, so a group takes 12 plus its wave count. A
group of three or more waves takes longer than the 14 edges of the
requirements. No pipeline depth that keeps the throughput brings four waves to
14, so this is a stated limitation. A group that waits in the intake behind a
multi-wave or missing group, and any group that misses, has no fixed latency.

Each texel carries a tag through its pipe, {void, dual, channel, error, srgb,
slot, position}. The error bit is set at stage 5 when the weight grid finds a
dimension outside 3 to 6, an offset outside the footprint or a grid larger
than the footprint, or when the row is an error row. The sRGB bit is read only
by the expansion and rounding into the stage-10 register, where an error
texel's color is replaced, so the sRGB bit of an error texel is free.
Release 1.3 uses it for the null descriptor and adds no register. A null
footprint is always an error, since 0 lies outside 3 to 6.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Stage
     - Release 1.2.1
     - Release 1.3
   * - 4 to 5, tag sRGB bit
     - The sRGB flag
     - Null when the texel is an error, else the sRGB flag. Null is the weight
       grid's registered footprint (``footprint_4``) all zero.
   * - 9 to 10, error texel
     - ``32'hFFFF00FF``
     - ``32'h00000000`` with the sRGB bit set, ``32'hFFFF00FF`` with it clear

The wave-1 address path starts from the 470 ps input delay, adds a lane-bank
match and a flat priority select, and ends at the tag macro's setup of 55 ps
with the 10% derate, within the 1.141 ns left after the setup uncertainty. All
eight lane-bank matches of a lane bank are formed in parallel, texel i is
selected when it matches and no lower texel does, and each row bit is one
AND-OR, about six gate levels, or seven with the tag store's choice between
the port and the lookup's own reads.

Every signal between top and lane is registered on both sides of the
boundary. Each side gets half the period less the uncertainty, 588 ps, so
each lane port has a budget of 588 ps.

Throughput is one group per cycle when each lane gets at most ``TEXEL_PIPES``
texels of the group and no two distinct blocks of the group share a lane bank.
Two texels in one lane from different blocks in the same bank take two cycles,
one wave each, and a stream of w-wave groups runs at one group every w cycles.
The intake admits a group only with a free output slot. Group n uses slot
n mod 16, ``tex_ready`` frees the slot at the edge that takes the group, the
credit crosses the spine in one register and ``req_ready`` is a flop, so a
slot is reused 15 edges after its group was accepted. Sixteen slots give one
group a cycle with one to spare. Nothing stalls after the dispatch register.

With ``TEXEL_PIPES`` at 3 the output port still carries eight texels a cycle,
and the third pipe only shortens groups of several waves. At 1 the lanes give
four texels a cycle. Any value but 2 needs a new review.

Clocks, resets and crossings
----------------------------

``clk_core`` drives everything but the APB registers and the pclk side of the
crossings. ``pclk`` crosses in four places. Each crossing path is bounded by a
maximum delay of one ``clk_core`` period with no hold check, and no
asynchronous clock group is declared, since it would override these bounds.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Crossing
     - Direction
     - Scheme
   * - Descriptor table
     - pclk to clk_core
     - Four-phase request and acknowledge through two-flop synchronizers. The
       160-bit transfer copy is held while request or acknowledge is high.
       Sent after each DESC write and once after either domain leaves reset.
   * - Cache invalidation
     - pclk to clk_core
     - The same four-phase handshake. The core holds its request flop until
       the sweep is acknowledged.
   * - Counter snapshot
     - clk_core to pclk
     - pclk raises the request, the core captures all four counters into a
       128-bit snapshot in one cycle and acknowledges, and pclk reads the
       snapshot while the acknowledge is high.
   * - Reset state
     - both ways
     - Each domain's in-reset level clears a two-flop synchronizer in the
       other domain asynchronously, followed by two ordinary flops there.
       Logic uses only the last flop.

The two ordinary flops after the reset-state synchronizer keep the flag from
changing at an arbitrary point of the receiving domain's cycle. Logic behind
an asynchronously cleared flop could otherwise split, with ``apb_pready``
seeing the reset and ``apb_pslverr`` not. A crossing transfer takes three
``clk_core`` edges from the request to the core's action, and four ``pclk``
edges from the access to ``apb_pready``, which needs three ``clk_core``
periods plus the synchronizer setup to fit in one ``pclk`` period.

``rst_n`` is synchronized in the ``clk_core`` domain and registered once more
into ``core_rst``, which resets the top's core logic and reaches the lanes as
a registered synchronous reset. ``req_ready``, ``tex_valid`` and
``miss_valid`` leave the top through an AND with the inverse of ``core_rst``,
so they are 0 from the edge at which ``core_rst`` rises, one edge before it
resets the logic behind them, and no port transfers at that edge. ``presetn`` is synchronized in the ``pclk``
domain the same way. Flops outside the synchronizers have synchronous reset or
none, so every other flop has a scan equivalent. A four-phase handshake returns
to idle when either side is reset, so no edge is invented or lost. The core
starts no crossing transfer while the pclk domain is in reset.

STATUS bit 1 is the OR of each crossing's pending flag, request and
synchronized acknowledge in the pclk domain. The descriptor crossing sets its
pending flag while either domain is in reset and starts the reload once both
are out, so the bit also shows the reload, from the core reset until the
reload's handshake is back to idle.

Each reset, alone or together with the other, must last at least six cycles
of ``clk_core`` and six cycles of ``pclk`` with both clocks running, 60 ns at
the nominal clocks. The binding case is ``rst_n`` alone. The pclk side must
withdraw its requests before the core's request synchronizers leave reset, or
the core answers a request that pclk is abandoning and can capture the counter
snapshot again while pclk still reads it. pclk withdraws at the third ``pclk``
edge after ``rst_n`` falls (the synchronizer and the two ordinary flops), and
the core's synchronizers first sample at the third ``clk_core`` edge after
``rst_n`` rises, so the reset must last 3 Tp - 2 Tc = 27.6 ns, with Tp and
Tc the ``pclk`` and ``clk_core`` periods. With both
resets together the core must not leave reset before pclk drops its requests
at its second edge, 2 Tp - 2 Tc = 17.6 ns. ``presetn`` alone needs no length
beyond clearing its synchronizer, because the core lowers its acknowledges
within four ``clk_core`` periods, less than one ``pclk`` period. Six cycles
of each clock leave 32 ns over the binding case.

A core reset clears the miss table, the pipeline, the output buffer and the
counters, writes all tags invalid in a 64-cycle sweep and then waits for the
descriptor reload from the pclk domain. The reload arrives about 50 ns after
``rst_n`` rises, within the 75 ns of the sweep. An APB reset alone restores
the descriptors to their reset values, and the core takes the reloaded table
while traffic goes on. The reset value is 4x4x4 linear, so a slot that held a
null descriptor decodes its groups' blocks as 4x4x4 linear texels after an
APB reset until the driver writes it again. The Interface document gives each
reset's effect at the ports.

Test
----

Every flop but those of the synchronizers and the unused spare flops of
release 1.4 is on a scan chain (section Release 1.4). Scan flops are
SDFH cells of the same threshold voltage, swapped in after the floorplan and
stitched by location after the first global placement. Chains stay within one
clock domain, so no lockup latch is needed, and no chain ends on a
synchronizer's first stage. In ``shift`` both ``scan_en`` and ``test_mode`` are
1, each clock gate is forced on through its test enable, and the reset
synchronizers are bypassed to ``rst_n`` and ``presetn``.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Level
     - Chains
     - Length
   * - Lane
     - 4, ``clk_core``
     - 1,728 or 1,729 flops
   * - Top, core
     - 4, ``clk_core``
     - 1,886 or 1,887 flops
   * - Top, APB
     - 1, ``pclk``
     - 368 flops

Chains are balanced within 10% in each clock domain. The single pclk chain
cannot match the core chains. Clock gating is in the RTL through one wrapper
around the ICG cell, on each register group with an enable, such as pipeline
stages, output-buffer slots, descriptor registers, decoder stages and store
write data.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 24 10 22 44

   * - Macro
     - Count
     - Place
     - Use
   * - ``fakeram7_64x256``
     - 24
     - 6 in each lane
     - Decoded-block store, three per bank
   * - ``fakeram_256x128``
     - 2
     - Top spine
     - Compressed block data, one per bank, addressed by {lane, row}
   * - ``fakeram7_64x28``
     - 8
     - Top spine
     - Tags, one per lane bank, word {valid, tag}

Each macro sits behind a wrapper with its own behavioral model. Read data is
valid in the cycle after a read and holds until the next access, and a write
returns the old word. The Liberty views are typical only, so any timing
figure through a macro is an estimate and carries a 10% derate on the macro's
delays and setup.

Floorplan
---------

The four lanes sit in two rows around a horizontal spine that holds the top's
logic and the cache macros. The lane is sized for 52% utilization on the final
layout, and its shape is chosen so that the spine is only as tall as its
macros need.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Size
   * - Lane die
     - 192.132 x 104.76 um (20,128 um2), core 1.08 um in (189.972 x 102.60 um)
   * - Lane macros
     - Three columns at x 1.08, 58.32 and 115.56 um, each with bank 0 south
       and bank 1 north, 0.576 um apart, flush with the core's north edge and
       mirrored so that all pins face east. 24 um channels between columns
       hold the texel pipes, a 42 um region east of the third column holds the
       decoder and feed buffer, and rows fill the 8.4 um between the columns and
       the core's south edge.
   * - Lane pins
     - South edge on M5, east of x 113.4 um
   * - Top die
     - 397.44 x 305.64 um (121,474 um2), 1.300:1
   * - Lanes at the top
     - ``u_lane0`` at (1.104, 199.8) and ``u_lane1`` at (204.192, 199.8) in
       R0, ``u_lane2`` at (1.104, 1.08) and ``u_lane3`` at (204.192, 1.08) in
       MX, so every lane's pins face the spine
   * - Channel between lanes of one row
     - 10.956 um, against a limit of 12 um
   * - Spine
     - y 105.84 to 199.80 um, 93.96 um tall, full width
   * - Tag macros
     - One column at x 21.6 um, mirrored, pins east, stacked 0.576 um apart
       about the spine's centre line
   * - Data macros
     - Data macro 0 at x 50.814 um (mirrored, pins east) and data macro 1 at
       x 91.854 um (pins west), centred in the spine, facing a common channel
       of 24.3 um
   * - Monitor keep-out
     - 25 x 25 um centred at (132.48, 152.82) um, one third of the die width
       from the west edge and in the middle of the spine. No cells, M1 to M5
       blocked.

Lane size
~~~~~~~~~

The core's height is the two banks of a store column (94.176 um) and rows
along the south edge. The columns stand flush with the core's north edge, so
that edge must keep the place on the row grid (0.27 um) and on the M4 grid
(0.048 um) that put the store pins on their tracks in release 1.1. The height
therefore moves in steps of 2.16 um from release 1.1's 98.28 um. 102.60 um is the step that takes the
area at a width that suits the top, and it holds exactly 19 pitches of the
M6 supply straps.

Release 1.1 ended with 5,348 um2 of standard cells in a lane (with buffers,
clock tree and taps, without fill). A first layout at this height and 191.70
um of core width ended with 5,251 um2, because the shorter wires took fewer
hold buffers, which gave 50.8%, outside the point that the floorplan check
allows. The core is therefore sized from that layout's cells and the setup
repair that its 55 ps margin adds, about 5,280 um2. At 52% these need
10,154 um2 beside the six store macros (9,337 um2), so 19,491 um2 of core,
189.972 um wide (3,518 sites). The die is 192.132 x 104.76 um.

The store columns keep their positions, so the width that went is taken from
the east region (56.4 to 42.2 um), and the extra height opens 4.32 um more
rows along the south edge. At global route on the first layout the cells
filled 57% of the rows in each channel, 58% in the east region and 65% in the
south rows, counting the free area less the macros' 2 um halos. Narrower channels (21.6 and 20.5 um, with a wider east
region) gave no better slack, wire length or congestion (run record
"Release 1.2 outline"), so the columns stay where they were.

Top outline
~~~~~~~~~~~

The top's width is two lanes, the channel and the margins (1.104 um west of
the west lanes and 1.116 um east of the east lanes), and its height is the
width over 1.3. With a lane of W x H, a channel C and a spine S,

    2W + C + 2.22 = 1.3 (2H + S + 2.16)

The top's M7 straps must straddle each lane's vertical centre line, so W + C
is a whole number of M7 strap pitches. Nineteen of release 1.1's pitch
(10.816 um, 169 M7 tracks) would need a channel of 13.4 um beside the
192.132 um lane, over the 12 um limit, so the pitch is 167 tracks (10.688 um)
and 19 of them (203.072 um) give C = 10.94 um. The east lanes snap to the
nearest M5 track, so the lanes are 203.088 um apart (16 nm over 19 pitches)
and C = 10.956 um. The
top is then 397.44 um wide and, for 1.3:1 on whole rows, 305.64 um tall,
which leaves a spine of 93.96 um.

The spine must hold the data macros (84 um) with their 2 um halos, which
leaves about 3 um of rows above and below them. The west edge's 545 pins fit
in 93.96 um on M4 and M6. The lane's pin edge faces the spine, and in front
of the two west lanes the data macros stand only 4.98 um away, where the
floorplan check wants 10 um in front of a pin edge. The lane's pins are
therefore kept east of x 113.4 um in the lane, clear of data macro 1 and its
halo (which end at x 110.57 um at the top), and the check measures the
clearance in front of the pins themselves. A spine of 104 um would need no
such rule, but with this lane it needs a channel of 23.9 um for 1.3:1, twice
the limit.

The keep-out moves with the narrower die to x 132.48 um. The data macros move
9.126 um west, so that data macro 1 keeps 11.41 um from the keep-out as before
and data macro 0 stands 14.6 um from the tag column's pin edge.

Placement rules
~~~~~~~~~~~~~~~

The two banks of a store column are 0.576 um apart, twelve M4 pitches. Where
they abutted, the pins near one bank's edge and the other bank's M4 supply
bars left spacing faults that no routing pass cleared. The lanes' x
positions put their pins on the routing tracks, which takes the west lanes
24 nm in from the core edge and keeps the east lanes inside the core.

West to east along the spine: the tag column with the intake and miss
control, the data macros and the fill logic in their common channel, the
keep-out, dispatch and decode feed in the middle and the collect buffer at
the east end. No macro's pin edge faces the die edge, another macro or a
channel narrower than its pins need. The east-west buses cross the keep-out
on M6 or pass it on M2 and M4.

Requests, misses, fills, ``clk_core`` and ``rst_n`` enter on the west edge
within the spine. Texels leave on the east edge within the spine. APB,
``pclk``, ``presetn``, ``scan_en``, ``test_mode`` and the scan ports sit on the
south edge in the channel between lanes 2 and 3 (x 193.236 to 204.192 um), on
M3 and M5. The west and east pins are on M4 and M6.
Each lane's 306 signal pins are on its south edge, which faces the spine. In a
lane, the weight half of each texel pipe sits next to the columns holding the
weight slices and the color half next to the endpoint slice.

Utilization of a lane is standard-cell area (with buffers, clock tree and
taps, without fill and decap) over core area less macro area. The lane is
sized for 52% on the final layout.

Each lane has its own clock tree. The top's tree takes each lane's insertion
delay from the lane's timing model and drives the lane's clock pin that much
earlier, so that the top's registers are balanced with the lanes' internal
registers, from whose mean arrival the lane port budgets of 588 ps count. The
model gives the insertion delay of the lane's latest register, so a tree built
to it clocks the lanes' registers early, by 17 ps at SS and 52 ps at FF at the
1.2 outline. One buffer before each lane's clock pin, added after the tree is
built, takes them later. In a
lane the six store macros' clock pins are sinks of the register tree, each on
a leaf buffer of its own at the registers' latency. At the top the tag and
data macros' clock pins are sinks of the register tree too, and the tree
builder's skew bound keeps them with the registers. Without it they were
balanced with the lanes' clock pins and clocked early by the lanes' insertion
delay.

Power and layers
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Level
     - Signals
     - Grid
   * - Lane
     - M1 to M6
     - M1 and M2 rails. M5 straps 0.12 um and M6 straps 0.288 um wide at
       5.4 um pitch. The M6 straps are the supply pins. A macro grid on M4 to
       M6 over the store.
   * - Top
     - M1 to M7
     - M1 and M2 rails and M5 and M6 straps in the spine and channels. M7
       straps 0.544 um at 10.688 um, a pair either side of each lane's centre
       line. M8 and M9 straps 2.0 um every 6 um, with the supply pins on M9.
       Lanes joined from M6 to M7, data macros by a macro grid on M4 to M6,
       tag macros by a grid of their own on M4 to M8.

Static IR drop is divided between the levels, 0.6% in a lane and 1.9% at the
top, so the sum stays within 2.5% per rail. IR analysis takes 3 mW per 64x256
macro, 4 mW per 256x128 and 1 mW per 64x28. The top is fed at points on its
M9 straps under bumps on a 50 um grid, which stands for the chip's grid above
the block. Each bump is taken as a 16 um pad that feeds every strap of its rail
under it, and the two rails' bumps are half a grid step apart.

The lanes draw through the top's grid. The top's IR analysis therefore loads
each lane with the power of the lane's own power analysis, which holds its six
store macros at 3 mW each and its cells with the workload activity. The four
lanes thus add 72 mW of macro power and all their cells' power to the top's
own.

Size
----

The plan's hand-sum estimate was 28,000 cells per lane and 16,000 of the top's
own. The first synthesis came close to it for the lane at ``TEXEL_PIPES`` = 2
and well above it for the top, whose largest unit is the output buffer of 16
slots of eight texels that the throughput and the credit loop need. The run
record First synthesis and the texel pipe count gives the figures by unit.
``TEXEL_PIPES`` stays at 2, the value nearest 28,000 cells a lane.

Verification
------------

A Python reference model of the ASTC decode gives the expected texels for the
generated cases in ``tests/cases``. It agrees with a public reference decoder
on all texels compared. The self-checking top-level testbench runs in
Verilator and in the simulator with random L1 latency, fill order,
``tex_ready`` and ``miss_ready``. Its workload run keeps all blocks resident
with one-wave groups and reports ``texels_per_cycle`` over at least 1,000
cycles, which must be at least 8.0. ``resident_latency_cycles`` is the
largest latency over resident groups of one and two waves, which must be at
most 14, and the bench asserts 12 plus the wave count for each resident group
that finds the intake idle. The lane is tested where it stands, through the
top bench, and its units also have their own benches. The bench's lanes run
gives each block an entry of its own and sends blocks of every color value
count and color range, every weight range and large single- and dual-plane
grids through every lane and texel pipe. The counterexamples of the protocol
models, a same-entry pair and a same-entry pair with a third missing block in
one group, are among the bench's cases.

Release 1.3 keeps the released testbench, cases and model, and checks the
null descriptor on a patched copy of them (section Release 1.3). The patched
bench takes its case folder from its ``+cases`` argument, so that it reads the
patched copy's cases, and prints the number of null texels that it checked in
each texel pipe.

The test patch also holds a directed test of the edge at which a DESC write
takes effect (``+test=desc_edge``, and ``+desc_edge`` after the null run). A
write is taken by the core at the third ``clk_core`` edge after its request
rises, and a group accepted at that edge or later uses the new table
(Interface, "APB registers"). The bench finds that edge from the documented
write timing alone: STATUS reads 0 before each write, the write completes in
five access cycles, and the request is launched at least 0.15 ns from any
``clk_core`` edge. Groups naming the slot are accepted in every cycle around
the edge, at least one in the last cycle before it and one in the first after
it, and every texel is checked against the old or the new descriptor, for
eight writes that put a null descriptor over a valid one and back. The
release 1.4 configurations run it with their second null run, and ``make
desc-edge-eco`` and ``make desc-edge-spare`` run it on the release 1.3 and 1.4
netlists.

Release 1.3.1 adds a directed test of the port handshakes around a core reset
(``+test=reset_edge``, and ``+reset_edge`` after the minimum-length reset run)
in a test patch of its own (section Release 1.3.1).

Sign-off
--------

The design is signed off when one ``make signoff`` run from a clean checkout
gives SIGNOFF PASS at every level and the project's own checks pass on the
layouts of that run. The own checks are the floorplan and scan targets on the
final layouts, the threshold-voltage mix, the four-state simulation, scan shift
through every chain and flat timing (``make own-checks``), the lanes' timing
views against flat timing at every lane pin (``make boundary-timing``), and the
flow's design-rule deck on the whole die of both levels (``make drc-lane``,
and ``make drc-top`` or ``make drc-reuse-top``, which takes the lanes'
interiors from the lane's own run and is shown exact in the run record
"Whole-die DRC of the top from the lane's own run"), which no marker outside
the stock classes may fail. Since release 1.3 the same run also builds the
ECO on the release 1.2.1 layouts and signs it off (section Release 1.3), and
since release 1.3.1 the port reset ECO on the release 1.3 top (section
Release 1.3.1). The design is signed off only when every ECO's levels pass as
well and meet that ECO's targets. Until then every miss stands in ``signoff/pending`` with its
figure, and the design is not signed off, even where each level alone gives
SIGNOFF PASS.

Release 1.3
-----------

Release 1.2.1 is signed off and frozen. Release 1.3 adds the null descriptor
of the Interface document and changes nothing else about the function. The
change is made as an ECO on the release 1.2.1 databases, in each texel pipe of
the lane (section Pipeline and latency). The top's RTL and netlist do not
change. No register is added, so the scan chains, clock gates and clock tree
sinks stay as released.

Sources
~~~~~~~

The RTL, scripts, tests and limits of release 1.2.1 stay as released, and
``make`` rebuilds release 1.2.1. ``eco/`` holds the ECO's RTL patch
(``eco/rtl.patch``), its test patch (``eco/tests.patch``, for the testbench,
the cases and the model) and its scripts. ``make eco-source`` copies the RTL,
testbench, model and cases to ``build/eco``, applies both patches there and
generates the cases that only the patched model knows. The ECO's design
descriptions, simulations and equivalence proofs read that copy.

Netlist edit
~~~~~~~~~~~~

The netlist change is written by hand at the changed registers, by one script
(``eco/null_descriptor.tcl``) that makes the same edit on the released
synthesized netlist and on the routed lane database. The edited synthesized
netlist is the ECO's reference netlist. A new synthesis was not used because it
renames every gate, and a patch that swapped whole register cones would bring
each pipe's rounding adders over. Register names survive the flow, so the
script finds the registers by name and puts new gates in front of their D
pins. Every flop of the lane has only an inverted output, so the gates take
the registers' inverted outputs. Each pipe gains the following cells, and no
cell is removed.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Cells
     - Count
     - Function
   * - ``AND5x1``, ``AND4x1``, ``AND2x2``
     - 3
     - Zero test of the nine ``footprint_4`` bits, from the registers'
       inverted outputs
   * - ``INVx1``, ``AO22x1``
     - 2
     - Select in front of the D pin of the stage-5 tag's sRGB bit, taking the
       zero test when the existing error net is high and the old D net
       otherwise
   * - ``OR2x2``
     - 1
     - NAND of ``error_9`` and ``srgb_9``, as the OR of their inverted outputs
   * - ``AND2x2``
     - 24
     - The old D net of each R, B and A bit of stage 10 with the NAND

That is 30 cells a pipe and 60 a lane. The old D net of a stage-10 bit is
already the error color or the interpolated color, so the AND clears R, B and
A for an error texel with the sRGB bit set and passes every other texel. The
G bits need no gate, since G is 0 in both colors.

Lane layout
~~~~~~~~~~~

The ECO builds in ``build/txd_lane_eco`` and ``build/txd_top_eco``, so that
the release 1.2.1 builds, their sign-off parasitics, views, stamps and DRC
seal stay untouched. The lane is built from a copy of release 1.2.1's final
database in the following steps (``eco/lane_eco.tcl``).

#. The fill is removed, and the start's fill cells are recorded.
#. The edit is made. Each new cell is placed at the mean place of the cells
   that it connects, and the new cells are legalized with every start cell
   locked.
#. The nets that gained or lost a pin are routed again incrementally.
#. Antennas are checked. The kit has no diode, so violations are repaired by
   layer jumpers.
#. Hold is repaired on extracted wires at both corners in both modes with a
   12 ps margin, the margin that the hold-margin analysis asked for on the
   release 1.2.1 lane. Only endpoints under the margin are repaired, start
   cells keep their size, and paths from and to the lane's ports are left
   as released, since they carry the top's budgets through the lane's views.
   The buffers are legalized and routed, and the antennas are checked again.
#. The start's fill is put back wherever no new cell stands, and new fill
   goes into the gaps left.

The outline, pins, LEF, power grid and clock tree stay as released. The new
cells and the removed start fill cells are listed in the ECO lane's reports.
The ECO lane's timing views are written from its own sign-off parasitics, so
its sign-off runs before the views are written and before the top.

The top copies release 1.2.1's final database and netlist, streams its GDS
again with the ECO lane's GDS, and runs none of the top's stage rules.

Sign-off of the ECO
~~~~~~~~~~~~~~~~~~~

Each level has an ECO configuration, ``signoff/txd_lane_eco.toml`` and
``signoff/txd_top_eco.toml``. Each includes the level's locked limits file
unchanged, runs the patched bench on its own case folder and proves the ECO
netlist against the patched RTL.

The lane's ``[frozen]`` table starts at release 1.2.1's lane DEF and keeps
ports, pins, pin order, outline, clock tree and placement. The check counts
no fill cell as a start cell, so the fill taken out where new cells stand
needs no ``except`` entry. The sign-off command
refuses a start that is byte-equal to the final layout, so the unedited top
freezes its netlist against release 1.2.1's top netlist (ports, netlist,
clock tree and logic), and its DEF is shown equal to release 1.2.1's by
checksum. A ``[[fault]]`` of the lane's ECO configuration puts release
1.2.1's stage-10 select back into the patched RTL and must fail the bench.

``make signoff`` signs off release 1.2.1 at both levels and runs the own
checks on it, then builds the ECO, signs off both ECO levels and runs the own
checks on the ECO's layouts and sign-off runs. The boundary check, the
hold-margin analysis and the whole-die DRC of both levels are run on the ECO
as on release 1.2.1, with their folders set to the ECO's. The top's DRC is
made by ``drc-reuse-top`` with the ECO lane's sealed run.

.. list-table:: ECO targets
   :header-rows: 1
   :widths: 10 50 40

   * - Level
     - Item
     - Target
   * - Lane
     - Sign-off
     - SIGNOFF PASS, ``frozen``, ``equiv`` and ``rtl`` included
   * - Lane
     - Cells added, removed or resized, fill not counted
     - Fewer than 150 in all
   * - Lane
     - Start cells moved
     - 0
   * - Lane
     - Changed compare points left to random cycles (``points.txt``)
     - None
   * - Lane
     - Setup slack at sign-off
     - At least +50 ps
   * - Lane
     - Hold slack at sign-off
     - At least +3 ps
   * - Lane
     - Hold margin that ``make hold-margin`` asks on the ECO lane
     - No more than the 12 ps used
   * - Lane
     - Every lane pin of the ECO lane's views against flat timing
     - Within 5 ps
   * - Lane
     - Power at the workload
     - Not above 37.65 mW
   * - Lane
     - Utilization
     - Within 1 point of 52%
   * - Lane
     - IR drop, DRC (sampled and whole die) and LVS
     - As locked, and no whole-die marker outside the stock rules
   * - Lane
     - Null texels checked by the bench
     - At least one in each pipe of each lane, with each sRGB value
   * - Top
     - Sign-off
     - SIGNOFF PASS with the ECO lane
   * - Top
     - Cells added, removed or resized
     - 0
   * - Top
     - Start cells moved
     - 0, and the DEF equal to release 1.2.1's
   * - Top
     - Changed compare points
     - No new one
   * - Top
     - Setup and hold slack at sign-off
     - At least +40 ps and +3 ps
   * - Top
     - Flat timing, FF hold
     - At least +3 ps
   * - Top
     - Power at the workload
     - Not above 199.51 mW
   * - Top
     - Whole-die DRC
     - By ``drc-reuse-top`` with the ECO lane's sealed run, no marker outside
       the stock rules

Release 1.3.1
-------------

Release 1.3.1 holds ``req_ready``, ``tex_valid`` and ``miss_valid`` at 0 from
the first ``clk_core`` edge after ``rst_n`` falls, so that no port transfers
at the second, where ``core_rst`` resets the logic behind them. Each port is
its unit's flop ANDed with the inverse of ``core_rst`` at the top. The units
keep their own flops and behave at the reset as in release 1.3. The gate takes
``core_rst`` rather than the synchronized level ahead of it, because a flop
that samples that level counts as the first stage of a reset synchronizer.
The three outputs are therefore an AND of two flops clocked by ``clk_core``,
and their port budgets are unchanged. Nothing else about the function
changes.

Sources
~~~~~~~

``eco/reset.patch`` holds the RTL change (``rtl/top/txd_top.v``) and
``eco/reset_tests.patch`` the test. ``make reset-source`` copies the sources
to ``build/reset`` and applies release 1.3's two patches and these two. The
lane's RTL is release 1.3's.

Netlist edit
~~~~~~~~~~~~

One script (``eco/port_reset.tcl``) makes the edit on the released
synthesized top netlist, which becomes the ECO's reference netlist, and on
the routed top. Sign-off wants a buffer between every port and logic. On the
routed top a port buffer drives each of the three ports alone, so the AND
goes in front of it. In the synthesized netlist an inverter drives each port
together with the units' loads, so the port's net keeps only the port, the
driver and the loads move to a net of their own, and an ``AND2x4`` drives the
port. The reset register stands in the middle of the spine, ``req_ready`` and
``miss_valid`` leave at the west edge about 170 um from it and ``tex_valid``
at the east edge about 225 um from it, so each side has a buffer of its own
and the east side a repeater. No cell is removed.

.. list-table:: Cells added to the routed top
   :header-rows: 1
   :widths: 16 10 74

   * - Cells
     - Count
     - Function
   * - ``BUFx6f``
     - 3
     - The inverted output of ``u_config.core_reset`` to the west ports, to
       the east port, and a repeater halfway east
   * - ``AND2x2``
     - 3
     - In front of each port's buffer, from the unit's net and the inverted
       ``core_rst``

In the ECO stage's own timing the AND costs ``req_ready``'s output path about
50 ps, since the released flow reaches that port through five buffers over
81 um and the gate must stand after the last of the units' own loads.

Top layout
~~~~~~~~~~

The ECO builds in ``build/txd_top_reset`` from a copy of release 1.3's final
top (``eco/top_reset.tcl``). The fill is removed, the edit is made, each new
cell is placed at the mean place of the cells and ports that the edit names
for it and legalized with every start cell locked, and the nets that gained
or lost a pin are routed again incrementally. Antennas are checked, and the
start's fill goes back wherever no new cell stands. No timing repair runs.
The lane, its views and its GDS are release 1.3's.

Sign-off of release 1.3.1
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/txd_lane_reset.toml`` judges release 1.3's lane again under the
fixed top RTL and the patched bench. The sign-off command refuses a start equal
to the final layout, so the lane is frozen against release 1.3's final
netlist (ports, netlist, clock tree and logic). ``signoff/txd_top_reset.toml``
freezes ports, pins, pin order, outline, clock tree and placement against
release 1.3's top DEF, proves the edited netlist against the fixed RTL and
has three faults, each of which leaves one port ungated and must fail the
bench. ``make signoff`` signs off releases 1.2.1 and 1.3,
sums their final files and stamps, signs off release 1.3.1 at both levels,
runs the own checks on its layouts and checks the sums.

The bench's port reset test holds ``tex_ready`` and ``miss_ready`` low so
that a beat and eight misses wait, offers a group to a ready intake, raises
both readies at a ``clk_core`` edge and lets ``rst_n`` fall 0.15, 0.5 or 0.85
of a period later, in each quarter of the ``pclk`` period, for the minimum
reset length. It fails on any transfer at the second ``clk_core`` edge after
the fall and on a valid or ready still 1 before it, and checks that every
port was offered a transfer there. The L1 model then answers every miss taken
from the second edge until ``rst_n`` rises, as an L1 that counts its misses
from the edge that resets the core's logic, with a latency of 156 to 164
cycles, so that such a fill lands after the first group of the reset has
sent its eight misses on ids 0 to 7. Every texel of that group is checked.
On release 1.3's RTL the test sees a transfer on each port at the second edge
in every round, and wrong texels. ``make reset-edge`` runs it on the fixed RTL
at two and one texel pipes, ``make reset-edge-before`` shows it failing on
release 1.3's RTL, and ``make reset-edge-netlists`` runs it on both releases'
final netlists.

.. list-table:: Release 1.3.1 targets
   :header-rows: 1
   :widths: 10 50 40

   * - Level
     - Item
     - Target
   * - Lane
     - Sign-off
     - SIGNOFF PASS with ``frozen``, ``equiv`` and ``rtl``, layout files
       those of release 1.3
   * - Top
     - Sign-off
     - SIGNOFF PASS with ``frozen``, ``equiv``, ``rtl``, ``crossings`` and the
       three faults
   * - Top
     - Cells added
     - The six of the edit
   * - Top
     - Cells removed, resized or moved, fill not counted
     - 0
   * - Top
     - Setup and hold slack at sign-off
     - At least +40 ps and +3 ps
   * - Top
     - Flat timing, SS setup and FF hold
     - At least 0 and +3 ps
   * - Top
     - Power at the workload
     - Not above 199.51 mW
   * - Both
     - Transfers at the second ``clk_core`` edge after ``rst_n`` falls, and
       wrong texels, in the port reset test
     - 0 on RTL and on the final netlists
   * - Top
     - Whole-die DRC
     - By ``drc-reuse-top`` with release 1.3's sealed lane run, no marker
       outside the stock rules

Release 1.4
-----------

Release 1.3 is signed off. Each change of function so far has needed new
cells and so new base masks. Release 1.4 adds spare cells to the release 1.3
layouts of both levels, so that a fix found after the base layers are frozen
can be made in metal and vias only. The function, RTL, testbench and limits
stay those of release 1.3, and no timed path changes. The first metal-only
change is a later release.

Spare clusters
~~~~~~~~~~~~~~

Spare cells stand in clusters. Each cluster holds the cells below, all RVT,
with its tie cells stacked at its centre. Instances are named
``spare_<cluster>_<function>_<index>`` (for example ``spare_12_nand2_1``), so
that the checks, the frozen exceptions and a later ECO find each one by name.

.. list-table::
   :header-rows: 1
   :widths: 18 22 8 52

   * - Function
     - Cell
     - Count
     - Reason
   * - ``inv``
     - ``INVx1``
     - 2
     - Inversion, and with the AO22 a 2:1 mux
   * - ``nand2``, ``nor2``
     - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - General two-input logic
   * - ``aoi22``, ``oai22``
     - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - Select and enable terms in one gate
   * - ``ao22``
     - ``AO22x1``
     - 1
     - AND with a pair tied low, or a mux
   * - ``xor2``
     - ``XOR2x1``
     - 1
     - Parity and compare bits
   * - ``buf``
     - ``BUFx2``
     - 1
     - Repeating a rerouted net
   * - ``hold``
     - ``HB1xp67``
     - 2
     - The flow's hold cell, for the hold of a new flop or a shortened path
   * - ``sdfh``
     - ``SDFHx1``
     - 1
     - A scan flop of the design's kind
   * - ``and2``
     - ``AND2x2``
     - 3, stage-10 clusters only
     - Capacity for a datapath fix of one 8-bit channel at stage 10
   * - ``dffasr``
     - ``DFFASRHQNx1``
     - 1, APB crossing clusters only
     - A flop of the synchronizers' kind, since a crossing fix can't use a
       flop without an asynchronous clear
   * - ``tiehi``, ``tielo``
     - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - Tie every spare input

Each gate is at the smallest drive of its function that the flow uses on the
1.3 layouts. ``HB1xp67`` is the only delay cell that hold repair uses, and
``SDFHx1`` is the scan flop of most registers. TIEHI ties the inputs of the
NAND2, AOI22, AO22 and AND2 gates and the asynchronous flop's ``SETN`` and
``RESETN`` (inactive), TIELO every other input, the flops' clock, D, SI and
SE included, so that each tie cell carries about half of its cluster's
inputs. Outputs stay open. Spare gates and tie cells are ``dont_touch``. The
spare flops are not, because a ``dont_touch`` flop stops the tree builder if
a later change rebuilds a clock tree. A spare flop with its clock tied low
loads no clock tree and stays off the scan chains until a fix uses it.

A regular cluster is 115 sites of cells (1.677 um2). A stage-10 cluster adds
0.262 um2 and an APB crossing cluster 0.379 um2. The spare and tie cells of a
lane may take at most 50 um2, which keeps the lane's utilization under
52.95%. The spare check measures this on each placed layout before its tie
nets are routed, and again on the final layout.

Spread and hot spots
~~~~~~~~~~~~~~~~~~~~

Every placed standard cell (fill, taps and ties aside) lies within 25 um
(lane) or 30 um (top) of a cluster's centre, in Manhattan distance. A
cluster's centre is the centre of its cells' bounding box. The places where a
fix is most likely are hot spots, each with a cluster within 15 um. A hot
spot's place is the centroid of its registers, which ``eco/spare_hotspots.txt``
names by pattern.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Level
     - Hot spot
     - Registers
   * - Lane
     - Stage 9 and stage 10 of each pipe
     - The interpolation's stage-9 and stage-10 registers with the tag's
   * - Lane
     - Stage-5 tag of each pipe
     - The stage-5 tag registers
   * - Top
     - APB descriptors, control, counters
     - The descriptor registers, the APB slave and run-state registers, the
       core counters and their snapshot
   * - Top
     - Descriptor, counter and invalidation crossings
     - Each crossing's request, acknowledge and pending registers and their
       synchronizers
   * - Top
     - Dispatch, collect control
     - The dispatch registers, and the collect buffer's head, clear, valid
       and release registers

The two clusters nearest each pipe's stage-10 registers together give at
least eight AND-capable two-input gates (``AND2``, and the ``AO22`` with a
pair tied low) and four delay cells. The cluster nearest each APB crossing
holds the asynchronous flop.

The lane's logic lies in the two 24 um channels between the store columns,
the 8.4 um of rows along the south edge and the 42 by 103 um east region. At
25 um a cluster in a channel covers 26 um of its length, so the channels take
about four each, the east region two columns of about four, and the south
rows a few more, about 22 in all. The six lane hot spots lie in the
south-east, and three clusters serve them: one pipe 0's stage 9, stage 10 and
stage-5 tag, one pipe 1's stage 9 and 10, and one pipe 1's stage-5 tag. With
them the lane has 23 clusters. The top's
cells lie in the 94 um spine and the channel between the lower lanes. The
tag column, the data macros with their halos and the monitor keep-out cut the
spine into pieces whose cells a cluster can reach only from one side, and the
rows of about 3 um above and below the data macros need clusters of their
own, so the top takes 41 clusters where an open strip of that size would take
about 30.

The clusters are placed by ``eco/spare_plan.py`` on the free sites of the 1.3
layout, fill counted as free. Hot spots come first, one cluster serving
several where a place lies within reach of all of them. The other clusters
come from a lattice of diamonds that tile the plane, tried at several
offsets, snapped to places with free sites, pruned where other clusters
already reach their cells and grown where snapping left cells out. A
cluster's ties go to the free place nearest its planned centre, and its other
cells into the free runs nearest them, abutted where the runs allow. The 1.3
layouts are filled in gaps mostly under 2 um long. Two adjacent rows with 3 um
free at the same place occur about ten times in the whole lane, so a cluster
spreads over several rows (typically 2.3 by 2.2 um) rather than the one or two
rows first intended, with its ties still in the middle. Cells with shapes of
their own on M2 (``SDFHx1``, ``XOR2x1``, ``DFFASRHQNx1``) go only where those
shapes keep a spacing from other nets' M2 wiring, and the others where that
wiring covers at most 30% of their area.

Layout
~~~~~~

The spare steps build in ``build/txd_lane_spare`` and ``build/txd_top_spare``
from copies of the release 1.3 final databases (``eco/spare_stages.mk``).

#. The start's fill is recorded and removed, and the clusters are placed and
   tied on the planned sites. Every start cell stays where it is.
#. The tie nets are routed in a session from the placed DEF, in which every
   other net's wiring is held as special wiring, since the router otherwise
   moves neighbours and clock trunks to make room. Where the held wiring
   shuts a spare pin in, or the tie wiring meets held wiring, those cells take
   other free sites in another round.
#. The tie nets' wiring is spliced into the placed DEF, which keeps every
   other net's wiring as it was, and the result is read into a new database.
#. Antennas are checked, the start's fill goes back wherever no spare cell
   stands, and new fill goes into the gaps left.
#. The DEFs of start and result are compared net by net. Only tie nets may
   be new, and no other net may change.

No hold or setup repair runs. The lane's outline, pins, LEF, power grid and
clock tree stay as they are, and its timing views are written from its own
sign-off parasitics. The top takes the spare lane and gets its own clusters
in the same way.

Checks and sign-off
~~~~~~~~~~~~~~~~~~~

The Test section's chain rule leaves unused spare flops off the chains. The
floorplan check, scan shift and the flow's unclocked and unconstrained checks
let off exactly the ``spare_*`` flops whose clock, D, SI and SE are on tie
nets of the right level (and, for the asynchronous flops, ``SETN`` and
``RESETN`` high), print how many, and fail if the number of tied spare scan
flops differs from the number of clusters or a spare flop is tied only in
part. The spare check (``make spare-check``) reports the clusters, the spare
cells by function, their area, the utilization with them, the largest and
95th-percentile distance from a standard cell to its nearest cluster, the
distance at each hot spot and the capacity at each stage-10 group.

``signoff/txd_lane_spare.toml`` and ``signoff/txd_top_spare.toml`` include
their level's locked limits unchanged, run the release 1.3 bench on its case
folder and prove the final netlist against the release 1.3 RTL. Their
``[frozen]`` tables start at the release 1.3 final DEFs and keep ports, pins,
pin order, outline, clock tree and placement. The clock-tree item counts every
cell with a clock pin, so the spare flops are listed under ``except`` by
patterns that name exactly them.

.. list-table:: Release 1.4 targets
   :header-rows: 1
   :widths: 10 50 40

   * - Level
     - Item
     - Target
   * - Both
     - Sign-off
     - SIGNOFF PASS with ``frozen``, ``equiv`` and ``rtl``
   * - Both
     - Cells added
     - Spare and tie cells only
   * - Both
     - Cells removed, resized or moved, fill aside
     - 0
   * - Both
     - Nets rerouted
     - Tie nets only, no clock net
   * - Lane
     - Setup and hold slack at sign-off
     - At least +58.2 and +7.8 ps (release 1.3 less 2 ps)
   * - Top
     - Setup and hold slack at sign-off
     - At least +41.6 and +5.4 ps, and flat timing at least +28.7 ps setup at
       SS and +5.4 ps hold at FF
   * - Lane
     - Every lane pin of the spare lane's views against flat timing
     - Within 5 ps
   * - Both
     - Power at the workload
     - Not above 37.65 mW (lane) and 199.51 mW (top)
   * - Lane
     - Utilization, spare and tie cells counted
     - Within 1 point of 52%, and at most 50 um2 of spare and tie cells
   * - Lane
     - Spread, hot spots, capacity
     - 25 um, 15 um, eight AND-capable gates and four delay cells at each
       stage-10 group
   * - Top
     - Spread, hot spots
     - 30 um, 15 um, an asynchronous flop at each APB crossing
   * - Both
     - IR drop, DRC (sampled and whole die), LVS
     - As locked, and no whole-die marker outside the stock rules; the top's
       by ``drc-reuse`` with the spare lane's sealed run

``make signoff`` builds and signs off releases 1.2.1 and 1.3 as before, sums
their final files and stamps, builds and signs off release 1.4 with its own
checks, and shows the sums unchanged. ``make signoff-1.2.1`` and
``make signoff-1.3`` sign off the earlier releases alone.
