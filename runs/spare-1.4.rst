Release 1.4: spare cells on the release 1.3 layouts
===================================================

Release 1.4 adds spare-cell clusters to the signed-off release 1.3 layouts of both levels, so that a fix found
after the base layers are frozen can be made in metal and vias only (Specification, "Release 1.4"). The
function, RTL, testbench and limits are release 1.3's. Every start cell stays where it is, only the tie nets
are routed, and no repair runs.

Clusters
--------

A cluster holds two INVx1, two NAND2x1, two NOR2x1, one AOI22x1, OAI22x1, AO22x1, XOR2x1 and BUFx2, two
HB1xp67, one SDFHx1 and a TIEHIx1 and TIELOx1 (115 sites, 1.677 um2). The two clusters nearest each pipe's
stage-10 registers carry three AND2x2 more, and the cluster nearest the APB crossings a DFFASRHQNx1. Each
gate is the smallest drive of its function that the flow uses on the 1.3 layouts.

``eco/spare_plan.py`` places the clusters on the free sites of the 1.3 layout, fill counted as free. Hot spots
(``eco/spare_hotspots.txt``, each the centroid of its registers) come first, one cluster serving several where
a place lies within 14 um of all of them. The other clusters come from a lattice of diamonds tried at 18
offsets, snapped to places with free sites, pruned where other clusters reach their cells and grown where
snapping left cells out. The plan keeps 1 um in hand on both reaches for the cluster's realized centre.

.. list-table:: Clusters
   :header-rows: 1

   * - Level
     - Clusters
     - Spare and tie cells
     - Area
     - Hot-spot clusters
   * - txd_lane
     - 23 (two stage-10)
     - 374, 46 tie nets
     - 39.09 um2 (limit 50)
     - pipe 0's stage 9, 10 and stage-5 tag; pipe 1's stage 9 and 10; pipe 1's stage-5 tag
   * - txd_top
     - 41 (two APB crossing)
     - 658, 82 tie nets
     - 69.50 um2
     - APB descriptors (with the descriptor crossing's flop), APB control with the counters, the three
       crossings, dispatch, collect control

The first plan centred each hot spot on every cell whose name matched its pattern, combinational cells
included, which put pipe 0's stage-5 tag 19 um from where its registers are. Hot spots are now register
centroids, as the spare check measures them, which also took the lane from 25 clusters to 23.

Free space and cluster shape
----------------------------

A cluster was meant to lie in one or two abutted rows. The 1.3 layouts are filled in gaps that are mostly
under 2 um long: the lane has about 250 free runs of 60 sites or more, and two adjacent rows with 3 um free
at the same place occur about ten times in the whole lane. With no start cell allowed to move, a cluster's
tie cells go to the free place nearest its planned centre, stacked in two rows, and its other cells into the
free runs nearest them, abutted where a run allows. A typical lane cluster spans 2.3 by 2.2 um, the largest
about 10 by 2.7 um.

Layout and held wiring
----------------------

``make -f eco/spare_stages.mk LEVEL=lane layout`` copies the 1.3 ``6_final.odb``, records and removes the
fill, places and ties the clusters (``eco/spare.tcl``), and writes the placed DEF. The first route, in the
same session, rerouted 78 other nets, two clock nets among them, to make room for the 50 tie nets of that
plan (``eco/spare_nets.py``)::

  spare nets: tie nets added 50; other nets added 0; nets removed 0; nets rerouted or reconnected 78, clock nets among them 2
  spare nets: FAIL, nets other than tie nets changed

The tie nets are therefore routed in a session of their own from the placed DEF (``eco/spare_route.tcl``),
in which every other net's wiring is turned into special wiring (36,554 nets and 828,315 shapes in the
lane), and their wiring is spliced into the placed DEF (``eco/spare_splice.py``). The held wiring then shut
some spare pins in (DRT-0073), and the router's iterations could not see the held M2 wiring at a pin, so
its final check found 77 shorts and spacing faults between tie wiring or the M2 shapes of SDFHx1 and XOR2x1
and held M2 wires. Two changes to the plan followed. Cells with M2 shapes of their own (SDFHx1, XOR2x1,
DFFASRHQNx1) go only where those shapes keep 18 nm from other nets' M2 wiring, read from the start DEF, and
other cells where that wiring covers at most 30% of their area. Cells that a routing round still cannot
serve leave their sites to another round. The lane closed in its fourth round, the top in its third::

  spare: round 1, 7 spare pins shut in by held wires, 0 violations at spare cells
  spare: round 2, 1 spare pins shut in by held wires, 0 violations at spare cells
  spare: round 3, 0 spare pins shut in by held wires, 4 violations at spare cells
  spare nets: nets before 36824, after 36870; tie nets added 46; other nets added 0; nets removed 0; nets rerouted or reconnected 0, clock nets among them 0

