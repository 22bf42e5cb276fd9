Clock skew of the top
=====================

The top's own 7,556 registers on ``clk_core`` see their clock between 534.6 and 626.3 ps at SS (91.6 ps of
skew) and between 286.1 and 341.1 ps at FF (55.0 ps), as in "Risk analyses on the signed-off layouts". The
lanes' registers are not counted here. The clock enters at the west edge of the die (``clkbuf_0_clk_core`` at
1.2, 140.1 um), and its trunk runs east to ``clkbuf_2_0_0_clk_core`` at x = 180 um before it splits into a
west and an east half. The spine lies between y = 101.5 and 225.2 um, with the tag column at x = 21.6 um, the
two data macros at x = 60 and 101 um and the monitor keep-out at x = 129 to 154 um. A register sits behind 9
to 12 buffers and clock gates, and 158 clock gates divide it into branches.

Register groups
---------------

Registers are grouped by their module and by the clock gate above them. Arrivals are the late arrival of the
rising clock in ps, on the sign-off netlist with its extracted parasitics. A register counts as early below
563.5 ps at SS and as late above 593.5 ps, 15 ps either side of the mean of 578.5 ps. That makes 165 early
and 1,057 late registers.

==================================================  =========  ==========  ==========  =======  ======  ======  =======  ======  ======
Group                                               Registers  x (um)      y (um)      SS mean  SS min  SS max  FF mean  FF min  FF max
==================================================  =========  ==========  ==========  =======  ======  ======  =======  ======  ======
u_dispatch g_lane[1].u_spine_gate                   52         157 to 408  120 to 218  552.5    534.6   557.5   300.2    286.1   304.3
u_data u_feed_gate                                  135        156 to 193  119 to 137  564.4    562.8   566.1   314.1    312.0   315.9
u_config u_count_crossing.u_snapshot_gate           128        210 to 214  50 to 103   569.2    566.9   571.0   313.3    311.0   314.9
u_config, no gate                                   146        59 to 214   52 to 107   569.5    562.5   598.1   311.8    308.7   321.9
u_collect g_slot[*].g_position[*].u_texel_gate      4096       372 to 422  105 to 221  570.7    560.9   576.6   309.9    302.5   315.0
u_collect, no gate                                  147        326 to 402  120 to 218  572.6    566.7   579.8   308.0    302.7   311.2
lane_rst, no gate                                   4          158 to 385  106 to 213  572.6    566.0   580.3   312.9    306.8   317.3
u_collect g_collect[*].u_collect_gate               312        190 to 409  104 to 223  573.3    562.0   581.4   311.9    304.6   317.0
u_collect u_out_gate                                256        377 to 422  114 to 213  574.9    570.3   579.9   313.0    308.3   316.8
u_dispatch g_lane[2].u_spine_gate                   52         157 to 189  104 to 111  575.9    575.1   576.5   313.7    312.7   314.9
u_dispatch g_lane[3].u_spine_gate                   52         158 to 408  105 to 114  576.1    555.8   596.1   312.6    300.0   329.6
u_dispatch g_lane[0].u_spine_gate                   52         157 to 191  121 to 213  581.2    572.4   587.0   325.5    319.6   329.1
u_config u_desc_crossing.u_table_gate               160        166 to 183  106 to 134  583.1    580.0   585.1   325.6    324.1   327.4
u_intake u_wait_gate                                374        6 to 167    104 to 166  585.1    576.0   589.5   312.8    309.7   315.7
u_dispatch, no gate                                 32         56 to 191   104 to 211  585.2    559.6   607.3   317.5    308.2   324.0
u_lookup u_head_gate                                374        9 to 166    105 to 164  589.5    583.9   593.4   321.5    315.8   325.8
u_data, no gate                                     14         80 to 168   108 to 134  591.9    560.1   605.4   319.3    308.7   323.2
u_dispatch u_group_gate                             14         71 to 168   107 to 122  593.1    583.9   596.0   321.0    313.0   323.4
u_dispatch g_lane[*].u_first_gate (4 gates)         152        48 to 89    104 to 139  595.0    587.8   602.3   319.4    313.5   325.2
u_miss g_entry[*].u_entry_gate (8 gates)            288        7 to 69     104 to 131  600.5    591.7   616.4   324.2    318.5   332.5
u_lookup, no gate                                   36         36 to 46    104 to 143  601.6    576.3   616.2   321.9    307.9   330.1
u_intake, no gate                                   13         36 to 87    104 to 129  602.0    595.0   616.4   323.2    319.7   330.3
u_miss, no gate                                     218        19 to 269   104 to 207  603.4    547.0   616.9   322.4    296.1   330.7
u_miss u_send_gate                                  39         7 to 67     110 to 137  611.4    604.7   615.1   330.0    323.2   333.7
u_sweep, no gate                                    10         37 to 60    104 to 105  614.7    598.1   616.9   329.5    321.9   330.7
u_lookup u_alloc_gate                               36         14 to 40    107 to 149  615.2    612.0   616.7   331.0    327.1   332.7
u_intake u_request_gate                             364        3 to 71     104 to 169  620.2    614.0   626.3   334.3    327.0   341.1
==================================================  =========  ==========  ==========  =======  ======  ======  =======  ======  ======

