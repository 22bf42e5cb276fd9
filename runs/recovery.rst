Power and area recovery
=======================

Release 1.0.1 (commit 609ca73) closed both levels with more hold padding and more low-Vt cells than timing
needed. The layouts of this record recover them without a change of function, outline, floorplan, die area,
grid or limits. The RTL, the constraints, the testbench and the port budgets are those of 1.0.1. The figures
before come from the 1.0.1 release run, whose layouts equal those of the recorded runs at c293b87. The
figures after come from the recorded whole runs of both levels, the lane's on the flow of commit 72273ef and
the top's on that of 9c32f52, which builds the same lane, and from the analyses on the same layouts (``make inventory``, ``make clock-skew``, ``make clock-latency``, ``make power-summary``).

Where the padding was
---------------------

The 1.0.1 lane held 4,589 hold buffers and the top 4,947, all of them BUFx2 and BUFx4. ``make inventory``
follows each hold buffer forward to the pins that it reaches and back to where its chain starts. In the lane,
1,989 sat on scan chain links alone, between a flop's ``QN`` and the next flop's ``SI``. At the top, 2,995 of
the 3,274 functional hold buffers started at an input port, 2,040 of them at ``req_block``, whose registers at
the west end of the spine were clocked late.

Hold margin
-----------

Repair pads every endpoint to ``HOLD_MARGIN`` above the 8 ps hold uncertainty of the constraints. The margin
must cover the difference between the flow's own timing of the routed layout (both corners in one session,
its own extraction) and sign-off's (one corner a session, sign-off's extraction and Liberty copies).
``make hold-margin`` timed every endpoint both ways on the 1.0.1 layouts, in both modes at SS and FF. Its
reproduction of sign-off's timing gave sign-off's worst hold slack of every mode and corner, and every
endpoint's, to 0.001 ps. With d the flow's hold slack less sign-off's at one endpoint pin, in ps:

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Endpoints
     - d, p50
     - d, p99
     - d, max
     - Endpoints under 25 ps at sign-off
     - d, max among them
   * - txd_lane, FF
     - 15,448
     - 0.5
     - 4.5
     - 8.3
     - 6,414
     - 6.7
   * - txd_lane, SS
     - 15,448
     - 1.3
     - 8.7
     - 21.5
     - 0
     - none
   * - txd_top, FF
     - 17,626
     - 0.5
     - 5.1
     - 13.4
     - 6,714
     - 6.6
   * - txd_top, SS
     - 17,626
     - 1.3
     - 11.6
     - 27.6
     - 3
     - 6.1

The shift mode gives the same figures. Repair acts on the endpoints near the margin, and among those d is at
most 6.7 ps in the lane (``u_store.u_bank1_slice2.u_macro/wd_in[60]``) and 6.6 ps at the top
(``u_lookup.head_footprint[2]`` at its scan input). Sign-off keeps at least +3 ps if the margin is 3 ps above
that, so the margin is 10 ps at both levels, the value that 1.0.1 used without a derivation. The larger d
at the top lie on long buffered spine paths into the lanes' ``feed_block`` pins, where the flow's
extraction gives each net 10 to 20% more capacitance than sign-off's, and their hold slack is over 140 ps.
A window of 30 ps would take in one top endpoint with d of 8.8 ps and call for 12 ps. The margin itself
recovers nothing; the settings now cite this derivation.

Scan chain order
----------------

The chains are cut by location after the first global placement, each slab of flops walked north and back
south, before the tree exists. Neighbours in that walk often hang on different leaf nets of the tree. A link
between two leaf nets sees the skew between them and loses the common-path credit below their last shared
buffer, about 10 ps of the 5% derate on a tree of 170 ps at FF. A flop's ``QN`` comes 42 ps after its clock
at FF and the ``SI`` hold time is 8.6 ps, so a link inside one leaf net meets the 18 ps of uncertainty and
margin unaided, and a link across leaf nets often did not.

``flow/common/scan_reorder.tcl`` now runs right after the tree is built. It keeps each chain's flops, its
first and its last flop, and takes the chain's leaf nets one after another, in the order of their flops' mean
place in the stitched chain, each leaf net's flops in their stitched order. Each scan input is then wired
straight from the flop before it, and a repair buffer or inverter pair left without loads is removed. The
chain report is written again, and the scan shift check now runs on the final netlists::

  scan: links between leaf nets, 4438 as stitched, 429 in the new order      (txd_lane)
  scan: links between leaf nets, 6381 as stitched, 961 in the new order      (txd_top)