The spliced DEF is read into a new database (``eco/spare_finish.tcl``), antennas are checked (none), the
start's fill goes back wherever no spare cell stands (1,431 of the lane's 128,311 fill cells and 2,507 of the
top's 875,433 were removed) and new fill closes the gaps. The first finished lane failed sign-off's ``grid``
check: the fill cells made in the DEF session had no supply connections, since a DEF carries no global
connection rules (``253746 supply pins are on no net of their kind``). The session now sets the grid's two
rules before it connects them. The flow's reports (``eco/spare_reports.tcl``) first showed hold at -233 ps on
the input ports, because the session had not marked the clock tree as built, so the port budgets were not
referred to the mean clock arrival; with that set they match release 1.3's.

Sign-off
--------

``signoff/txd_lane_spare.toml`` and ``signoff/txd_top_spare.toml`` include the locked limits unchanged, run
release 1.3's bench on its case folder with the DESC edge test on the second null run, and prove the final
netlist against release 1.3's RTL and synthesized netlist. Their ``[frozen]`` tables start at the release 1.3
DEFs. Both recorded runs (``signoff run --record``) gave SIGNOFF PASS::

  SIGNOFF PASS txd_lane_spare: 30 passed; not applicable: antenna, rebuilt, levels, record
  SIGNOFF PASS txd_top_spare: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen check's items and figures:

.. list-table::
   :header-rows: 1

   * - Level
     - Items
     - cells added / removed / resized / moved
     - nets_rerouted
     - Note
   * - txd_lane_spare
     - ports, pins, pin order, outline, clock tree, placement: 0 changes; no ``except`` name unmatched
     - 374 / 0 / 0 / 0
     - 46
     - ``clock_tree: frozen.except allows 23 changes``
   * - txd_top_spare
     - the same
     - 658 / 0 / 0 / 0
     - 82
     - ``clock_tree: frozen.except allows 43 changes``

The rerouted nets equal the tie nets, and the spare stage's own comparison of the start and final DEFs finds
no other net added, removed, rerouted or reconnected. Sign-off's other checks treated the tied flops as idle:
``equiv`` and ``rtl`` count 6,913 and 7,934 registers, as on release 1.3, and no check names a spare cell.
The lane's LEF written from the spare lane differs from release 1.3's only in the order of its two supply
pins, since the spare lane's database was read from a DEF.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make spare-check-final``
     - lane: utilization 52.8% (5,363 um2 of cells), ``23 spare scan flops off the chains, tied (23
       clusters)``, 6,913 flops on 4 chains; top: ``41 spare scan flops off the chains, tied (41 clusters),
       other spare flops tied: 2``, 7,914 flops on 5 chains; both pass
   * - ``make spare-check``
     - lane: 23 clusters, 39.09 um2 of spare and tie cells, reach 23.98 um (95th percentile 20.14), hot
       spots 1.4 to 11.25 um, 8 AND-capable gates and 4 HB1 at each stage-10 group; top: 41 clusters, reach
       29.38 um (25.87), hot spots 0.17 to 13.76 um, the three crossings' nearest cluster holds a
       DFFASRHQNx1; both pass
   * - scan shift, four-state (``make spare-simulations``)
     - pass; the four-state run takes release 1.3's patched RTL and edited netlist
   * - Vt mix
     - no SLVT; lane LVT 1,352, top LVT 6,516, as on 1.3
   * - flat timing
     - func SS setup +26.7 ps, FF hold +7.4 ps; shift pass. The setup misses the 1.4 target of +28.7 ps
       (below)
   * - ``make desc-edge-spare``
     - the DESC edge runs pass on the spare lane under the top's RTL and on both spare netlists
   * - ``make spare-checks-bad``
     - on a copy with ``spare_1_sdfh_1/CLK`` on ``clknet_leaf_4_g_pipe_0__u_dispatch__01_`` the flow checks
       (``spare flop spare_1_sdfh_1 is half tied (CLK not low)``), the floorplan check (``22 spare scan flops
       off the chains, tied (23 clusters)``) and scan shift each fail
   * - spare check with a cluster left out (``--drop-cluster``)
     - fails for each of the 23 lane clusters and 39 of the 41 top clusters; clusters 4 and 41 of the top
       stand 4 um apart, so either alone still passes