The late groups all lie at the west end of the spine, west of x = 90 um, around the tag column and the first
data macro: the request registers of ``u_intake``, the miss entries and send stage of ``u_miss``, the
allocation registers of ``u_lookup``, ``u_sweep`` and the dispatch first-wave registers. They sit 12 cells
deep (1,154 registers at a mean of 608.9 ps, against 571 to 573 ps at depths 10 and 11). The earliest group
is the spine register of lane 1, spread along the north edge of the spine beside that lane from x = 157 to
408 um. The feed registers of ``u_data`` east of the keep-out and the counter snapshot of ``u_config``, which
sits in the channel between the two south lanes, follow it. The 4,096 slot registers of ``u_collect`` at the
east end stay within 18 ps of the mean. The FF arrivals keep the same order (correlation 0.92 with SS).

.. list-table::
   :header-rows: 1

   * - x (um)
     - Registers
     - SS mean (ps)
     - SS range
     - FF mean (ps)
     - FF range
   * - 0 to 50
     - 1,321
     - 601.1
     - 576.3 to 626.3
     - 324.1
     - 307.9 to 341.1
   * - 50 to 100
     - 565
     - 598.8
     - 577.9 to 618.2
     - 321.3
     - 309.7 to 331.7
   * - 150 to 200
     - 585
     - 573.3
     - 547.0 to 596.0
     - 317.0
     - 295.7 to 329.1
   * - 200 to 250
     - 310
     - 568.5
     - 534.6 to 576.4
     - 311.4
     - 286.1 to 316.4
   * - 250 to 350
     - 82
     - 574.1
     - 537.2 to 581.4
     - 310.1
     - 287.2 to 314.9
   * - 350 to 424
     - 4,693
     - 571.1
     - 546.5 to 596.1
     - 310.1
     - 298.2 to 329.6

No register is placed between x = 100 and 150 um, around the second data macro and the keep-out.

Cause
-----

The skew was not made on purpose. The top's configuration gives the tree builder no skew or latency
targets (``CTS_ARGS`` is empty) and the flow has no useful-skew step. The final layout holds the same 624
clock buffers as the clock tree stage, with the same masters, and detailed placement moved four of them by
at most 0.16 um. A walk of ``clk_core`` from the port meets 597 buffers and 158 clock gates, all of them the
tree's, so timing repair put no buffer on a clock net. The lane clock pins are driven early on purpose
(275.1 to 282.2 ps at SS), by the lanes' own insertion delay, and they are not among the registers above.

The skew is imbalance, from three sources:

- The tree as the builder left it. The flow's placement estimate on the clock tree stage's database, with the
  macros' clock buffers taken off, gives the registers 616.3 to 664.8 ps at SS, or 48.5 ps of skew.
- The cache macros' clock buffers, hung on the tree after it was built (``MACRO_CLOCK_PIN``). The step in
  the tree script connects them to ``clknet_9_0_0_clk_core`` (both data macros),
  ``clknet_9_1_0_clk_core`` (tags 4 to 7) and ``clknet_leaf_29_clk_core`` (tags 0 to 3). The first two are
  driven by ``BUFx4`` cells, and their extra pins and wires make every register below them later. The skew
  by the estimate grows to 58.1 ps (616.3 to 674.4 ps).
