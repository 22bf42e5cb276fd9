Boundary timing of the lane views on the recorded layouts
=========================================================

``make -j3 boundary-timing`` was run at commit 2379ae4 on the recorded layouts of both levels (unchanged
since c293b87), with the lane's views written from its sign-off parasitics. It compares, for each of the 1,212
timed lane pins, the worst slack through the pin with the lane's views (``hier``) and with its netlist and SPEF
under each instance (``flat``), in ``func`` and ``shift`` at SS and FF. It passed: no difference is over the
limit of 5 ps, and the largest is 3.65 ps.

Port delay references
---------------------

The top's constraints count every port delay from the register that ``at_mean_arrival`` finds nearest the
tree's mean clock arrival. The hier session sees only the top's registers, since the lanes are cells there,
and the flat session sees the lanes' registers as well. On clk_core the two sessions picked different
registers, so every clk_core port budget moved between the views, and in ``shift`` up to 8.4 ps remained on
the scan ports in the last run of the lane views' record. On these layouts the late arrivals of the two
picks are 11.2 ps apart at SS and 11.9 ps at FF:

.. list-table:: Reference registers of clk_core in shift, rise arrival early:late (ps)
   :header-rows: 1

   * - Corner
     - Hier session
     - Flat session on its own
   * - SS
     - ``u_dispatch.g_lane[2].spine_data[7]$_DFF_P_``, 506.80:576.53
     - ``u_lane2/g_pipe[1].u_pipe.u_weight_select.u_stage6.q[192]$_DFF_P_``, 512.13:587.73
   * - FF
     - ``u_intake.waiting_offset[16]$_DFF_P_``, 275.97:312.72
     - ``u_lane1/g_pipe[1].u_pipe.u_color_endpoint.u_stage5.q[133]$_DFF_P_``, 283.33:324.61

On pclk, which clocks no lane register, both sessions pick the same register.

The flat pick lies inside a lane and cannot be named with the views, so the check now hands the hier pick to
the flat session. The constraints are unchanged. While they are read, the check wraps ``at_mean_arrival``.
The hier session writes its reference pins into its table's header, and the flat session waits for that
table and uses the same pins. The pins are top registers, so they sit on the same clock tree in both
sessions, and they are the references that the top's sign-off applies with the views. The comparison stops
with an error if the two tables of a mode and corner name different references, and reports each pin's
arrival from both sessions. These are equal at every mode and corner::

  mode   corner clock    pin                                                          hier            flat
  shift  ss     clk_core u_dispatch.g_lane[2].spine_data[7]$_DFF_P_/CLK      506.80:576.53   506.80:576.53
  shift  ff     clk_core u_intake.waiting_offset[16]$_DFF_P_/CLK             275.97:312.72   275.97:312.72

Figures
-------

Hier minus flat, worst slack through each lane pin (ps), pins per range::

  mode   corner check    pins     <-50 -50..-20  -20..-5   -5..-1    -1..1     1..5    5..20   20..50     >=50
  func   ss     setup    1212        0        0        0       79     1133        0        0        0        0
  func   ss     hold     1212        0        0        0        0     1194       18        0        0        0
  func   ff     setup    1212        0        0        0        9     1203        0        0        0        0
  func   ff     hold     1212        0        0        0        0     1210        2        0        0        0
  shift  ss     setup    1212        0        0        0       79     1133        0        0        0        0
  shift  ss     hold     1212        0        0        0        0     1194       18        0        0        0
  shift  ff     setup    1212        0        0        0        9     1203        0        0        0        0
  shift  ff     hold     1212        0        0        0        0     1210        2        0        0        0

  largest differences
  mode   corner check  pin                                    hier       flat difference
  func   ss     setup  u_lane0/texel_data[17]               765.19     768.84      -3.65
  shift  ss     setup  u_lane0/texel_data[17]              9589.19    9592.84      -3.65
  func   ss     setup  u_lane0/texel_data[15]               696.66     699.73      -3.07
  shift  ss     setup  u_lane0/texel_data[15]              9520.66    9523.73      -3.07
  func   ss     setup  u_lane2/texel_data[15]               779.65     782.71      -3.06
  shift  ss     setup  u_lane2/texel_data[15]              9603.65    9606.71      -3.06
  shift  ss     setup  u_lane2/texel_data[17]              9433.25    9436.20      -2.95
  func   ss     setup  u_lane2/texel_data[17]               609.25     612.20      -2.95
  func   ss     setup  u_lane1/texel_data[15]               847.10     849.85      -2.75
  shift  ss     setup  u_lane1/texel_data[15]              9671.10    9673.85      -2.75

  BOUNDARY TIMING PASS: 9696 slacks within 5 ps

The two modes give the same differences pin for pin. What remains is on the lane's outputs: the views are up
to 3.65 ps pessimistic for setup at SS (1.73 ps at FF) and up to 2.00 ps optimistic for hold (1.17 ps at FF),
as after the parasitics change in the lane views' record. The 32 scan ports are now within 0.71 ps.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Last run of the lane views' record
     - This run
   * - differences over 5 ps
     - 96, all on scan ports
     - 0
   * - scan ports, ``shift`` SS setup
     - -8.4 to +7.7
     - -0.71 to +0.06
   * - other pins, setup, worst
     - -3.4 (SS), -1.4 (FF)
     - -3.65 (SS), -1.73 (FF)
   * - other pins, hold, worst
     - +2.0 (SS), +1.0 (FF)
     - +2.00 (SS), +1.17 (FF)

The earlier figures came from the layouts before the constraint change, so the two columns differ in layout
as well as in the reference.

