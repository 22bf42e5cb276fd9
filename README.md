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

Release 1.3.1 holds `req_ready`, `tex_valid` and `miss_valid` low from the first `clk_core` edge after `rst_n`
falls, one edge before the core's reset clears the logic behind them, so that no port transfers at that edge.
Release 1.3 could take a group, send a beat and send a miss at it, and a miss sent there could later be
answered by a fill taken for a new miss with the same id. Each port is now its unit's flop ANDed with the
inverse of the core's reset register, at the top. The change is an ECO on release 1.3's routed top (six
cells, `eco/reset_stages.mk`, `build/txd_top_reset`); the lane is release 1.3's, unchanged.

Release 1.3.1 is commit 4302623 and is **signed off** by the specification's rule. One `make signoff
SIGNOFF_FLAGS=--release` run from a clean clone of that commit gave **SIGNOFF PASS** at every level of releases
1.2.1, 1.3 and 1.3.1 (`txd_lane_reset` 31 checks, `txd_top_reset` 32 checks, with `frozen`, `equiv`, `rtl`,
`crossings`, `record` and three faults that each leave one port ungated), the own checks passed, and the
whole-die DRC of the lane and of the top found no marker outside the stock rules. Release 1.3 (commit 6bfbdb3)
and release 1.2.1 (commit 315ec8d) stay signed off; `make signoff-1.3` and `make signoff-1.2.1` rebuild and
sign them off.
Release 1.4, the spare cells, was built on release 1.3 and never released, and does not hold the port fix
(section Release 1.4). The top's clock skew aim stays open (`skew-top`).

Figures of release 1.3.1 below come from its release run, of commit 4302623 in a new clone with an empty
build folder; its sign-off figures equal the recorded runs at commit 3cc0b1b (`runs/signoff.csv`, `record`
check). The run record is [runs/reset-1.3.1.rst](runs/reset-1.3.1.rst). Release 1.3's figures are in its
section.

## Targets and results

Slacks are at the slow corner (SS, 0.63 V, 100 C) for setup and the fast corner for hold, in both modes, with
5% OCV, 35 ps setup and 8 ps hold uncertainty. Release 1.3's figure follows in parentheses where it differs.

| Target | Specification | txd_lane (1.3.1) | txd_top (1.3.1) |
| --- | --- | --- | --- |
| clk_core 850 MHz, setup slack at sign-off | >= 0; 1.3.1: top +40 | +60.2 ps | +42.4 ps (+43.6) |
| hold slack at sign-off, SS and FF, both modes | >= 0; 1.3.1: top +3 | +9.8 ps | +7.4 ps (+7.4) |
| Flat timing across the levels (own check) | >= 0; 1.3.1: FF hold +3 | | func SS setup +28.6 ps (+30.7); FF hold +7.4 ps (+7.4) |
| Transfers at the second `clk_core` edge after `rst_n` falls, port reset test | 0 | 0 | 0 on RTL at two and one texel pipes and on the final netlists (release 1.3: 36, with 7 wrong texels) |
| Cells added by the ECO / removed, resized, moved | the edit's six / 0 | release 1.3's layout | 6 / 0, 0, 0 |
| Power at the workload | lane <= 37.65 mW, top <= 199.51 mW | 37.571 mW | 198.925 mW (198.925), lanes included |
| Static IR drop | lane 0.6%, top 1.9% | 0.49% (VDD), 0.43% (VSS) | 1.39% (VDD), 1.40% (VSS), lanes loaded |
| Lane pins, views against flat timing (own check) | within 5 ps | every pin within 1.07 ps (1.06) | |
| Throughput, 2 texels per lane | 8 texels a cycle | 8.00 (bench workload) | same bench |
| Request-to-texel latency, resident block | <= 14 cycles | 14 for one and two waves; 15 and 16 for three and four, missed (known limitation) | same bench |
| DESC write edge, directed test | groups on both sides of the edge right | pass (RTL, 1.3 netlists) | same bench |
| SLVT instances | 0 | 0 (LVT 1,352, RVT 32,462) | 0 |
| Die area (goal) | lane <= 20,500 um2, top <= 127,000 um2 | 20,128 um2 | 121,474 um2 |
| Clock skew at the level's own registers (sign-off parasitics) | top <= 45 ps SS, 30 ps FF | | 61.0 / 41.6 ps on 1.2.1's tree, missed (see open items) |
| Cells (synthesis) | 28,000 a lane, 16,000 top | 28,704 (1.3's edited netlist) | 23,974 own |
| SRAM macros | 34 | 6 x 4 | 10 |
| DRC, sign-off's sampled 10 um windows | no marker beyond a stock block's | 0 | 0 |
| DRC, whole die, flow's deck in tiles (own check) | no marker outside the stock rules | 0 (74,596 markers, all in stock rules) | 0 (1,183,854 markers, all in stock rules; 1.3: 1,183,835) |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20; ten planted faults fail the bench | 29 of 30, 20 of 20; three planted faults fail the bench |
| Coverage, lines and branches | 90% | 99.0%, 98.3% | 99.4%, 98.8% |

## Closed and open

Closed (release 1.3.1, its release run of commit 4302623):

- `make signoff SIGNOFF_FLAGS=--release` from a clean clone: SIGNOFF PASS for `txd_lane` and `txd_top`
  (release 1.2.1), `txd_lane_eco` and `txd_top_eco` (release 1.3), `txd_lane_reset` and `txd_top_reset`
  (release 1.3.1), each `record` check finding the recorded figures again; the own checks of each release
  pass; the 54 final files and stamps of releases 1.2.1 and 1.3 are unchanged by the release 1.3.1 steps.
- txd_lane_reset and txd_top_reset (locked limits unchanged, the patched bench with the port reset test on
  its case folder, the final netlist proved against the fixed RTL and the edited synthesized netlist): 31 and
  32 checks, with `frozen`, `equiv`, `rtl`, `crossings`, the lane's ten planted faults and the top's three.
- `frozen`: the lane against release 1.3's final netlist (ports, netlist, clock tree, logic), its layout files
  being release 1.3's; the top against release 1.3's DEF (ports, pins, pin order, outline, clock tree,
  placement), with the six cells of the edit added and none removed, resized or moved.
- The port reset test: no transfer at the second `clk_core` edge after `rst_n` falls and no wrong texel, on
  the fixed RTL at two and one texel pipes and on the final netlists (`make reset-edge`, `make
  reset-edge-netlists`); on release 1.3's netlists it fails with 36 transfers and 7 wrong texels (on release
  1.3's RTL too, `make reset-edge-before`, run in the working checkout), and each of the three faults fails it
  on its own port alone.
- The own checks on the 1.3.1 layouts (`make reset-own-checks`): floorplan and scan targets, scan shift
  through every chain, four-state, Vt mix (no SLVT), flat timing. `make reset-boundary-timing` passes: every
  lane pin within 1.07 ps of flat timing.
- Whole-die DRC: the lane (`make eco-drc-lane`) 74,596 markers and the top (`make reset-drc-reuse-top`,
  the lane's sealed run reused) 1,183,854 markers, all in stock rules.
- `make reset-analyses`: hold margin asks 12 ps at both levels; inventory and clock skew as on release 1.3.
- `make handoff`: the 37 views of release 1.3.1 match `handoff/manifest.tsv`.

Open and known weaknesses:

- In the ECO stage's own timing the gate left `req_ready`'s output path +26.9 ps: the released flow reaches
  that port through five buffers over 81 um, and the gate, which must stand after the last of the units' own
  loads, adds about 50 ps there on the slow output of a shared repeater. Sign-off, whose port budgets count
  from another reference register, puts that path outside its 20 worst (the worst is +42.4 ps).
- The three handshake outputs are no longer single flops but an AND of the unit's flop and the core's reset
  register. The reset register samples the asynchronously asserted reset level, as before, and now reaches
  these ports through one gate one edge earlier than through the units' flops.
- The layout stamp of release 1.3.1's top (`eco/reset_stages.mk`) names the two SRAM macros' Liberty
  files by their bare names, so it reads the lane's Liberty but not theirs (the release run's log shows
  `cat: fakeram7_64x28: No such file or directory`); a change to those kit files would not redo the layout.
- `make reset-drc-diff` (the top's markers against release 1.3's, marker by marker) was not run: release
  1.3's top whole-die report is not in the release build folder. The totals are compared in the targets table.
- The port reset test's L1 answers misses taken from the second edge after `rst_n` falls, at 156 to 164
  cycles; at 60 cycles such a late fill lands inside the tag sweep and is dropped on both releases. The
  bench's locked port checker still checks the handshake outputs only from the third edge after `rst_n`
  falls.
- Release 1.4's spare cells are built on release 1.3 and do not hold the port fix; its own open items
  (`release-1.4`, `flat-setup-spare`) stand (section Release 1.4).
- The top's clock skew at its own registers misses the release aim of 45 and 30 ps (`skew-top`; 61.0 / 41.6 ps
  on 1.2.1's tree, which 1.3 and 1.3.1 keep). The trials are in [runs/top-clock-skew.rst](runs/top-clock-skew.rst).
- Release 1.3's hold repair leaves the paths through the lane's ports as released; sign-off's hold there is
  +9.8 ps.
- Equivalence: sign-off's `rtl` check of the lane rests on random cycles for 352 of its 22,417 compare points
  (multiply-add cones that synthesis rebuilds), none of them a changed register.
- The texel pipes lean on LVT (with their LVT cells on RVT the worst pipe paths would miss by up to 216.6 ps on
  1.3; [runs/risk-analyses.rst](runs/risk-analyses.rst)).
- The top's own logic is 23,974 cells against the hand-sum of 16,000; the locked cell limits (56,000 and
  32,000) are twice the requirements' hand-sums.
- The released flow scripts hold a few of the router's own options, which the tools' rule keeps in `tools/`
  ([tools/README.rst](tools/README.rst)); they stay as released because release 1.2.1 is rebuilt from them.
- A tiled DRC run's KLayout processes stand in process groups of their own and end only on SIGKILL.

## Release 1.3.1

Release 1.3.1 is commit 4302623, the port reset ECO on release 1.3 ([runs/reset-1.3.1.rst](runs/reset-1.3.1.rst)). The RTL
change (`eco/reset.patch`) gates the three ports with the inverse of `core_rst` in `txd_top`; the units keep
their own flops, so their behaviour at the reset is release 1.3's. The test (`eco/reset_tests.patch`) offers a
group, a beat and eight misses at a minimum-length `rst_n` in twelve phases of both clocks, counts transfers at
the second edge, and lets an L1 answer misses taken from that edge, so that a late fill would reach the first
group after the reset. The edit (`eco/port_reset.tcl`) puts an AND in front of each port's buffer on a copy of
release 1.3's routed top, fed from the reset register's inverted output by a buffer for each side of the spine
and a repeater east.

| Figure | txd_lane 1.3 | txd_lane 1.3.1 | txd_top 1.3 | txd_top 1.3.1 |
| --- | --- | --- | --- | --- |
| Setup / hold slack at sign-off | +60.2 / +9.8 ps | +60.2 / +9.8 ps | +43.6 / +7.4 ps | +42.4 / +7.4 ps |
| Flat timing, SS setup / FF hold | | | +30.7 / +7.4 ps | +28.6 / +7.4 ps |
| Transfers at the second edge / wrong texels, port reset test | 36 / 7 | 0 / 0 | 36 / 7 | 0 / 0 |
| Cells added / removed / resized / moved | | 0 / 0 / 0 / 0 | | 6 / 0 / 0 / 0 |
| Power at the workload | 37.571 mW | 37.571 mW | 198.925 mW | 198.925 mW |
| Sign-off's cell area | 5,253 um2 | 5,253 um2 | 5,971 um2 | 5,972 um2 |
| Wire length | 381,598 um | 381,598 um | 479,592 um | 480,047 um |
| Whole-die DRC markers, all in stock rules | 74,596 | 74,596 | 1,183,835 | 1,183,854 |
| Hold margin asked (`make hold-margin`) | 12 ps | 12 ps | 14 ps | 12 ps |
| Top's register skew SS / FF (`make clock-skew`) | | | 61.0 / 41.6 ps | 61.0 / 41.6 ps |

Release 1.3.1 is rebuilt from its commit, cloned beside the locked limits with an empty build folder: `make
signoff SIGNOFF_FLAGS=--release` rebuilds and signs off releases 1.2.1 and 1.3, then builds and signs off
1.3.1 with its own checks; then `make reset-boundary-timing`, `make eco-drc-lane reset-drc-reuse-top`, `make
reset-analyses` and `make handoff`. Release 1.3 alone: `make signoff-1.3`, then the `eco-` targets of its
section; release 1.2.1 alone: `make signoff-1.2.1`.

## Release 1.4

Release 1.4 was built on release 1.3 and signed off only in the working checkout; it has not been released,
and it does not hold release 1.3.1's port fix. `make signoff-1.4` builds and signs it off on release 1.3, and
`make handoff HANDOFF_RELEASE=1.4` gives its views. It stays open in `signoff/pending` (`release-1.4`: no run
from a clean checkout; `flat-setup-spare`: flat SS setup +26.7 ps against its target of +28.7 ps through a
change of the port reference register). Its clusters are not one or two abutted rows as first planned, since
the 1.3 layouts' free space lies in gaps mostly under 2 um, and the top has 41 clusters where an open spine
would take about 30, two of them (4 and 41) 4 um apart. The spare check's figures (reach, hot spots, stage-10
capacity, area) are in its run record.

Release 1.4 adds spare-cell clusters to release 1.3 ([runs/spare-1.4.rst](runs/spare-1.4.rst)). Each cluster has
two inverters, two NAND2, two NOR2, an AOI22, OAI22, AO22, XOR2 and buffer, two HB1xp67 delay cells, an SDFHx1
scan flop and a TIEHI and TIELO cell in its middle; the two clusters nearest each pipe's stage-10 registers
carry three AND2x2 more and the cluster at the APB crossings an asynchronous flop. Every input is tied, the
outputs are open, the gates and ties are `dont_touch`, and the flops stay off the chains and the clock tree.
The clusters go onto the free sites of the 1.3 layouts, hot spots first; only the tie nets are routed, in a
session that holds every other net's wiring, and the wiring is spliced back.

| Figure | txd_lane 1.3 | txd_lane 1.4 | txd_top 1.3 | txd_top 1.4 |
| --- | --- | --- | --- | --- |
| Setup / hold slack at sign-off | +60.2 / +9.8 ps | +60.2 / +9.8 ps | +43.6 / +7.4 ps | +43.6 / +7.4 ps |
| Flat timing, SS setup / FF hold | | | +30.7 / +7.4 ps | +26.7 / +7.4 ps |
| Cells added / removed / resized / moved | | 374 / 0 / 0 / 0 | | 658 / 0 / 0 / 0 |
| Nets routed | | 46 tie nets, no other | | 82 tie nets, no other |
| Power at the workload | 37.571 mW | 37.572 mW | 198.925 mW | 198.926 mW |
| Static IR drop VDD / VSS | 0.49 / 0.43% | 0.49 / 0.43% | 1.39 / 1.40% | 1.39 / 1.40% |
| Utilization (own floorplan check) | 52.4% | 52.8% | 17.1% | 17.3% |
| Wire length | 381,598 um | 381,851 um | 479,592 um | 479,973 um |
| Sign-off's cell area | 5,253 um2 | 5,292 um2 | 5,971 um2 | 6,040 um2 |
| Whole-die DRC markers, all in stock rules | 74,596 | 74,883 | 1,183,835 | 1,185,491 |
| Lane pins, views against flat timing | 1.06 ps | 1.06 ps | | |
| Hold buffers | 1,550 | 1,550 | 1,838 | 1,838 |
| Hold margin asked (`make hold-margin`) | 12 ps | 13 ps | 14 ps | 12 ps |
| Top's register skew SS / FF (`make clock-skew`) | | | 61.0 / 41.6 ps | 61.0 / 41.6 ps |

Release 1.4 is rebuilt from a clone beside the locked limits with an empty build folder: `make signoff-1.4
SIGNOFF_FLAGS=--release` rebuilds and signs off releases 1.2.1 and 1.3, then builds and signs off 1.4 and runs
its own checks; then `make spare-boundary-timing`, `make spare-drc-lane spare-drc-reuse-top`, `make
spare-analyses` and `make handoff HANDOFF_RELEASE=1.4`.

## Release 1.3

Release 1.3 is commit 6bfbdb3, the null-descriptor ECO on release 1.2.1 ([runs/eco-1.3.rst](runs/eco-1.3.rst)).
The null check comes first, ahead of every error check, and a null group is looked up, fetched and decoded
like any other, so it can evict other textures' blocks; a null slot reads as 4x4x4 linear after an APB reset
until it is written again. The change sits in each texel pipe with no new register: an error texel's tag
carries "null" in its sRGB bit from stage 5, and stage 10 clears an error texel with that bit set. The edit is
written by hand at the changed registers (`eco/null_descriptor.tcl`, 30 cells a pipe), once on the released
synthesized netlist, which is the ECO's reference netlist, and once on a copy of the routed lane.

| Figure | txd_lane 1.2.1 | txd_lane 1.3 | txd_top 1.2.1 | txd_top 1.3 |
| --- | --- | --- | --- | --- |
| Setup / hold slack at sign-off | +61.1 / +9.3 ps | +60.2 / +9.8 ps | +43.5 / +7.4 ps | +43.6 / +7.4 ps |
| Cells added / removed / resized / moved | | 73 / 0 / 0 / 0 | | 0 / 0 / 0 / 0 |
| Hold buffers | 1,537 | 1,550 | 1,838 | 1,838 |
| LVT instances | 1,352 | 1,352 | 6,516 | 6,516 |
| Power at the workload | 37.56 mW | 37.57 mW | 198.90 mW | 198.93 mW |
| Static IR drop VDD / VSS | 0.48 / 0.43% | 0.49 / 0.43% | 1.39 / 1.40% | 1.39 / 1.40% |
| Utilization (own floorplan check) | 52.4% (5,318 um2) | 52.4% (5,324 um2) | | |
| Wire length | 381,108 um | 381,598 um | 479,592 um | 479,592 um |
| Whole-die DRC markers, all in stock rules | 74,554 | 74,596 | 1,183,602 | 1,183,835 |
| Lane pins, views against flat timing | 1.07 ps | 1.06 ps | | |
| Hold margin asked (`make hold-margin`) | 12 ps | 12 ps | 14 ps | 14 ps |

From a new clone of commit 6bfbdb3 beside the locked limits, with an empty build folder, `make signoff
SIGNOFF_FLAGS=--release` gave **SIGNOFF PASS** for `txd_lane` (29 checks) and `txd_top` (30 checks), both
with `lock` 3 of 3 and every recorded figure the same, then for `txd_lane_eco` (31 checks, 16 of 16 figures
the same) and `txd_top_eco` (31 checks, 17 of 17 the same), with the project's own checks on both releases,
in 92 minutes. Its check of the released builds found the 35 final files and stamps unchanged by the ECO
steps. In the same clone the ECO lane's whole-die DRC passed (74,596 markers, all stock), `make
eco-boundary-timing` passed (1.06 ps), and `make eco-analyses`, `make handoff HANDOFF_UPDATE=1` and
`make eco-bench-released-lane` ran (figures above). The top's whole-die DRC with the ECO lane accepted the ECO
lane's sealed run; a first attempt beside the ECO top's sign-off was stopped at 111 of its 242 tiles so that
the work could land, and the run again in the same clone and build folder, alone, passed (1,183,835 markers,
all in stock rules, 103 minutes at 14 and 12 processes). Against release 1.2.1's run every changed marker lies
in a lane copy, in the three stock rules in which the lane alone changed (`make eco-drc-diff`). The ECO
levels' GDS equal the working checkout's record by record. The run is recorded in
[runs/eco-1.3.rst](runs/eco-1.3.rst).

A release is rebuilt from its commit, cloned beside the locked limits with an empty build folder. Release 1.3:
`make signoff SIGNOFF_FLAGS=--release` rebuilds and signs off release 1.2.1 and then the ECO on it, with the
own checks of both; then `make eco-boundary-timing`, `make eco-drc-lane eco-drc-reuse-top`, `make eco-analyses`
and `make handoff`. Release 1.2.1 alone: the same commit's `make signoff` runs it first, or commit 315ec8d;
then `make boundary-timing`, `make drc-lane`, `make drc-reuse-top` and `make handoff HANDOFF_RELEASE=1.2.1`.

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
block, 198.9 mW at the testbench workload (release 1.3), 397.44 x 305.64 um, a null descriptor reading as zero from release 1.3 on. Its open items are listed above. Known
limitations for integration (groups of three or more waves, the HDR rule, the reference model's cross-check
coverage, two top mutants that no legal input reaches) are in the integration notes.

## Building

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model self-test, the top bench at one and three texel pipes (`make pipes-check`), sign-off function checks of both levels, of both ECO configurations, of both spare configurations and of both release 1.3.1 configurations, lane flow through global placement, equivalence of its netlist, floorplan check, early sign-off of both levels |
| `make kit` | run-time copy of the ASAP7 platform without SLVT cells, in `build/kit` |
| `make place-lane`, `make finish-lane`, `make abstract-lane` | lane flow to placement, to GDS, and its views for the top (LEF, Liberty per corner, from the lane's sign-off parasitics) |
| `make finish-top` | top flow to GDS, with the lane's views and GDS |
| `make drc-lane`, `make drc-top` | the flow's KLayout rule deck on the whole GDS in tiles, 12 KLayout processes at a time, with one marker database and a count by rule in `reports/6_drc*`; fails on any rule outside `flow/common/drc_stock.txt`. `make drc-probe` checks the tiling on a cut of the lane with added errors; `make drc-reuse-top` gives the top's markers with the lanes' interiors taken from the lane's run, and `make drc-reuse-probe-top` checks that method on cuts with added errors |
| `make signoff` | rebuilds both levels from a clean checkout, runs the lane's whole sign-off, writes its views, builds the top, runs its whole sign-off and the project's own checks, then the same for the release 1.3 ECO and for the release 1.3.1 ECO, and checks that the later steps left the earlier releases' final files and stamps unchanged; `SIGNOFF_FLAGS=--release` applies the release bars; `make signoff-1.2.1` and `make signoff-1.3` stop after those releases, and `make signoff-1.4` builds release 1.4's spare cells on release 1.3 in place of release 1.3.1 |
| `make reset-source`, `make reset-top`, `make reset-signoff`, `make reset-own-checks` | release 1.3.1's patched copy in `build/reset`; its top from a copy of release 1.3's final top (`eco/reset_stages.mk`); the whole sign-off of both levels and the own checks (part of `make signoff`) |
| `make reset-edge`, `make reset-edge-before`, `make reset-edge-netlists`, `make reset-function` | the port reset edge test on the fixed RTL at two and one texel pipes, on release 1.3's RTL (where it must fail) and on both releases' final netlists; lock, design and bench of both 1.3.1 configurations (in CI) |
| `make reset-boundary-timing`, `make reset-analyses`, `make reset-drc-reuse-top`, `make reset-drc-diff` | the boundary check, the analyses and the top's whole-die DRC of release 1.3.1, and its markers against release 1.3's |
| `make spare-lane`, `make spare-top`, `make spare-signoff`, `make spare-own-checks` | release 1.4's spare layouts from copies of the 1.3 final databases (`eco/spare_stages.mk`), their whole sign-off and own checks (part of `make signoff`) |
| `make spare-check`, `make spare-checks-bad`, `make desc-edge-spare`, `make desc-edge-eco` | the spare check on both spare layouts; the own checks on a faulted copy of the spare lane, where they must fail; the DESC-write edge test on the 1.4 and 1.3 netlists |
| `make spare-boundary-timing`, `make spare-analyses`, `make spare-drc-lane`, `make spare-drc-reuse-top`, `make spare-function` | the boundary check, analyses and whole-die DRC of the spare layouts; lock, design and bench of both spare configurations (in CI) |
| `make inventory`, `make hold-margin`, `make clock-skew` | placed instances by kind, hold buffers by class and the Vt mix of each final layout; the flow's hold slack against sign-off's at every endpoint and the margin it calls for; the top's clock arrivals by register group on sign-off's parasitics |
| `make own-checks`, `make boundary-timing`, `make analyses` | the project's own checks on the final layouts; lane pins' slack with views against flat timing; the analyses of the known risks |
| `make handoff` | the hand-off views of both levels in `build/handoff`, checked against `handoff/manifest.tsv`; release 1.3.1 by default, `HANDOFF_RELEASE=1.4` (with each level's spare list), `1.3` or `1.2.1` for the others |
| `make eco-source` | release 1.3's copy in `build/eco`: the sources with `eco/rtl.patch` and `eco/tests.patch` applied, and the null case from the patched model |
| `make eco-lane`, `make eco-top` | the ECO lane from a copy of the released lane's final database (`eco/lane_eco.tcl`), its views from its own sign-off parasitics, and the released top's GDS streamed again with it |
| `make eco-signoff`, `make eco-own-checks` | the whole sign-off of both ECO levels and the project's own checks on them (part of `make signoff`) |
| `make eco-boundary-timing`, `make eco-analyses`, `make eco-drc-lane`, `make eco-drc-reuse-top` | the boundary check, the analyses and hold margin, and the whole-die DRC of the ECO layouts |
| `make eco-bench-released-lane`, `make eco-function` | the patched bench on the released lane's netlist; lock, design and bench of both ECO configurations (in CI) |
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
