Design review
=============

The plan was reviewed twice before design work, by working concrete cases
through the requirements and the plan, and its outline again for release 1.2. Findings from the implementation and
its sign-off runs follow in the same form. Only faults shown by a failing case
are listed. The specification carries every fix of the two plan reviews.
Bench runs are runs of the top-level testbench, named by the ``+test=NAME``
argument that selects them. A case is one of the sequences within a run.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 7 27 9 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - All eight texels of a group in one resident block went to one lane in
       one wave. With two texel pipes six texels were lost and the group's
       output slot never filled.
     - serious
     - A wave carries at most ``TEXEL_PIPES`` texels to a lane and one block
       to a lane bank, planned at the request register. A second intake entry
       keeps the request port running.
     - ``+test=protocol`` run (case ``dr1``), which also checks 12 plus the
       wave count. ``+test=lanes`` run (every lane and texel pipe, with
       two-wave groups mixed in). Cycle model (group A three times).
   * - DR-2
     - The two-wave case of the requirements (two texels in one lane bank
       from different blocks) took 15 edges. Groups of more waves had no
       stated latency.
     - serious
     - Wave-1 tag addresses come straight from the request ports, so one wave
       takes 13 edges and two take 14. A group of three or more waves takes
       12 plus its wave count, stated as a limitation.
     - ``+test=workload`` run (figure ``resident_latency_cycles``, held to 14,
       and 12 plus waves asserted on every resident group that finds the
       intake idle). Latency pass of the ``+test=lanes`` run (13 edges for one
       wave, 14 for two). Placed timing of the wave-1 address path.
   * - DR-3
     - Blocks A and B of one group share an entry. B's allocation evicted a
       resident A before A was read, and the repeated lookup evicted B, for
       ever. With both missing, both were allocated and a reversed fill left
       B's tag over A's row.
     - serious
     - A served bit per texel, hitting texels dispatched while others miss,
       one allocation per entry per pass, never an entry claimed in the pass
       by a matching tag, and a repeat for unserved texels only.
     - Message and cycle models. ``+test=protocol`` run (case ``dr3``).
   * - DR-4
     - A group's tag read of entry E was made before the head group allocated
       E, so it still saw the old block valid and read the rewritten row.
     - serious
     - When the head group allocates, the tag results of the group behind it
       are discarded and read again once the head has been dispatched.
     - Cycle model (group B, C, C after a group using A). ``+test=protocol``
       run (case ``dr4``).
   * - DR-5
     - A two-wave group needs two reads of one single-port tag macro, but each
       macro was read once per group.
     - serious
     - Waves are planned before the tag reads, and each wave reads each tag
       macro at most once.
     - ``+test=protocol`` run (case ``dr5``).
   * - DR-6
     - With ``tex_ready`` registered a group was repeated or lost. With
       ``miss_ready`` registered a miss was sent twice and its second fill
       landed after the id was reused.
     - serious
     - ``tex_ready`` and ``miss_ready`` drive their own output register's
       enable, the valid's next state and the slot release directly.
     - ``+test=protocol`` and ``+test=traffic`` runs with both ready signals
       random every cycle, a scoreboard that counts each group and miss once
       and an L1 model that flags a second miss on an outstanding id. Port
       slack at sign-off.
   * - DR-7
     - An APB reset alone reached the core only through toggle parity, so the
       core kept a stale descriptor, took one of sixteen, or started an
       invalidation.
     - serious
     - Four-phase handshakes. The pclk domain's reset state is synchronized
       into the core, which reloads all 16 descriptors when it clears.
     - ``+test=reset_apb`` run (``presetn`` alone in traffic after even and
       odd numbers of writes and invalidations). The sign-off crossings
       check.
   * - DR-8
     - A counter read during a core reset waited for an acknowledge that
       never came, or returned a stale snapshot.
     - serious
     - The core's reset state is synchronized into pclk. While it is set a
       counter read completes at once with ``apb_pslverr``.
     - ``+test=reset_core`` run (counters polled across ``rst_n`` with
       ``clk_core`` running and stopped).
   * - DR-9
     - One decode per block gave an sRGB and a linear view of the same blocks,
       or two footprints, the same colors.
     - serious
     - The decoded row depends on the block alone. Footprint and sRGB flag
       travel with each texel.
     - ``+test=decode`` run (case ``dr9``).
   * - DR-10
     - A texel offset beyond the footprint indexed past the 64 weights and
       returned unknown bits.
     - minor
     - An offset outside the footprint, or a weight grid larger than it,
       gives the error color.
     - ``+test=decode`` run (case ``dr10``). The four-state check of the
       control outputs after reset.
   * - DR-11
     - The westmost macro column's pins faced the lane edge, and one data
       macro's pins faced the other macro.
     - serious
     - Macro columns are mirrored so that every pin edge faces logic. The data
       macros face a common channel.
     - Floorplan check of macro orientation and pin edges,
       ``make check-lane`` and ``make check-top`` on the placed layouts and
       ``make check-final-lane`` and ``make check-final-top`` on the routed
       ones. Global-route congestion at the macro pins: not yet run as a
       recorded run.
   * - DR-12
     - M7 is vertical and cannot carry the east-west buses over the monitor.
     - minor
     - The buses cross the keep-out on M6 or pass it on M2 and M4.
     - Floorplan check of the keep-out (no cell inside, M1 to M5 blocked),
       ``make check-top`` on the placed layout and ``make check-final-top``
       on the routed one. Global-route congestion around the keep-out: not
       yet run as a recorded run.
   * - DR-13
     - With both ready signals registered the credit loop was 16 edges,
       leaving no spare slot.
     - minor
     - ``tex_ready`` frees the slot directly and the credit crosses the spine
       in one register. The loop is 15 edges against 16 slots.
     - ``+test=workload`` run (figure ``texels_per_cycle`` of at least 8.0).
   * - DR-14
     - ``TEXEL_PIPES`` at 3 cannot give twelve texels a cycle through an
       eight-texel port, and at 1 gives four.
     - minor
     - The specification states it. Any value but 2 goes back through review.
     - First synthesis of the lane, 28,650 cells at ``TEXEL_PIPES`` 2, in the
       run record First synthesis and the texel pipe count.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 12 27 9 27 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Second review case 1
     - The head group needs A and B, which share entry E, and C elsewhere, and
       all three miss. A and C are allocated. When C's row is written the
       repeated lookup allocates B into E while A's miss is still
       outstanding, so the blocks evict each other for ever or A's fill is
       written as a row under B's tag.
     - serious
     - No entry is allocated while it has a miss or row write outstanding,
       nor in a pass in which a wave found its tag matching, whether that
       block was read or waited. The lookup repeats while any texel is
       unserved, and a pass that held a texel back behind a read entry is
       followed by another.
     - Message and cycle models with groups of three texels. Both fail with
       the older rule. ``+test=protocol`` run (case ``dr3``, same-entry
       triple).
   * - Second review case 2
     - The reset-state flag is set asynchronously while the receiving domain
       runs, so two flops behind it could see different values (``apb_pready``
       sees the reset, ``apb_pslverr`` does not).
     - serious
     - The asynchronously set flag is followed by two ordinary flops in the
       receiving domain, and logic uses only the last. The minimum reset
       length includes their delay.
     - ``+test=reset_min`` and ``+test=reset_sweep`` runs (a reset started in
       each cycle of a crossing). Unit bench ``config_tb`` (each reset at 60 ns
       started at 53 offsets into each crossing). The sign-off crossings
       check.
   * - Second review case 3
     - A cache invalidation had no completion point and no order against
       requests and outstanding fills.
     - serious
     - ``apb_pready`` is held until the core acknowledges after the last tag
       is cleared. The core drains first, so groups accepted afterwards never
       use data fetched earlier, outstanding fills included.
     - Message and cycle models. ``+test=decode`` run (case
       ``invalidate``), ``+test=apb`` run (invalidations with groups in
       flight) and ``+test=reset_sweep`` run (``rst_n`` swept over an
       invalidation).
   * - Second review case 4
     - The top's IR-drop analysis had no stated load for the four lanes,
       whose 72 mW of macro power and 112,000 cells draw through the top's
       grid.
     - serious
     - The top's IR analysis loads each lane with the power of that lane's
       own power analysis, its six store macros and its cells with the
       workload activity.
     - Not yet run. The top's sign-off IR check loads each lane, as a
       hardened block, with the power of the lane's own sign-off run by
       default, since the top's configuration names a power only for the tag
       and data macros. The lane's power check has not yet given a figure,
       so the top's IR checks so far had the lanes unloaded. A whole
       sign-off run of the lane followed by one of the top will cover it.

