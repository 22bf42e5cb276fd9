Integration
===========

``txd_top`` is a hard block of the texture unit. It contains the four lanes,
the block cache and the APB registers, and it is handed to the chip as one
layout with a power grid up to M9. It has two clocks, two resets, a
request port from the address unit, a texel port to the filter, a miss and
fill port to the L1, an APB slave and scan ports. The port list and the
protocols are given in the Interface document. The rules below are those
that the chip must keep around the block.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 18 38

   * - Clock
     - ``func``
     - ``shift``
     - Uncertainty, setup and hold
     - Use
   * - ``clk_core``
     - 850 MHz (1.176 ns)
     - 100 MHz
     - 35 ps, 8 ps
     - Everything but the APB registers, the four lanes included
   * - ``pclk``
     - 100 MHz
     - 100 MHz
     - 35 ps, 8 ps
     - APB registers, descriptors and the pclk side of the crossings,
       asynchronous to ``clk_core``

Setup is closed at the slow corner (SS, 0.63 V, 100 C) and hold at the slow
and fast corners, with 5% on-chip variation on cells and wires. The chip's
clock jitter at the block must stay within the uncertainties of the table.

Port budgets count from the mean clock arrival at the registers inside the
block, not from its clock pins. The chip's clock tree must therefore balance
the clock pins with the block's insertion delay, so that the registers inside
and the registers outside that talk to them see the same edge.

The top's own 7,556 registers see ``clk_core`` between 609.3 and 667.3 ps at
SS (58.0 ps of skew) and between 341.6 and 377.9 ps at FF (36.3 ps), by the
clock-group analysis on the sign-off parasitics. The skew is not made on
purpose. The tree is built with the cache macros' clock pins among its sinks
and a skew bound of 20 ps, and the clock is routed on M5 to M7, over the tag
column and the data macros. By the tree builder's own estimate every group of
registers is within 8 ps. The groups far from the clock pin, whose branches
run long east-west trunks on M6 and M7, come out earlier after extraction.
Each lane's clock pin is driven through one buffer added after the tree is
built, because the tree balances a lane by its latest register and the port
budgets count from the mean of its registers. The lane's registers see their
clock between 301.9 and 347.2 ps at SS and 159.6 and 191.6 ps at FF, counted
from the lane's clock pin.

Hold is padded to 10 ps above the hold uncertainty in the flow, a margin
derived from the flow's and sign-off's slack at every endpoint (run record
"Power and area recovery"). Since release 1.1 the padding uses the kit's
delay cells ``HB1xp67`` to ``HB4xp67`` as well as buffers, and the scan
chains are put in order of their leaf clock nets after the tree is built,
so that a chain link rarely crosses between leaf nets. The lane holds 1,117
hold buffers and the top 1,822 (4,589 and 4,947 in release 1.0.1). Most of the
top's are on the request and fill ports, whose minimum input delay is 0.

Port timing budgets
-------------------

The budgets below are the ``func`` input and output delays of the block's
constraints. Each is the time that the chip may use outside the block, after
the clock edge for an input and before the next edge for an output.

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - Ports
     - Clock
     - Input delay, max and min
     - Output delay, max and min
   * - ``req_valid``, ``req_block``, ``req_offset``, ``req_texture`` in,
       ``req_ready`` out
     - ``clk_core``
     - 470 ps, 0
     - 470 ps, 0
   * - ``tex_ready`` in, ``tex_valid`` and ``tex_data`` out
     - ``clk_core``
     - 470 ps, 0
     - 470 ps, 0
   * - ``miss_ready`` and ``fill_*`` in, ``miss_valid``, ``miss_addr`` and
       ``miss_id`` out
     - ``clk_core``
     - 590 ps, 0
     - 590 ps, 0
   * - ``apb_*``
     - ``pclk``
     - 4.5 ns, 0
     - 4.5 ns, 0
   * - ``scan_in``, ``scan_out`` in ``func``
     - their chain's clock
     - 470 ps, 0
     - 470 ps, 0
   * - all ports in ``shift``
     - its domain's clock
     - 4.0 ns, 0
     - 4.0 ns, 0

The budgets assume the following:

* Each input is driven by a ``BUFx2_ASAP7_75t_R`` and each output drives
  10 fF. A stronger load or a weaker driver must be timed again at the chip.
* A minimum delay of 0 lets an input change right after the clock edge, and
  it assumes that a register outside needs no hold time beyond the edge.
