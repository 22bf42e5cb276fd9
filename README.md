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

Both levels are **signed off** on the layouts of release 1.1 (commit 20ec88f): the recorded whole runs of
`signoff/txd_lane.toml` and `signoff/txd_top.toml` on the flow of commit 9c32f52 both give SIGNOFF PASS, with no SLVT
instance at either level, and the release run from a new clone beside the locked limits gives SIGNOFF PASS
at both levels under the release bars with the same figures. Release 1.1 recovers the hold padding and the
low-Vt cells that release 1.0.1 carried, with no change of RTL, constraints, outline or limits. The flow's
DRC deck on the whole die finds no marker outside the stock rules in the lane. Two items are open in
`signoff/pending`: the top's whole-die DRC run on the 1.1 layout did not finish, and the lane's final
utilization fell to 49.9% against the specification's 52% with the die held.

## Targets and results

Figures from the recorded whole sign-off runs of commit 9c32f52 (`signoff run --record`, in
`runs/signoff.csv`; the lane's ran on the flow of 72273ef, which builds the same lane), the testbench's workload run, and the project's own checks and analyses on the same
layouts; the release 1.1 run (20ec88f) gave the same figures. Slacks are at the slow corner (SS, 0.63 V,
100 C) for setup and the fast corner for hold, in both modes, with 5% OCV, 35 ps setup and 8 ps hold
uncertainty.

| Target | Specification | txd_lane | txd_top |
| --- | --- | --- | --- |
| clk_core 850 MHz, setup slack | >= 0 | +55.6 ps | +55.7 ps |
| hold slack, SS and FF, both modes | >= 0 | +7.9 ps | +6.3 ps |
| Throughput, 2 texels per lane | 8 texels a cycle | 8.00 (bench workload) | same bench |
| Request-to-texel latency, resident block | <= 14 cycles | 14 (13 one wave, 14 two waves) | same bench |
| SLVT instances | 0 | 0 (LVT 1,417, RVT 32,121) | 0 (LVT 2,186, RVT 36,465, own cells) |
| Partition utilization | 52% | 49.9% (own check fails, 1 point allowed; see open items) | n/a |
| Channel between partitions | <= 12 um | n/a | 10.008 um |
| Top outline | 1.3:1, wider than tall | n/a | 424.764 x 326.70 um, 1.300 |
| Die area (goal) | lane <= 20,720 um2, top <= 140,100 um2 | 20,719 um2 | 138,770 um2 |
| Static IR drop | lane 0.6%, top 1.9% (2.5% in all) | 0.47% (VSS), 0.45% (VDD) | 1.44% (VSS), 1.32% (VDD), lanes loaded |
| Power at the workload | | 37.61 mW | 198.56 mW, lanes included |
| Clock skew at the level's own registers (sign-off parasitics) | | 32.5 ps SS, 32.4 ps FF | 44.6 ps SS, 27.0 ps FF (clock-group analysis) |
| Hold buffers | | 1,631 | 1,593 |
| Cells (synthesis) | 28,000 a lane, 16,000 top | 28,644 | 23,968 own (138,544 all levels) |
| SRAM macros | 34 | 6 x 4 | 10 |
| DRC, sign-off's sampled 10 um windows | no marker beyond a stock block's | 0 in 47 of 231 windows | 0 in 284 of 1,419 windows |
| DRC, whole die, flow's deck in tiles (own check) | no marker beyond a stock block's | 0 (71,074 markers in 12 stock rules) | not finished on the 1.1 layout (see open items) |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | 28 of 30, 20 of 20 |
| Coverage, lines and branches | 90% | 99.0%, 98.3% | 99.4%, 98.8% |
| Flat timing across the levels (own check) | >= 0 | | func SS +55.6 ps setup, FF +4.5 ps hold; shift pass |

## Closed and open

Closed:

- txd_lane and txd_top: SIGNOFF PASS on their recorded whole runs (bench, coverage, mutants, gatesim,
  equivalence, crossings, structure, slack in both modes at SS, TT and FF, clocks, electrical, placement,
  grid, power, static IR drop, routing, DRC in sign-off's windows, LVS, levels, goals), and on the release
  1.1 run under the release bars.
- Power and area recovery ([runs/recovery.rst](runs/recovery.rst)): hold buffers 4,589 to 1,631 in the lane
  and 4,947 to 1,593 at the top, LVT instances 3,905 to 1,417 and 10,947 to 2,186, the top's clock skew 91.6
  to 44.6 ps at SS and 55.0 to 27.0 ps at FF, power 37.65 to 37.61 mW and 199.51 to 198.56 mW. The hold
  margin of 10 ps is derived from the flow's and sign-off's slack at every endpoint (`make hold-margin`).
- Static IR drop of the top: 1.44% against 1.9%, with the grid of [runs/top-ir.rst](runs/top-ir.rst).
- Flat timing across the levels in both modes at SS and FF ([runs/lane-views.rst](runs/lane-views.rst)).
- Lane views against flat timing (`make boundary-timing`) on the 1.1 layouts: every lane pin within 3.02 ps of flat timing in both modes at SS and FF
  ([runs/boundary-timing.rst](runs/boundary-timing.rst)).
- The flow's DRC deck on the whole lane in tiles (`make drc-lane`): no marker outside the stock rules on the
  1.1 layout, with the HB delay cells ([runs/whole-die-drc.rst](runs/whole-die-drc.rst)).
- The project's own checks: Vt mix, floorplan and scan targets on the final layouts, scan shift through every
  chain of the final netlists, four-state runs of the RTL and netlists, the keep-out check, Murphi models of
  the cache protocol.
- Texel pipes at one and three: synthesis of both levels and short bench runs in CI
  ([runs/texel-pipes.rst](runs/texel-pipes.rst)); a build stops when the lane and the top differ.
- The analyses of the requirements' known risks ([runs/risk-analyses.rst](runs/risk-analyses.rst)), the
  clock groups of the top ([runs/top-clock-skew.rst](runs/top-clock-skew.rst)) and the hand-off views
  (`make handoff`, `handoff/manifest.tsv`).
- RTL freeze at commit 3b1de3b; no RTL change since.

Open and known weaknesses:

- The lane's final utilization is 49.9% against the specification's 52% on the final layout, and the
  project's floorplan check, which allows 1 point, fails on it (`signoff/pending`, row `utilization-lane`).
  Release 1.1 took 209 um2 of standard cells out of the lane (hold buffers 366 to 106 um2) and held the die
  and core of 1.0.1 (51.8%). Reaching 52% again would need a smaller die, a change of the outline that this
  release does not make.
- The whole-die DRC of the top on the 1.1 layout (`signoff/pending`, row `drc-top`). With
  latch-up tiles of 30 um, sized so that no KLayout process needs over about 3 GB (2.68 GB at the densest
  place, 4.79 GB there at 55 um), the run needs about 150,000 CPU seconds, about six hours at the 7
  processes that it had beside the sign-off runs. It ran 58 of its 213 tiles (largest process 2.55 GB) before it was stopped to leave the cores to the release run. The 1.0.1 layout passed the same deck
  whole, and sign-off's sampled windows of the 1.1 layout pass.
- Equivalence: sign-off's `rtl` check of the lane proves the next state of 6,570 of 6,913 registers; 343 of
  its 22,417 compare points rest on 20,000 random cycles, with no difference in 64 runs. They are
  multiply-add cones (`u_weight_simplex.u_stage6`, `u_color_interpolate.u_stage9`, decoder endpoint
  registers, `u_weight_infill.u_stage8`, the partition hash's `u_stage7`, `u_weight_select`): synthesis
  rebuilds the sums and products into its own adder structure, which shares almost no internal points with
  the check's reading of the RTL, and each cone's SAT query does not finish within its conflict limit. A
  netlist that keeps those products and partial sums as separate operators would close it, at the cost of a
  new layout of the lane.
- The top's skew of 44.6 ps at SS is within 0.4 ps of the 45 ps aim of release 1.1. The flow's own
  extraction reads it 1.5 ps lower, and a tree with clock gate copies read 11 ps lower by the flow than by
  sign-off, so a later tree change must be judged on sign-off's parasitics ([runs/recovery.rst](runs/recovery.rst)).
- The texel pipes lean on LVT: with their LVT cells on RVT the worst pipe paths would miss by up to
  327 ps ([runs/risk-analyses.rst](runs/risk-analyses.rst)).
- The top's own logic is 23,968 cells against the hand-sum of 16,000; the 16-slot output buffer is most of
  the difference (first synthesis record).

## Release 1.1

Release 1.1 is commit 20ec88f. It recovers hold padding and leakage at both levels with no change of
function, outline, floorplan, grid, constraints or limits ([runs/recovery.rst](runs/recovery.rst)):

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
block, 198.6 mW at the testbench workload (release 1.1), 424.764 x 326.70 um. Its open items are listed above. Known
limitations for integration (groups of three or more waves, the HDR rule, the reference model's cross-check
coverage, two top mutants that no legal input reaches) are in the integration notes.

## Building

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model self-test, the top bench at one and three texel pipes (`make pipes-check`), sign-off function checks of both levels, lane flow through global placement, equivalence of its netlist, floorplan check, early sign-off of both levels |
| `make kit` | run-time copy of the ASAP7 platform without SLVT cells, in `build/kit` |
| `make place-lane`, `make finish-lane`, `make abstract-lane` | lane flow to placement, to GDS, and its views for the top (LEF, Liberty per corner, from the lane's sign-off parasitics) |
| `make finish-top` | top flow to GDS, with the lane's views and GDS |
| `make drc-lane`, `make drc-top` | the flow's KLayout rule deck on the whole GDS in tiles, 12 KLayout processes at a time, with one marker database and a count by rule in `reports/6_drc*`; fails on any rule outside `flow/common/drc_stock.txt`. `make drc-probe` checks the tiling on a cut of the lane with added errors |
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
