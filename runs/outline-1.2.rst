Release 1.2 outline
===================

Release 1.1 recovered about 3,000 hold buffers from each lane with the 1.0.1 outline held, and the lane's
utilization fell to 49.9%, outside the point that the floorplan check allows. This record sizes the lane
again for 52% on the final layout, shapes it so that the spine holds what it must and no more, and lays out
both levels at the new outline with the 1.1 flow. The specification's Floorplan section gives the
derivation. The RTL, the constraints and the testbench are those of release 1.1.

Lane
----

The lane's core is 102.6 um tall (19 pitches of the M6 supply straps, with the core's north edge at its 1.1
place on the row and M4 grids) and 189.972 um wide. Three placements of the store columns were judged at
global route on a first, 191.7 um wide core of the same height, with the 1.1 flow:

.. list-table:: Lane trials at global route (first core, 191.70 x 102.60 um)
   :header-rows: 1

   * - Trial
     - Columns at x (um)
     - Channels, east region (um)
     - Setup at SS (ps)
     - Wire (um)
     - Die over 100% of routing
     - Kept
   * - A
     - 1.08, 58.32, 115.56
     - 24.0, 44.0
     - +39.0
     - 454,112
     - 5.4%
     - yes
   * - B
     - 1.08, 55.944, 110.808
     - 21.6, 48.7
     - +20.1
     - 451,743
     - 3.4%
     - no
   * - C
     - 1.08, 54.864, 108.648
     - 20.5, 50.9
     - +40.1
     - 471,112
     - 7.1%
     - no

In trial A the cells filled 57% of each channel's rows, 58% of the east region's and 65% of the south rows'
(free area less the macros' 2 um halos; 1,077, 1,067, 2,306 and 800 um2). No region is short of room, and the
narrower channels gave nothing that the 1.1 columns do not, so the columns stay. Trial A ended at 5,251 um2
of cells, 50.8%, because the shorter wires took fewer hold buffers (1,077 against 1,631), so the core was
narrowed to 189.972 um for about 5,280 um2, with the setup repair's aim raised to 55 ps: the routed lane of
trial A had its worst setup at 43.9 ps by the flow's timing, about 6 ps under sign-off's, against the
specification's 50. The final lane has 5,279 um2 of cells, 52.0%, and the flow's routed setup slack is
91.9 ps before the leakage swaps.

The floorplan check's rule that no scan chain ends on a synchronizer's first stage matched ``stage1`` in
``u_stage10`` and failed the new lane on a chain that ends in a pipe register. The rule now matches
``stage1`` as a whole name (``u_sync_core_reset.stage1`` matches, ``u_stage10.q[2]`` does not).

Top
---

The top is 397.44 x 305.64 um. Its first layout at the new outline routed with four V6 cut spacing faults of
the supply grid, where the tag column's own grid ended on one of the core grid's M6 strap pairs::

  Violations left: 4 Cut Spacing on V6.

The column now stands 2.496 um (52 M4 tracks) south of the spine's centre line, so that both ends of its grid
lie midway between strap pairs, and the router leaves no violation.

Global route of the top is congested in only 8 gcell edges, at the south corners of data macro 0 and beside
the tag column, where the 4.98 um between a data macro and a lane holds the horizontal wires on M2 and M4;
1.2% of the die is above what detailed routing can fill (0.1% in 1.1), none of it around the keep-out, and
detailed routing ends with no violation.

The request-to-tag-address paths carry both the request port's setup budget and the tag macros' hold. With
the setup repair's aim at 40 ps, as in 1.1, hold repair in the functional mode left them 19 ps short at FF;
the shift mode's hold repair, which does not see functional setup, then padded their shared part, and the
flow's routed setup slack was 10.1 ps::

  final |  0 | 115 | 0 | +0.0% | -18.941 | -208.720 | u_tags.g_tag\[1\].u_tag.u_macro/addr_in[0]

.. list-table:: Top trials, flow's timing at SS (ps)
   :header-rows: 1

   * - Trial
     - Global route
     - Routed
     - After the ECO stage
     - Kept
   * - Setup repair aim and hold's setup margin 40 (1.1's)
     - +13.7
     - +10.1
     - 
     - no
   * - Both 55
     - +29.2
     - +51.1
     - +50.0
     - yes
   * - Aim 70, hold's margin 40
     - +1.8
     - 
     - 
     - no