Shift-only hold buffers fell from 1,989 to 78 in the lane and from 1,513 to 215 at the top.

Hold cells
----------

The platform's dont-use pattern ``*xp*_ASAP7*`` bars the kit's delay cells ``HB1xp67`` to ``HB4xp67``
with the other xp cells, so 1.0.1 padded with BUFx2 and BUFx4 only. ``HOLD_CELLS`` frees the four HB cells
for hold repair at both levels, and one HB cell gives the delay of two or three buffers. They were tried in
the lane first, at its placement and routing: the router left no violation, and the lane's whole-die DRC
finds no marker outside the stock rules (below); the top's whole-die run did not finish. With the margin at 10 ps and the chains in their old
order, the HB cells alone took the lane from 4,589 to 3,671 hold buffers; with the new chain order, to 1,631.

At the top, hold repair then put HB cells on the shared part of the request-to-tag-address paths, which
also carry the tag macros' hold time. Two HB2 cells there cost 115 ps of setup at SS, and the flow's worst
setup slack fell to 27.5 ps. Hold repair now keeps the level's setup margin, and the top's was raised from
20 to 40 ps, so that repair pads the short branches of those paths instead. The flow's worst setup slack at
SS rose to 52.8 ps with about the same number of hold buffers (table below).

The top's clock tree
--------------------

1.0.1 took the cache macros' clock pins off the clock net while the tree was built, and hung a BUFx12 for
each on a tree net afterwards, without timing the tree again. That step is gone, and the macros are sinks of
the register tree. Without a bound the tree builder put them on the lanes' branch, about 150 ps before the
registers, so the tree is built with a skew bound of 20 ps, which keeps them within about 11 ps of the
registers' mean arrival.

The west end's groups (``u_intake``'s request registers, ``u_miss``, ``u_lookup``'s allocation registers,
``u_sweep``) stayed 10 to 17 ps late after routing, although the tree builder balanced them within 22 ps by
its own estimate. Their branches were routed on M4 round the tag column and the two data macros, which block
M1 to M4, and came out later than estimated. The clock now routes on M5 to M7, over the macros. The tree
builder can also copy clock gates, so that the registers of a gate with 360 of them sit no deeper in the tree
than the rest; that brought the skew down by the flow's extraction, but not by sign-off's, and its copies
cost 1.2 mW of clock power, so the final tree has no copies.

The trials on the top's placement, with the lane views of this record; the first row is the 1.0.1 layout
itself. Skew is over the top's 7,556
registers, by the flow's extraction of the routed layout and, where given, by the clock-group analysis on
sign-off's extraction of the final layout. Setup is the flow's worst at SS.

.. list-table::
   :header-rows: 1

   * - Tree
     - Clock layers
     - Setup margin
     - Hold buffers
     - Skew SS / FF, flow
     - Skew SS / FF, sign-off
     - Setup
   * - 1.0.1: macros hung on after the tree, no bound
     - M4 to M7
     - 20
     - 4,947
     - 87.1 / 53.2
     - 91.6 / 55.0
     - 39.2
   * - macros as sinks, bound 20, gate copies
     - M4 to M7
     - 20
     - 1,675
     - 53.1 / 32.9
     -
     - 31.4
   * - the same
     - M5 to M7
     - 20
     - 1,664
     - 39.8 / 26.1
     -
     - 27.5
   * - the same, recorded as a first attempt
     - M5 to M7
     - 40
     - 1,642
     - 39.7 / 25.8
     - 50.8 / 33.0
     - 52.8
   * - copies only of gates with 64 registers or more
     - M5 to M7
     - 40
     - 1,908
     - 42.3 / 25.1
     - 45.5 / 25.8
     - 40.5
   * - no copies (this record)
     - M5 to M7
     - 40
     - 1,593
     - 43.1 / 26.4
     - 44.6 / 27.0
     - 54.3

The first attempt with gate copies passed sign-off (setup +54.6 ps, hold +4.3 ps) but missed two targets:
50.8 ps of skew at SS and 199.81 mW, since its 386 gate copies raised the clock power from 1.71 to 2.91 mW.