* ``tex_ready`` and ``miss_ready`` are not registered at the pins. They drive
  the load enable of their output register directly, so their budget is
  a hard arrival time and a late ready cannot be retimed inside the block.
* ``req_valid``, ``req_block`` and ``req_offset`` also select the wave-1 tag
  macro addresses. That path ends at a tag macro's setup, so the 470 ps is a
  hard arrival time as well.
* ``rst_n`` and ``presetn`` are asynchronous in ``func``. Inside the block
  each is bounded by one ``clk_core`` period to its synchronizer and has no
  hold check, so the chip needs no timing relation between them and the
  clocks. In ``shift`` they are ordinary inputs on their clocks.
* In ``func`` the scan ports get 470 ps maximum and 0 minimum input and
  output delay, on ``clk_core`` for bits 19:0 and on ``pclk`` for bit 20.
  They carry no functional data, and their shift timing is the 4.0 ns of the
  last row.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 36

   * - Reset
     - Domain
     - Minimum length
     - Released through
   * - ``rst_n``
     - ``clk_core``
     - Six cycles of ``clk_core`` and six of ``pclk`` with both clocks
       running, 60 ns at the nominal clocks
     - Two-flop synchronizer and one more register, ``core_rst``, which
       resets the core and the lanes synchronously
   * - ``presetn``
     - ``pclk``
     - The same, alone or together with ``rst_n``
     - Two-flop synchronizer and one more register

Both resets are active low and asserted asynchronously. The minimum length
is set by ``rst_n`` alone, which must last until the pclk side has withdrawn
its crossing requests, 3 Tp - 2 Tc = 27.6 ns with Tp and Tc the ``pclk`` and
``clk_core`` periods. Six cycles of each clock leave 32 ns over that. With
both resets together the need is 2 Tp - 2 Tc = 17.6 ns, and ``presetn`` alone
needs only to clear its synchronizer.

The resets can be asserted and released in either order, and each can be
asserted alone in traffic. At power-up both can be asserted together.

* ``clk_core`` may stop while ``rst_n`` is low, but it must run again for at
  least the minimum length before ``rst_n`` rises. ``pclk`` must run
  throughout a core reset, because the APB side aborts waiting accesses and
  withdraws its crossing requests on its own edges.
* ``req_ready``, ``tex_valid`` and ``miss_valid`` are 0 from the first
  ``clk_core`` edge after ``rst_n`` falls, one edge before the block's logic
  is reset. A group or miss can still transfer at that first edge and is
  then dropped by the reset, and a beat that transfers there is complete.
* After ``rst_n`` rises the block sweeps its 512 tags (64 cycles) and takes
  the descriptor table from the APB side, then raises ``req_ready``.
  Requests offered before that are simply not taken.
* After ``presetn`` rises, APB accesses are answered from the fourth ``pclk``
  edge. An access whose setup phase fell in the reset is taken then and
  performed in full, a crossing access after its crossing.
* After either reset, STATUS bit 1 reads 1 until the descriptor reload is
  back to idle. At the nominal clocks it reads 0 from the twelfth ``pclk``
  edge after the reset rises. Software that must know that the core holds the
  table can poll STATUS until the bit reads 0.
* ``test_mode`` bypasses both reset synchronizers. It must be 0 in
  functional operation.

A core reset loses every outstanding miss. The L1 returns exactly one fill
for every miss transferred after ``rst_n`` last rose, and none for a miss
transferred before that, because the id can be reused at once and a late fill
would be taken as the answer to the new miss. The simplest way is to hold the
L1's miss tracking for this block in reset while ``rst_n`` is low.

Clock-domain crossings
----------------------

``pclk`` and ``clk_core`` meet only in the configuration unit (``u_config``).
Each path between them ends in a two-flop synchronizer or in a register that
takes data held stable behind one.