Flat timing
~~~~~~~~~~~

Flat timing's worst func SS setup path is the same on both releases, ``scan_in[15]`` into
``u_lane3/g_pipe[1].u_pipe.u_color_interpolate.u_stage9.q[10]`` through its scan input, with a data delay of
532.2 ps and the capture clock at 1,731.2 ps on both. Its budget counts from the port reference, the register
that sign-off's constraint helper finds nearest the mean clock arrival, here over the top's and all four lanes'
registers::

  1.3:  0.0  634.9 ^ u_lane2/u_decoder.factor_q[3]$_DFF_P_/CLK     470.0 1104.9 ^ input external delay   30.7 slack
  1.4:  0.0  638.9 ^ u_lane1/g_pipe[1].u_pipe.valid_9$_SDFF_PP0_/CLK 470.0 1108.9 ^ input external delay   26.7 slack

The tie wiring changes the lane's coupling and so its clock arrivals by fractions of a picosecond, enough to
move that choice to a register whose late arrival is 4 ps later. The top's sign-off, whose reference is one of
the top's own registers, is unchanged at +43.6 ps. The miss stands in ``signoff/pending`` (``flat-setup-spare``)
with no attempt made yet.

Boundary, DRC and analyses
--------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make -j 3 spare-boundary-timing``
     - ``BOUNDARY TIMING PASS: 9696 slacks within 5 ps``, the largest difference 1.06 ps
       (``u_lane3/texel_valid[0]``, SS setup), as on 1.3. Its flat runs take the hierarchical run's port
       reference, and give func SS setup +41.42 ps over the lane pins.
   * - ``make -f eco/spare_stages.mk LEVEL=lane drc`` (6 and 3 processes)
     - 74,883 markers, all in stock rules, none in another (258 rules run); release 1.3's lane had 74,596
   * - ``make -f eco/spare_stages.mk LEVEL=top drc-reuse`` (14 and 12 processes, alone)
     - accepted the spare lane's sealed run and the lane copies in the top's GDS; 242 tiles, 1,185,491 markers,
       all in stock rules, none in another (258 rules run), in 94 minutes; release 1.3's top had 1,183,835
   * - ``make spare-analyses``
     - IR 0.49 / 0.43% (lane) and 1.39 / 1.40% (top), as on 1.3; hold margin asked: lane 13 ps (1.3: 12),
       top 12 ps (1.3: 14), where no repair ran; hold buffers 1,550 and 1,838 and the spare cells a kind of
       their own in the inventory; the top's 7,556 registers between 583.5 and 644.5 ps at SS and 319.5 and
       361.1 ps at FF (61.0 / 41.6 ps, as on 1.3), the spare flops having no clock arrival

