Release 1.1 run
===============

Release 1.1 is commit 20ec88f. Its layouts are those of the recorded sign-off runs of run record "Power and
area recovery": commit 2e29ab6 was cloned into a new folder beside the working checkout, so that the locked
limits stand next to it and ``lock`` is judged, with an empty build folder. There,
``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` rebuilt both levels to GDS and ran the lane's whole
sign-off, which passed. The top's whole sign-off then failed on ``drc``, because one of its KLayout window
processes was killed by hand while the working checkout's own whole-die DRC run was being stopped::

  ERROR drc          2 of 3 items passed, 2538 s
          error run: klayout exited with -9: no output; see .../signoff/txd_top/drc/window9.log

The top's sign-off was run again in the same clone with nothing else on the machine, after the clone had
taken commit 20ec88f, which adds the floorplan check's handling of the HB delay cells on scan chains and
the two rows of ``signoff/pending``, and changes no flow input. The project's own checks and
``make handoff HANDOFF_UPDATE=1`` followed.

.. list-table:: Verdicts
   :header-rows: 1

   * - Step
     - Result
     - Wall time
   * - ``signoff run signoff/txd_lane.toml --release``
     - SIGNOFF PASS, 29 checks; ``lock`` 3 of 3, ``record`` 16 of 16 figures the same as ``signoff.csv``
     - about 16 minutes beside other runs
   * - ``signoff run signoff/txd_top.toml --release``, first run
     - SIGNOFF FAIL on ``drc`` (a window's KLayout process killed by hand); 29 other checks passed
     - 
   * - ``signoff run signoff/txd_top.toml --release -j 14``, again
     - SIGNOFF PASS, 30 checks; ``lock`` 3 of 3, ``record`` 17 of 17 figures the same as ``signoff.csv``
     - 2,152 s
   * - The project's own checks (``make own-checks``)
     - Vt mix, four-state runs, scan shift through every chain and flat timing pass on both levels, and the top's floorplan check passes; the lane's floorplan check fails on utilization alone, 49.9% against 52% with 1 point allowed (run again with ``make -k own-checks`` after the first stopped at that failure)
     - 
   * - ``make handoff HANDOFF_UPDATE=1``
     - 37 views, ``handoff/manifest.tsv``
     - 

The release figures equal the recorded ones: setup +55.636 ps and +55.740 ps, hold +7.877 ps and
+6.345 ps, power 37.61 mW and 198.56 mW, cells 28,644 and 23,968, and every figure in the README's table
was compared with this run's reports and own checks. Flat timing: ``func`` SS setup +55.6 ps and hold
+9.1 ps, ``func`` FF hold +4.5 ps, ``shift`` SS setup +853.2 ps, ``shift`` FF hold +4.5 ps. Sign-off's drc
checked 47 of the lane's 231 windows and 284 of the top's 1,419, with no marker outside the stock rules.

The lane's GDS of the release run holds the same records as the one whose whole-die DRC passed in the
working checkout, apart from the dates (``python3 scripts/gds_same.py``), and its DEF is the same byte for
byte. The top's whole-die DRC was not run to its end on either (run record "Design rules of the whole die").
``signoff/pending`` holds the two open items: the top's whole-die DRC and the lane's final utilization.
