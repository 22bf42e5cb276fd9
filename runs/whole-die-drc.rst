Design rules of the whole die
=============================

Sign-off's drc checks a fifth of each level's 10 um windows (47 of the lane's 231, 284 of the top's 1,419).
``make drc-lane`` and ``make drc-top`` now run the flow's KLayout deck on the whole die of each level, the top
with its four lanes in place and mirrored where they are, and fail on any marker of a rule outside
``flow/common/drc_stock.txt``.

Tiles
-----

``flow/common/drc_tiles.py`` splits the die into equal tiles of at most 55 um and runs each tile as a
KLayout process of its own, 12 at a time. A tile first cuts its piece of the GDS, its own area grown by a
border, in a separate process, so that no KLayout run holds the whole layout. KLayout then runs one group of
the deck's rules on the flat cut, in one thread.

.. list-table::
   :header-rows: 1

   * - Group
     - Rules
     - Border
     - Reason for the border
   * - rules
     - every rule but ACTIVE.LUP.1
     - 3 um
     - The largest reach among them is 2 um, the maximum-width rules M8.W.5 and M9.W.5, which shrink a shape by
       1 um twice. The length filters reach 1.8 um (M8.W.4) and the widest spacing 1 um (M8.S.8, M9.S.8).
   * - latch-up
     - ACTIVE.LUP.1
     - 32 um
     - The rule grows the diffusion of each device by 30 um and looks for a tap of the other type inside.

GATE.AUX.2 and ACTIVE.AUX.3 name 1 mm, but each judges one merged shape alone (holes in a gate line, a notch
inside one active shape), so a cut far from a marker changes neither. The deck has no density rule. The
latch-up rule is the only one that judges an area, a 30 um neighbourhood of every device, and it runs on
tiles of its own whose border is wider than that neighbourhood, rather than on the whole die: run alone on
the whole lane in one process, its first statement took 699 s and its second had not finished after 15
minutes, and the top is almost seven times the lane's area.

A marker is kept only by the tile whose own area holds the centre of its bounding box. A marker that is no
longer than its group's border less 0.5 um lies whole inside the cut of every tile whose own area it touches,
so the tiles that see it all see the same marker and one keeps it. A longer marker, or one that comes within
0.5 um of a cut edge, is kept as its parts inside each tile's own area, and the parts of one rule are joined
across tiles, so that touching long markers of one rule count as one. The cut edges themselves break rules
within about 30 nm of the edge (cut gates, slivers of straps), always outside the tile's own area.

``make drc-probe`` checks the tiling. It cuts a 24 x 16 um piece of the lane, adds two 18 x 18 nm M2 squares
(under the M2.A.1 minimum area), one inside the first tile and one across the edge between the first two,
and checks the piece in 8 um tiles (6 rules tiles, 4 latch-up tiles) and as one tile. Both runs give the same
2,693 markers, each added square gives exactly one M2.A.1 marker, and the summary fails on M2.A.1::

  drc probe: added M2 square at 44,35.528: 1 M2.A.1 marker(s) in the tiled run
  drc probe: added M2 square at 48.004,35.528: 1 M2.A.1 marker(s) in the tiled run
  drc probe: 2693 markers tiled, 2693 whole
  drc probe: PASS

The other rules outside the stock list in the probe's report come from the piece's own cut edges, which are
the die's edge there.

Tile size
---------

One tile was timed before the tiles were sized, and the first runs were watched.

.. list-table::
   :header-rows: 1

   * - Run
     - Tile
     - Time
     - Peak memory
   * - Lane, every rule, 32 um border, KLayout reading the whole GDS
     - 50 um of the lane's west end (82 x 100 um cut)
     - 887 s
     - 1.72 GB
   * - Lane, every rule in one process a tile, 51.6 x 50.2 um tiles, 8 at a time
     - 8 tiles
     - 399 to 2,599 s, 2,602 s in all
     - 1.35 to 3.04 GB
   * - Top, latch-up tile, KLayout reading the whole GDS
     - 53.1 x 54.5 um, interior
     - 681 s
     - 4.76 GB
   * - Top, the same latch-up tile from its own cut
     - 53.1 x 54.5 um, interior
     - 614 s
     - 2.42 GB

Reading the whole top GDS cost each process over 2 GB, so each tile now works from its own cut. The lane's
east tiles are the slowest (2,565 and 2,599 s), in the latch-up statements and the V1 enclosure rules.

The first whole-lane run (every rule in one process a tile) found 70,415 markers, all in 12 stock rules, and
none in any other rule.

Release layouts
---------------

The release run (commit 609ca73, new clone, empty build folder) ran ``make drc-lane`` and ``make drc-top``
side by side after ``make signoff``, the lane with 4 and the top with 10 KLayout processes at a time (at most
2 and 5 latch-up tiles). Neither level has a marker outside the stock rules::

  drc tiles: 16 tiles in 3315 s, slowest 1795 s, largest 2.37 GB; markers 70415, of which 0 joined from parts in several tiles (none)
  rules run 258, markers 70415, in stock rules 70415, in other rules 0
  drc tiles: 96 tiles in 10668 s, slowest 2620 s, largest 4.79 GB; markers 1333796, of which 0 joined from parts in several tiles (none)
  rules run 258, markers 1333796, in stock rules 1333796, in other rules 0