- Extraction. The routed and extracted tree is 58 ps faster on average than the estimate, but unevenly.
  The two paths below share the trunk up to ``clkbuf_2_0_0_clk_core``, which gained 24.8 ps. Past it the
  earliest register's path runs on the long nets of the east half and gained a further 58.4 ps, 3 to 15 ps
  a stage.
  The latest register's path gained 11.6 ps at ``clkbuf_3_0__f_clk_core`` and 6.5 ps in all over its eight
  short stages at the west end. That widens the skew to 91.6 ps.

The macros' clock buffers move these groups, by the placement estimate at SS:

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Without macro buffers (ps)
     - With them (ps)
     - Shift (ps)
   * - ``u_miss``, no gate
     - 218
     - 633.3
     - 655.9
     - +22.6
   * - ``u_sweep``, no gate
     - 10
     - 641.3
     - 654.6
     - +13.2
   * - ``u_intake u_request_gate``
     - 364
     - 652.8
     - 662.7
     - +9.8
   * - ``u_lookup``, no gate
     - 36
     - 632.3
     - 641.7
     - +9.4
   * - ``u_intake``, no gate
     - 13
     - 637.5
     - 642.0
     - +4.5

The leaves below ``clknet_9_0_0_clk_core`` move by 45.3 ps and those below ``clknet_9_1_0_clk_core`` by
36.2 ps. In all, 525 registers move by 1 ps or more: every one of the 100 latest registers of the top and
453 of the latest 500. Subtracting each register's shift from its extracted arrival gives about 82 ps of
skew at SS instead of 91.6 ps.

This is a fault of the macro clock step. It picks each feed net by its arrival and its distance from the
macro, but leaves out the delay that the buffer and its wire add to the net's own sinks. The buffer keeps the
macro pin's 25 fF off the net, as its comment intends, yet its input and its wire still load the net and
delay the registers below it. The flow was not changed. A later change should price that delay, by timing
the feed net again after the buffer is added, or should feed the macros from a branch of their own.

The clock paths of the earliest and the latest register, placement estimate against extraction (ps)::

  u_dispatch.g_lane[1].spine_data[16]$_DFF_P_ at 248.0, 203.6 um
    clkbuf_2_0_0_clk_core      BUFx12   180.3 159.0   estimate 185.2   extracted 160.4
    clkbuf_3_1__f_clk_core     BUFx12   277.2 160.4   estimate 260.6   extracted 221.7
    clkbuf_4_1_0_clk_core      BUFx12   284.3 160.4   estimate 325.8   extracted 279.8
    clkbuf_5_1__f_clk_core     BUFx12   229.0 175.2   estimate 398.8   extracted 341.2
    clkbuf_leaf_4_clk_core     BUFx4    257.5 192.5   estimate 460.4   extracted 399.7
    u_dispatch.g_lane[1].u_spine_gate.u_icg  ICGx8DC  estimate 496.9   extracted 431.5
    clkbuf_2_1__f__08786_      BUFx4    262.3 206.6   estimate 566.2   extracted 490.4
    clkbuf_leaf_4__08786_      BUFx8    245.5 198.4   estimate 617.0   extracted 534.0
  u_intake.request_block[45]$_DFF_P_ at 12.7, 167.7 um
    clkbuf_2_0_0_clk_core      BUFx12   180.3 159.0   estimate 185.2   extracted 160.4
    clkbuf_3_0__f_clk_core     BUFx12    98.0 157.4   estimate 260.4   extracted 224.0
    clkbuf_4_0_0_clk_core      BUFx4     57.1 145.3   estimate 315.4   extracted 276.1
    clkbuf_5_0_0_clk_core      BUFx4     52.9 145.0   estimate 353.3   extracted 313.8
    clkbuf_6_0__f_clk_core     BUFx8     47.4 148.0   estimate 397.1   extracted 357.9
    clkbuf_leaf_7_clk_core     BUFx8     47.4 126.1   estimate 445.4   extracted 406.0
    clkbuf_8_1__f_clk_core     BUFx12    63.8 117.7   estimate 494.6   extracted 454.2
    clkbuf_leaf_29_clk_core    BUFx12    30.9 117.5   estimate 550.2   extracted 510.0
    u_intake.u_request_gate.u_icg            ICGx8DC  estimate 590.7   extracted 550.3
    clkbuf_leaf_6__08796_      BUFx12    12.4 164.2   estimate 668.1   extracted 623.9