.. list-table::
   :header-rows: 1
   :widths: 18 16 38 28

   * - Crossing
     - Direction
     - Scheme
     - Registers in ``u_config``
   * - Reset ports
     - into each domain
     - Each reset is asserted asynchronously and released through a
       two-flop synchronizer in its domain.
     - ``u_sync_core_reset``, ``u_sync_apb_reset``
   * - Reset state
     - both ways
     - Each domain's synchronized in-reset level clears a two-flop
       synchronizer in the other domain asynchronously, followed by two
       ordinary flops there. Logic uses only the last flop.
     - ``u_core_state``, ``u_apb_state``
   * - Descriptor table
     - pclk to clk_core
     - Four-phase request and acknowledge, each through a two-flop
       synchronizer. The 160-bit transfer copy is held by pclk from request
       to acknowledge and loaded in the core by the synchronized request.
     - ``u_desc_crossing.transfer`` to ``table_copy``
   * - Cache invalidation
     - pclk to clk_core
     - The same handshake. The core holds its request until the tag sweep is
       acknowledged.
     - ``u_inval_crossing``
   * - Counter snapshot
     - clk_core to pclk
     - The same handshake. The core holds the 128-bit snapshot from its
       acknowledge until the request falls, and pclk reads it after the
       synchronized acknowledge.
     - ``u_count_crossing.snapshot_copy`` to ``u_apb_slave.read_data``
   * - Scan data into the lanes
     - ports to the lanes
     - ``scan_in`` bits 15:0 reach the lanes' chains. They carry data only
       in ``shift``, where they are timed against ``clk_core``.
     - none

Each crossing path is bounded by one ``clk_core`` period with no hold check,
in both modes. The chip's constraints must not declare the two clocks as an
asynchronous group, since that would override these bounds. The handshakes
assume that three ``clk_core`` periods and a synchronizer setup fit in one
``pclk`` period, which holds for any ``clk_core`` above about 300 MHz with
``pclk`` at 100 MHz.

L1 rules
--------

* Return exactly one fill for every miss transferred after ``rst_n`` last
  rose, and none for a miss transferred before that, with the miss's
  ``miss_id``, in any order and at most one per cycle.
  ``fill_valid`` has no ready.
* Never present a fill at the same edge as its miss transfer.
* ``miss_addr`` is the block's byte address with bits 3:0 zero. The fill
  carries the 128-bit block as stored in memory.
* A cache invalidation waits until every outstanding miss has been filled, so
  an L1 that holds back a fill also holds back the invalidation.

Software rules
--------------

* After texture data in memory has changed, write CTRL bit 0 and wait for the
  access to complete. Groups accepted after it see only the new data. Groups
  in flight at the write may see either.
* A descriptor write takes effect for every group accepted after the access
  completes. Groups in flight keep the descriptor they were accepted with.
* An unbound texture is marked by writing its descriptor with BX, BY and BZ
  all 0, a null descriptor. Every texel of a group that names it returns
  ``32'h00000000``. The group's blocks are still looked up and fetched, so
  its misses go to the L1 and must be filled like any other, and its blocks
  can evict other textures' blocks from the cache. A descriptor with only one
  or two dimensions 0 gives the error color.
* An APB reset returns every descriptor to 4x4x4 linear. A slot that held a
  null descriptor then decodes its groups' blocks as 4x4x4 linear texels, so
  the driver must write its null descriptors again after an APB reset.
* A counter read captures all four counters at once. During a core reset it
  completes with ``apb_pslverr`` and reads 0. STATUS bit 0 shows the core
  reset as the APB side sees it.
* STATUS bit 1 is not only the caller's own access. It also reads 1
  throughout a core reset, during the descriptor reload after either reset
  and for one or two ``pclk`` cycles after any crossing access completes.

Floorplan
---------

The top is 397.44 x 305.64 um with its core 1.08 um in from each edge. The
four lanes sit in two rows around a horizontal spine that holds the top's
logic and the cache macros. The top's signals use M1 to M7 and the lanes'
use M1 to M6. M8 and M9 carry only the block's power grid.

Each lane (``txd_lane``) is 192.132 x 104.76 um, with its 306 signal pins on
its south edge on M5, between x 113.4 and 191.05 um of the lane, and its
supply pins on M6 straps 5.4 um apart across its whole width. Every signal
pin but ``clk_core``, ``scan_en`` and ``test_mode`` (the clock and the two
ports held by case analysis) is driven or received by a buffer of its own within
4 um of the pin (2.09 um at most on the layout of release 1.2.1), so the
lane's timing views give each output pin at most 0.27 fF of capacitance of
its own. The lanes stand as follows, with their pin edges facing the spine.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Lane
     - Lower left corner
     - Orientation
   * - ``u_lane0``
     - 1.104, 199.80 um
     - R0
   * - ``u_lane1``
     - 204.192, 199.80 um
     - R0
   * - ``u_lane2``
     - 1.104, 1.08 um
     - MX
   * - ``u_lane3``
     - 204.192, 1.08 um
     - MX

