Release 1.3.1: port handshakes cleared ahead of the core reset
=============================================================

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

Not run or unfinished
---------------------

- The top's whole-die DRC (``make reset-drc-reuse-top``) accepted release 1.3's sealed lane run and was stopped
  at 168 of its 242 tiles so that the work could land (all 48 die tiles, 16 of 40 band tiles, 104 of 154
  latchup tiles); no marker was judged. Sign-off's sampled DRC passed.
- No ``make signoff`` run from a clean checkout has been made for release 1.3.1.
- ``make reset-analyses`` (hold margin, inventory, clock skew) was not run. The top's clock tree is release
  1.3's, unchanged by ``frozen``.
