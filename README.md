# aubrieta-txd

aubrieta-txd is the ASTC 3D volume-texture decoder of one GPU texture unit. It takes groups of eight texel
requests, fetches compressed 128-bit ASTC blocks from the L1 on a miss, decodes each block once into a
768-bit row kept in the lane that owns it, and returns eight RGBA8 texels per cycle to the filter, in
request order. The design is closed on ASAP7 without the SLVT implant at 850 MHz. It has four identical
lane partitions (`txd_lane`) around a top (`txd_top`) that holds the block cache, dispatch, collect and the
APB registers, with 34 SRAM macros in all.

![txd_top after routing: four lanes around the spine, the M8 and M9 mesh left out](runs/images/txd_top_final.png)

The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the rules for chip integration in
[doc/integration.rst](doc/integration.rst) and the review findings with their tests in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is **signed off** at release 1.2.1 (commit 315ec8d). Signed off means that one `make signoff`
run gives SIGNOFF PASS at every level and the project's own checks pass on its layouts (specification,
Sign-off). In the release 1.2.1 run, from a new clone beside the locked limits, both levels give SIGNOFF
PASS with no SLVT instance and the recorded figures; the project's own checks pass (the lane's utilization
52.4% among them); every lane pin of the lanes' timing views is within 1.07 ps of flat timing; and the
flow's DRC deck finds no marker outside the stock rules on the whole lane (74,554 stock markers) and on the
whole top (1,183,602, lanes included). Open in `signoff/pending`: the top's clock skew at its own
registers, 61.0 ps at SS and 41.6 ps at FF, misses the release aim of 45 and 30 ps (an aim, not a sign-off
check). Release 1.2.1 puts the lane's port buffers at their pins; release 1.2 sized the lane again for 52%
and shrank the top around it from 138,770 to 121,474 um2, with no RTL, constraint or test change in either.
Figures below come from the recorded runs at commits 52b9059 (lane) and 315ec8d (top) and from the release
run of 315ec8d; later commits change records, documents and trial steps that are off.

## Targets and results

Figures from the recorded whole sign-off runs (`signoff run --record`, in `runs/signoff.csv`): the lane's
on commit 52b9059 and the top's on commit 315ec8d, which is release 1.2.1. The release run from a new clone
of that commit gave the same figures and layouts; the project's own checks and analyses are from that run.
Slacks are at the slow corner (SS, 0.63 V, 100 C) for setup and the fast corner for hold, in both modes, with
5% OCV, 35 ps setup and 8 ps hold uncertainty.

| Target | Specification | txd_lane | txd_top |
| --- | --- | --- | --- |
| clk_core 850 MHz, setup slack | >= 0 (release aim lane +50, top +40) | +61.1 ps | +43.5 ps |
| hold slack, SS and FF, both modes | >= 0 (release aim +3) | +9.3 ps | +7.4 ps; flat FF +7.4 ps |
| Throughput, 2 texels per lane | 8 texels a cycle | 8.00 (bench workload) | same bench |
| Request-to-texel latency, resident block | <= 14 cycles | 14 (13 one wave, 14 two waves) | same bench |
| SLVT instances | 0 | 0 (LVT 1,352, RVT 32,015) | 0 (LVT 6,516, RVT 30,841, own cells) |
| Partition utilization | 52% | 52.4% (5,318 um2 of cells, own floorplan check) | n/a |
| Channel between partitions | <= 12 um | n/a | 10.956 um |
| Top outline | 1.3:1, wider than tall | n/a | 397.44 x 305.64 um, 1.300 |
| Die area (goal) | lane <= 20,500 um2, top <= 127,000 um2 (aim 125,000) | 20,128 um2 | 121,474 um2 |
| Static IR drop | lane 0.6%, top 1.9% (2.5% in all) | 0.48% (VDD), 0.43% (VSS) | 1.39% (VDD), 1.40% (VSS), lanes loaded |
| Power at the workload | not above release 1.0.1 | 37.56 mW (37.65) | 198.90 mW (199.51), lanes included |
| Clock skew at the level's own registers (sign-off parasitics) | top <= 45 ps SS, 30 ps FF | 55.3 ps SS, 42.0 ps FF (report only) | 61.0 ps SS, 41.6 ps FF, missed (see open items) |
| Hold buffers | lane <= 2,300, top <= 2,500 | 1,537 | 1,838 |
| Cells (synthesis) | 28,000 a lane, 16,000 top | 28,644 | 23,968 own (138,544 all levels) |
| SRAM macros | 34 | 6 x 4 | 10 |
| DRC, sign-off's sampled 10 um windows | no marker beyond a stock block's | 0 in 44 of 220 windows | 0 in 248 of 1,240 windows |
| DRC, whole die, flow's deck in tiles (own check) | no marker beyond a stock block's | 0 (74,554 markers, all in stock rules) | 0 (1,183,602 markers, all in stock rules, lanes included) |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | 28 of 30, 20 of 20 |
| Coverage, lines and branches | 90% | 99.0%, 98.3% | 99.4%, 98.8% |
| Flat timing across the levels (own check) | >= 0 | | func SS +31.4 ps setup, FF +7.4 ps hold; shift pass |
| Lane pins, lane views against flat timing (own check) | within 5 ps | every pin within 1.07 ps | |