Low-Vt swap
-----------

``flow/common/vt_swap.tcl`` is a stage of its own (``eco``, ``5_2_eco.odb``) between detailed routing and
finish. On the extracted routed layout it swaps LVT cells off the clock network to their RVT twins, which
have the same outline, pins and obstructions, so no wire changes. In each round it swaps the cells whose
setup slack at SS clears ``VT_SWAP_SETUP_MARGIN`` (60 ps in the lane, 50 ps at the top) by a guard that
halves each round. It then takes back swaps on any path that falls under the margin, or under its own slack
where that was lower to begin with, on any endpoint that falls under the hold margin in either mode or
corner, and on any new slew, capacitance or fanout violation. The router's ``repair_timing -recover_power``
was tried in its place on the 1.0.1 layouts and swapped nothing at the same margins::

  vt swap: 2613 cells to rvt in 10 rounds, 1049 taken back              (txd_lane, 1417 LVT left)
  vt swap: 9023 cells to rvt in 10 rounds, 1578 taken back, 72 s       (txd_top, 2186 LVT left)

The LVT cells left are on paths within the margin, and the registers and clock gates, which stay as
synthesis chose them. Sign-off prices leakage at TT, where it is a small share, so the swap shows more in the
flow's leakage at SS: 93.2 to 77.4 uW of standard cells in the lane and 189.7 to 109.8 uW at the top.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - txd_lane 1.0.1
     - txd_lane 1.1
     - txd_top 1.0.1
     - txd_top 1.1
   * - Hold buffers
     - 4,589
     - 1,631
     - 4,947
     - 1,593
   * - of which shift only (flop to next scan input)
     - 1,989
     - 78
     - 1,513
     - 215
   * - of which scan input (from a scan_in port)
     - 12
     - 5
     - 4
     - 2
   * - of which both (a chain link that also feeds logic)
     - 178
     - 3
     - 156
     - 0
   * - of which functional
     - 2,410
     - 1,545
     - 3,274
     - 1,376
   * - of which functional from an input port
     - 574
     - 211
     - 2,995
     - 982
   * - Hold buffer area (um2)
     - 366.4
     - 106.3
     - 391.0
     - 120.3
   * - Clock skew at SS, registers (ps)
     - 29.2
     - 32.5
     - 91.6
     - 44.6
   * - Clock skew at FF, registers (ps)
     - 28.5
     - 32.4
     - 55.0
     - 27.0
   * - Mean clock arrival SS / FF (ps)
     - 315.9 / 171.2
     - 314.5 / 170.1
     - 578.5 / 314.0
     - 607.0 / 332.0
   * - Setup slack at sign-off, SS (ps)
     - +57.8
     - +55.6
     - +48.4
     - +55.7
   * - Hold slack at sign-off (ps)
     - +8.5
     - +7.9
     - +8.8
     - +6.3
   * - Power at the workload (mW)
     - 37.65
     - 37.61
     - 199.51
     - 198.56
   * - of which macros (at the top its own and the four lanes)
     - 32.63
     - 32.63
     - 190.84
     - 190.67
   * - of which clock network
     - 1.37
     - 1.37
     - 1.71
     - 1.90
   * - of which sequential
     - 2.36
     - 2.40
     - 2.44
     - 2.45
   * - of which combinational
     - 1.29
     - 1.21
     - 4.52
     - 3.53
   * - of which leakage, at TT
     - 0.78
     - 0.78
     - 1.31
     - 1.30
   * - LVT / RVT instances
     - 3,905 / 32,231
     - 1,417 / 32,121
     - 10,947 / 30,324
     - 2,186 / 36,465
   * - Placed logic
     - 28,529
     - 28,563
     - 23,939
     - 23,939
   * - Repair buffers
     - 2,621
     - 2,947
     - 11,761
     - 12,011
   * - Clock tree buffers
     - 397
     - 397
     - 624
     - 1,108
   * - Taps and edge cells
     - 2,550
     - 2,550
     - 7,269
     - 7,269
   * - Fill
     - 140,033
     - 146,588
     - 1,374,314
     - 1,382,572
   * - Standard cell area at sign-off (um2)
     - 5,482.5
     - 5,273.4
     - 6,202.5
     - 5,958.1

