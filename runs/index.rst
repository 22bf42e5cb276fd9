Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS SS (ps)
     - TNS
     - Hold FF (ps)
     - Overflow
     - DRC
     - Area
   * - First synthesis and the texel pipe count
     - both
     - synthesis
     - met by estimate
     - 0
     - 
     - 
     - 
     - lane 28,650 cells, top 25,494 cells
   * - Lane floorplan and placement, 184 um wide
     - lane
     - placement
     - +56.8
     - 0
     - 
     - 
     - 
     - 46.8% utilization
   * - Lane floorplan and placement, 206.28 um wide
     - lane
     - placement
     - +50.6
     - 0
     - 
     - 
     - 
     - 47.7% utilization
   * - Lane clock tree and routing
     - lane
     - GDS
     - +51.2 (flow), +57.8 (sign-off)
     - 0
     - +12.0 (flow), +8.5 (sign-off)
     - 0
     - 0
     - 51.8% utilization, 5,483 um2 cells
   * - Top placement, clock tree and routing
     - top
     - GDS
     - +13.8 (flow), +21.8 (sign-off)
     - 0
     - +10.0 (flow), +9.0 (sign-off)
     - 2 edges on M6
     - 0 (router)
     - 6,121 um2 cells, 138,770 um2 die
   * - First sign-off run of the top
     - top
     - sign-off
     - +21.8
     - 0
     - +9.0
     - 
     - not finished
     - 
   * - Second sign-off run of the top, and flat timing
     - top
     - sign-off
     - +21.8
     - 0
     - +9.0
     - 
     - not run
     - 
   * - Texel pipe count at one and three
     - both
     - synthesis, bench
     - met by estimate
     - 0
     - 
     - 
     - 
     - lane 19,900 and 37,810 cells
   * - Risk analyses on the signed-off layouts
     - both
     - analysis
     - +57.8 lane, -317.7 with the pipe paths on RVT
     - 
     - 
     - 
     - 
     - 
   * - Top grid, attempt 1 (M8 and M9 2 um every 6 um, 16 um pads): IR 2.82% VDD, 2.53% VSS
     - top
     - IR check (routed)
     - 
     - 
     - 
     - 
     - 
     - 138,770 um2 die
   * - Top grid, attempt 2 (tag grid, M7 at the lanes' centre lines): IR 1.32% VDD, 1.56% VSS
     - top
     - IR check (routed)
     - 
     - 
     - 
     - 
     - 
     - 138,770 um2 die
   * - Top grid, attempt 3 (M7 pair centred on every lane): IR 1.32% VDD, 1.45% VSS
     - top
     - IR check (routed)
     - 
     - 
     - 
     - 
     - 
     - 138,770 um2 die
   * - Recorded whole runs of both levels
     - both
     - sign-off
     - +57.8 lane, +48.4 top
     - 0
     - +8.5 lane, +8.8 top
     - 0
     - 0
     - 20,719 and 138,770 um2 die
   * - Release 1.0, clean clone, ``make signoff SIGNOFF_FLAGS=--release``
     - both
     - sign-off
     - +57.8 lane, +48.4 top
     - 0
     - +8.5 lane, +8.8 top
     - 0
     - 0
     - SIGNOFF PASS on both levels
   * - Lane views against flat timing, one port-budget reference in both sessions
     - both
     - own check
     - largest difference 3.65 ps
     -
     -
     -
     -
     - pass, 1,212 pins in both modes at SS and FF
   * - Clock skew of the top by register group
     - top
     - analysis
     - 91.6 ps skew SS, 55.0 ps FF
     -
     -
     -
     -
     - 7,556 registers
   * - Release 1.0.1, new clone beside the locked limits, ``make signoff SIGNOFF_FLAGS=--release``, whole-die
       DRC of both levels in tiles, hand-off
     - both
     - sign-off, DRC
     - +57.8 lane, +48.4 top
     - 0
     - +8.5 lane, +8.8 top
     - 0
     - 0 outside the stock rules on the whole die (70,415 and 1,333,796 stock markers)
     - SIGNOFF PASS on both levels
   * - Power and area recovery: chains reordered after the tree, HB delay cells, the top's macros as tree
       sinks with a skew bound, clock on M5 to M7, low-Vt swap; recorded whole runs of both levels
     - both
     - sign-off
     - +55.6 lane, +55.7 top
     - 0
     - +7.9 lane, +6.3 top
     - 0
     - lane whole die: 0 outside the stock rules; top whole die not finished
     - hold buffers 1,631 and 1,593, LVT 1,417 and 2,186, 37.61 and 198.56 mW
   * - Release 1.1, new clone beside the locked limits, ``make signoff SIGNOFF_FLAGS=--release``, hand-off
     - both
     - sign-off
     - +55.6 lane, +55.7 top
     - 0
     - +7.9 lane, +6.3 top
     - 0
     - sign-off's windows: 0 outside the stock rules
     - SIGNOFF PASS on both levels (the top on a second run)
   * - Release 1.2 outline, lane trials A to C at global route (columns kept, narrower channels)
     - lane
     - global route
     - +39.0, +20.1, +40.1
     - 0
     - 
     - 5.4%, 3.4%, 7.1% of the die over capacity
     - 
     - 191.70 x 102.60 um core; A kept
   * - Release 1.2 outline, lane at 52%: recorded whole run
     - lane
     - sign-off
     - +54.9
     - 0
     - +8.7
     - 0
     - sign-off's windows: 0 outside the stock rules
     - SIGNOFF PASS, 52.0%, 20,128 um2, 37.58 mW
   * - Release 1.2 outline, top: setup repair aim 40, 55, and 70 with hold keeping 40, at global route
     - top
     - global route, route
     - +13.7 / +10.1 routed, +29.2 / +51.1 routed, +1.8
     - 0
     - 
     - 8 gcell edges
     - 4 V6 cut spacing (tag grid), then 0
     - aim 55 kept
   * - Release 1.2 outline, top at 397.44 x 305.64 um: recorded whole run
     - top
     - sign-off
     - +54.3
     - 0
     - +9.1
     - 8 gcell edges
     - sign-off's windows: 0 outside the stock rules
     - SIGNOFF PASS, 121,474 um2; flat FF hold +1.8 ps
   * - Release 1.2 tree trials: no non-default rule, 60 um between tree buffers, lanes' clock pins one BUFx4 or
       BUFx12 later
     - top
     - sign-off parasitics
     - +50.0, +28.8, +50.0, +20.8 (flow, after the ECO stage)
     - 0
     - 
     - 
     - 
     - skew SS / FF 68.5 / 37.7, 52.6 / 42.5, 58.0 / 36.3 ps; BUFx4 kept (flat FF hold +7.7 ps)
   * - Release 1.2 top with the lanes' clock pins one buffer later: recorded whole run
     - top
     - sign-off
     - +53.0
     - 0
     - +7.7
     - 8 gcell edges
     - sign-off's windows: 0 outside the stock rules
     - SIGNOFF PASS, 199.08 mW; skew 58.0 / 36.3 ps
   * - Release 1.2, new clone beside the locked limits, ``make signoff SIGNOFF_FLAGS=--release``, lane whole-die
       DRC, boundary timing, hand-off
     - both
     - sign-off, DRC
     - +54.9 lane, +53.0 top
     - 0
     - +8.7 lane, +7.7 top
     - 0
     - lane whole die: 0 outside the stock rules (73,496 stock markers); top whole die not run
     - SIGNOFF PASS on both levels, figures the same as the recorded runs; boundary check fails at
       ``texel_data[22]`` (7.48 ps against 5 ps)
   * - Release 1.2.1 lane with its port buffers at the pins: recorded whole run
     - lane
     - sign-off
     - +60.2 (flow), +61.1 (sign-off)
     - 0
     - +9.9 (flow), +9.3 (sign-off)
     - 0
     - whole die: 0 outside the stock rules (74,554 stock markers)
     - SIGNOFF PASS, 52.4% utilization, 303 port buffers within 2.09 um of their pins
   * - Release 1.2.1 top on the new lane views: recorded whole run
     - top
     - sign-off
     - +45.3 (flow), +43.5 (sign-off)
     - 0
     - +10.1 (flow), +7.4 (sign-off)
     - 6 gcell edges
     - sign-off's windows: 0 outside the stock rules
     - SIGNOFF PASS, 198.90 mW; skew 61.0 / 41.6 ps
   * - Release 1.2.1, new clone beside the locked limits, ``make signoff SIGNOFF_FLAGS=--release``, whole-die
       DRC of both levels, boundary timing, hand-off
     - both
     - sign-off, DRC
     - +61.1 lane, +43.5 top
     - 0
     - +9.3 lane, +7.4 top
     - 0
     - lane whole die: 0 outside the stock rules; top whole die: 0 outside the stock rules (1,183,602 stock markers, ``make drc-reuse-top``)
     - SIGNOFF PASS on both levels, figures the same as the recorded runs; boundary check passes (1.07 ps)
   * - Release 1.3 ECO lane, first run: hold repair at 12 ps resizing start cells and padding port paths
     - lane, top
     - ECO route, sign-off timing
     - +60.2 lane; top -10.8 (``scan_in[4]`` into ``u_lane1/scan_in[0]``)
     - 
     - +9.8 lane
     - 
     - 
     - 74 cells added, 1 resized (the ``scan_in[0]`` port buffer to HB1xp67)
   * - Release 1.3 ECO lane, hold repair without resizing and without port paths: recorded whole run
     - lane
     - sign-off
     - +60.2 (sign-off)
     - 0
     - +12.1 (flow), +9.8 (sign-off)
     - 
     - sign-off's windows: 0 outside the stock rules; whole die 74,596, all stock
     - SIGNOFF PASS, 73 cells added, 0 removed, resized or moved; 37.57 mW
   * - Release 1.3 top with the ECO lane: recorded whole run (power again with the lane's run)
     - top
     - sign-off
     - +43.6 (sign-off)
     - 0
     - +7.4 (sign-off)
     - 
     - sign-off's windows: 0 outside the stock rules
     - frozen 0 changes; 198.93 mW; ``levels`` failed in the first run, the lane's folder having been emptied
   * - Release 1.3, new clone beside the locked limits, ``make signoff SIGNOFF_FLAGS=--release`` (1.2.1 and the
       ECO), ECO lane whole-die DRC, boundary timing, analyses, hand-off
     - both
     - sign-off, DRC
     - +61.1 / +43.5 (1.2.1), +60.2 / +43.6 (1.3)
     - 0
     - +9.3 / +7.4 (1.2.1), +9.8 / +7.4 (1.3)
     - 0
     - ECO lane whole die: 0 outside the stock rules (74,596); ECO top whole die: stopped at 111 of 242 tiles
     - SIGNOFF PASS on all four configurations, figures the same as the records; boundary check 1.06 ps
   * - Release 1.3, the top's whole-die DRC with the ECO lane again in the same clone and build folder
       (``make -f eco/stages.mk LEVEL=top drc-reuse``, alone)
     - top
     - DRC
     - 
     - 
     - 
     - 
     - ECO top whole die: 0 outside the stock rules (1,183,835), the ECO lane's sealed run reused
     - every marker changed from release 1.2.1's run lies in a lane copy (``make eco-drc-diff``)
   * - Release 1.4, spare lane (``eco/spare_stages.mk``), recorded sign-off (``signoff run --record``)
     - lane
     - sign-off
     - +60.2
     - 0
     - +9.8
     - 0 (only the 46 tie nets routed)
     - sampled 0; whole die 0 outside the stock rules (74,883)
     - 23 clusters, 374 cells, 52.8%
   * - Release 1.4, spare top with the spare lane, recorded sign-off
     - top
     - sign-off
     - +43.6
     - 0
     - +7.4
     - 0 (only the 82 tie nets routed)
     - sampled 0; whole die 0 outside the stock rules (1,185,491), the spare lane's sealed run reused
     - 41 clusters, 658 cells; flat SS setup +26.7 ps, under the 1.4 target of +28.7
   * - Release 1.3.1, port reset ECO on the 1.3 top, ports held low by ``core_rst`` (``eco/reset_stages.mk``), recorded sign-off
     - top
     - sign-off
     - +42.4
     - 0
     - +7.4
     - 0 (10 nets routed)
     - sampled 0; whole die stopped at 168 of 242 tiles
     - 6 cells added; two earlier forms failed ``crossings`` and ``electrical``
   * - Release 1.3.1, release 1.3's lane under the fixed top RTL, recorded sign-off
     - lane
     - sign-off
     - +60.2
     - 0
     - +9.8
     - 0
     - sampled 0; whole die 0 outside the stock rules (74,596, release 1.3's run)
     - layout files of release 1.3
   * - Release 1.3.1, new clone of 4302623 beside the locked limits, ``make signoff SIGNOFF_FLAGS=--release``
       (1.2.1, 1.3 and 1.3.1), whole-die DRC of the lane and the top, boundary timing, analyses, hand-off
     - both
     - sign-off, DRC
     - +61.1 / +43.5 (1.2.1), +60.2 / +43.6 (1.3), +60.2 / +42.4 (1.3.1)
     - 0
     - +9.3 / +7.4 (1.2.1), +9.8 / +7.4 (1.3), +9.8 / +7.4 (1.3.1)
     - 0
     - lane whole die: 0 outside the stock rules (74,596); top whole die: 0 outside the stock rules
       (1,183,854), the lane's sealed run reused
     - SIGNOFF PASS on all six configurations, figures the same as the records; boundary check 1.07 ps;
       hand-off 37 views match the manifest

Both levels' recorded whole runs gave SIGNOFF PASS; their figures are in ``signoff.csv``, written by
``signoff run --record``. Run records of release 1.2: ``outline-1.2.rst``, ``drc-reuse.rst`` and
``release-1.2.rst``; of release 1.2.1: ``release-1.2.1.rst`` and the section "Release 1.2 layouts and the
port buffers" of ``boundary-timing.rst``; of release 1.3: ``eco-1.3.rst``; of release 1.3.1: ``reset-1.3.1.rst``; of release 1.4: ``spare-1.4.rst``.

RTL freeze is declared at commit 3b1de3b, the last change to ``rtl/``, after both levels were routed and run
through sign-off; later RTL changes need a reason from a report, a review or a failing test. Release 1.3 leaves
``rtl/`` as it is and carries its change as ``eco/rtl.patch``.