.. list-table:: Tiles of the release run
   :header-rows: 1

   * - Level
     - Group
     - Tiles
     - Process time in all
     - Slowest tile
     - Largest peak memory
   * - txd_lane
     - rules
     - 8 (51.57 x 50.22 um)
     - 5,904 s
     - 1,795 s
     - 1.70 GB
   * - txd_lane
     - latch-up
     - 8
     - 3,684 s
     - 948 s
     - 2.37 GB
   * - txd_top
     - rules
     - 48 (53.10 x 54.45 um)
     - 68,268 s
     - 2,620 s
     - 2.47 GB
   * - txd_top
     - latch-up
     - 48
     - 24,492 s
     - 1,647 s
     - 4.79 GB

One latch-up tile of the top, column 3 row 1 (x 159 to 212 um, y 54 to 109 um, the east end of the lower
west lane and the spine beside it), held 4.79 GB, over the aim of about 3 GB; the next seven latch-up tiles
held 2.5 to 2.95 GB, and every rules tile less than 2.5 GB. Smaller latch-up tiles (``DRC_LATCHUP_TILE``)
would lower it at the cost of more border; that was not run. The top's run took almost three hours at 10
processes, most of it in the rules tiles over the lanes' east ends (the V1 enclosure rules and the latch-up
statements), so a release run at 12 processes still takes over two hours.

The lane's counts equal those of the first whole-lane run, and the top's are the lane's four times over
plus the spine, its grid and the M7 to M8 vias of the top's mesh. Every marker lies in a stock rule:

.. list-table:: Markers by stock rule on the whole die, release layouts
   :header-rows: 1

   * - Rule
     - txd_lane
     - txd_top (lanes included)
   * - V7.M8.AUX.2
     - 0
     - 789,425
   * - V5.M6.AUX.2
     - 22,445
     - 193,419
   * - V4.M5.AUX.2
     - 22,658
     - 161,410
   * - V2.M3.AUX.2
     - 6,373
     - 57,874
   * - M1.S.2
     - 7,322
     - 37,467
   * - LIG.S.4-5
     - 6,908
     - 35,530
   * - V6.M7.AUX.2
     - 0
     - 35,416
   * - M4.S.5
     - 2,762
     - 14,310
   * - M5.S.5
     - 1,016
     - 4,828
   * - LIG.LISD.S.7
     - 512
     - 2,072
   * - V0.S.1
     - 202
     - 1,009
   * - GATE.S.1
     - 143
     - 594
   * - M4.S.3
     - 48
     - 247
   * - M4.S.4
     - 26
     - 135
   * - V1.S.4
     - 0
     - 40
   * - LIG.SDT.S.8
     - 0
     - 20
   * - All
     - 70,415
     - 1,333,796

Release 1.1 layouts
-------------------

The lane of release 1.1 has HB delay cells, which the flow's dont-use patterns had kept out of 1.0.1. Its
whole-die run (``make drc-lane``, 4 processes, 2 of them latch-up tiles, in the working checkout at commit
9c32f52) found no marker outside the stock rules::

  drc tiles: 16 tiles in 3254 s, slowest 2044 s, largest 2.25 GB; markers 71074, of which 0 joined from parts in several tiles (none)
  rules run 258, markers 71074, in stock rules 71074, in other rules 0

The stock rules hold 71,074 markers, 659 more than on the 1.0.1 lane: V5.M6.AUX.2 23,164, V4.M5.AUX.2
22,658, M1.S.2 7,554, LIG.S.4-5 6,846, V2.M3.AUX.2 6,373, M4.S.5 2,748, M5.S.5 890, LIG.LISD.S.7 512, V0.S.1
202, GATE.S.1 55, M4.S.3 48, M4.S.4 24. The release run rebuilt the lane from a new clone, and its GDS holds
the same records as the one checked here, apart from the dates (``scripts/gds_same.py``, which fails on a
GDS with one byte changed).

The top's latch-up tiles are now 30 um (``DRC_LATCHUP_TILE_top``). On the 1.0.1 top, the latch-up tile that
had taken 4.79 GB at 55 um took 2.68 GB as a tile of 30 um over the same place, in 1,022 s. The smaller
tiles need about three times the latch-up work, 165 tiles with a 32 um border each, and the whole top run
about 150,000 CPU seconds. The run on the 1.1 top (``make drc-top``, 7
processes, 3 of them latch-up tiles, beside the sign-off runs) finished 58 of its 213 tiles in 82 minutes,
43 latch-up tiles (largest 2.55 GB, slowest 1,087 s) and 15 rules tiles (largest 2.13 GB, slowest
2,611 s), and was then stopped to leave the cores to the release run. A run is judged only whole, so the
top's whole-die DRC of release 1.1 is open. At the rate seen it needs about six hours at 7 processes.

Not checked here: rules that the flow's deck does not hold. It has no density or antenna rule, and sign-off
reports that the kit has no antenna rules.
