Release 1.3: the null-descriptor ECO
====================================

Release 1.3 changes one rule of the function on the signed-off release 1.2.1 databases: a descriptor whose
BX, BY and BZ are all 0 is a null descriptor, and every texel of a group that names it is ``32'h00000000``
(Interface, "Texel format and decode"; Specification, "Release 1.3"). The change is made in each texel pipe
of the lane without a new register. An error texel's tag carries "null" in its sRGB bit from stage 5, and
stage 10 clears R, B and A of an error texel with that bit set. G is already 0 for every error texel. The
top's RTL, netlist, DEF and pins are those of release 1.2.1.

Sources and edit
----------------

``rtl/``, ``tb/``, ``tests/``, the flow and the limits are release 1.2.1's, and ``make`` still rebuilds
1.2.1. ``make eco-source`` copies them to ``build/eco`` and applies ``eco/rtl.patch`` (three lane files) and
``eco/tests.patch`` (model, case generator, testbench, scoreboard). ``eco/null_descriptor.tcl`` makes the
netlist edit by register name. ``eco/synth_edit.tcl`` runs it on the released synthesized netlist, whose result
is the ECO's ``files.synth``, and ``eco/lane_eco.tcl`` runs it on a copy of the released lane database.
Every flop of the lane has only an inverted output, so the NAND of ``error_9`` and ``srgb_9`` is an OR2 of
their QN nets, and the zero test is an AND of the nine footprint flops' QN nets.

.. list-table:: Cells of the edit, per texel pipe
   :header-rows: 1

   * - Cells
     - Function
   * - AND5x1, AND4x1, AND2x2
     - ``footprint_4`` all zero (``u_weight_grid.u_stage4.q[113:105]``)
   * - INVx1, AO22x1
     - stage-5 tag sRGB bit (``u_tag_stage5.q[7]``): the zero test when the error net at
       ``u_tag_stage5.q[8]/D`` is high, else the old D net
   * - OR2x2
     - ``keep``, the NAND of ``error_9`` and ``srgb_9`` (``u_tag_stage9.q[8]``, ``q[7]``)
   * - 24 AND2x2
     - the old D net of each R, B and A bit of ``u_color_interpolate.u_stage10`` with ``keep``

That is 30 cells a pipe and 60 a lane, with none removed. Before the layout step the edited synthesized
netlist was proved against the patched RTL by the project's equivalence step (``tools/equivalence.mk`` with
``RTL`` and ``EQUIVALENCE_NETLIST`` set to them, run by hand): equivalent, in 34 s. Sign-off's ``equiv`` and
``rtl`` then proved the ECO lane (below).

Layout
------

The ECO stage (``make -f eco/stages.mk LEVEL=lane layout``, ``build/txd_lane_eco``) reads a copy of the
released ``6_final.odb``, removes its fill, makes the edit, places each new cell at the mean place of the
cells it connects and legalizes it with every start cell locked, destroys the wires of the 134 nets that
gained or lost a pin and routes them incrementally. No antenna violation was found. Hold is then repaired on
extracted wires at both corners in both modes with a 12 ps margin, only where an end misses it, with start
cells held at their size and paths through the lane's ports left out. The released fill goes back wherever
no new cell stands, and new fill closes the gaps left: 228 of the start's 128,512 fill cells were removed.
The stage takes 20 s on 8 threads.

The first run repaired hold without those two limits. Its hold repair resized the ``scan_in[0]`` port
buffer ``input3409`` from BUFx2 to the delay cell HB1xp67, which made the lane view's setup time at that pin
79 ps later. The top's timing then failed on ``scan_in[4]`` into ``u_lane1/scan_in[0]`` (func, SS):

.. code-block:: text

   0.4700    1.0920 ^ input external delay
   ...
   0.0055    1.4777 ^ u_lane1/scan_in[0] (txd_lane)
   0.0289    1.4669   library setup time
            -0.0108   slack (VIOLATED)

The port paths carry the top's budgets, against which the unchanged top was closed through the lane's
views, so the ECO leaves them as released. Hold on them is still judged by the lane's sign-off, and the
lane pins against flat timing by the boundary check. In the second run the repair inserted 13 delay cells and
resized none. The first run's 1,933 hold buffers, from the router's default padding of every narrow end, are
why the repair runs through ``tools/eco_hold_repair.tcl``.

.. image:: images/txd_lane_eco_cells.png
   :alt: the lane's outline and store macros with the 60 cells of the edit and the 13 hold buffers marked

The pipe-0 cells stand at the east end of the pipe's colour half, near the stage-10 registers (red), and
the stage-4/5 cells beside the tag registers west of them (blue); the hold buffers (green) are spread over
the logic region.

