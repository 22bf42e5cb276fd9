Release 1.2.1 run
=================

Release 1.2.1 is commit 315ec8d. It changes the lane's flow only: after placement each port buffer stands in
front of its pin (run record "Boundary timing of the lane views on the recorded layouts", section "Release 1.2
layouts and the port buffers"), which brings the lanes' timing views within 1.07 ps of flat timing at every
lane pin. The outline, floorplan, grid, pins, RTL, constraints, tests and limits are those of release 1.2.
The lane and then the top were laid out again and run whole with ``--record`` in the working checkout
(commits 52b9059 and 315ec8d). Commit 315ec8d was then cloned into a new folder beside the working checkout,
with an empty build folder under ``/var/cache``, once the working checkout's runs had ended, so that the
locked limits stand next to it and ``lock`` is judged. There ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=12`` rebuilt both levels to GDS, ran both whole sign-offs under the release bars and the
project's own checks. Beside it and after it in the same clone ran the lane's whole-die DRC, the boundary
check, the top's whole-die DRC, ``make handoff HANDOFF_UPDATE=1``, ``make clock-skew``,
``make hold-margin``, ``make inventory`` and ``make analyses``. No process of the run was stopped. Both levels'
GDS equal the working checkout's record by record, apart from dates (``scripts/gds_same.py``: 6,690,927
records of the lane, 19,168,071 of the top).

.. list-table:: Verdicts
   :header-rows: 1

   * - Step
     - Result
     - Wall time
   * - ``signoff run signoff/txd_lane.toml --release``
     - SIGNOFF PASS, 29 checks; ``lock`` 3 of 3, ``record`` 16 of 16 figures the same as ``signoff.csv``
     - 46 minutes for ``make signoff`` in all, own checks included
   * - ``signoff run signoff/txd_top.toml --release``
     - SIGNOFF PASS, 30 checks; ``lock`` 3 of 3, ``record`` 17 of 17 figures the same as ``signoff.csv``
     - 
   * - The project's own checks (``make own-checks``)
     - floorplan and scan targets (lane utilization 52.4%, target 52% within 1 point), Vt mix (0 SLVT),
       four-state runs, scan shift through every chain, flat timing: all pass. Flat func SS setup +31.4 ps
       (``scan_in[15]`` into a scan input of ``u_lane3``), FF hold +7.4 ps; shift passes
     - 
   * - ``make -f flow/common/stages.mk LEVEL=lane drc`` (3 and 2 processes, beside the sign-off)
     - 16 tiles, 74,554 markers, all in stock rules: no marker outside ``drc_stock.txt``
     - 44 minutes
   * - ``make -j 4 boundary-timing``
     - BOUNDARY TIMING PASS: 9,696 slacks within 5 ps, the largest difference 1.07 ps
     - 34 minutes
   * - ``make -f flow/common/stages.mk LEVEL=top drc-reuse`` (9 and 6 processes)
     - 242 tiles, 1,183,602 markers, all in 16 stock rules (179,304 of them from the lane's run): no
       marker outside ``drc_stock.txt``
     - 126 minutes (61,801 tile seconds, largest tile 2.55 GB)
   * - ``make handoff HANDOFF_UPDATE=1``
     - 37 views, ``handoff/manifest.tsv``
     - 1 minute

The top's whole-die DRC ran by the method of run record "Whole-die DRC of the top from the lane's own run"
(``make drc-reuse-top``): the lanes' interiors, 2.256 um inside each lane's edge, come from the lane's
whole-die run above for the 193 rule outputs whose reach allows it, after the method checked that each lane
copy in the top's GDS equals the lane's own GDS (165 cells, 457,681 shapes, the same geometry on every layer)
and that the lane's report is the sealed run of that GDS; the other 71 outputs, the latch-up rule among them,
ran on the whole die in 242 tiles.

Excerpts of the run's log (``6_drc_reuse.log``) and of ``reports/6_drc_reuse_summary.txt``::

  drc reuse: band 2.256 um; 71 outputs run on the whole die, 193 take the lane interiors from the lane's run; ACTIVE.LUP.1 runs on the whole die
  drc reuse: 242 tiles, 61801 tile seconds, in 7556 s; markers 1183602, of which 179304 from the lane's run and 0 joined from parts (0 parts from the lane's run)
  rule                      markers  class
  V7.M8.AUX.2                690102  stock
  V5.M6.AUX.2                174071  stock
  V4.M5.AUX.2                140366  stock
  ...
  LIG.SDT.S.8                    20  stock

  rules run 258, markers 1183602, in stock rules 1183602, in other rules 0

The run took 61,801 tile seconds, well under the 105,000 to 131,000 expected from tiles of the 1.1 top,
which were timed on a machine loaded by another sign-off run; the 1.2 top is also 12.5% smaller. Where the
rest of the difference comes from was not measured. The largest tile, a 30 um latch-up tile, peaked at
2.55 GB.

Figures
-------

Slacks at sign-off, SS setup and FF hold in both modes. Before: release 1.2 run (3795f67).