## Closed and open

Closed:

- txd_lane and txd_top: SIGNOFF PASS on their recorded whole runs and in the release 1.2.1 run (bench,
  coverage, mutants, gatesim, equivalence, crossings, structure, slack in both modes at SS, TT and FF,
  clocks, electrical, placement, grid, power, static IR drop, routing, DRC in sign-off's windows, LVS,
  levels, goals; `lock` and `record` in the release run).
- Release 1.2 outline ([runs/outline-1.2.rst](runs/outline-1.2.rst)): the lane on a 192.132 x 104.76 um
  die, the top at 397.44 x 305.64 um (121,474 um2, 12.5% less than 1.1) with a 93.96 um spine, the
  lanes' pins clear of the data macros, the M7 straps on a pitch of 167 tracks so that they straddle every
  lane's centre line, 48 bumps a rail. The outline was reviewed again (doc/design_review.rst, DR-21 to DR-34).
- The lanes' timing views against flat timing (`make boundary-timing`, release 1.2.1 run): every lane pin
  within 1.07 ps, after the lane's port buffers were put at their pins (DR-35,
  [runs/boundary-timing.rst](runs/boundary-timing.rst)).
- The project's own checks on the 1.2.1 layouts (`make own-checks`, release run): floorplan and scan targets,
  Vt mix, four-state runs, scan shift through every chain, flat timing.