A later layout of the same settings, after the tag column moved, routed at +26.5 ps: the routed repair's slew
fixes put RVT buffers on a ``u_lookup`` path. The ECO stage now starts with a setup recovery, which swaps the
RVT cells on the worst path to each endpoint under its margin to their LVT twins of the same outline, where
the endpoint gains, and gives a swap back where a hold end falls under its floor. It took the top to +54.7
ps with 39 cells, before the leakage swaps; the lane had no endpoint under its margin and is unchanged.

Clock
-----

Flat timing of both levels held the request ports' hold at the tag macros to +1.8 ps at FF, under the +3 ps
aimed at. Its port reference is the flat design's mean register, which the lanes' 27,652 registers set, and
the lanes' registers came 17 ps (SS) and 52 ps (FF) ahead of the top's own: the tree builder balances a lane's
clock pin by the latest register of the lane's timing model, and the port budgets count from the mean. One
BUFx4 before each lane's clock pin, added after the tree is built, takes the lanes 41 ps later at SS; flat FF
hold is now +7.7 ps and flat SS setup +45.7 ps (from +54.9). A BUFx12 there gave a layout whose routed setup
was +20.8 ps after the ECO stage and was not taken further.

The top's skew at its own registers, by the clock-group analysis on sign-off's parasitics, is 58.0 ps at SS
(609.3 to 667.3 ps) and 36.3 ps at FF. The tree builder's own estimate put every group within 8 ps; the far
groups' branches run long east-west trunks on M6 and M7 and come out faster after extraction::

  u_collect.g_collect[2].lane_position[5]   estimate 662.1 ps, extracted 605.2 ps   (x 265.9 um)
  u_lookup.u_alloc_gate's registers          659.5 to 662.3 ps extracted              (x 14 to 27 um)

.. list-table:: Tree trials, clock-group analysis on sign-off's parasitics (ps)
   :header-rows: 1

   * - Trial
     - Skew SS
     - Skew FF
     - Latest register SS
     - Flow's setup after ECO
   * - Tree as in 1.1 (skew bound 20 ps)
     - 57.1
     - 32.2
     - 662.3
     - +50.1
   * - No non-default rule on the tree
     - 68.5
     - 37.7
     - 681.2
     - +50.0
   * - 60 um between tree buffers
     - 52.6
     - 42.5
     - 780.6
     - +28.8
   * - Clock wires estimated on M6
     - same tree as the first row; the tree builder does not read the setting
     - 
     - 
     - 
   * - Tree as in 1.1, lanes one buffer later (final)
     - 58.0
     - 36.3
     - 667.3
     - +50.0

None meets 45 and 30 ps, and the skew stays open (``signoff/pending``, row ``skew-top``).


Whole-die DRC
-------------

The flow's deck on the whole 1.2 lane (``make drc-lane``, in the release run's clone, whose lane GDS equals
this record's) ran 16 tiles in 39 minutes at 6 and 3 processes: 73,496 markers, all in the 12 stock rules,
none outside ``flow/common/drc_stock.txt`` (71,074 on the 1.1 lane).

