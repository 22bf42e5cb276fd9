Release 1.3.1: port handshakes cleared ahead of the core reset
==============================================================

Release 1.3 cleared the flops behind ``req_ready`` (``u_intake.ready``), ``tex_valid``
(``u_collect.out_valid``) and ``miss_valid`` (``u_miss.miss_out_valid``) with ``core_rst``. ``core_rst`` is
the synchronized reset level registered once more, so it rises at the first ``clk_core`` edge after ``rst_n``
falls and resets the core's logic at the second. Up to the second edge the three flops held their last
value, and a group, a beat and a miss transferred at the edge that reset the intake, the output buffer and
the miss table. The group was dropped and the miss forgotten, against the rule that no port accepts a
transfer while the logic behind it is in reset. An L1 that counts misses from the fall of ``rst_n`` answers
such a miss, and its fill can land after the 64-cycle sweep on a new miss with the same id.

Fix
---

``eco/reset.patch`` gates the three ports at the top with the inverse of ``core_rst``. The units' own flops,
and so their behaviour at the reset edge, stay release 1.3's; only the ports are held low from the first
edge after ``rst_n`` falls until the units' flops are cleared. The lane does not change.

The first form of the fix cleared the three flops with the synchronized level itself, the D input of the
``core_rst`` register, so that every output stayed on a flop. It passed the bench and the port reset test,
and its layout met timing, but sign-off's crossing check failed it: the raw reset reached the three flops'
D pins through the synchronizer's output and test-mode mux, so the check took each as the first stage of a
reset synchronizer, which may feed only one flop::

   FAIL  crossings    7 of 8 items passed, 116 s
           fail reset/rst_n: rst_n to u_collect.out_valid: stage 1 of 2 (u_collect.out_valid) must feed one
           flip-flop of its own clock and nothing else, and feeds tex_valid, u_collect.clear, u_collect.head[0]
           and 6 more, rst_n to u_intake.ready: ... rst_n to u_miss.miss_out_valid: ...

Such a flop samples the reset level that is asserted asynchronously, as the ``core_rst`` register does,
and a flop that does so and drives a port is the case that the check guards against. The gate after
``core_rst`` keeps the raw reset on its synchronizer chain. That run's other 30 checks passed (setup +43.3
ps, hold +7.4 ps); its figures are not kept.

Test
----