Frozen and changed paths
------------------------

Sign-off's ``frozen`` check against the released lane DEF (ports, pins, pin order, outline, clock tree,
placement) passes with ``cells_added`` 73, ``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved`` 0 and
``nets_rerouted`` 164. The check counts no filler cell as a start cell, and it refused an ``except`` entry
for the removed fill as matching no change, so the configuration has none. ``equiv`` proves the final
netlist against the edited synthesized netlist, and ``rtl`` against the patched RTL. The changed registers
are all proved: ``points.txt`` lists 352 undecided points (348 on release 1.2.1), all in the multiply-add
cones of the weight select, colour hash and decoder, and none of ``u_tag_stage5.q[7]`` or ``u_stage10``.

Timing of the changed endpoints on sign-off's netlist and parasitics (``report_checks -to``, func mode):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup SS
     - Hold FF
   * - ``g_pipe[0]`` stage-5 sRGB tag bit
     - +204.5 ps
     - +80.0 ps
   * - ``g_pipe[1]`` stage-5 sRGB tag bit
     - +263.8 ps
     - +56.8 ps
   * - ``g_pipe[0]`` stage-10 texel bits, worst
     - +211.6 ps (``q[31]``)
     - +42.7 ps (``q[8]``)
   * - ``g_pipe[1]`` stage-10 texel bits, worst
     - +230.2 ps (``q[31]``)
     - +28.7 ps (``q[8]``)

Top
---

The top is not laid out again. ``make -f eco/stages.mk LEVEL=top finish`` copies the released top's final
database, DEF and netlist into ``build/txd_top_eco`` and streams its GDS again with the ECO lane's GDS and
LEF. The ECO lane's LEF, written from its own sign-off parasitics, is byte for byte the released one; its
Liberty views differ from the released ones only by the ECO's own timing. Both DEFs have the sha256
``28d7fbf03d06c290c84b5f98d98b8c783144b2ad89048200097c392d466bda37``. Sign-off's ``frozen`` check of the
top against the released top netlist finds 0 changes in ports, netlist, clock tree and logic, and
``cells_added``, ``cells_removed`` and ``cells_resized`` are 0. No sign-off report of the top called for an
edit, so none was made.

Working runs
------------

The lane's whole sign-off with ``--record`` (on commit b6aeca2, recorded in 2d9d164) gave SIGNOFF PASS: 30 checks, the ten faults of
the changed logic caught (the released stage-10 select, the zero test without footprint bit 8, the null bit
one stage early, the stage-5 select inverted or applied to every texel, the null bit dropped on void-extent
and on error blocks, ``srgb_9`` ignored, alpha or red kept), and two drawn mutants in the changed lines
caught by the null run. The top's whole sign-off with ``--record`` then failed on ``levels`` alone, and with it
counted only the top's own 48.64 mW: a run of the lane configuration with ``--only lock,design,bench`` had
emptied ``build/signoff/txd_lane_eco`` in between. The lane's whole run was repeated (SIGNOFF PASS, 31 checks,
16 of 16 figures the same), and the top's ``levels``, ``power`` and ``ir`` with ``--record``: the lane's
run found, each lane counted at its 37.57 mW, 198.925 mW in all (commit 6bfbdb3). The top's other figures
are from its whole run.

Before and after
----------------