The top's whole-die run with 30 um latch-up tiles needs about 125,000 to 131,000 CPU seconds on the 1.2
layout (the 1.1 estimate scaled by its fill area and die). An exact method that takes the lane interiors from
the lane's own whole-die run was built and checked on the 1.1 layouts (``flow/common/drc_reuse.py``, with
``flow/common/drc_reuse_probe.py``). It derives from the deck's text which rules read a layer that the top
draws over the lanes (M6 and above, and M5.S.4, whose merged shapes reach the top's pin wires); those run on
the whole die, and the others take the lane interiors, the lane boxes less a band of 2.272 um, from the lane's
report, once the lane cell in the top's GDS has been shown equal to the lane's GDS on every layer (176 cells)
and the report tied to that GDS by its sums. On the 15 rule tiles and 43 latch-up tiles that the 1.1 top's
stopped full run had finished, it gave the same markers, rule by rule (223,161 and 192,255 in the two rows of
rule tiles, none in the latch-up tiles). Its probe catches an M2 area error planted in a lane's edge band and
one in the spine, each once. The latch-up rule, about half of the run, grows devices by 30 um and reaches
over 60 um, more than half a lane, so it still runs on the whole die, and the method saves only about a sixth.
Neither run has been made on the whole 1.2 top. Release 1.2.1, which changes only the lane's port buffers on
this outline, ran the method on its whole top (run record "Release 1.2.1 run").

Before and after
----------------

The table compares the 1.1 and 1.2 layouts. Release 1.2.1 keeps this outline and lays both levels out again
with the lane's port buffers at their pins; its figures, against 1.2's, are in run record "Release 1.2.1 run".

.. list-table:: Release 1.1 against release 1.2 (recorded runs, make inventory, make clock-skew, make clock-latency, make power-summary)
   :header-rows: 1

   * - Figure
     - txd_lane 1.1
     - txd_lane 1.2
     - txd_top 1.1
     - txd_top 1.2
   * - Die (um)
     - 206.28 x 100.44
     - 192.132 x 104.76
     - 424.764 x 326.70
     - 397.44 x 305.64
   * - Die area (um2)
     - 20,719
     - 20,128
     - 138,770
     - 121,474
   * - Core area (um2)
     - 20,061
     - 19,491
     - 137,152
     - 119,960
   * - Utilization (final layout)
     - 49.9%
     - 52.0%
     - 12.2%
     - 17.0%
   * - Spine height (um)
     - 
     - 
     - 123.66
     - 93.96
   * - Channel between lanes (um)
     - 
     - 
     - 10.008
     - 10.956
   * - Wire length, sign-off (um)
     - 384,435
     - 376,592
     - 482,755
     - 487,540
   * - Repair buffers
     - 2,947
     - 2,829
     - 12,011
     - 10,808
   * - Hold buffers (shift only)
     - 1,631 (78)
     - 1,117 (64)
     - 1,593 (215)
     - 1,822 (94)
   * - Clock tree cells
     - 397
     - 451
     - 1,108
     - 729
   * - Clock skew SS / FF, own registers (ps)
     - 32.5 / 32.4
     - 45.3 / 32.0
     - 44.6 / 27.0
     - 58.0 / 36.3
   * - Insertion delay SS (ps)
     - 301.6 to 334.1
     - 301.9 to 347.2
     - 578.1 to 622.7
     - 609.3 to 667.3
   * - Insertion delay FF (ps)
     - 157.9 to 190.3
     - 159.6 to 191.6
     - 316.5 to 343.5
     - 341.6 to 377.9
   * - Setup slack at sign-off (ps)
     - +55.6
     - +54.9
     - +55.7
     - +53.0
   * - Hold slack at sign-off (ps)
     - +7.9
     - +8.7
     - +6.3
     - +7.7
   * - Flat timing, func SS setup / FF hold (ps)
     - 
     - 
     - +55.6 / +4.5
     - +45.7 / +7.7
   * - Power at the workload (mW)
     - 37.61
     - 37.58
     - 198.56
     - 199.08
   * - of it macros and lanes / clock / registers / logic
     - 32.63 / 1.37 / 2.40 / 1.21
     - 32.62 / 1.42 / 2.43 / 1.12
     - 190.67 / 1.90 / 2.45 / 3.53
     - 190.58 / 2.26 / 2.54 / 3.70
   * - Leakage (mW)
     - 0.78
     - 0.78
     - 1.30
     - 1.30
   * - Static IR drop VDD / VSS
     - 0.45% / 0.47%
     - 0.43% / 0.43%
     - 1.32% / 1.44%
     - 1.39% / 1.40%
   * - LVT / RVT instances
     - 1,417 / 32,121
     - 1,655 / 31,276
     - 2,186 / 36,465
     - 3,297 / 34,005
   * - Logic cells placed
     - 28,563
     - 28,534
     - 23,939
     - 23,943
   * - Taps and edge cells
     - 2,550
     - 2,454
     - 7,269
     - 6,045
   * - Fill cells
     - 146,588
     - 129,955
     - 1,382,572
     - 877,251

The top's utilization is its own cells over its core less the macros and lanes, which the floorplan check
reports and no target binds. The top's power is higher by 0.52 mW, 0.36 of it in the clock tree with the
four lane buffers and the deeper tree, and stays under release 1.0.1's 199.51 mW. The top has more LVT
cells than in 1.1 after the setup recovery and the 55 ps aim, still under 1.0.1's 10,947.

What was not run
----------------

- The top's whole-die DRC on the 1.2 layout, as above.
- The floorplan check's corrected chain-end rule was not run on a layout with a chain that ends on a
  synchronizer's first stage; the rule's pattern was only tried on the names above.
- The lane-reuse method on a whole die; it was run on the tiles of the 1.1 top that its full run finished.
- The top's clock skew aim (45 and 30 ps) is not met; three trials are in the table above.