The first lane DRC was stopped by mistake 2 minutes in, together with a boundary run that had started with the
wrong settings: the spare make file and the spare checks' make file both defined ``SPARE_CHECK_SETTINGS``,
and the one included last, which lacked the flat-timing and boundary folders, won. The checks' variable was
renamed, and the own checks and the boundary run were made again. The restarted DRC rebuilt the flow reports,
whose script had changed, and with them streamed the lane's GDS again from the same DEF, so the working
checkout's lane GDS is not the file that its recorded sign-off judged. The top's GDS, streamed before that
with the judged lane GDS in its four lane places, holds the same geometry on every layer as the new lane GDS
(the top's DRC run compares them: ``txd_lane in 6_final.gds equals build/txd_lane_spare/6_final.gds: 166
cells, 459696 shapes, the same geometry on every layer``). The GDS no longer depends on the reports, and the
release run will judge the GDS that it hands off.

Before and after
----------------

Release 1.3 from its release run, release 1.4 from the recorded runs and own checks above.

.. list-table::
   :header-rows: 1

   * - Figure
     - txd_lane 1.3
     - txd_lane 1.4
     - txd_top 1.3
     - txd_top 1.4
   * - Setup / hold slack at sign-off
     - +60.2 / +9.8 ps
     - +60.2 / +9.8 ps
     - +43.6 / +7.4 ps
     - +43.6 / +7.4 ps
   * - Flat timing, func SS setup / FF hold
     -
     -
     - +30.7 / +7.4 ps
     - +26.7 / +7.4 ps
   * - Cells added / removed / resized / moved
     -
     - 374 / 0 / 0 / 0
     -
     - 658 / 0 / 0 / 0
   * - Nets routed
     -
     - 46 tie nets
     -
     - 82 tie nets
   * - Power at the workload
     - 37.571 mW
     - 37.572 mW
     - 198.925 mW
     - 198.926 mW
   * - Static IR drop VDD / VSS
     - 0.49 / 0.43%
     - 0.49 / 0.43%
     - 1.39 / 1.40%
     - 1.39 / 1.40%
   * - Utilization (own floorplan check)
     - 52.4%
     - 52.8%
     - 17.1%
     - 17.3%
   * - Sign-off's cell area
     - 5,252.8 um2
     - 5,291.9 um2
     - 5,970.8 um2
     - 6,040.3 um2
   * - Wire length
     - 381,598 um
     - 381,851 um
     - 479,592 um
     - 479,973 um
   * - Whole-die DRC markers, all in stock rules
     - 74,596
     - 74,883
     - 1,183,835
     - 1,185,491
   * - Lane pins, views against flat timing
     - 1.06 ps
     - 1.06 ps
     -
     -
   * - Hold margin asked
     - 12 ps
     - 13 ps
     - 14 ps
     - 12 ps
   * - LVT / RVT instances
     - 1,352 / 32,088
     - 1,352 / 32,462
     - 6,516 / 30,841
     - 6,516 / 31,499

DRC markers against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/analysis/drc_marker_diff.py`` on release 1.3's release-run reports and these (``make spare-drc-diff``
does the same when both stand in one build folder) finds no marker removed and every added one in a stock
rule. In the lane 287 were added: 184 LIG.LISD.S.7, 46 V0.S.1, 23 LIG.S.4-5, 11 GATE.S.1 and 23 in the
deck's unnamed rule, the device-level rules that stock cells break where they abut, here at the spare cells.
The top adds the same 287 in each lane copy and 500 of its own: 328 LIG.LISD.S.7, 84 V0.S.1, 41 LIG.S.4-5,
41 in the unnamed rule, 2 LIG.SDT.S.8, and 4 each in M4.S.5, V1.S.4 and V5.M6.AUX.2; which shapes give the
last twelve was not examined.

Pictures
--------

Each level's clusters, from ``eco/spare_picture.py`` in the spare stage (blue: clusters, red: stage-10
clusters, green: APB crossing clusters, orange frame: a cluster that serves hot spots; the thin diamonds are
each cluster's reach). The macros are grey.

.. image:: images/txd_lane_spare_clusters.png

.. image:: images/txd_top_spare_clusters.png