- The flow's DRC deck on the whole die, in the release 1.2.1 run: the lane (`make drc-lane`, 74,554
  markers, all stock) and the top (`make drc-reuse-top`, 1,183,602 markers, all stock, the lanes' interiors
  taken from the lane's run; [runs/release-1.2.1.rst](runs/release-1.2.1.rst)).
- `make analyses`, `make inventory`, `make clock-skew` and `make hold-margin` on the 1.2.1 layouts
  (release run).
- Texel pipes at one and three, the analyses of the requirements' known risks, the Murphi models, and the
  hand-off views, as in release 1.1. RTL freeze at commit 3b1de3b; no RTL change since.

Open and known weaknesses:

- The top's clock skew at its own registers, 61.0 ps at SS and 41.6 ps at FF against 45 and 30 ps
  (`signoff/pending`, row `skew-top`; 58.0 and 36.3 ps on release 1.2). The tree builder's own estimate puts
  every register group between 637 and 646 ps, but on sign-off's parasitics the registers in the middle of the
  spine (x 150 to 300 um, means 590 to 608 ps at SS) come out earliest and those at its west end latest (mean
  630 ps, up to 644.5 ps): as on release 1.2, its long trunks, routed on M6 and M7, come out faster after
  extraction than it estimates. Three trials on release 1.2 did not meet the aim: no non-default rule on the
  tree (68.5 and 37.7 ps), 60 um between tree buffers (52.6 and 42.5 ps, with 120 ps more insertion delay and
  setup down to +28.8 ps in the flow) and the clock wire layer of the estimate (the tree builder ignores it).
  On the 1.2.1 top two trials of a balance step at global route, which puts delay cells in front of the tree
  nodes whose registers arrive early on the routes, reached 53.3 / 30.5 and 55.5 / 33.9 ps: the routes'
  estimate does not follow extraction closely enough. Two trials of the router's own repair of the routed
  tree, on extracted wires, reached 39.2 / 38.9 ps (with 27 ps of hold left missed) and 39.2 / 39.0 ps (with
  the stage's repair after it, flow setup slack +37.9 ps): the SS aim is met there, the FF aim is not, and the
  flow's setup slack lies under the top's +40 ps aim ([runs/top-clock-skew.rst](runs/top-clock-skew.rst)). Both steps are in the flow,
  off; no trial went through sign-off's timing.
- `make hold-margin` asks 12 ps for the lane and 14 ps for the top against the 10 ps set: near-critical
  endpoints' flow hold slack exceeds sign-off's by up to 8.8 and 11 ps. Sign-off's hold slack is still
  +9.3 and +7.4 ps; raising the margin needs another layout of both levels.
- Equivalence: sign-off's `rtl` check of the lane rests on random cycles for 348 of its 22,417 compare
  points (multiply-add cones that synthesis rebuilds), as in release 1.1.
- The texel pipes lean on LVT: with their LVT cells on RVT the worst pipe paths would miss by up to
  217 ps (-217.3 ps by `make analyses` on the 1.2.1 layouts, -222.8 on 1.2, -326.9 on 1.1;
  [runs/risk-analyses.rst](runs/risk-analyses.rst)).
- The top's own logic is 23,968 cells against the hand-sum of 16,000; the 16-slot output buffer is most of
  the difference (first synthesis record). The locked cell limits (56,000 and 32,000) are twice the
  requirements' hand-sums.
- The flow's and sign-off's timing of the top differ most on the request-to-tag-address paths, which carry
  both the request port's setup budget and the tag macros' hold: the flow's routed setup slack there moves
  by tens of ps between layouts of the same floorplan (+50.9 ps on 1.2, +45.0 ps on 1.2.1 before the ECO
  stage), and the ECO stage's setup recovery then keeps more LVT cells (3,297 on 1.2, 6,516 on 1.2.1).
- Flat timing's port budgets count from the register that its own session picks nearest the mean clock
  arrival, which may be a lane register: its worst func SS setup, +31.4 ps on `scan_in[15]` into
  `u_lane3`, counts from a lane register 9.8 ps later than the top's pick, at which the same pin has
  +41.2 ps.
- A tiled DRC run's KLayout processes stand in process groups of their own: stopping the run's group
  leaves them running, and they did not end on SIGTERM, only on SIGKILL by their own process numbers
  (`flow/common/drc_tiles.py` also ends only its timing wrapper after a time-out). Not changed.

## Release 1.2.1

Release 1.2.1 is commit 315ec8d. It changes the lane's flow only: after placement each port buffer is put
in front of its pin, and the flow checks fail a layout with one more than 4 um away (DR-35). On release 1.2
timing-driven placement had drawn them up to 30 um inside the lane's edge, and the lane's timing views
counted the wire from an output buffer to its pin twice, which put `texel_data[22]` 7.48 ps away from flat
timing. Outline, floorplan, pins, grid, RTL, constraints, tests and limits are those of release 1.2.

| Figure | txd_lane 1.2 | txd_lane 1.2.1 | txd_top 1.2 | txd_top 1.2.1 |
| --- | --- | --- | --- | --- |
| Setup / hold slack at sign-off | +54.9 / +8.7 ps | +61.1 / +9.3 ps | +53.0 / +7.7 ps | +43.5 / +7.4 ps |
| Lane pins, views against flat timing | 7.48 ps (fails) | 1.07 ps | | |
| Utilization (own floorplan check) | 52.0% | 52.4% | | |
| Hold buffers | 1,117 | 1,537 | 1,822 | 1,838 |
| LVT instances | 1,655 | 1,352 | 3,297 | 6,516 |
| Clock skew SS / FF (own registers) | 45.3 / 32.0 ps | 55.3 / 42.0 ps | 58.0 / 36.3 ps | 61.0 / 41.6 ps |
| Power at the workload | 37.58 mW | 37.56 mW | 199.08 mW | 198.90 mW |
| Static IR drop VDD / VSS | 0.43 / 0.43% | 0.48 / 0.43% | 1.39 / 1.40% | 1.39 / 1.40% |
| Whole-die DRC, markers outside the stock rules | 0 | 0 | not run | 0 (1,183,602 stock) |

From a new clone beside the locked limits, with an empty build folder, `make signoff SIGNOFF_FLAGS=--release`
gave **SIGNOFF PASS** for `txd_lane` (29 checks, `lock` 3 of 3, 16 of 16 recorded figures the same) and
`txd_top` (30 checks, 17 of 17 the same) in 46 minutes with the project's own checks, which all passed. In the
same clone the lane's whole-die DRC passed (74,554 markers, all stock), `make boundary-timing` passed (every
lane pin within 1.07 ps), the top's whole-die DRC passed (`make drc-reuse-top`, 1,183,602 markers, all stock),
and `make handoff` rewrote `handoff/manifest.tsv`. Both levels' GDS equal the working checkout's record by
record. The design is signed off there: both levels give SIGNOFF PASS in one `make signoff` run and every own
check passes on its layouts. The top's clock skew misses its release aim (open items above). The run is
recorded in [runs/release-1.2.1.rst](runs/release-1.2.1.rst).

## Release 1.2

Release 1.2 is commit 3795f67. It sizes the lane again for 52% on the final layout and shrinks the top
around it, with no RTL, constraint or test change ([runs/outline-1.2.rst](runs/outline-1.2.rst)):

| Figure | txd_lane 1.1 | txd_lane 1.2 | txd_top 1.1 | txd_top 1.2 |
| --- | --- | --- | --- | --- |
| Die | 206.28 x 100.44 um, 20,719 um2 | 192.132 x 104.76 um, 20,128 um2 | 424.764 x 326.70 um, 138,770 um2 | 397.44 x 305.64 um, 121,474 um2 |
| Utilization, spine | 49.9% | 52.0% | spine 123.66 um | spine 93.96 um |
| Hold buffers | 1,631 | 1,117 | 1,593 | 1,822 |
| Clock skew SS / FF (own registers) | 32.5 / 32.4 ps | 45.3 / 32.0 ps | 44.6 / 27.0 ps | 58.0 / 36.3 ps |
| Setup / hold slack at sign-off | +55.6 / +7.9 ps | +54.9 / +8.7 ps | +55.7 / +6.3 ps | +53.0 / +7.7 ps |
| Power at the workload | 37.61 mW | 37.58 mW | 198.56 mW | 199.08 mW |
| LVT instances | 1,417 | 1,655 | 2,186 | 3,297 |
| Static IR drop VDD / VSS | 0.45 / 0.47% | 0.43 / 0.43% | 1.32 / 1.44% | 1.39 / 1.40% |

The lane keeps its store columns and gains rows along its pin edge; its pins stay clear of the span over
the top's data macros. The top's M7 straps are pitched at 167 tracks so that a pair straddles each lane's
centre line, the tag column and data macros move with the narrower die, and a buffer before each lane's
clock pin balances the lanes' mean register with the top's. The ECO stage recovers setup on RVT cells before
it swaps LVT cells for leakage. From a new clone beside the locked limits, with an empty build folder,
`make signoff SIGNOFF_FLAGS=--release` gave **SIGNOFF PASS** for `txd_lane` (29 checks, `lock` 3 of 3, 16 of
16 recorded figures the same) and `txd_top` (30 checks, 17 of 17 the same), and the project's own checks
passed there. The lane's whole-die DRC passed (73,496 markers, all stock), the boundary check of the lanes'
views failed at `texel_data[22]` (7.48 ps against 5 ps), and `make handoff`
rewrote `handoff/manifest.tsv`. Both levels' GDS equal the working checkout's record by record. The design is
not signed off: the boundary check fails, the top's whole-die DRC was not run and the top's skew misses its
aim (open items above).
The run is recorded in [runs/release-1.2.rst](runs/release-1.2.rst).

A released design is rebuilt from its release commit: clone that commit beside the locked limits and run
`make signoff SIGNOFF_FLAGS=--release`, then `make boundary-timing`, `make drc-lane`, `make drc-top` (or
`make drc-reuse-top`, which takes the lanes' interiors from the lane's run) and `make handoff`.

## Release 1.1

Release 1.1 is commit 20ec88f. It recovers hold padding and leakage at both levels with no change of
function, outline, floorplan, grid, constraints or limits ([runs/recovery.rst](runs/recovery.rst)). It was
not signed off as a whole, although both levels gave SIGNOFF PASS: the project's floorplan check failed on
the lane's utilization (49.9% against 52%), and the top's whole-die DRC did not finish.

| Figure | txd_lane 1.0.1 | txd_lane 1.1 | txd_top 1.0.1 | txd_top 1.1 |
| --- | --- | --- | --- | --- |
| Hold buffers | 4,589 | 1,631 | 4,947 | 1,593 |
| Clock skew SS / FF (own registers) | 29.2 / 28.5 ps | 32.5 / 32.4 ps | 91.6 / 55.0 ps | 44.6 / 27.0 ps |
| Setup / hold slack at sign-off | +57.8 / +8.5 ps | +55.6 / +7.9 ps | +48.4 / +8.8 ps | +55.7 / +6.3 ps |
| Power at the workload | 37.65 mW | 37.61 mW | 199.51 mW | 198.56 mW |
| LVT instances | 3,905 | 1,417 | 10,947 | 2,186 |

The scan chains are put in order of their leaf clock nets after the tree is built, the kit's HB delay cells
serve hold repair, the top's cache macros are sinks of its clock tree with a skew bound and its clock is
routed over the macros on M5 to M7, hold repair keeps the top's 40 ps setup margin, and a scripted ECO stage
swaps LVT cells to RVT on the routed layout where the slack allows. From a new clone beside the locked
limits, with an empty build folder, `make signoff SIGNOFF_FLAGS=--release` gave **SIGNOFF PASS** for
`txd_lane` (29 checks, `lock` 3 of 3, 16 of 16 recorded figures the same). Its run of `txd_top` failed on
`drc`, because a KLayout window process was killed by hand; run again in the same clone, `txd_top` gave
**SIGNOFF PASS** (30 checks, `lock` 3 of 3, 17 of 17 the same) in 2,152 s. The project's own checks pass
there but for the lane's utilization, and `make handoff` rewrote `handoff/manifest.tsv`. The run is
recorded in [runs/release-1.1.rst](runs/release-1.1.rst).

## Release 1.0.1

Release 1.0.1 is commit 609ca73, a maintenance release with no RTL, limit or layout change. It adds the
whole-die DRC of both levels (the flow's deck in tiles, 12 KLayout processes at a time, `make drc-probe` for
the tiling itself), fixes the boundary check of the lane views (both sessions now count port budgets from one
reference register; every lane pin within 3.65 ps), hands off one SPEF per level, and documents the top's
clock skew, the lane's two surviving mutants and the lane's open equivalence points. From a new clone beside
the locked limits, with an empty build folder, `make signoff SIGNOFF_FLAGS=--release` gave **SIGNOFF PASS**
for `txd_lane` (29 checks, `lock` judged, 16 of 16 recorded figures the same) and for `txd_top` (30 checks,
17 of 17 the same) in 3,810 s with the project's own checks. The whole-die DRC then found no marker outside
the stock rules on either level (lane 70,415 stock markers, top 1,333,796, lanes included), and `make handoff` wrote the
views in `handoff/manifest.tsv`. The run is recorded in [runs/release-1.0.1.rst](runs/release-1.0.1.rst).

## Release 1.0

Release 1.0 is commit 65a1b90. From a clean clone with an empty build folder, `make signoff
SIGNOFF_FLAGS=--release` rebuilt both levels to GDS and ran both whole sign-offs under the release bars,
which also compare every recorded figure with `runs/signoff.csv`: **SIGNOFF PASS** for `txd_lane` (28
checks, 16 of 16 recorded figures the same) and for `txd_top` (29 checks, 17 of 17 the same), about 13 and
44 minutes of sign-off on 12 cores. The project's own checks then ran on the release layouts, and
`make handoff` wrote the hand-off views listed in `handoff/manifest.tsv`. The run is recorded in
[runs/release-1.0.rst](runs/release-1.0.rst); `lock` was not applicable there, since a clone has no locked
limits beside it.

The block is the ASTC 3D volume-texture decoder of one texture unit: four lanes of two texel pipes, 8 texels
a cycle at 850 MHz on ASAP7 with LVT and RVT cells only, 14 cycles from request to texel for a resident
block, 198.9 mW at the testbench workload (release 1.2.1), 397.44 x 305.64 um. Its open items are listed above. Known
limitations for integration (groups of three or more waves, the HDR rule, the reference model's cross-check
coverage, two top mutants that no legal input reaches) are in the integration notes.

## Building

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model self-test, the top bench at one and three texel pipes (`make pipes-check`), sign-off function checks of both levels, lane flow through global placement, equivalence of its netlist, floorplan check, early sign-off of both levels |
| `make kit` | run-time copy of the ASAP7 platform without SLVT cells, in `build/kit` |
| `make place-lane`, `make finish-lane`, `make abstract-lane` | lane flow to placement, to GDS, and its views for the top (LEF, Liberty per corner, from the lane's sign-off parasitics) |
| `make finish-top` | top flow to GDS, with the lane's views and GDS |
| `make drc-lane`, `make drc-top` | the flow's KLayout rule deck on the whole GDS in tiles, 12 KLayout processes at a time, with one marker database and a count by rule in `reports/6_drc*`; fails on any rule outside `flow/common/drc_stock.txt`. `make drc-probe` checks the tiling on a cut of the lane with added errors; `make drc-reuse-top` gives the top's markers with the lanes' interiors taken from the lane's run, and `make drc-reuse-probe-top` checks that method on cuts with added errors |
| `make signoff` | rebuilds both levels from a clean checkout, runs the lane's whole sign-off, writes its views, builds the top, runs its whole sign-off and the project's own checks; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make inventory`, `make hold-margin`, `make clock-skew` | placed instances by kind, hold buffers by class and the Vt mix of each final layout; the flow's hold slack against sign-off's at every endpoint and the margin it calls for; the top's clock arrivals by register group on sign-off's parasitics |
| `make own-checks`, `make boundary-timing`, `make analyses` | the project's own checks on the final layouts; lane pins' slack with views against flat timing; the analyses of the known risks |
| `make handoff` | the hand-off views of both levels in `build/handoff`, checked against `handoff/manifest.tsv` |
| `make model` | Murphi models of the cache protocol (outside CI, about 5 minutes) |
| `make cases` | regenerates `tests/cases/` from the reference model |

Each stage reruns only when the content of its inputs changes. `build/` may be a link to a scratch disk;
nothing under it is committed.

## Tools

The project needs the installed `signoff` command, which is its sign-off, OpenROAD-flow-scripts with the
ASAP7 platform, OpenROAD, OpenSTA, Yosys, Verilator, KLayout, Python 3.11 and rumur (for `make model`).
Synthesis, placement and routing, simulation and equivalence run on the tools named in
[tools/README.rst](tools/README.rst), which also gives their versions; everything that names them stays in
`tools/`.
