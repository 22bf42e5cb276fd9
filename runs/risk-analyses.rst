Risk analyses on the signed-off layouts
=======================================

Five known risks were measured on the final layouts of both levels: the texel pipes' reliance on LVT cells,
the spine wiring at the monitor keep-out, the register stages against the latency bound, the clock tree
across the levels and the power delivery. ``make analyses`` runs every analysis again on whatever layouts and
sign-off results are present and writes its outputs under ``build/analysis/``, with every table and the
full path lists in ``build/analysis/summary.rst``.

The inputs were the lane's layout and its whole sign-off run (SIGNOFF PASS), and the top's layout as routed
at commit c0e029a with the sign-off results of "Second sign-off run of the top, and flat timing". The
scripts ran from commit 32450c0 with the analysis files added. Timing uses sign-off's exported netlists and
its extracted SPEF of each corner, one corner in each timer session.

Rerun on the recorded layouts
-----------------------------

``make analyses`` ran again at commit 65a1b90 on the layouts of the recorded whole runs of both levels (run
record of the recorded sign-off runs). Every table of that run is in ``risk-analyses-tables.rst``, written by
the analysis scripts. The lane's layout is unchanged, so its figures below (LVT reliance, lane clocks, lane
power) came out the same. The top's changed with its new grid and repair:

- Keep-out: the check passes (no instance and no M1 to M5 shape inside). 15 signal nets pass over it, 12 on
  M6 only and 3 on M6 and M7, one of them the clock net ``clknet_2_0_0_clk_core``; 13 go round it.
- Clock at SS: the top's 7,556 registers see 534.6 to 626.3 ps (91.6 ps of skew), the lane clock pins 275.1
  to 282.2 ps, the lanes' registers in flat timing 573.8 to 610.3 ps. At FF: 286.1 to 341.1 ps (55.0 ps),
  154.2 to 162.8 ps and 310.2 to 347.5 ps.
- Power: 199.51 mW at the workload, 285.0 mA a rail, of which 190.84 mW is macro power (the four lanes
  included). The largest feed point carries 5.51 mA on ``VDD`` and 6.18 mA on ``VSS``; 850 of the 1,008
  ``VSS`` points carry current. The drop maps below are of this run.

Rerun on the layouts of release 1.1
-----------------------------------

