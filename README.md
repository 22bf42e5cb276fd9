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

Both levels are **signed off**: the recorded whole runs of `signoff/txd_lane.toml` and `signoff/txd_top.toml`
at commit c293b87 both give SIGNOFF PASS, with no SLVT instance at either level, and the project's own checks
pass on the same layouts. Release 1.0.1 (commit 609ca73), run from a new clone beside the locked limits,
gives SIGNOFF PASS at both levels under the release bars, with the same figures, and the flow's DRC deck on
the whole die of both levels finds no marker outside the stock rules. Nothing is left in `signoff/pending`;
the known weaknesses are listed below.

## Targets and results

Figures from the recorded whole sign-off runs of commit c293b87 (`signoff run --record`, in
`runs/signoff.csv`), the testbench's workload run, and the project's own checks on the same layouts; the
release runs of 1.0 (commit 65a1b90) and 1.0.1 (commit 609ca73) gave the same figures. The whole-die DRC
figures come from the release 1.0.1 run. Slacks are at the slow corner (SS, 0.63 V, 100 C)
for setup and the fast corner for hold, in both modes, with 5% OCV, 35 ps setup and 8 ps hold uncertainty.

| Target | Specification | txd_lane | txd_top |
| --- | --- | --- | --- |
| clk_core 850 MHz, setup slack | >= 0 | +57.8 ps | +48.4 ps |
| hold slack, SS and FF, both modes | >= 0 | +8.5 ps | +8.8 ps |
| Throughput, 2 texels per lane | 8 texels a cycle | 8.00 (bench workload) | same bench |
| Request-to-texel latency, resident block | <= 14 cycles | 14 (13 one wave, 14 two waves) | same bench |
| SLVT instances | 0 | 0 (LVT 3,905, RVT 32,231) | 0 (LVT 10,947, RVT 30,324, own cells) |
| Partition utilization | 52% | 51.8% (own check, final layout) | n/a |
| Channel between partitions | <= 12 um | n/a | 10.008 um |
| Top outline | 1.3:1, wider than tall | n/a | 424.764 x 326.70 um, 1.300 |
| Die area (goal) | lane <= 20,720 um2, top <= 140,100 um2 | 20,719 um2 | 138,770 um2 |
| Static IR drop | lane 0.6%, top 1.9% (2.5% in all) | 0.45% | 1.45% (VSS), 1.32% (VDD), lanes loaded |
| Power at the workload | | 37.65 mW | 199.51 mW, lanes included (285 mA a rail) |
| Cells (synthesis) | 28,000 a lane, 16,000 top | 28,644 | 23,968 own (138,544 all levels) |
| SRAM macros | 34 | 6 x 4 | 10 |
| DRC, sign-off's sampled 10 um windows | no marker beyond a stock block's | 0 in 47 of 231 windows | 0 in 284 of 1,419 windows |
| DRC, whole die, flow's deck in tiles (own check) | no marker beyond a stock block's | 0 (70,415 markers in 12 stock rules) | 0 (1,333,796 markers in 16 stock rules, lanes included) |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | 28 of 30, 20 of 20 |
| Coverage, lines and branches | 90% | 99.0%, 98.3% | 99.4%, 98.8% |
| Flat timing across the levels (own check) | >= 0 | | func SS +37.9 ps, FF +8.5 ps hold; shift pass |

## Closed and open

Closed:

- txd_lane and txd_top: SIGNOFF PASS on their recorded whole runs (bench, coverage, mutants, gatesim,
  equivalence, crossings, structure, slack in both modes at SS, TT and FF, clocks, electrical, placement,
  grid, power, static IR drop, routing, DRC in sign-off's windows, LVS, levels, goals).
- Static IR drop of the top: 1.45% against 1.9%, after the grid changes in
  [runs/top-ir.rst](runs/top-ir.rst) (was 11.69%).
- Flat timing across the levels in both modes at SS and FF, after the lane views were written from sign-off's
  parasitics and the scan ports' functional bound was replaced ([runs/lane-views.rst](runs/lane-views.rst)).
- The flow's DRC deck on the whole die of both levels, in tiles (`make drc-lane`, `make drc-top`): no marker
  outside the stock rules on the release layouts ([runs/whole-die-drc.rst](runs/whole-die-drc.rst)).
- Lane views against flat timing (`make boundary-timing`): every lane pin within 3.65 ps in both modes at SS
  and FF, with both sessions counting port budgets from one reference register
  ([runs/boundary-timing.rst](runs/boundary-timing.rst)).
- The project's own checks: Vt mix, floorplan and scan targets on the final layouts, scan shift through every
  chain, four-state runs of the RTL and netlists, the keep-out check, Murphi models of the cache protocol.
- Texel pipes at one and three: synthesis of both levels and short bench runs in CI
  ([runs/texel-pipes.rst](runs/texel-pipes.rst)); a build stops when the lane and the top differ.
- The analyses of the requirements' known risks ([runs/risk-analyses.rst](runs/risk-analyses.rst)) and the
  hand-off views (`make handoff`, `handoff/manifest.tsv`).
- RTL freeze at commit 3b1de3b; no RTL change since.

Open and known weaknesses (`signoff/pending` is empty):

- Equivalence: sign-off's `rtl` check of the lane proves the next state of 6,568 of 6,913 registers; 345 of
  its 22,417 compare points rest on 20,000 random cycles, with no difference in 64 runs (recorded run at
  c293b87). They are multiply-add cones (`u_weight_simplex.u_stage6` 88, `u_color_interpolate.u_stage9` 80,
  decoder endpoint registers 70, `u_weight_infill.u_stage8` 56, the partition hash's `u_stage7` 36,
  `u_weight_select` 15): synthesis rebuilds the sums and products into its own adder structure, which shares
  almost no internal points with the check's reading of the RTL, and each cone's SAT query does not finish
  within its conflict limit. A netlist that keeps those products and partial sums as separate operators would
  close it, at the cost of a new layout of the lane.
- The top's clock skew is 91.6 ps at SS, imbalance at the west end of the spine, made worse by the cache
  macros' clock buffers joining the tree after it is built; it costs about 2,315 of the top's hold buffers
  ([runs/top-clock-skew.rst](runs/top-clock-skew.rst)). A change to the tree script is left for a later layout.
- The whole-die DRC of the top takes about three hours at 10 KLayout processes, and one of its latch-up tiles
  held 4.79 GB, over the aim of about 3 GB a process ([runs/whole-die-drc.rst](runs/whole-die-drc.rst)).
- The texel pipes lean on LVT: with their LVT cells on RVT the worst pipe paths would miss by up to
  318 ps ([runs/risk-analyses.rst](runs/risk-analyses.rst)).
- The top's own logic is 23,968 cells against the hand-sum of 16,000; the 16-slot output buffer is most of
  the difference (first synthesis record).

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
block, 199.5 mW at the testbench workload, 424.764 x 326.70 um. Its open items are listed above. Known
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