Release 1.2.1 from its release run, release 1.3 from the release 1.3 run (sign-off figures, the own checks,
``make inventory``, ``make hold-margin`` and ``make clock-skew`` with the ECO's folders).

.. list-table::
   :header-rows: 1

   * - Figure
     - txd_lane 1.2.1
     - txd_lane 1.3
     - txd_top 1.2.1
     - txd_top 1.3
   * - Setup / hold slack at sign-off
     - +61.1 / +9.3 ps
     - +60.2 / +9.8 ps
     - +43.5 / +7.4 ps
     - +43.6 / +7.4 ps
   * - Flat timing, func SS setup / FF hold
     - 
     - 
     - +31.4 / +7.4 ps
     - +30.7 / +7.4 ps
   * - Cells added / removed / resized / moved
     - 
     - 73 / 0 / 0 / 0
     - 
     - 0 / 0 / 0 / 0
   * - Hold buffers
     - 1,537
     - 1,550
     - 1,838
     - 1,838
   * - LVT / RVT instances
     - 1,352 / 32,015
     - 1,352 / 32,088
     - 6,516 / 30,841
     - 6,516 / 30,841
   * - Power at the workload
     - 37.565 mW
     - 37.571 mW
     - 198.899 mW
     - 198.925 mW
   * - Static IR drop VDD / VSS
     - 0.48 / 0.43%
     - 0.49 / 0.43%
     - 1.39 / 1.40%
     - 1.39 / 1.40%
   * - Utilization (own floorplan check)
     - 52.4% (5,318 um2)
     - 52.4% (5,324 um2)
     - 
     - 
   * - Wire length
     - 381,108 um
     - 381,598 um
     - 479,592 um
     - 479,592 um
   * - DRC, sign-off's windows
     - 0 beyond stock
     - 0 beyond stock
     - 0 beyond stock
     - 0 beyond stock
   * - DRC, whole die
     - 74,554, all stock
     - 74,596, all stock
     - 1,183,602, all stock
     - 1,183,835, all stock
   * - Lane pins, views against flat timing
     - 1.07 ps
     - 1.06 ps
     - 
     - 
   * - Hold margin asked
     - 12 ps
     - 12 ps (12 used)
     - 14 ps
     - 14 ps (10 used, top not laid out again)
   * - Clock skew at own registers, SS / FF
     - 55.3 / 42.0 ps
     - tree unchanged
     - 61.0 / 41.6 ps
     - 61.0 / 41.6 ps
   * - LVT reliance of the pipes (worst path with its LVT on RVT)
     - -217.3 ps
     - -216.6 ps
     - 
     - 

``make eco-analyses`` ran in the release clone after the boundary check (drop maps, LVT paths, keep-out,
spine stages, clock latency, power summary and the summary page, then hold margin, inventory and clock skew).
Its hold margin, inventory and clock-skew steps were also run beside it with the same settings into folders of
their own, so that the figures were at hand before the landing; the inventory with the fix of the commit
after the release, which counts the ECO's ``ECO_FILLER_*`` cells as fill (the released script refused the ECO
lane's DEF with ``ECO_FILLER_106_1982 is named like a logic cell``).

Release 1.3 run
---------------

Commit 6bfbdb3 was cloned into a new folder beside the working checkout, with an empty build folder under
``/var/cache``, once the working checkout's runs had ended. There ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=12`` rebuilt release 1.2.1 at both levels, signed it off and ran its own checks, then built the
ECO on it, signed off both ECO levels and ran the own checks on them. The ECO lane's whole-die DRC ran beside
the sign-off once its GDS existed, then the boundary check, the analyses, the hand-off and the patched bench
on the released lane's netlist after it. The ECO levels' GDS equal the working checkout's record by record,
apart from dates (``scripts/gds_same.py``: 6,698,703 records of the lane, 19,176,453 of the top).

.. list-table:: Verdicts
   :header-rows: 1

   * - Step
     - Result
     - Wall time
   * - ``signoff run signoff/txd_lane.toml --release``, ``signoff/txd_top.toml --release``
     - SIGNOFF PASS, 29 and 30 checks; ``lock`` 3 of 3, ``record`` 16 of 16 and 17 of 17 the same
     - 92 minutes for ``make signoff`` in all
   * - Own checks of release 1.2.1
     - all pass: lane utilization 52.4%, 0 SLVT, four-state, scan shift, flat func SS setup +31.4 ps, FF hold
       +7.4 ps
     - 
   * - ``signoff run signoff/txd_lane_eco.toml --release``
     - SIGNOFF PASS, 31 checks; ``frozen`` (73 added, 0 removed, resized or moved), ``equiv``, ``rtl``,
       ten faults, ``record`` 16 of 16 the same
     - 
   * - ``signoff run signoff/txd_top_eco.toml --release``
     - SIGNOFF PASS, 31 checks; ``frozen`` 0 changes, ``levels`` (the ECO lane's run), ``record`` 17 of 17
     - 
   * - Own checks of the ECO (``make eco-own-checks``)
     - all pass: lane utilization 52.4%, 0 SLVT, four-state with the patched RTL and the edited netlist, scan
       shift through every chain, flat func SS setup +30.7 ps, FF hold +7.4 ps
     - 
   * - Released builds (``sha256sum -c`` in ``make signoff``)
     - the 35 final files and stamps of release 1.2.1 unchanged by the ECO steps
     - 
   * - ``make -f eco/stages.mk LEVEL=lane drc`` (4 and 2 processes, beside the sign-off)
     - 16 tiles, 74,596 markers, all in stock rules
     - 41 minutes
   * - ``make -j 3 eco-boundary-timing``
     - BOUNDARY TIMING PASS: 9,696 slacks within 5 ps, the largest difference 1.06 ps
       (``u_lane3/texel_valid[0]``, SS setup)
     - 55 minutes
   * - ``make -f eco/stages.mk LEVEL=top drc-reuse`` (9 and 4 processes)
     - accepted the ECO lane's sealed run and the lane copies in the top's GDS; stopped after 51 minutes at
       111 of 242 tiles so that the work could land in time
     - 
   * - ``make -f eco/stages.mk LEVEL=top drc-reuse DRC_JOBS=14 DRC_LATCHUP_JOBS=12``, again in the same build
       folder after the sign-off runs had ended
     - 242 tiles, 1,183,835 markers, all in stock rules, 0 in other rules (258 rules run)
     - 103 minutes (73,304 tile seconds)

The boundary check ran with the ECO's settings (``make`` line of its log)::

  FLAT_TOP_NETLIST=build/signoff/txd_top_eco/layout/final.v FLAT_LANE_NETLIST=build/signoff/txd_lane_eco/layout/final.v
  FLAT_TOP_PARASITICS=build/signoff/txd_top_eco/parasitics FLAT_LANE_PARASITICS=build/signoff/txd_lane_eco/parasitics
  BOUNDARY_LANE_VIEWS=build/txd_lane_eco BOUNDARY_DIR=build/checks-eco/boundary boundary-timing

The top's DRC log shows the seal taken::

  drc reuse: build/txd_lane_eco/reports/6_drc.lyrdb is the sealed run of build/txd_lane_eco/6_final.gds (5f6af5c8d240), with this deck and tiling
  drc reuse: txd_lane in 6_final.gds equals build/txd_lane_eco/6_final.gds: 166 cells, 458420 shapes, the same geometry on every layer

The first attempt ran slower than release 1.2.1's run (four latch-up tiles at a time instead of six, beside the
ECO top's sign-off and the boundary check) and was stopped by its own process numbers at 51 minutes. The
second ran alone on the same checkout and build folder (the inputs' sums unchanged, the lane's seal accepted
again) and ended::

  drc reuse: band 2.256 um; 71 outputs run on the whole die, 193 take the lane interiors from the lane's run; ACTIVE.LUP.1 runs on the whole die
  drc reuse: 242 tiles, 73304 tile seconds, in 6176 s; markers 1183835, of which 179328 from the lane's run and 0 joined from parts (0 parts from the lane's run)
  rules run 258, markers 1183835, in stock rules 1183835, in other rules 0

The whole-die DRC markers against release 1.2.1's, marker by marker (``make eco-drc-diff``,
``scripts/analysis/drc_marker_diff.py``, on the release 1.3 run's reports and release 1.2.1's release run's):

.. list-table::
   :header-rows: 1

   * - Rule (all stock)
     - lane alone
     - u_lane0
     - u_lane1
     - u_lane2
     - u_lane3
     - top outside the lanes
   * - M4.S.5, added / removed
     - 10 / 6
     - 10 / 6
     - 10 / 6
     - 10 / 6
     - 10 / 6
     - 0 / 0
   * - M5.S.5
     - 2 / 0
     - 2 / 0
     - 2 / 0
     - 2 / 0
     - 2 / 0
     - 0 / 0
   * - V5.M6.AUX.2
     - 65 / 29
     - 105 / 46
     - 110 / 53
     - 65 / 29
     - 110 / 53
     - 0 / 0
   * - Net change
     - +42 (74,554 to 74,596)
     - +65
     - +63
     - +42
     - +63
     - 0

Every changed marker lies in one of the four lane copies, in the three rules in which the lane alone changed,
from its new cells and rerouted nets; the other rules have the same counts at both levels. V5.M6.AUX.2 is
one of the outputs that the method runs on the whole die, since the top draws M6 up to 50.7 um into the lane
boxes (log line "the top draws into the lane boxes"); in u_lane2 its change equals the lane's alone, in the
other three lanes 40 to 45 more markers of it appear and 17 to 24 more go; which of the top's shapes over
those lanes makes the difference was not examined. The top's markers outside the lanes are release 1.2.1's, marker for marker.

Verdict
-------

With the top's whole-die DRC passed, release 1.3 (commit 6bfbdb3) meets the specification's sign-off rule:
``txd_lane``, ``txd_top``, ``txd_lane_eco`` and ``txd_top_eco`` gave SIGNOFF PASS in one ``make signoff``
run, every own check passed on the ECO layouts, the whole-die DRC of both ECO levels found no marker outside
the stock rules, and every ECO target of the specification's section "Release 1.3" is met. The top's clock
skew at its own registers (61.0 ps SS, 41.6 ps FF) still misses the aim of 45 and 30 ps, as in release 1.2.1,
and stays in ``signoff/pending``.