.. list-table::
   :header-rows: 1
   :widths: 10 42 30 18

   * - Edge
     - Pins
     - Span
     - Layers
   * - West
     - ``req_*``, ``miss_*``, ``fill_*``, ``clk_core``, ``rst_n``
     - Within the spine, y 105.84 to 199.80 um
     - M4, M6
   * - East
     - ``tex_*``
     - Within the spine, y 105.84 to 199.80 um
     - M4, M6
   * - South
     - ``apb_*``, ``pclk``, ``presetn``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``
     - Channel between lanes 2 and 3, x 193.236 to 204.192 um
     - M3, M5
   * - North
     - none
     -
     -

The texture unit's process and thermal monitor sits in a 25 x 25 um keep-out
inside the block, x 119.98 to 144.98 um and y 140.32 to 165.32 um from the
block's lower left corner. It holds no cells of the block and no block wiring
on M1 to M5. The block's buses and power cross it on M6 and above, so the
monitor's connections must stay on M5 and below.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with its supply pins on
the M9 straps. The grid is built as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 22 18 46

   * - Layer
     - Width
     - Pitch
     - Use
   * - M1, M2
     - 0.018 um
     - 0.54 um
     - Rails along the standard-cell rows
   * - M5
     - 0.12 um
     - 5.4 um
     - Straps in the spine and channels
   * - M6
     - 0.288 um
     - 5.4 um
     - Straps in the spine and channels
   * - M7
     - 0.544 um
     - 10.688 um
     - Straps over the whole block, joined to the lanes' M6 supply pins, a
       ``VSS`` and a ``VDD`` strap either side of each lane's vertical centre line
   * - M8, M9
     - 2.0 um, 1.0 um apart
     - 6 um
     - Mesh with the supply pins on M9, the M9 straps running north to south

The data macros join the M5 straps through a macro grid of their own from
their M4 bars. The tag macros have a grid of their own: M5 straps every
1.08 um, M6 and M7 straps 0.544 um wide every 1.5 um, joined from M4 to M8.

The chip's grid must feed the M9 straps through bumps no more than 50 um
apart. The block's IR analysis takes each bump as a 16 um pad that feeds every
M9 strap of its rail under it, at points 2 um apart along the strap. The two
rails' bumps are half a grid step apart in both directions. The points are in
``signoff/txd_top.toml``, written by ``scripts/feed_points.py`` from the final
DEF.

.. list-table::
   :header-rows: 1
   :widths: 10 30 22 18 20

   * - Rail
     - Bump centres
     - First centre (x, y)
     - Bumps, points
     - Grid
   * - ``VDD``
     - x 9.28 to 359.28 um, y 13 to 263 um
     - 9.28, 13.00 um
     - 48, 912
     - 50 um in x and y
   * - ``VSS``
     - x 31.08 to 381.08 um, y 38 to 288 um
     - 31.08, 38.00 um
     - 48, 1,008
     - 50 um in x and y

The specification allows a static IR drop of 2.5% per rail over both levels
inside the block, 0.6% in a lane and 1.9% at the top, and the chip's drop comes
on top of it. The figures are in the README, from the release run.

The IR analysis loads the block as follows. The macro figures are the power
of each macro's Liberty view at the workload plus the specification's IR
figure for that macro.

.. list-table::
   :header-rows: 1
   :widths: 30 26 44

   * - Load
     - Figure
     - Basis
   * - Each lane (four)
     - 37.58 mW
     - Sign-off power of the lane at the workload
   * - Each tag macro (eight)
     - 3.43 mW
     - 2.43 mW from Liberty plus 1.0 mW
   * - Each data macro (two)
     - 6.42 mW
     - 2.42 mW from Liberty plus 4.0 mW
   * - Supply current of the block, each rail
     - 284 mA
     - The top's sign-off power, 199.1 mW, at 0.7 V

Scan
----

In ``shift`` both ``scan_en`` and ``test_mode`` must be 1 and both clocks run
at 100 MHz. ``scan_en`` is also the test enable of the clock gates, which are
all open while it is 1. ``test_mode`` bypasses the reset synchronizers to
``rst_n`` and ``presetn``, which the tester then drives as ordinary inputs,
timed in ``shift`` like the other inputs. ``test_mode`` stays 1 for the whole
test, capture cycles included, and ``scan_en`` is 0 only in capture.

.. list-table::
   :header-rows: 1
   :widths: 22 16 20 42

   * - Scan bits
     - Clock
     - Flops per chain
     - Place
   * - 3:0, 7:4, 11:8, 15:12
     - ``clk_core``
     - 1,728 or 1,729
     - Lanes 0, 1, 2 and 3, chains 0 to 3 of the lane
   * - 19:16
     - ``clk_core``
     - 1,886 or 1,887
     - Top
   * - 20
     - ``pclk``
     - 368
     - Top, APB registers and the pclk side of the crossings