The test patch ``eco/reset_tests.patch`` adds ``+test=reset_edge`` to the bench, and ``+reset_edge`` runs it
after the minimum-length reset run of both 1.3.1 configurations (the bench's limit is 12 runs). Each of 12
rounds holds ``tex_ready`` and ``miss_ready`` low so that a beat and eight misses of one group wait, offers a
further group to a ready intake, raises both readies at a ``clk_core`` edge and lets ``rst_n`` fall 0.15,
0.5 or 0.85 of a period later, in each quarter of the ``pclk`` period, for 60 ns. It counts transfers at the
first and second edges after the fall on each port and fails on any at the second, or on a valid or ready
still 1 before it. The L1 model then answers the misses taken from the second edge until ``rst_n`` rises,
as an L1 that counts from the edge that resets the core's logic, with 156 to 164 cycles of latency, and the
first group after the reset misses once on each id. At 60 cycles such a fill came back inside the sweep and
was dropped on both RTLs, so the latency was raised until a late fill reached the group's own misses.

.. list-table::
   :header-rows: 1

   * - Run
     - Transfers at the second edge, request / texel / miss
     - Wrong texels
     - Verdict
   * - release 1.3 RTL, two and one texel pipes (``make reset-edge-before``)
     - 12 / 12 / 12
     - 7
     - BENCH FAIL, as required
   * - release 1.3.1 RTL, two and one texel pipes (``make reset-edge``)
     - 0 / 0 / 0
     - 0
     - BENCH PASS
   * - release 1.3 final netlists (``make reset-edge-netlists``)
     - 12 / 12 / 12
     - 7
     - BENCH FAIL, as required
   * - release 1.3.1 final netlists (``make reset-edge-netlists``)
     - 0 / 0 / 0
     - 0
     - BENCH PASS

On release 1.3 every round logs, for example::

   ERROR ... bench: reset edge round 0, 1 request transfer at the second edge, req_ready 1 before the second
   edge, 1 texel transfer at the second edge, tex_valid 1 before the second edge, 1 miss transfer at the
   second edge, miss_valid 1 before the second edge
   ERROR ... l1: miss id 1 sent again while outstanding (block 2871936fe, outstanding d17cbc6bb)
   ERROR ... scoreboard: case decode group 5 (texture slot 8) accepted at edge 3174: wrong texels

On the fixed RTL one beat and one miss still transfer at the first edge, which the rule allows, and
``req_ready`` is already 0 there. The three faults of the top's configuration each leave one port ungated;
each fails the test with 12 transfers on its own port and none on the others.

ECO
---

``eco/port_reset.tcl`` makes the edit by name on the released synthesized top netlist (the ECO's
``files.synth``) and on a copy of release 1.3's routed top (``eco/top_reset.tcl``, ``build/txd_top_reset``).
On the routed top a port buffer drives each port alone, so the AND goes in front of it. In the synthesized
netlist an inverter drives each port together with the units' loads, so the port's net keeps only the port,
the driver and the loads move to a net of their own, and an AND2x4 drives the port. The fill is removed, the
new cells are placed and legalized with every start cell locked, the nets that gained or lost a pin are
routed again incrementally, antennas are checked and the start's fill goes back. No timing repair runs. One
layout round takes about 25 s.

The reset register stands at (172, 108) um in the middle of the spine, ``req_ready`` and ``miss_valid``
leave at the west edge and ``tex_valid`` at the east edge, 225 um away. The rounds were judged on the
stage's own extraction (func, SS); the flow's setup WNS on release 1.3's top is +45.3 ps.

.. list-table::
   :header-rows: 1

   * - Round
     - Cells
     - Worst path through the new cells
     - Flow setup WNS
   * - flops cleared by the level, 1
     - INVx1 and three AND2x2 at their connections' mean places
     - ``rst_n`` to ``u_collect.out_valid``: the INVx1 drove 25 fF at 389 ps slew
     - -119.7 ps
   * - flops cleared by the level, 2
     - an INVx3 for each side, a BUFx4 halfway east, each AND2x2 at its flop
     - ``u_lookup.head_valid`` to ``u_intake.ready``: the gate at D added 34 ps to the intake's late
       lookup path
     - +22.5 ps
   * - flops cleared by the level, 3
     - two BUFx6f east; the intake's gate on the AND4 input that a register drives
     - ``rst_n`` to ``u_collect.out_valid``
     - +40.6 ps (fails ``crossings``)
   * - ports gated by ``core_rst``, 1
     - a BUFx6f for each side, one repeater east, an AND2x2 driving each port
     - ``u_intake.ready`` to ``req_ready``: the AND2x2 drove the port's 10 fF in 64 ps
     - +25.4 ps
   * - ports gated by ``core_rst``, 2
     - the same with an AND2x4 driving each port
     - ``u_intake.ready`` to ``req_ready``, +41.0 ps (fails ``electrical``: no buffer at the three ports)
     - +41.0 ps
   * - ports gated by ``core_rst``, 3
     - an AND2x2 and a new BUFx4 port buffer at each port
     - ``u_intake.ready`` to ``req_ready``: the BUFx4 took 55 ps on the port's load
     - +4.9 ps
   * - ports gated by ``core_rst``, 4
     - the AND2x2 in front of each old port buffer
     - ``u_intake.ready`` to ``req_ready``: the AND took 50 ps on the slow output of a shared repeater,
       +26.9 ps; ``miss_valid`` +43.3 ps
     - +26.9 ps

.. figure:: images/txd_top_reset_cells.png

   The six cells of the edit on the top, drawn by ``eco/eco_picture.py`` from the final DEF (its legend keeps
   release 1.3's classes, which hold none of them): the buffers at the reset register, the repeater east and
   an AND at each port's buffer.

The last round is the release: six cells, 27 of the start's 875,433 fill cells removed, 10 nets routed
again, no route violation and no antenna violation. ``req_ready`` leaves the intake's flop through five
buffers placed by the released flow over 81 um, and the gate adds its 50 ps to that path. Taking the gate
earlier on that path, where the signal is sharp, would put the units' own loads behind it as well.

Sign-off
--------

Both configurations were run with ``--record`` at commit 3cc0b1b. ``txd_lane_reset`` judges release 1.3's
lane files under the fixed top RTL: SIGNOFF PASS, 30 checks, setup +60.2 ps, hold +9.8 ps, 37.571 mW, ten
planted faults failing the bench. ``txd_top_reset``::

   PASS  crossings    8 of 8 items passed, 99 s
   PASS  frozen       6 of 6 items passed, 299 s
   PASS  electrical   13 of 13 items passed, 598 s
   PASS  slack        48 of 48 items passed, 604 s
   PASS  faults       3 of 3 items passed, 198 s
   figures: ... power_mw=198.93 period_ns=1.176 setup_slack_ns=0.042371 hold_slack_ns=0.00741 ...
   SIGNOFF PASS txd_top_reset: 31 passed; not applicable: antenna, rebuilt, record

``frozen`` counts 6 cells added, none removed, resized or moved, and 10 nets routed again. Sign-off's port
budgets count from another reference register than the stage's own timing, and its worst path is
``scan_in[15]`` into ``u_lane3`` at +42.4 ps, followed by ``scan_in[6]`` (+48.8 ps) and the request ports
into the tag macros; ``req_ready``'s path is not among its 20 worst. Two runs before it failed and are not
recorded: the flops cleared by the level (``crossings``, above) and the AND2x4 at each port::

   FAIL  electrical   12 of 13 items passed, 558 s
           fail port_buffers: 3 ports meet logic with no buffer or pad between: miss_valid, req_ready, tex_valid

.. list-table:: Release 1.3 against release 1.3.1, top
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.3.1
   * - Setup / hold slack at sign-off
     - +43.6 / +7.4 ps
     - +42.4 / +7.4 ps
   * - Power at the workload
     - 198.925 mW
     - 198.925 mW
   * - Static IR drop VDD / VSS
     - 1.39 / 1.40%
     - 1.39 / 1.40%
   * - Sign-off's cell area
     - 5,971 um2
     - 5,972 um2
   * - Wire length
     - 479,592 um
     - 480,047 um
   * - Mutants caught, all / control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Transfers at the second edge / wrong texels, port reset test
     - 36 / 7
     - 0 / 0

Own checks
----------

``make reset-own-checks`` passes on the 1.3.1 layouts: the floorplan check (top utilization 17.1%, 7,914
flops on 5 chains), the Vt mix (no SLVT), the port reset test on RTL and on both releases' final netlists,
four-state on RTL and netlist, scan shift through every chain of both levels, and flat timing::

   flat timing func ss: PASS, setup 28.6 ps, hold 14.2 ps
   flat timing func ff: PASS, setup 299.5 ps, hold 7.4 ps

The flat worst path is ``scan_in[15]`` into a stage-9 register of ``u_lane3`` (release 1.3: +30.7 ps).
``make reset-boundary-timing`` passes with every lane pin within 1.07 ps (``u_lane3/texel_valid[0]``, func
SS setup). ``make handoff HANDOFF_UPDATE=1`` wrote the 37 views; the lane's 18 compare equal to release 1.3's
manifest entries.

Release 1.3.1 run
-----------------

Commit 4302623 was cloned into a new folder beside the working checkout, with an empty build folder under
``/var/cache``. There ``make signoff SIGNOFF_FLAGS=--release`` ran, the only sign-off run on the machine, for 3 h 2 min: it rebuilt release
1.2.1 at both levels, signed it off and ran its own checks, built release 1.3's ECO on it, signed off both
ECO levels and ran their own checks, built release 1.3.1's top from a copy of release 1.3's, signed off both
release 1.3.1 configurations and ran the own checks on them, and checked that the release 1.3.1 steps left
the 54 final files and stamps of releases 1.2.1 and 1.3 unchanged. The ECO lane's whole-die DRC ran beside
the sign-off once its GDS existed, and the top's once release 1.3.1's top GDS existed; the boundary check,
the analyses and the hand-off ran after the sign-off. ``scripts/gds_same.py`` finds the release run's GDS of
the ECO lane (6,698,703 records) and of the 1.3.1 top (19,178,214 records) equal to the working checkout's
record by record, apart from dates, so the picture above and the working runs' figures are of the same
layouts.

.. list-table:: Verdicts
   :header-rows: 1

   * - Step
     - Result
     - Wall time
   * - ``signoff run signoff/txd_lane.toml --release``, ``signoff/txd_top.toml --release``
     - SIGNOFF PASS, 29 and 30 checks; ``lock`` 3 of 3, ``record`` 16 of 16 and 17 of 17 the same
     - 3 h 2 min for ``make signoff`` in all
   * - Own checks of release 1.2.1
     - all pass: lane utilization 52.4%, top 17.1%, 0 SLVT, four-state, scan shift, flat func SS setup
       +31.4 ps, FF hold +7.4 ps
     -
   * - ``signoff run signoff/txd_lane_eco.toml --release``, ``signoff/txd_top_eco.toml --release``
     - SIGNOFF PASS, 31 and 31 checks; ``record`` 16 of 16 and 17 of 17 the same
     -
   * - Own checks of release 1.3
     - all pass: flat func SS setup +30.7 ps, FF hold +7.4 ps; the 35 final files and stamps of release
       1.2.1 unchanged by the ECO steps
     -
   * - ``signoff run signoff/txd_lane_reset.toml --release``
     - SIGNOFF PASS, 31 checks (the working run's 30, and ``record``, not applicable in the working run that
       wrote the record): ``frozen``
       0 changes, ``equiv``, ``rtl``, ten faults, setup +60.2 ps, hold +9.8 ps, 37.571 mW, mutants 29 of 30
       and 19 of 20, ``record`` 16 of 16 the same
     -
   * - ``signoff run signoff/txd_top_reset.toml --release``
     - SIGNOFF PASS, 32 checks: ``frozen`` 6 added, 0 removed, resized or moved, 10 nets routed again;
       ``equiv``, ``rtl``, ``crossings`` 8 of 8, three faults, setup +42.4 ps, hold +7.4 ps, 198.925 mW,
       IR 1.394% / 1.397%, mutants 29 of 30 and 20 of 20, coverage 99.4% / 98.8%, sampled DRC on 248 of
       1,240 windows, ``record`` 17 of 17 the same
     -
   * - Own checks of release 1.3.1 (``make reset-own-checks``)
     - all pass: floorplan and chains (7,914 flops on 5 chains), 0 SLVT, port reset test on the fixed RTL
       at two and one texel pipes and on the 1.3.1 final netlists 0 transfers / 0 wrong texels, on release
       1.3's final netlists 36 / 7 (fails as required), four-state, scan shift, flat func SS setup +28.6 ps,
       FF hold +7.4 ps
     -
   * - Released builds (``sha256sum -c`` in ``make signoff``)
     - the 54 final files and stamps of releases 1.2.1 and 1.3 unchanged by the release 1.3.1 steps
     -
   * - ``make -f eco/stages.mk LEVEL=lane drc`` (4 and 2 processes, beside the sign-off)
     - 16 tiles, 74,596 markers, all in stock rules
     - 50 minutes
   * - ``make -f eco/reset_stages.mk drc-reuse`` (8 and 6 processes, beside the sign-off, then beside the
       boundary check and the analyses)
     - 242 tiles, 1,183,854 markers, all in stock rules, 0 in other rules (258 rules run); release 1.3's
       top gave 1,183,835
     - 169 minutes (72,126 tile seconds)
   * - ``make -j 3 reset-boundary-timing``
     - BOUNDARY TIMING PASS: 9,696 slacks within 5 ps, the largest difference 1.07 ps
       (``u_lane3/texel_valid[0]``, SS setup), as in the working checkout
     - 48 minutes
   * - ``make reset-analyses``
     - hold margin asks 12 ps at both levels (the repair used 12); keep-out PASS; top clock skew at its
       7,556 registers 61.0 ps SS (583.5 to 644.5 ps) and 41.6 ps FF (319.5 to 361.1 ps), as on 1.3;
       inventory: top 1,838 hold buffers, 6,516 LVT, the six ``eco_port_reset_*`` cells; lane 1,550 hold
       buffers, 1,352 LVT; 0 SLVT
     - 25 minutes
   * - ``make handoff``
     - HANDOFF CHECK PASS: 37 views match ``handoff/manifest.tsv`` (written in the working checkout)
     - 1 minute

The lane DRC, the top DRC and ``make handoff`` were started through the stage files and the hand-off rule
directly. ``make eco-drc-lane reset-drc-reuse-top``, run after them, rebuilt nothing: it recomputed the stages' sums and the
lane run's seal, found them unchanged and ended in 7 s.

The top's DRC log shows the seal taken::

  drc reuse: build/txd_lane_eco/reports/6_drc.lyrdb is the sealed run of build/txd_lane_eco/6_final.gds (f5be5e2a0da3), with this deck and tiling
  drc reuse: txd_lane in 6_final.gds equals build/txd_lane_eco/6_final.gds: 166 cells, 458420 shapes, the same geometry on every layer (20139 shapes held twice in the top's copies, which DRC merges), in 11 s
  drc reuse: band 2.256 um; 71 outputs run on the whole die, 193 take the lane interiors from the lane's run; ACTIVE.LUP.1 runs on the whole die
  drc reuse: 242 tiles, 72126 tile seconds, in 10130 s; markers 1183854, of which 179328 from the lane's run and 0 joined from parts (0 parts from the lane's run)

and its summary::

  rule                      markers  class
  V7.M8.AUX.2                690102  stock
  V5.M6.AUX.2                174291  stock
  V4.M5.AUX.2                140366  stock
  V2.M3.AUX.2                 47352  stock
  M1.S.2                      38919  stock
  LIG.S.4-5                   35285  stock
  V6.M7.AUX.2                 30190  stock
  M4.S.5                      16858  stock
  M5.S.5                       6040  stock
  LIG.LISD.S.7                 2072  stock
  V0.S.1                       1009  stock
  GATE.S.1                      898  stock
  M4.S.3                        276  stock
  M4.S.4                        136  stock
  V1.S.4                         40  stock
  LIG.SDT.S.8                    20  stock

  rules run 258, markers 1183854, in stock rules 1183854, in other rules 0

The lane interiors give the same 179,328 markers as in release 1.3's run, so the 19 markers more than release
1.3's lie in the tiles that run on the whole die or in the lanes' edge band, where the six cells and the ten
rerouted nets stand; they were not placed marker by marker (below).

Not run
-------

- ``make reset-drc-diff`` (the top's markers against release 1.3's, marker by marker, rule and lane) needs
  release 1.3's top whole-die report in the same build folder, which the release run does not make; it was
  not run, and which rules the 19 added markers fall in is not known. Release 1.3's top gave 1,183,835
  markers, all in stock rules (its release run).

Verdict
-------

Release 1.3.1 (commit 4302623) meets the specification's sign-off rule: ``txd_lane``, ``txd_top``,
``txd_lane_eco``, ``txd_top_eco``, ``txd_lane_reset`` and ``txd_top_reset`` gave SIGNOFF PASS in one
``make signoff`` run from a clean checkout, every own check passed on the 1.3.1 layouts, the whole-die DRC of
the lane and of the top found no marker outside the stock rules, the boundary check passed and the hand-off's
37 views match the manifest. Every target of the specification's section "Release 1.3.1" is met. The top's
clock skew at its own registers (61.0 ps SS, 41.6 ps FF) still misses the aim of 45 and 30 ps, as in releases
1.2.1 and 1.3, and stays in ``signoff/pending``.
