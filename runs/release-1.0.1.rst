Release 1.0.1 run
=================

Release 1.0.1 is commit 609ca73. It changes no RTL, limit or layout: the layouts are those of the recorded
sign-off runs at commit c293b87. The commit was cloned into a new folder beside the working checkout, so
that the locked limits stand next to it and ``lock`` is judged, with an empty build folder. There,
``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` rebuilt both levels to GDS and ran both whole
sign-offs and the project's own checks. The whole-die DRC of both levels followed, the lane on 4 and the top
on 10 KLayout processes at a time, side by side, and then ``make handoff HANDOFF_UPDATE=1``.

.. list-table:: Verdicts
   :header-rows: 1

   * - Step
     - Result
     - Wall time
   * - ``signoff run signoff/txd_lane.toml --release``
     - SIGNOFF PASS, 29 checks; ``lock`` 2 of 2, ``record`` 16 of 16 figures the same as ``signoff.csv``
     - about 13 minutes
   * - ``signoff run signoff/txd_top.toml --release``
     - SIGNOFF PASS, 30 checks; ``lock`` 2 of 2, ``record`` 17 of 17 figures the same as ``signoff.csv``
     - about 40 minutes
   * - The project's own checks (``make own-checks``)
     - floorplan targets, Vt mix, four-state runs, scan shift and flat timing pass on both levels
     -
   * - ``make signoff``, in all
     - exit 0
     - 3,810 s
   * - Whole-die DRC, lane (``make drc-lane``, 16 tiles)
     - no marker outside the stock rules; 70,415 markers in 12 stock rules
     - 3,315 s at 4 processes
   * - Whole-die DRC, top (``make drc-top``, 96 tiles)
     - no marker outside the stock rules; 1,333,796 markers in 16 stock rules
     - 10,668 s at 10 processes
   * - ``make handoff HANDOFF_UPDATE=1``
     - 37 views, ``handoff/manifest.tsv`` (each row names commit 609ca73); one SPEF a level where 1.0 had three copies, and every other view's compared sum equal to release 1.0's
     - about 1 minute

The release figures equal the recorded ones (setup +57.811 ps and +48.414 ps, hold +8.457 ps and +8.803 ps,
IR drop 0.454% and 1.446%, power 37.65 mW and 199.51 mW, cells 28,644 and 23,968), and every figure in the
README's table was compared with this run's reports and own checks: none moved. Flat timing: ``func`` SS
setup +37.9 ps and hold +20.3 ps, ``func`` FF hold +8.5 ps, ``shift`` SS setup +854.6 ps, ``shift`` FF hold
+8.5 ps. Vt mix: lane LVT 3,905 and RVT 32,231, top LVT 10,947 and RVT 30,324, no SLVT.

Sign-off's drc checked 47 of the lane's 231 windows and 284 of the top's 1,419, with no marker outside the
stock rules (21,093 and 275,815 stock markers).

The DRC figures by rule and tile are in the run record "Design rules of the whole die". Nothing is left in
``signoff/pending``.