A lane's chains run from the top's ``scan_in`` pins to its ``scan_out`` pins
with no top flop between, so all 20 ``clk_core`` chains are loaded in 1,887
shift cycles and the ``pclk`` chain in 368. All flops but the 20 synchronizer
flops of the top (two in each of the two reset synchronizers, the two
reset-state synchronizers and the six handshake synchronizers) is on a chain.
The chains contain no lockup latches, since each stays within one clock
domain. The scan flops have inverted outputs, so each flop inverts its data,
and a chain's inversion follows from its length in the netlist.

The crossing paths between ``clk_core`` and ``pclk`` carry no hold check in
either mode, so a capture should not pulse both clocks at the same edge. In
``func`` both ``scan_en`` and ``test_mode`` are 0.

Hand-off views
--------------

Each level, ``txd_lane`` and ``txd_top``, is handed off with the following
views. ``make handoff`` builds them in ``build/handoff`` from the layouts and
sign-off runs of the checkout and compares each with ``handoff/manifest.tsv``,
which names the run that made it.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - Merged layout, the lanes inside the top
   * - LEF
     - Abstract with pins, obstructions on M1 to M7 and the M9 supply pins
   * - Liberty
     - Slow, typical and fast corners, each written in a session of its own.
       Timing through the SRAM macros rests on their typical-only models
       with a 10% derate.
   * - Netlist
     - Flat Verilog with scan inserted, and the database of the final layout
   * - SPEF
     - One file for each level (``txd_lane.spef``, ``txd_top.spef``)
   * - SDC
     - One file per mode, ``func`` and ``shift``, as written and as resolved
       on the netlist
   * - Scan
     - Chains, their lengths and the flop order
   * - Vt mix
     - Instances per threshold voltage at each level. No SLVT instance.
   * - Pins, power
     - Pin table, power per rail at the workload, and at the top the supply
       feed points of the IR analysis
   * - Limits
     - The signed-off limits of the level

The kit has one set of RC extraction rules, so the sign-off run extracts
each level once. The slow, typical and fast corners all read the same SPEF
file with their own Liberty, and ``make handoff`` stops if the sign-off run
wrote different parasitics for two corners.

Release 1.3
-----------

Release 1.3 adds the null descriptor and changes nothing else that the chip
sees. The change is an ECO of the lane, made in its texel pipes on the
released 1.2.1 layout. The ports, pins, protocols, port budgets, floorplan,
power grid, clock trees and scan chains are those of release 1.2.1.

The lane's ECO adds a few gates and hold buffers between its released cells,
none of which moved. Its hold repair used a margin of 12 ps above the hold
uncertainty, where the released flow uses 10 ps. The timing, hold-buffer and
power figures given above are release 1.2.1's. The ECO's are in the README,
from the release run, and its targets in the specification's section Release
1.3.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Release 1.3
   * - Lane LEF
     - Written again from the ECO lane (``build/txd_lane_eco``), with the
       outline, pins and obstructions of release 1.2.1
   * - Lane Liberty
     - Written from the ECO lane on its own sign-off parasitics, at the slow,
       typical and fast corners
   * - Lane GDS, netlist and DEF
     - The ECO lane's
   * - Top GDS
     - Release 1.2.1's top streamed again with the ECO lane's GDS in each of
       the four lane places (``build/txd_top_eco``)
   * - Top netlist, DEF and pins
     - Release 1.2.1's, unchanged

Release 1.4
-----------

Release 1.4 adds spare-cell clusters to the release 1.3 layouts of both levels
and changes nothing that the chip sees. Its base layers are the ones to
freeze: a later fix is made in metal and vias only, with the spare cells that
are already placed. The ports, pins, budgets, floorplan, power grid, clock
trees and scan chains are those of release 1.3, and the spare cells' inputs
are tied, their outputs open.

Each level's spare list is a hand-off view. It gives each spare cell's
cluster, instance, cell and place, and for each spare flop the nearest leaf
clock nets of each clock with their arrival at SS and FF.

A fix that uses a spare flop follows these rules.

- Its clock comes from the clock-gate output (leaf net) of the register group
  with which the new flop exchanges data, never from a store macro's leaf and
  never from another pipeline stage's gate, whose enable differs.