``make analyses`` ran again at commit 2e29ab6 on the layouts of release 1.1 (run record "Power and area
recovery"), and ``risk-analyses-tables.rst`` now holds that run's tables. The figures that moved:

- LVT reliance: the low-Vt swap left 1,417 LVT cells in the lane. With every LVT cell on the 20 worst paths
  of each unit swapped to RVT, the worst pipe path would miss by 326.9 ps (``g_pipe[1].color_hash``),
  against 318 ps on the 1.0.1 layout, so the swap kept the LVT cells where the slack is.
- Keep-out: the check passes. 8 nets pass over it on M6 and M7, two of them clock nets, since the clock now
  routes on M5 to M7, and 9 go round it.
- Clock at SS: the top's 7,556 registers see 578.1 to 622.7 ps (44.6 ps of skew), the lane clock pins 276.9
  to 292.3 ps, the lanes' registers in flat timing 573.2 to 621.3 ps. At FF: 316.5 to 343.5 ps (27.0 ps),
  155.2 to 168.1 ps and 310.6 to 356.0 ps.
- Power: 198.56 mW at the workload, 283.6 mA a rail. The largest feed point carries 5.50 mA on ``VDD`` and
  6.09 mA on ``VSS``; 868 of the 1,008 ``VSS`` points carry current.

The sections below were written on the layouts before the grid change, and their top figures (keep-out nets,
top clock latencies, feed points) are superseded by the list above.

LVT reliance of the texel pipes
-------------------------------

The lane was timed at SS in ``func``. For each texel pipe and each of its units the 20 worst setup paths
ending in that unit were taken, one per endpoint. Each path was then timed again with every LVT cell on it
(its two registers included) replaced by the RVT cell of the same function and size, and the cells were put
back before the next path. Slacks are in ps. The columns give pipe 0 and pipe 1.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - LVT share
     - Worst slack
     - Worst slack, path on RVT
     - Paths failing on RVT
   * - whole pipe
     - 8,801 / 8,702
     - 13.8% / 13.9%
     - +62.1 / +57.8
     - -305.4 / -317.7
     - 20 / 18
   * - u_dispatch (lane input register)
     - 28 / 28
     - 14.3% / 10.7%
     - +339.2 / +338.6
     - +339.2 / +338.6
     - 0 / 0
   * - tag stages
     - 165 / 165
     - 4.2% / 4.2%
     - +274.6 / +281.5
     - +253.6 / +260.5
     - 0 / 0
   * - u_weight_grid
     - 614 / 633
     - 7.8% / 8.8%
     - +146.4 / +126.0
     - -8.4 / -41.1
     - 1 / 2
   * - u_weight_simplex
     - 354 / 358
     - 23.7% / 28.2%
     - +126.2 / +131.7
     - -51.4 / -123.2
     - 5 / 13
   * - u_weight_select
     - 2,905 / 2,906
     - 1.8% / 0.9%
     - +141.1 / +152.9
     - +99.0 / +152.9
     - 0 / 0
   * - u_weight_infill
     - 665 / 646
     - 57.9% / 52.9%
     - +88.1 / +101.1
     - -223.9 / -197.4
     - 20 / 20
   * - u_color_hash
     - 1,274 / 1,284
     - 32.7% / 34.8%
     - +62.1 / +58.8
     - -305.4 / -317.7
     - 20 / 20
   * - u_color_endpoint
     - 1,862 / 1,863
     - 4.8% / 5.5%
     - +112.0 / +94.8
     - -160.6 / -97.0
     - 12 / 12
   * - u_color_interpolate
     - 886 / 772
     - 13.4% / 14.2%
     - +92.6 / +57.8
     - -66.6 / -94.4
     - 9 / 6

Although only 14% of a pipe's cells are LVT, 78% (pipe 0) and 73% (pipe 1) of the cells on the 20 worst
paths of each pipe are, so the LVT cells sit where the slack is. The partition hash and the infill weights
depend on them most. The three worst paths of pipe 1 start at one partition hash register and pass through
26 cells, all LVT::

  g_pipe[1].u_pipe.u_color_hash.u_stage5.q[32] -> u_stage6.q[28]   depth 24   +58.8 ps   on RVT -314.5 ps
  g_pipe[1].u_pipe.u_color_hash.u_stage5.q[32] -> u_stage6.q[29]   depth 24   +65.3 ps   on RVT -317.7 ps
  g_pipe[1].u_pipe.u_color_hash.u_stage5.q[32] -> u_stage6.q[31]   depth 24   +70.2 ps   on RVT -302.7 ps

The lane's worst path (+57.8 ps, from ``u_weight_infill.u_stage8`` into ``u_color_interpolate.u_stage9``)
falls to -94.4 ps on RVT. An LVT cell on these paths is worth about 14 ps at SS, and an RVT-only pipe would
miss the 1,176 ps period by up to 318 ps, about 27% of it. The weight selection, the tag stages and the lane
input register stay positive on RVT.

The cell counts take cells by the hierarchical names that synthesis kept. About 7,600 cells that placement,
the clock tree and timing repair added (hold and rebuffer cells, port and clock buffers) carry flat names.
They are in no unit's count but are counted on the paths that pass through them. The swapped paths keep the extracted parasitics of the
LVT layout, and the RVT twins have the same footprints, so no placement change is implied.

Spine nets and the monitor keep-out
-----------------------------------

The keep-out is the hard placement blockage of 25 x 25 um at (129.088, 150.850) to (154.088, 175.850) um in
the final top database, with M1 to M5 blocked over it. ``make keepout-check`` reads that database and fails
when any instance, or any M1 to M5 wire, via or special wire of any net, overlaps the keep-out. It also
fails when the database has no such blockage, or when the blockage is not centred a third of the die's
width from the west edge. On the final top it passes::

  keep-out check: PASS, no instance and no M1 M2 M3 M4 M5 shape in 129.088 150.850 154.088 175.850 um

``make keepout-check-bad`` writes a copy of the database to ``build/analysis/keepout/`` with one cell moved
into the keep-out, runs the same check on it, and passes only if the check fails. It did::

  keep-out: moving _24510_ from 211302 94770 to 141588 163350
  keep-out: instance _24510_ (INVx1_ASAP7_75t_R) at 141.588 163.350 141.750 163.620
  keep-out check: FAIL, 1 instances or M1 M2 M3 M4 M5 shapes overlap the keep-out

The check also exits non-zero when the database is missing (``keep-out: no layout ...``).

Of the routed nets, 25 signal nets pass over the keep-out, 19 on M6 only, 2 on M7 only and 4 on both. One
of them is a clock net (``clknet_2_0_0_clk_core``, 25 um on M6). The power straps of VDD and VSS cross it
on M6 to M9. A further 28 nets have terminals whose bounding box overlaps the keep-out but route round it:
16 on M2 to M5 only and 12 that also use M6 or M7. Three of the 28 are clock nets. Their routed length exceeds
their half-perimeter by at most 0.7 um, so the keep-out costs no measurable detour. The net lists are in
``build/analysis/keepout/nets.tsv``.

The top's layout was built again while these analyses ran, with more M8 and M9 straps over the keep-out,
and sign-off has not yet been run on that layout. The figures above are from the earlier one. On the
rebuilt database the check also passes, 24 signal nets pass over the keep-out (17 on M6 only, 1 on M7 only,
6 on both), and 31 go round it, the longest with an 11.7 um detour. The failing run above used the rebuilt
database.

Register stages against the latency bound
-----------------------------------------

The stages were counted on the RTL by elaborating each module and counting registers on every path from
the named input ports to the named output ports. The tag and store macros count as one stage each, and in
the top each lane counts with the stages found for the lane.

.. list-table::
   :header-rows: 1

   * - Path
     - Registers (fewest to most)
     - Edges in the specification
   * - ``txd_dispatch``, ``wave_*`` to ``disp_*``
     - 2
     - 1 (dispatch register) and 2 (spine register)
   * - ``txd_lane``, ``disp_*`` to ``texel_*``
     - 8
     - 3 to 10
   * - ``txd_collect``, ``texel_data`` to ``tex_data``
     - 2 to 3
     - 11 (collect register) and 12 (output register)
   * - ``txd_top``, ``req_*`` to ``tex_data`` and ``tex_valid``
     - 13 (no largest count, since the graph has loops)
     - 0 to 12

The specification (section Pipeline and latency) counts latency from the edge that accepts the request to
the edge at which the filter takes the texels. With 13 registers between the request port and ``tex_data``,
a one-wave group takes 13 edges and a two-wave group 14, which is the bound with no edge to spare. Dispatch
and collect hold 4 of the 13 stages. The third collect stage is the slot register of a texel that arrives
before the rest of its group, and the group leaves through the two-stage path when its last texel arrives,
so it adds nothing. Any further register in the spine, for the wires past the keep-out for example, would
put two-wave groups over 14 edges.

Clock insertion delay and skew
------------------------------

Latency is the late arrival of the rising edge at each sink's clock pin, with the constraints' derates,
counted from the clock port. Skew is the spread of those arrivals over the sinks. The figures below are
``func``. ``shift`` gives the same arrivals at every level and corner, and its tables are in the summary.
The flat view links the lane's netlist under each lane instance with the lane's SPEF read under it.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Sinks
     - SS latency (ps)
     - SS skew
     - FF latency (ps)
     - FF skew
   * - lane
     - clk_core
     - 6,913 registers, 6 store macros
     - 304.0 to 333.1
     - 29.2
     - 158.6 to 187.0
     - 28.5
   * - top
     - clk_core
     - 7,556 registers
     - 540.4 to 623.7
     - 83.3
     - 297.9 to 345.1
     - 47.3
   * - top
     - clk_core
     - 10 tag and data macros
     - 578.3 to 622.5
     - 44.2
     - 316.6 to 341.9
     - 25.3
   * - top
     - clk_core
     - 4 lane clock pins
     - 272.5 to 281.6
     - 9.1
     - 149.5 to 162.2
     - 12.7
   * - top
     - pclk
     - 378 registers
     - 213.9 to 225.4
     - 11.5
     - 114.5 to 128.1
     - 13.6
   * - flat
     - clk_core
     - all 35,242 sinks
     - 540.4 to 623.7
     - 83.3
     - 297.9 to 347.2
     - 49.4
   * - flat
     - clk_core
     - 27,652 lane registers
     - 572.7 to 611.2
     - 38.5
     - 306.0 to 347.2
     - 41.2
   * - flat
     - pclk
     - 378 registers
     - 213.9 to 225.4
     - 11.5
     - 114.5 to 128.1
     - 13.6

The top drives each lane's clock pin early by the lane's insertion delay, as the specification (section
Floorplan) describes. The lane's SS view gives a clock tree path of 273.1 to 274.6 ps (min) and 313.4 to
314.9 ps (max) at the slews that reach the four pins. These match the lane's own tree, whose late
arrivals average 315.9 ps. The pins are reached at 272.5 to 281.6 ps, so the lanes' registers should sit at
587 to 597 ps, against a mean of 580.0 ps over the top's registers. The flat view confirms it: the lanes'
registers arrive at 572.7 to 611.2 ps with a mean of 589.1 ps, 9 ps after the top's mean. At FF the same
comparison gives 325.7 ps against 320.2 ps. The lanes widen the flat skew only at FF, by 2.1 ps, because at
SS the top's own registers span the whole range.

The timer's path-based skew report is kept beside these figures (``*_skew.txt``). With the lane views it
pairs a spine register with a lane pin (379.6 ps at SS), and elsewhere it ends at clock gates, which sit
inside the tree, so it is no measure of the tree's balance.

Clock gate views in the shift mode
----------------------------------

The kit's clock gate views carry ``when`` conditions on two CLK to GCLK arcs that time the falling output
only. With ``scan_en`` and ``test_mode`` held at 1 in ``shift`` the timer then passes only the falling clock
edge through a clock gate, so no gated register sees a rising ``clk_core``. With the kit's libraries 6,868
of the lane's 6,919 clock sinks, and 34,408 of the flat design's 35,242, had no rising arrival in ``shift``,
and the lane's worst shift slacks at SS came out at +5,516.4 ps setup and +34.6 ps hold. Sign-off times
with copies of the sequential libraries in which the first of those conditions is removed. With those
copies every sink is clocked and the lane gives +5,526.2 and +27.5 ps, against sign-off's +5,526.4 and
+27.7 ps. The analyses read sign-off's copies (``ANALYSIS_LIBERTY_COPIES``). The project's flat timing
check reads the kit's libraries, so in ``shift`` it leaves the gated registers untimed. The ``func`` results
are the same with either set.

Power, rail current and drop maps
---------------------------------

Workload power is sign-off's figure for the workload run of each level (5,016 ns). The top's figure
includes the four lanes, each loaded with its own run's power, through the macro term. The two groups of
components are sign-off's two breakdowns and each sums on its own terms.

.. list-table::
   :header-rows: 1

   * - Level
     - Total (mW)
     - Internal
     - Switching
     - Leakage
     - Clock
     - Sequential
     - Combinational
     - Macro
   * - txd_lane
     - 37.65
     - 16.81
     - 2.06
     - 0.78
     - 1.37
     - 2.36
     - 1.29
     - 32.63
   * - txd_top
     - 199.09
     - 27.49
     - 3.70
     - 1.30
     - 1.62
     - 2.41
     - 4.21
     - 190.84

Each rail carries P / V at 0.7 V. The current at the feed points was summed from the drop analysis'
resistor currents, over the resistors that leave each of its source shapes (M9 points on a 50 um pitch at
the top, the M6 straps at the lane), and agrees with P / V.

.. list-table::
   :header-rows: 1

   * - Level
     - Rail
     - P / V (mA)
     - At the feeds (mA)
     - Feeds
     - Largest feed (mA)
     - Worst drop (mV)
   * - txd_lane
     - VDD
     - 53.8
     - 53.8
     - 19
     - 3.44
     - 3.2 (0.45%)
   * - txd_lane
     - VSS
     - 53.8
     - 53.8
     - 19
     - 3.32
     - 3.0 (0.43%)
   * - txd_top
     - VDD
     - 284.4
     - 284.4
     - 63
     - 9.06
     - 78.8 (11.25%)
   * - txd_top
     - VSS
     - 284.4
     - 284.4
     - 48
     - 12.00
     - 81.8 (11.69%)

The maps bin each rail's terminal voltages on a 2 um grid and show the worst drop in each bin, with the
worst point marked, the macros outlined and the keep-out dashed. In the top each lane and each macro is a
single terminal, so they show as grey boxes with one point. The top's drop rises toward the tag column at
the west end of the spine, where the worst terminals are the tag macros.

.. image:: images/txd_top_VDD_drop.png

.. image:: images/txd_top_VSS_drop.png

.. image:: images/txd_lane_VDD_drop.png

.. image:: images/txd_lane_VSS_drop.png

The maps are written by ``scripts/analysis/drop_map.py`` (``make drop-maps``) from sign-off's drop results.

Not checked
-----------

The keep-out check takes the keep-out's size and its position across the die from the database and the
floorplan rule, but not its height in the spine. The RVT slacks are those of the same paths with the same
parasitics, and other paths through the swapped cells were not followed. Hold was not analysed for the
swap. The drop maps show terminals only, so nothing inside a lane shows in the top's maps. Where sign-off's
library copies are missing, the analyses fall back to the kit's libraries, and each clock log then gives
the number of sinks without a rising arrival.