.. list-table::
   :header-rows: 1

   * - Figure
     - txd_lane 1.2
     - txd_lane 1.2.1
     - txd_top 1.2
     - txd_top 1.2.1
   * - Setup / hold slack at sign-off (ps)
     - +54.9 / +8.7
     - +61.1 / +9.3
     - +53.0 / +7.7
     - +43.5 / +7.4
   * - Flat timing, func SS setup / FF hold (ps)
     - 
     - 
     - +45.7 / +7.7
     - +31.4 / +7.4
   * - Lane pins, views against flat timing, largest difference (ps)
     - 7.48 (fails)
     - 1.07
     - 
     - 
   * - Port buffers farther than 4 um from their pins
     - 95 over 5 um, up to 30.2 um
     - 0, up to 2.09 um
     - 
     - 
   * - Utilization, own floorplan check
     - 52.0%
     - 52.4%
     - 
     - 
   * - Hold buffers
     - 1,117
     - 1,537
     - 1,822
     - 1,838
   * - LVT / RVT instances
     - 1,655 / 31,276
     - 1,352 / 32,015
     - 3,297 / 34,005
     - 6,516 / 30,841
   * - Power at the workload (mW)
     - 37.58
     - 37.56
     - 199.08
     - 198.90
   * - Static IR drop VDD / VSS
     - 0.43 / 0.43%
     - 0.48 / 0.43%
     - 1.39 / 1.40%
     - 1.39 / 1.40%
   * - Clock skew SS / FF at own registers (ps)
     - 45.3 / 32.0
     - 55.3 / 42.0
     - 58.0 / 36.3
     - 61.0 / 41.6
   * - Wire length (um)
     - 376,592
     - 381,108
     - 
     - 479,592
   * - Whole-die DRC, markers outside the stock rules
     - 0 (73,496 stock)
     - 0 (74,554 stock)
     - not run
     - 0 (1,183,602 stock)

Sources: ``runs/signoff.csv`` and the release run's ``report.json`` for slack, power, IR and wire length;
``make inventory`` for hold buffers and Vt; the lane's skew from ``make analyses`` (clock insertion delay
and skew, register sinks), the top's from ``make clock-skew`` (clock-group analysis, 7,556 registers, SS
583.5 to 644.5 ps, FF 319.5 to 361.1 ps).

What moved, and why
-------------------

- The lane was laid out again from its floorplan with the port buffers at the pins. Its tree came out
  different, and the register skew at SS rose from 45.3 to 55.3 ps (report only); hold repair then added 420
  buffers, and the setup recovery of the ECO stage kept fewer LVT cells. Sign-off's setup slack rose by
  6.2 ps.
- The top was laid out again on the new lane views, since its repair reads them. Its routed setup slack
  before the ECO stage came out at +45.0 ps (+50.9 on 1.2), on the same request-to-tag paths whose slack
  has moved by tens of ps between layouts of the same settings; the ECO stage's setup recovery then kept
  6,516 LVT cells where 3,297 had stood, and sign-off's setup slack is +43.5 ps, above the +40 ps aimed at.
- Flat timing's worst func SS setup path, +31.4 ps, runs from the top's ``scan_in[15]`` port through six
  buffers into ``u_lane3``'s ``scan_in[3]``. Its input delay counts from the register that the flat session
  picks nearest the tree's mean arrival, a lane register at 634.0 ps; the boundary check counts both of its
  sessions from the top's register at 624.2 ps that its hier session picks, and there the same pin has
  +41.2 ps (hier) and +41.3 ps (flat). On 1.2 flat timing's worst was +45.7 ps.
- ``make hold-margin`` now asks 12 ps for the lane and 14 ps for the top, against the 10 ps set (8 ps on
  1.2): on endpoints with sign-off hold slack under 25 ps the flow's slack exceeds sign-off's by up to 8.8 ps
  (lane, FF) and 11 ps (top). Sign-off's hold slack stays +9.3 and +7.4 ps, so no endpoint is short; the
  margin was not raised, since that needs another layout of both levels.
- The top's clock skew is 61.0 ps at SS and 41.6 ps at FF against the 45 and 30 ps aimed at (58.0 and 36.3
  on 1.2). No tree change was tried in this release; the tree builder's estimate puts all 24 register
  groups within 637 to 646 ps, and the registers at depth 11 in the middle of the spine (x 150 to 300 um)
  come out earliest after extraction.

After the top's run, ``make -f flow/common/stages.mk LEVEL=top drc-reuse-probe`` ran the method's probe on
the 1.2.1 GDS in the same clone (3 minutes)::

  drc reuse probe: a lane with one shape more: exit 1, log .../tampered.log
  drc reuse probe: a report other than the sealed one: exit 1, log .../unsealed.log
  drc reuse probe: M5 sliver 98.6220,99.3400,98.6340,105.6400 in the lane: 1 joined M5.W.1 marker(s) over it, 1 long-marker parts from the lane's run
  drc reuse probe: square at 97.17,105.34 in the lane's band (inside the lane box: True, inside its interior: False): 1 M2.A.1 marker(s) in the method's report
  drc reuse probe: square at 97.17,112.84 in the rest of the cut (inside the lane box: False, inside its interior: False): 1 M2.A.1 marker(s) in the method's report
  drc: markers of 2 rules that stock blocks do not break: M2.A.1 M5.W.1
  drc reuse probe: 9326 markers and long markers of 2 rules in the method, 9326 and 2 in the full run; 946 from the lane's run
  drc reuse probe: PASS

The method refuses a changed lane and an unsealed report, catches each planted error once, fails the
summary on them, and gives the same markers as the full tiled run of the cut.

``make -f flow/common/stages.mk LEVEL=lane drc-probe`` then checked the tiling itself on a cut of the 1.2.1
lane with added errors (2 minutes)::

  drc probe: 3987 markers tiled, 3987 whole
  drc probe: PASS

Not run here: the TT views against flat timing.
