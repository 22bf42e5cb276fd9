Design rules of the top
=======================

Sign-off's drc runs the flow's KLayout deck on 284 of the top's 1,419 windows of 10 um and fails on any rule
that stock blocks do not break. The first top run stopped after 56 windows with markers of eight such rules.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Windows
     - Markers outside the stock rules
     - Wall time
   * - First top run, stopped
     - previous grid
     - 56 of 284
     - GCUT.AUX.1 87, M4.W.5 60, M2.A.1 13, V1.M2.EN.2 9, M6.W.5 4, M3.A.1 3, M5.W.5 2, ACTIVE.AUX.1 2
     - about 45 min, one window at a time
   * - ``--only drc -j 12``
     - previous grid (same GDS)
     - 284
     - none (136,729 markers in 16 stock rules)
     - 39 min
   * - Whole run ``-j 12``
     - grid of the IR record
     - 284
     - none (273,173 markers in 16 stock rules)
     - done 26 min after the run started

The deck's own code for the eight rules, cut out of it and run over the whole die of the previous GDS in deep
mode on 4 threads, found none of them (976 s). A hard-clipped 10 um window gave none either, so cut edges do
not make them. Their cause was not found; the first run's windows may have been cut differently from the
present version's, which keeps every shape near a window whole. That is not confirmed.

``-j`` spreads the windows over the given cores: 284 windows took 39 minutes at 12 (twelve KLayout processes
at a time), against about 3.5 hours estimated one at a time.

``make drc-top`` (the flow's deck on the whole GDS, failing on any rule outside ``flow/common/drc_stock.txt``)
was seen to fail on a 10 um clip with an added 18 x 18 nm M2 square (``M2.A.1``) and to pass on the same clip
without it. On the whole top it did not finish: the deck's deep mode used about 1.2 cores of 4 and reached
line 146 of 542 in 9 minutes, a tiled flat run reached line 156 in 30 minutes, and on the whole lane it
stopped on ACTIVE.W.2 after 29 minutes at 11.9 GB. So the whole die has been checked only for the eight rules
above, and only on the previous grid; the new grid's M4 to M9 rules have been checked only in sign-off's 284
windows. This stays open as the project's own check ``drc-top`` in ``signoff/pending``.

Note that the top's M8 and M9 straps are 2.0 um wide, exactly the deck's largest width for those layers
(M8.W.5, M9.W.5): any wider shape there, such as merged straps, would be marked.

The whole die of both levels is now checked in tiles, in the run record "Design rules of the whole die".