Implementation findings
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 7 27 9 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-15
     - The top was timed with the lane's Liberty views. A scan input of lane
       1 passed there and missed by 30.0 ps in flat timing of both levels in
       ``func`` at SS (``scan_in[7]`` to ``g_pipe[0].u_dispatch.q[25]``).
       The top's functional constraints bounded the scan ports by one period
       with clock latency ignored, while their delays counted from the
       tree's mean arrival (588 ps); a view, whose arcs hold the lane's
       insertion delay, cannot carry such a bound. The views were also
       written from the flow's own extraction, up to 8 ps off sign-off's.
     - minor
     - The views are written from the sign-off run's SPEF. The scan ports
       are timed in ``func`` against their chain's clock like other ports,
       with a delay of 0 as in ``shift``; the specification gives them no
       budget in that mode.
     - ``make boundary-timing`` (every lane pin, views against flat timing,
       fails above 5 ps) and ``make flat-timing`` (both modes at SS and FF).
       Run records: lane views against flat timing, and the release run.
   * - DR-16
     - The specification's IR model gives 1 mW to each tag macro and 4 mW to
       each data macro. The sign-off IR check adds each figure to the power
       of the macro's Liberty view at the workload, 2.43 mW for a tag macro
       and 2.42 mW for a data macro, so the top is analysed at 3.43 and
       6.42 mW a macro and the tag column at 27 mW against the model's 8 mW.
       The total, 199.1 mW, equals the top's own power and the four lanes'
       (37.65 mW each) with the macros so loaded.
     - minor
     - Kept. The top's figure is above the specification's model, so a grid
       that passes it also passes the model. The top's grid was sized for it
       (run record of the top's static IR drop).
     - The top's sign-off IR check: 1.32% on ``VDD`` and 1.45% on ``VSS``
       against 1.9% (was 11.25% and 11.69%). The flow's own drop analysis
       (``flow/top/drop.tcl``) reads the same feed points.
   * - DR-17
     - Software that polls STATUS bit 1 for the end of its own crossing
       access finds it at 1 with no access in flight, throughout a core reset
       and for up to twelve ``pclk`` edges after either reset. The descriptor
       reload that a reset leaves waiting counts as a transfer.
     - minor
     - RTL unchanged. The Interface document gives the bit as any crossing
       transfer or the descriptor reload pending or not yet back to idle,
       with its extent after each reset, and the specification says how the
       bit is formed.
     - The ``+test=apb`` run reads STATUS in the first ``pclk`` cycle after
       a counter read, a DESC write and a CTRL write of 1, where bit 1 must
       be set, and three edges after each, where it must be clear. It also
       holds ``rst_n`` low and expects 3 once bit 0 is set, 2 in the first
       read with bit 0 clear after the reset, and 0 from the twelfth
       ``pclk`` edge after ``rst_n`` rises. The ``+test=reset_apb`` run
       expects bit 1 set in the first ``pclk`` cycle after the first access
       after each APB reset, and clear from the twelfth edge after
       ``presetn`` rises, or three edges after that access when it is a DESC
       write. The Interface document gives the twelfth edge as the bound at
       the nominal clocks. The ``+test=reset_sweep`` run still polls the bit
       without judging it.
   * - DR-18
     - The top places the four lanes without overriding their
       ``TEXEL_PIPES``, and the lane is hardened on its own, so only the two
       defaults tie the lane's ports to the top's dispatch and collect. A
       change to one default alone gives a lane whose port widths do not
       match the top.
     - serious
     - A build-time check at the start of every synthesis of the top
       compares the two defaults, and the per-pipe port widths of the lane's
       netlist with the top's value, and stops the build on a mismatch.
     - The check itself in ``make synth-top``. ``make pipes-check`` (short
       bench runs with both levels at one and at three pipes).
   * - DR-19
     - The recorded sign-off run of the lane at commit c293b87 left alive
       mutant 29 of its draw over all modules, which holds bit 0 of
       ``footprint_3[2:0] * footprint_3[5:3]`` at 1 in the block volume of pipe
       0's partition hash (``txd_texel_partition_hash.v``, line 57). The volume
       sets ``small_block``, which doubles the hash coordinates of blocks of
       fewer than 31 texels. Every bench run passed with it, and the sign-off
       proof stopped at its limit without a verdict.
     - none
     - None, since no input changes an output. A descriptor holds any dimension
       from 0 to 7, and dimensions 3 to 6 decode. That covers the ten 3D
       footprints, 3x3x3 to 6x6x6, of the ASTC chapter of the Khronos Data
       Format Specification and the 54 other combinations. For all of them BX x
       BY is either odd (both dimensions 3 or 5), where bit 0 is already 1, or
       even and at least 12. An even product gives at least 36 texels and the
       mutant adds BZ to that, so both volumes stay above 31. The only small
       footprint is 3x3x3 (27 texels), whose product 9 is odd. The 11
       footprints that the mutant moves across 31, such as 2x2x7 (28 to 35
       texels) and 5x6x1 (30 to 31), all have a dimension outside 3 to 6 and
       give every texel the error color. The error bit travels with the texel
       beside its partition and replaces the interpolated color in the last
       stage, so the changed partition never reaches ``texel_data``.
     - Lane sign-off run at c293b87, mutation check (survivor 29, ten runs
       passing). No bench case can catch it. The ``+test=decode`` run covers
       the error color of descriptors with a dimension outside 3 to 6 (0x4x4,
       4x1x4, 4x4x2 and 7x5x5).
   * - DR-20
     - The same run left alive mutant 94 of its control draw, which removes
       ``lane_rst`` from the reset of ``valid_7`` in pipe 1
       (``txd_texel_pipe.v``, line 61). ``valid_7`` then takes ``valid_6`` at
       the first reset edge. The sign-off proof, with ``lane_rst`` free, found
       a difference at its fifth frame, and every bench run passed.
     - none
     - None, since only a reset of a single ``clk_core`` edge shows it and the
       top never gives one. The valid chain has no enable. Back-pressure from
       ``tex_ready`` ends at the output buffer and the request port, and
       nothing after the dispatch register stalls. A reset clears ``valid_4``
       to ``valid_6`` and ``valid_8`` to ``valid_10`` at its first edge and the
       mutant's ``valid_7`` at its second. What remains is one extra load of
       the stage-8 registers (tag, channel weights, endpoint pair) at the
       second edge. Stage 9 reads them only on ``valid_8``, which after the
       reset follows a texel that reloads stage 8 first. ``lane_rst`` is
       ``core_rst`` registered once, and ``core_rst`` follows the reset
       synchronizer, whose second stage is cleared by ``rst_n`` and set again
       at the second ``clk_core`` edge after ``rst_n`` rises. Any ``rst_n``
       pulse therefore gives at least two reset edges, exactly two when
       ``clk_core`` is stopped for the whole pulse, and the minimum reset gives
       53 at the nominal clocks. With ``test_mode`` high the synchronizer is
       bypassed, and the minimum of six ``clk_core`` cycles gives six. The
       stale stage-8 data can reach ``texel_data``, with ``texel_valid`` low,
       only when ``scan_en`` rises from the third reset edge on. That is shift,
       in which the texel port transfers nothing, and the mutation check holds
       ``scan_en`` at 0.
     - Lane sign-off run at c293b87, mutation check (survivor 94, ten runs
       passing). No bench case can catch it within the specification. The
       ``+test=reset_core``, ``+test=reset_min`` and ``+test=reset_sweep`` runs
       assert ``rst_n`` in traffic, with ``clk_core`` stopped and with the scan
       controls raised.

Review of the release 1.2 outline
---------------------------------

Release 1.2 re-sizes the lane to 52% utilization and shrinks the top around
it. The outline change was reviewed twice in the same way as the plan: once on
the first estimate of the new outline, and once, by a reviewer with the
requirements and the new Floorplan section only, on the outline as built.

.. list-table::
   :header-rows: 1
   :widths: 7 27 9 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-21
     - A lane of 191 x 106 um gives a spine of 89 um, which puts the 84 um
       data macros 2.5 um from the pin edges of ``u_lane0`` and ``u_lane2``.
       The floorplan check's 10 um in front of a pin edge then fails for any
       spine under 104 um, the M2 and M4 bands beside the data macros fall
       from about 20 um to 2.5 um, and the keep-out at a third of the
       narrower die lands inside data macro 1's halo.
     - serious
     - The lane's pins stay east of x 113.4 um in the lane, clear of data
       macro 1 and its halo, and the floorplan check measures the clearance
       in front of the pins themselves, with the other macro's halo. The data
       macros move 9.126 um west, so that data macro 1 keeps 11.41 um from the
       keep-out, and data macro 0 stands 14.6 um from the tag column's pin
       edge. The spine is 93.96 um, with 4.98 um between a data macro and a
       lane.
     - ``make check-top`` and ``make check-final-top`` pass on the 1.2
       layout. ``make -f flow/common/stages.mk LEVEL=top check-bad`` moves one
       lane pin to x 100 um and the check fails on ``u_lane0`` and
       ``u_lane2`` (4.97 and 4.99 um). Global route of the top: 8 gcell edges
       over capacity, at the south corners of data macro 0 and beside the tag
       column, none around the keep-out, and detailed routing ends with no
       violation (run record "Release 1.2 outline").
   * - DR-22
     - The top's M7 straps are pitched at 10.816 um so that a VDD and VSS
       pair straddles each lane's centre line, 20 pitches apart. A 191 um lane
       with a 10 um channel puts the centre lines 18.58 pitches apart, so one
       column of lanes is fed 4.1 to 4.9 um from its straps, and the smaller
       die holds 48 VDD bumps where it had 63.
     - serious
     - The M7 pitch is derived again from the new lane: 167 tracks
       (10.688 um), 19 of them between the lanes' centre lines to within
       16 nm. The feed points are written again for the new die, 48 bumps a
       rail.
     - Top sign-off's static IR drop on the 1.2 layout: 1.39% (VDD) and 1.40% (VSS), against
       1.9%. The M7 pair straddles each lane's centre line, 0.368 um from
       each strap's centre at the west lanes and within 0.384 um at the east
       lanes.
   * - DR-23
     - The top's tag and data macros are centred in the spine, at y 110.82
       and 126.804 um, which is 0.75 of an M4 pitch off the grid on which the
       lane's store pins are.
     - none
     - None needed. The macros are placed without ``-exact``, and the placer
       puts them at 110.832 and 126.816 um (before the tag column's shift),
       on the same place of the M4 grid as the lane's store macros.
     - Top floorplan DEF (run record "Release 1.2 outline"); detailed route
       of the top with no violation.
   * - DR-24
     - Lane pins between x 113.4 and 148.8 um face the south edge of the third
       store column, 9.5 um away, and 135 of the 306 pins land there.
     - none
     - None. The column's south edge holds no pins, and 8.4 um of rows lie
       between it and the core edge, which the pins' wires use.
     - Lane sign-off (routing, slack and electrical pass). ``make
       boundary-timing`` in the release run puts every lane pin within 5 ps
       but ``texel_data[22]`` (7.48 ps, listed open), which lies in the east
       region, not in front of the column.
   * - DR-25
     - The Floorplan section said that a 104 um spine would cost about
       126,700 um2. With this lane it needs a channel of 23.9 um for 1.3:1,
       or breaks the ratio.
     - minor
     - The specification says so.
     - Document.
   * - DR-26
     - The densities that decided the lane's columns (57%, 58% and 65%) did
       not follow from the stated cell area over the full regions.
     - minor
     - The specification states their basis: rows of each region less the
       macros' 2 um halos, from the per-region cell areas of the first layout.
     - Run record "Release 1.2 outline".
   * - DR-27
     - Rows could lie in the 0.576 um gaps between stacked macros, boxed in
       between M4 obstructions.
     - none
     - None. The taps' halo of 2 um cuts the rows back from every macro, so
       no row lies within a store column or between the tag macros.
     - Lane and top DEF rows (run record "Release 1.2 outline").
   * - DR-28
     - The west lanes at x 1.104 um are off the M3 grid, so a lane pin on M3
       would be off the top's tracks.
     - none
     - None. The lane's pins are on M5 only, and 1.104 um is 23 M5 pitches.
       The specification names the layer.
     - Floorplan check (pins) and the top's detailed route.
   * - DR-29
     - The layers of the 127 south pins were not stated, and M5 alone holds
       114 of them at two tracks apart.
     - minor
     - The specification names M3 and M5, which the pin placer uses.
     - Floorplan check on the 1.2 layout (every pin on its edge, within 20 um
       of the channel).
   * - DR-30
     - Four figures were loose: the lanes are 19.0015 pitches apart, the
       margins are 2.22 um, not 2.2, only the core's north edge keeps its
       place on the M4 grid, and the 5.4 um strap pitch is not a whole number
       of M6 tracks.
     - minor
     - The specification gives the exact figures. The strap pitch is
       unchanged from release 1.1.
     - Document.
   * - DR-31
     - The tag column, centred in the new spine, ended on one of the core
       grid's M6 strap pairs, and the router left four V6 cut spacing
       faults where the column's grid and the core grid put cuts 8 nm apart.
     - serious
     - The column moves 2.496 um south (52 M4 tracks), so that both ends of
       its grid lie midway between strap pairs.
     - Top detailed route with no violation; whole-die DRC of the top.
   * - DR-32
     - The floorplan check's rule that no chain ends on a synchronizer's
       first stage matched ``u_stage10`` of a pipe, and failed the 1.2 lane.
     - minor
     - The check matches ``stage1`` as a whole name.
     - ``make check-final-lane`` on the 1.2 layout; the rule matches
       ``u_sync_core_reset.stage1`` and not ``u_stage10.q[2]``.
   * - DR-33
     - The README of release 1.1 called both levels signed off while the
       lane's utilization failed the project's floorplan check and the top's
       whole-die DRC had not finished.
     - minor
     - The specification's Sign-off section states when the design is signed
       off, and the README and the release notes of 1.1 follow it.
     - README.
   * - DR-34
     - The first release run of 1.1 failed its DRC because a KLayout process
       of it was stopped together with another run's.
     - minor
     - A release run starts only once the working checkout's runs have ended,
       and processes are stopped by their own numbers only.
     - Release 1.2 run.
   * - DR-35
     - The lane's timing views put ``texel_data[22]`` 7.48 ps away from flat
       timing at SS (the boundary check allows 5 ps): timing-driven placement
       had drawn the lane's port buffers up to 30 um inside its edge, and the
       view counted the wire from an output buffer to its pin twice, in the
       arcs and as 1.71 fF of output pin capacitance.
     - serious
     - After placement the flow puts each port buffer on the core's edge in
       front of its pin, and its checks fail a layout with a port buffer more
       than 4 um from its pin.
     - ``make boundary-timing`` on the release 1.2.1 layouts; the flow
       checks at placement, tree and finish, seen to fail on the 1.2 lane
       (``scan_in[0]`` 30.2 um).

Review of the release 1.3 ECO
-----------------------------

Release 1.3 adds the null descriptor as an ECO on the release 1.2.1 databases.
The ECO's plan was reviewed twice in the same way as the design's plan, by
working cases through the requirements, the plan and the released project,
once across operation, mode changes and budgets and once across budgets,
sign-off and mode changes. Both reviews found the new rule right in every path
worked. Descriptors with one or two dimensions 0 stay magenta, and
void-extent, error, out-of-footprint and sRGB texels under a null descriptor
give zero. Neither found a setup risk on the changed paths in the risk
analyses of release 1.1 (run record "Risk analyses on the signed-off
layouts"). There the paths into the stage-5 tag keep over a quarter of the
period, and no stage-10 endpoint is among the interpolation's worst 20 paths.

.. list-table::
   :header-rows: 1
   :widths: 7 27 9 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-36
     - The bench opens ``tests/cases/NAME`` from the project's root, which
       holds the released cases. None of them has a null descriptor, so an ECO
       lane that still gives magenta passes, and a case that exists only in
       the patched copy stops the bench as missing.
     - serious
     - The test patch makes the bench take its case folder from its
       ``+cases`` argument, which the ECO's design descriptions set to the
       patched copy. The ECO's cases hold null descriptors in each pipe, with
       both sRGB values, resident and missing blocks, void-extent and error
       blocks, and descriptors with one and with two dimensions 0.
     - The ``[[fault]]`` of ``signoff/txd_lane_eco.toml``, which puts release
       1.2.1's stage-10 select back into the patched RTL and must fail
       ``bench``. The null-texel counts that the bench prints, at least one
       in each pipe.
   * - DR-37
     - A patch taken from a new synthesis swaps whole register cones, since
       only register names survive. The 24 R, B and A bits of stage 10 bring
       each pipe's rounding adders over, some hundreds of cells a lane
       against the 150 aimed at, placed in leftover sites. With that netlist
       as ``files.synth``, ``equiv`` must also prove every unchanged
       multiply-add cone against a new mapping, and an undecided point fails
       there.
     - serious
     - The edit is written by hand at the changed registers, 30 cells a pipe
       with none removed, by one script (``eco/null_descriptor.tcl``) applied
       to the released synthesized netlist, which becomes the ECO's
       ``files.synth``, and to the routed database. ``rtl`` proves the result
       against the patched RTL, with every changed point proved.
     - The frozen figures ``cells_added``, ``cells_removed`` and
       ``cells_resized``, under 150 in all. ``equiv`` and ``rtl`` on the ECO
       lane, with ``points.txt`` naming none of the changed registers.
   * - DR-38
     - The top's stage stamps, its sign-off macro entry, the lane view step
       and the whole-die DRC all read ``build/txd_lane``. An ECO written there
       makes the next ``make`` rebuild the whole top, breaks the view step
       (release 1.2.1's parasitics lack the new nets), unseals the lane's DRC
       report and leaves the frozen start equal to the final layout, which the
       sign-off command refuses. The own checks would time the release 1.2.1
       lane and pass.
     - serious
     - The ECO builds in ``build/txd_lane_eco`` and ``build/txd_top_eco``. The
       lane starts from a copy of release 1.2.1's final database, and the top
       copies release 1.2.1's final database and streams its GDS again with
       the ECO lane, running no stage rule. The views come from the ECO
       lane's sign-off parasitics. The boundary check, the own checks and the
       reuse DRC run with their folders set to the ECO's. The unedited top
       freezes its netlist, and its DEF is shown equal by checksum.
     - ``make signoff`` from a new clone in the release 1.3 run: the release
       1.2.1 and ECO runs all SIGNOFF PASS, the release 1.2.1 stamps and final
       files unchanged by the ECO steps, the ECO's boundary log naming the ECO
       lane's netlist, and ``drc-reuse-top`` accepting the ECO lane's seal.
   * - DR-39
     - The flow's hold repair pads to 10 ps, but the hold-margin analysis of
       the release 1.2.1 lane asked for 12 ps, since the router's FF hold
       slack reads up to 8.8 ps above sign-off's (run record "Release 1.2.1
       run"). An endpoint left at +10 ps can then read +1.2 ps at sign-off,
       under the +3 ps aimed at. The new paths (the zero test into the
       stage-5 tag under another clock gate, ``srgb_9`` into 24 stage-10
       pins) and the neighbours that the incremental route moves are the
       candidates.
     - serious
     - After the incremental route the ECO script always repairs hold at both
       corners in both modes with a margin of 12 ps. The margin is measured
       again on the ECO lane, and hold is judged by sign-off.
     - ``make hold-margin`` on the ECO lane asks for no more than 12 ps. The
       ECO lane's sign-off hold slack is at least +3 ps at FF in both modes.
   * - DR-40
     - The final lane is filled in every row, so no site is free for a new
       cell, and a fill cell taken out could count against the frozen
       placement item as a start cell removed.
     - minor
     - The fill is removed before the new cells are placed. The start's fill
       is put back wherever no new cell stands, and new fill goes into the
       gaps left. The frozen check counts no fill cell as a start cell, so
       the removed fill needs no ``except`` entry, and the 150-cell target
       leaves fill out.
     - The frozen check of the lane's ECO configuration.

Two points were also noted and are not counted as faults. A null group still
fetches its blocks and can evict other textures' blocks, and the DESC reset
value (4x4x4 linear) makes a null slot read as such after an APB reset until
it is written again. The specification and the integration notes state both.
Rerouted nets whose fanout grows, such as the stage-10 NAND that reaches 24
gates, can break the antenna rule again, so antennas are checked and repaired
ahead of the fill.

Review of the release 1.4 spare cells
-------------------------------------

Release 1.4 adds spare-cell clusters to the release 1.3 layouts. Its plan was
reviewed twice in the same way, by working cases through operation, mode
changes and budgets. The findings overlap, and each row names a fault that
either review found.

.. list-table::
   :header-rows: 1
   :widths: 7 27 9 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-41
     - The frozen check's clock-tree item counts every cell with a clock pin
       as a tree sink, whatever drives it, so each tied spare flop fails it.
     - serious
     - The spare configurations list the spare flops under ``except`` by
       patterns that name exactly them (``spare_*_sdfh_*``, and at the top
       ``spare_*_dffasr_*``), with the reason. An entry that matches nothing
       fails.
     - The frozen check of both spare configurations: clock-tree changes
       equal to the spare flop count, nothing else.
   * - DR-42
     - The chain check, scan shift and the flow's unclocked and
       unconstrained checks fail on every tied spare flop, since the Test
       section put every flop but the synchronizers on a chain.
     - serious
     - The Test section leaves unused spare flops off the chains. The checks
       let off exactly the ``spare_*`` flops whose clock, D, SI and SE are on
       tie nets of the right level, print the count and fail if it differs
       from the cluster count or a spare flop is tied only in part.
     - The own checks on both spare layouts, and once on a copy with one
       spare flop's clock on a leaf clock net, which fails all three.
   * - DR-43
     - A 20 um reach in the lane's narrow regions needs about 24 clusters
       before any hot spot, and at about 1.55 um2 a cluster 28 to 40 clusters
       take the lane past the 53.0% that one point allows.
     - serious
     - The lane's reach is 25 um. Hot-spot clusters replace grid points
       instead of adding to them. Spare and tie cells take at most 50 um2 a
       lane.
     - The own floorplan check's utilization on the spare lane, and the spare
       check's area and distance figures.
   * - DR-44
     - A fix that clocks a spare flop from the nearest leaf net can land on
       another stage's clock gate or a store macro's leaf, and a cluster with
       no delay cell can't mend the hold of a cross-leaf link in metal.
     - serious
     - Each cluster holds two hold delay cells. A fix takes the clock of the
       register group it exchanges data with and joins a chain between two
       flops of that leaf. The spare list gives each spare flop's nearest
       leaf nets with their arrival at SS and FF.
     - The spare list in the hand-off views, and the spare check's delay-cell
       count per cluster.
   * - DR-45
     - A cluster gives about three AND functions, so the two clusters nearest
       a stage-10 group can't serve a fix of one 8-bit channel.
     - serious
     - The two clusters nearest each pipe's stage-10 registers carry three
       ``AND2x2`` each, which with their ``AO22`` gives eight AND-capable
       gates and four delay cells.
     - The spare check's capacity at each stage-10 group.
   * - DR-46
     - The router moves neighbouring nets and clock trunks when it routes new
       nets, and with no repair allowed nothing could mend a slack lost that
       way.
     - serious
     - Tie cells stand in the middle of their clusters. The tie nets are
       routed in a session in which every other net's wiring is held as
       special wiring, and their wiring is spliced back. The nets of start
       and result are compared, and the boundary check stays among the
       targets.
     - The frozen figure ``nets_rerouted`` against the tie-net count, the
       net comparison of the spare stage (no other net changed), and the
       boundary check of the spare lane's views.
   * - DR-47
     - Names of the form ``spare_<cluster>_<function>`` repeat within a
       cluster, which the database refuses.
     - minor
     - Names carry an index, ``spare_<cluster>_<function>_<index>``.
     - The spare list, one row per instance.
   * - DR-48
     - A crossing fix at the APB hot spot can't use a scan flop, since the
       synchronizers have an asynchronous clear.
     - minor
     - The clusters nearest the APB crossings hold a flop of the
       synchronizers' kind, its clear tied inactive.
     - The spare list and the spare check's flop kinds at the APB crossings.

The power margin of 0.08 mW a lane was judged ample for the tied cells'
leakage, and sign-off's other checks were expected to treat tied flops as
idle. The recorded sign-off runs of both spare configurations bore both out:
power rose by 0.001 mW at each level, no check named a spare cell, and
``equiv`` and ``rtl`` count the registers of release 1.3.

Mutation check
--------------

The sign-off mutation check of the top catches 28 of its 30 drawn mutants.
The ``+test=lanes`` run is the first to catch four of them: a tag sweep row
counter that skips rows, a wave-1 lookup from the intake that reads another
lane's row, a stuck bit of a color unquantization product and a texel pipe
corner select that mixes weight pairs. It also catches, with the
``+test=protocol`` and ``+test=decode`` runs, an invalidation request flop
set by the core reset. Neither survivor can be seen within the
specification. One is a color integer-sequence unit that only blocks with 12
or more color values in the range 0 to 79 would use, and no legal block has
them. The other is the first stage of the counter-read acknowledge
synchronizer without its reset. Within a reset of the minimum length it is 0
as it would be with its reset, and with ``clk_core`` stopped it only lets the
acknowledge rise before any access can be answered.