Check on a bad input
--------------------

The check was seen to fail once with a shifted reference. The ``shift`` SS hier table was copied to
``build/checks/boundary/bad`` with its clk_core reference replaced by the lane register that the flat session
picks on its own, which is the set-up before this change. The flat session was then run on it with
``make -o build/checks/boundary/bad/hier_shift_ss.tsv build/checks/boundary/bad/flat_shift_ss.tsv
BOUNDARY_DIR=build/checks/boundary/bad BOUNDARY_MODES=shift BOUNDARY_CORNERS=ss``, and compared as the
target does::

  shift  ss     setup    1212        0        0       16       79     1101        0       16        0        0
  shift  ss     hold     1212        0        0       16        0     1162       18       16        0        0
  shift  ss     setup  u_lane3/scan_out[0]                 5487.21    5499.12     -11.91
  BOUNDARY TIMING FAIL: 64 differences over 5 ps, 0 pins timed in one view only

The scan inputs moved by +11.2 ps for setup and -5.3 ps for hold, and the scan outputs by -11.9 and +5.3 ps.
With the same flat table against this run's hier table, the comparison stops::

  Error: boundary timing: shift ss: the port delays on clk_core count from u_dispatch.g_lane[2].spine_data[7]$_DFF_P_/CLK
  in the hier view and from u_lane2/g_pipe[1].u_pipe.u_weight_select.u_stage6.q[192]$_DFF_P_/CLK in the flat one

Run
---

The eight sessions took 57.0 minutes at three side by side, one thread each: about 8 minutes for a hier
session and 24 to 26 minutes for a flat one. The session on the bad input took another 25 minutes. No layout,
view or parasitics file was written again. Not run: the TT views against flat timing, and the other own checks
on these layouts.

Release 1.1 layouts
-------------------

``make -j 3 boundary-timing`` ran again on the layouts of release 1.1 (commit 9c32f52's flow, sign-off
parasitics of the recorded runs) in 62 minutes beside other runs::

  BOUNDARY TIMING PASS: 9696 slacks within 5 ps

Every one of the 1,212 lane pins is within 5 ps in both modes at SS and FF; the largest difference is
3.02 ps (``u_lane0/texel_data[15]``, SS setup, views pessimistic). Both sessions took the clock's port
budgets from ``u_intake.request_block[0]`` at SS and ``u_intake.request_offset[28]`` at FF.


Release 1.2 layouts and the port buffers
----------------------------------------

On the layouts of release 1.2 (commit 3795f67, release run) the check failed: six checks were over 5 ps, all
at ``texel_data[22]`` of the four lanes at SS, the largest 7.48 ps (``u_lane0``, setup, the view's slack
743.56 ps against 751.04 ps flat; hold 4.99 ps the other way). The view gave that pin 1.71 fF of pin
capacitance, against 0.17 to 0.20 fF at its neighbours, and its arcs came out 3 to 7 ps slower than flat
timing at both ends.

Cause. The timing view of an output pin carries the lane's wire from the port's buffer to the pin twice: in
the arcs, which were timed with that wire, and again as the pin's own capacitance, which the top adds to the
load it puts on those arcs. The wire is short where the buffer stands at its pin. On the 1.2 lane the port
buffers had been drawn inward by the timing-driven placement after ``buffer_ports`` (flow, placement stage):
95 of 303 stood more than 5 um from their pins, ``scan_in[0]`` 30.2 um, ``texel_data[17]`` 12.8 um and
``texel_data[22]`` 10.8 um (x plus y, buffer centre to pin centre). The output pins' capacitances in the 1.2
view followed those distances (``scan_out[0]`` 2.39 fF, ``texel_data[17]`` 2.08, ``texel_data[16]`` 1.86,
``texel_data[22]`` 1.71). Why ``texel_data[22]`` alone went over 5 ps, and not ``texel_data[17]`` with more
capacitance, was not traced; its top net is short with one load, so the doubled capacitance is a larger part
of its load there.

Fix (``flow/common/port_buffers.tcl``, lane only through ``PORT_BUFFER_REACH`` in the lane's
``backend.mk``). After the incremental placement that follows the port buffering, each port buffer is put on
the core's edge in front of its pin, and the detailed placement after it legalizes the buffers there. The
flow checks at placement, after the tree and at the finish fail a layout with a port buffer more than 4 um
from its pin. On the 1.2 lane that check fails as it must::

  Error: reachcheck.tcl, 4 port buffer of scan_in[0] stands 30.20 um from its pin, more than 4

On the new lane all 303 port buffers stand within 2.09 um of their pins (``clk_core``, ``scan_en`` and
``test_mode`` have none), and the largest output pin capacitance in the SS view is 0.26 fF
(``texel_data[32]``). The lane's die, pins and LEF are unchanged; the flow's routed setup slack is +60.2 ps
(+60.0 before), and sign-off's +61.1 ps (+54.9).

Release 1.2.1 layouts
~~~~~~~~~~~~~~~~~~~~~

``make -j 4 boundary-timing`` in the release 1.2.1 run (commit 315ec8d, new clone, its own sign-off
parasitics) took 34 minutes beside the top's whole-die DRC::

  func   ss     setup  u_lane3/texel_valid[0]               657.34     658.41      -1.07
  BOUNDARY TIMING PASS: 9696 slacks within 5 ps

Every one of the 1,212 lane pins is within 1.07 ps in both modes at SS and FF (3.02 ps on the 1.1 layouts,
7.48 ps on 1.2); no hold difference reaches 1 ps.