Cost in hold buffers
--------------------

The top's netlist holds 4,947 hold buffers (3,745 ``BUFx2_ASAP7_75t_R``, 1,031 ``BUFx4_ASAP7_75t_R``, 155
``BUFx2_ASAP7_75t_L``, 15 ``BUFx3_ASAP7_75t_L``, one ``BUFx6f_ASAP7_75t_L``). Repair inserted 4,433 of them at
the clock tree stage, 480 at global route and 51 at detailed route. Of these, 4,848 lie on the worst hold path
of some endpoint at SS or FF, and the table counts them by the arrival classes of that path's launch and
capture. A port path launches at the register that its delays refer to, the one nearest the mean arrival.

The skew share is the part of each endpoint's padding that the later arrival of its capture clock accounts
for. Padding is counted up to the repair's 10 ps margin, at the corner that needs the most, and arrivals are
the mean of early and late. It comes to 2,315 buffers' worth, about 47% of the hold buffers, and for 358
buffers the skew alone calls for the padding.

.. list-table::
   :header-rows: 1

   * - Launch
     - Capture
     - Hold buffers
     - Skew share (buffers)
   * - port
     - late
     - 2,927
     - 1,363
   * - middle
     - middle
     - 1,189
     - 525
   * - middle
     - late
     - 373
     - 284
   * - early
     - middle
     - 85
     - 61
   * - late
     - middle
     - 83
     - 6
   * - late
     - late
     - 77
     - 58
   * - middle
     - early
     - 41
     - 13
   * - port
     - macro
     - 32
     - 3
   * - late
     - macro
     - 32
     - 0
   * - port
     - middle
     - 5
     - 0
   * - early
     - early
     - 4
     - 3

Most of the buffers (2,927) sit between the request ports and the late request registers of ``u_intake``.
These registers trail the reference register by 18.6 to 44.2 ps at SS (38.0 ps on average) and by 6.8 to
25.1 ps at FF. At SS their paths without the buffers would miss hold by 71.5 ps on average. Of the other
buffers, 373 sit on paths from middle into late registers and 85 on paths from early into middle ones.

Cost in setup slack
-------------------

Slack is in ps, and the skew of a path is its launch arrival less its capture arrival.

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst slack
     - Of the worst 100 endpoints, launched later than captured
     - Their mean skew
     - Worst path from a late register
     - Worst path into an early register
   * - SS
     - +49.1
     - 73
     - 23.1
     - +58.3 (skew +21.8)
     - +225.5 (skew +26.1)
   * - FF
     - +310.0
     - 35
     - 1.6
     - +589.5 (skew +0.6)
     - +697.9 (skew +8.8)

The worst setup paths at SS are those from the request ports to the tag macro addresses, which carry no skew.
The worst register-to-register paths start at ``u_lookup.head_valid`` (615.9 ps, below
``clkbuf_leaf_78_clk_core``, one of the branches that the macro buffers delay), and the skew takes 19 to 35
ps from each of them::

     49.1  skew   -0.6    port -> macro   req_block[1] -> u_tags.g_tag[0].u_tag.u_macro/addr_in[4]
     54.3  skew   -1.8    port -> macro   req_block[2] -> u_tags.g_tag[1].u_tag.u_macro/addr_in[1]
     58.3  skew  +21.8    late -> middle  u_lookup.head_valid$_DFF_P_/QN -> u_lookup.head_offsets[27]$_DFF_P_/D
     61.1  skew  +21.7    late -> middle  u_lookup.head_valid$_DFF_P_/QN -> u_lookup.head_offsets[42]$_DFF_P_/D
     64.3  skew  +35.2    late -> macro   u_lookup.head_valid$_DFF_P_/QN -> u_tags.g_tag[0].u_tag.u_macro/addr_in[3]