Hold buffers are counted by ``make inventory`` on the final DEF; the clock skew and the mean arrival are over
the level's own registers, the lane's from its clock pin by ``make clock-latency`` and the top's by
``make clock-skew``, both on sign-off's parasitics; power is sign-off's at the workload, split by
``make power-summary``. The top's power holds the four lanes at each release's own lane figure. The top's
clock tree has more buffers than in 1.0.1, since the bound on skew adds delay buffers to the early branches,
and its clock network power rose by 0.19 mW, which the smaller hold padding and the swap more than repay. By
the clock-group analysis, 79 hold buffers' worth of delay at the top now goes to skew, against 2,315 in 1.0.1.
The top's 1,376 functional hold buffers are mostly on the request and fill ports, whose minimum input delay
of 0 counts from the registers' mean clock arrival.


Reruns on the new layouts
-------------------------

- Clock-group analysis (``make clock-skew``) on sign-off's parasitics: the top's registers see 578.1 to
  622.7 ps at SS and 316.5 to 343.5 ps at FF, and 79 hold buffers' worth of delay goes to skew, against 2,315
  in 1.0.1 (run record "Clock skew of the top").
- Known-risk analyses (``make analyses``, "Risk analyses on the signed-off layouts"): with every LVT cell on
  the pipes' worst paths swapped to RVT, the worst would miss by 326.9 ps (318 ps in 1.0.1); the keep-out
  check passes; power and feed currents as in the table.
- ``make hold-margin`` on the new layouts: the lane again calls for 10 ps (largest d 6.7 ps at FF under
  25 ps). At the top the largest d among FF endpoints under 25 ps is 6.4 ps, but the analysis asks for 14 ps
  because of two SS endpoints with d of 10.3 and 10.6 ps (``u_miss.fill_in_data[16]``: flow 34.0 ps,
  sign-off 23.4 ps). The flow's slack there is 24 ps above the margin, so repair never acts on them, and
  sign-off's worst hold is +6.3 ps; the margin stays 10 ps.
- ``make boundary-timing``: passes, every lane pin within 5 ps of flat timing in both modes at SS and FF, the
  largest difference 3.02 ps (run record "Boundary timing of the lane views on the recorded layouts").
- Flat timing across the levels (release run's own checks): ``func`` SS setup +55.6 ps, ``func`` and ``shift`` FF hold +4.5
  ps, above the +3 ps aim.
- Scan shift through every chain of both final netlists passes (release run's own checks).
- Whole-die DRC: the lane passes with HB cells (71,074 markers, all in stock rules); the top did not finish
  (run record "Design rules of the whole die").

What was not met or not run
---------------------------

- The lane's final utilization is 49.9% against the specification's 52%, and the floorplan check, which
  allows 1 point, fails (``make check-final-lane``). The recovery took 209 um2 of standard cells out of the
  lane (hold buffers 366 to 106 um2) with the die and core of 1.0.1 held (51.8% there). It stays in
  ``signoff/pending``; 52% would need a smaller die, a change of the outline that this work does not make.
- The whole-die DRC of the top on the 1.1 layout did not finish. With latch-up tiles of 30 um, which keep
  each KLayout process under about 3 GB, the run needs about 150,000 CPU seconds. It ran 58 of its 213
  tiles (largest process 2.55 GB) beside the sign-off runs at 7 processes and was stopped to leave the cores
  to the release run. It stays in ``signoff/pending``. Sign-off's sampled windows of the 1.1 top hold no
  marker outside the stock rules, and the lane's whole-die run passes with the HB cells.
- The top's skew of 44.6 ps at SS is within 0.4 ps of the 45 ps aim. The flow's extraction read the tree with
  gate copies 11 ps better than sign-off's did, so a change to the tree must be judged on sign-off's
  parasitics, as here.
- The top's sign-off hold slack fell from +8.8 to +6.3 ps and the lane's from +8.5 to +7.9 ps, above the
  +3 ps that the margin keeps. The lane's skew rose from 29.2 to 32.5 ps at SS with the same tree settings.
- 215 shift-only hold buffers remain at the top and 78 in the lane, on the chain links that still cross
  between leaf nets, and most of the top's functional ones sit on the request and fill ports, whose minimum
  input delay of 0 the constraints keep.