- It joins a chain between two flops of that same leaf, where hold is met
  unaided, and the chain's length in the scan view changes by one.
- The register skew inside a lane is 55 ps at SS and 42 ps at FF against a
  hold slack of about 10 ps, so a new path may need the cluster's delay cells
  (``HB1xp67``) for hold.
- A crossing fix uses the asynchronous flop of the clusters at the APB
  crossings, since a scan flop has no clear.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Release 1.4
   * - Lane LEF
     - Written again from the spare lane (``build/txd_lane_spare``), with the
       outline, pins and obstructions of release 1.3
   * - Lane Liberty
     - Written from the spare lane on its own sign-off parasitics
   * - GDS, netlist and DEF of both levels
     - The spare layouts' (``build/txd_lane_spare``, ``build/txd_top_spare``)
   * - Spare list
     - One per level

Known limitations
-----------------

Latency of groups of three or more waves
   A group that finds the intake idle and whose blocks are resident takes 12
   edges plus its wave count. One and two waves meet the specification's
   limit of 14 edges. Three waves take 15 and four take 16, as when all eight
   texels of a group fall in one lane with two texel pipes. No pipeline depth
   that keeps the throughput brings four waves to 14. A group that waits in
   the intake, or misses, has no fixed latency.

HDR endpoint modes
   The decoder treats any HDR color endpoint mode (2, 3, 7, 11, 14 or 15) in
   any partition as an error of the whole block, so every texel of the block
   returns the error color. The Khronos Data Format Specification, chapter
   ASTC Compressed Texture Image Formats, section LDR and HDR Modes, gives
   the error color as the result of an HDR endpoint mode in LDR mode, that is
   for the partition that uses it, and its section LDR Endpoint Decoding says
   the same of mode 14. A texel of an LDR partition in a block whose other
   partition uses an HDR mode therefore has its LDR color under the Khronos
   text and the error color from this decoder. One-partition blocks and
   blocks whose partitions all use HDR modes decode alike.

sRGB alpha
   The decoder follows version 1.3 of the Khronos Data Format Specification,
   which expands the alpha endpoints of an sRGB texture as ``(C << 8) | C``.
   Version 1.4.0 expands them as ``(C << 8) | 0x80``, like R, G and B, and
   the public reference decoders do the same, so their sRGB alpha can differ
   from this decoder's by 1.

Reference model cross-check
   The reference model that gives the bench's expected texels is compared
   with a public reference decoder by ``model/check_cross.py``, which runs
   by hand outside CI. Because of the decoder's Python binding, it compares
   only the z = 0 plane of each block, and texels with z > 0 only through
   one-partition blocks rebuilt with the weight grid's x or y axis swapped
   with z. Texels with z > 0 of blocks with two or more partitions and
   texels with z > 0 and both x and y above 0 are not compared, so the
   partition hash terms in z are checked only by the model's hand-worked
   vectors. Blocks that mix LDR and HDR modes are left out, since the design
   differs there on purpose.

Lane mutants that no legal stimulus reaches
   The sign-off mutation check of the lane leaves two mutants alive, one in
   each draw, and neither changes what the texel port delivers within the
   specification. One holds bit 0 of BX x BY at 1 in the block volume of a
   texel pipe's partition hash. For dimensions 3 to 6 that product is odd or
   at least 12, so no footprint crosses the 31-texel limit below which the
   hash doubles its coordinates. The footprints that do cross it have a
   dimension outside 3 to 6, and all their texels return the error color.
   The other removes the lane reset from the stage-7 valid of one texel pipe,
   which then keeps a texel only after a lane reset of a single ``clk_core``
   edge. The top holds the lane reset for at least two edges after any
   ``rst_n`` pulse, because the release passes through the reset
   synchronizer. A parent other than ``txd_top`` that resets the lane for a
   single edge is not covered by any bench, only by the equivalence of the
   netlist with the RTL.

Mutants that no legal stimulus reaches
   The sign-off mutation check of the top leaves two of its 30 mutants alive,
   and neither can be seen within the specification. One changes a color
   integer-sequence unit that only twelve or more color values in the range
   0 to 79 use. Twelve such values need 76 bits. A block needs at least two
   partitions for twelve values, which leaves it at most 75 bits for colors
   after its 29 configuration bits and the minimum of 24 weight bits. The other
   removes the reset of the first stage of the counter-read acknowledge
   synchronizer. A reset of the minimum length flushes that stage to 0 as
   its own reset would, and with ``clk_core`` stopped it can only let the
   acknowledge rise before any access can be answered.