73 of the 100 worst SS endpoints start at ``u_lookup.head_valid``, so without the skew the worst
register-to-register slack would be about +80 ps. The top's setup margin is set by the request-to-tag
paths. The 91.8 ps of hold buffers on the worst of them pad the hold of other request bits into the same tag
address pin, and the skew accounts for almost none of that padding (3 of 32 buffers' worth).

What was run
------------

The analysis ran in the working tree on top of commit 2379ae4, on the layouts of the recorded sign-off runs,
which are unchanged since commit c293b87. Timing used sign-off's exported netlist of the top and its SS and
FF parasitics, the functional constraints, the lane views of each corner and sign-off's copies of the
sequential libraries, one corner to a session on two threads. The estimates read the top's clock tree stage
database and changed nothing on disk.

::

  make clock-skew ANALYSIS_DIR=build/analysis/skew SKEW_DIR=build/analysis/skew

  clock groups: ss clock network {buffer 597} {lane_pin 4} {gate 158} {register 7556} {macro 10}
  clock groups: ss max 1945 clk_core paths
  clock groups: ss min 16509 clk_core paths
  clock estimate: 7570 sinks of build/txd_top/4_cts.odb, 0 instances detached, done
  clock estimate: 7560 sinks of build/txd_top/4_cts.odb, 10 instances detached, done
  clock groups: 7556 registers in 24 groups, SS 534.6 to 626.3 ps, FF 286.1 to 341.1 ps
  clock groups: 4947 hold buffers, 4848 on worst hold paths, 2315 buffers' worth for skew

The timer session (``scripts/analysis/clock_groups.tcl``) walks the clock network from the port and writes
every sink's arrival and every endpoint's worst setup and hold path. The estimate
(``scripts/analysis/clock_estimate.tcl``) runs on the router's database, and
``scripts/analysis/clock_groups.py`` groups, places and prices the result in
``build/analysis/skew/skew.rst``. Run on an empty folder, the grouping stopped with ``no file``, and an
estimate whose pattern named no instance stopped with ``no instance matches``.

Not checked
-----------

- The lanes' own registers, which flat timing places 573.8 to 610.3 ps at SS, were not grouped.
- The shift mode and the TT corner were not run. The risk analyses found the same arrivals in both modes.
- The tree builder's own delay model could not be read, so its balance is judged by the flow's placement
  estimate after the tree. The arrivals without the macro buffers were estimated and not extracted.
- The hold share takes each endpoint's worst path alone and leaves out the change in load that fewer buffers
  would bring. 99 hold buffers lie on no endpoint's worst hold path and are not in the table.

Release 1.1 layout
------------------

The tree of release 1.1 takes the cache macros as sinks, is built with a skew bound of 20 ps and is routed on
M5 to M7 (run record "Power and area recovery"). ``make clock-skew`` on its sign-off parasitics::

  clock groups: 7556 registers in 24 groups, SS 578.1 to 622.7 ps, FF 316.5 to 343.5 ps
  clock groups: 1593 hold buffers, 1392 on worst hold paths, 79 buffers' worth for skew

The skew is 44.6 ps at SS and 27.0 ps at FF, around a mean of 607.0 and 332.0 ps. The west end's groups are
no longer late: ``u_intake``'s request registers average 606.6 ps and ``u_miss``'s entries 606.7 ps at SS.
The latest group is ``u_lookup``'s allocation registers (621.6 to 622.7 ps), one level deeper than the rest,
and the earliest registers are a few of ``u_collect``'s collect stage (from 578.1 ps) and of the dispatch
spine (from 582.5 ps).


Release 1.2.1 layout and two trials of a clock balance step
-----------------------------------------------------------

``make clock-skew`` on the release 1.2.1 run's sign-off parasitics::

  clock groups: 7556 registers in 24 groups, SS 583.5 to 644.5 ps, FF 319.5 to 361.1 ps

The skew is 61.0 ps at SS and 41.6 ps at FF (58.0 and 36.3 ps on release 1.2). The tree builder's estimate
puts every group between 637 and 646 ps. On sign-off's parasitics the registers between x = 150 and 300 um,
in the middle of the spine, are earliest (means 589.9 to 607.7 ps at SS), and those west of x = 50 um latest
(mean 630.3 ps). The same registers, timed in the router on the same tree with three estimates (SS, late
rising arrival at the 7,556 register clock pins)::

  placement estimate (clock wires at M5's resistance)    631.8 to 654.0 ps, 22.3 ps of skew
  global routes (each layer's own resistance)             636.3 to 709.6 ps, 73.3 ps
  sign-off's parasitics (routed layout)                   583.3 to 644.5 ps, 61.2 ps

The placement estimate, by which the flow judges the tree builder's balance, sees a third of the skew; the
global routes see it, with the same earliest registers (``u_dispatch.g_lane[1].spine_data``) as sign-off.

Trial step (``flow/common/clock_balance.tcl``, called from the global-route stage only when
``CLOCK_BALANCE_CELL`` is set; no level sets it, so the flow of release 1.2.1 is unchanged). After the
first global route it times the clock on the routes, finds from the root down the tree nodes (clock
buffers and clock gates) whose registers all arrive more than a tolerance before the latest register,
and puts BUFx4 cells in front of each, as many as fit under the latest arrival at an assumed step. Nodes
above a hardened block's clock pin are held, since the lanes are balanced by their own buffer; nodes above
macros alone are not. It runs in rounds, each one routed incrementally and timed again, before the stage's
repairs. Two trials on the 1.2.1 top from its tree (``OUT=build/top-B`` and ``build/top-C``), each taken
through routing, sign-off's parasitics (``signoff run ... --only parasitics``) and ``make clock-skew``:

.. list-table::
   :header-rows: 1

   * - Trial
     - Cells
     - Skew on the routes after the step (ps)
     - Skew at sign-off SS / FF (ps)
     - Flow setup after the ECO stage (ps)
     - LVT, hold buffers
   * - 1.2.1 as released
     - 0
     - 73.3 (none)
     - 61.0 / 41.6
     - +45.3
     - 6,516, 1,838
   * - B: step 30 ps, up to 2 cells a node, 3 rounds, macros held (``CLOCK_BALANCE_HOLD_MACROS=1``)
     - 125
     - 40.9 after two rounds, 38.1 after three
     - 53.3 / 30.5
     - +40.8
     - 6,881, 1,541
   * - C: step 40 ps, 1 cell a node, 3 rounds, macros free
     - 78
     - 38.2
     - 55.5 / 33.9
     - +50.0
     - 3,276, 1,557

Each trial was run as ``make -f flow/common/stages.mk LEVEL=top OUT=build/top-B finish`` with
``CLOCK_BALANCE_CELL=BUFx4_ASAP7_75t_R CLOCK_BALANCE_ROUNDS=3 CLOCK_BALANCE_CLOCK=clk_core
CLOCK_BALANCE_TOLERANCE_PS=15`` and the step and cell count above. The skew on the routes after the step
was read in a session of its own on the same tree (the stage log gives each round's start). Both trials
reduce the skew, neither meets 45 and 30 ps. The routes' estimate does not follow sign-off's
extraction closely enough: in B the middle of the spine came out late (671.9 ps mean between x = 150 and
200 um) where the routes had shown it on time, and in C the east end (``u_collect``, 3,194 registers) came
out late (650.0 ps mean) and the west end early (625.7 ps), with up to 40 ps between the registers of one
50 um strip. A balance step needs the extracted arrivals.

Two more trials did that with the router's own repair of a routed tree, which evens out the tree on
extracted wires, routes again what it changes and keeps a round only as its judge allows. It stands in a
hook of the detailed-route stage, named only on the command line (``CLOCK_REPAIR_TCL=<the hook>
CLOCK_REPAIR_MAX_SKEW=40 CLOCK_REPAIR_ROUNDS=2``, ``OUT=build/top-R`` and ``build/top-R2``), from the 1.2.1
top's global routes:

.. list-table::
   :header-rows: 1

   * - Trial
     - Skew at sign-off SS / FF (ps)
     - Flow after the ECO stage: setup, hold FF (ps)
     - LVT, hold buffers
   * - R: the repair after the stage's repair on extracted wires
     - 39.2 / 38.9
     - +37.9, -27.2
     - 
   * - R2: the repair before the stage's repair on extracted wires
     - 39.2 / 39.0 (611.9 to 651.1 and 329.2 to 368.2 ps)
     - +37.9, +10.2
     - 7,031, 1,834

The repair's own log counts all clk_core sinks: 99.4 ps of skew on the routed tree, 86.0 ps after its kept
round, which left 27.1 ps of hold missed. In R that stayed to the end; in R2 the stage's repair on extracted
wires mended it. R2 meets 45 ps at SS but not 30 ps at FF, and its flow setup slack, +37.9 ps, lies under
the +40 ps that the top's sign-off must keep (the flow's slack has come within 2 ps of sign-off's on the
recorded layouts). Neither trial was taken through sign-off's timing, so neither is a candidate layout; all
four stay out of the release. The next trial would hold the FF skew as well and leave setup its margin.
