Release run of 1.1 from a clean clone
=====================================

A clean clone of the release 1.1 commit ac35ad4, into an empty folder with an empty ``build/``,
ran on this machine, before any other work in it::

    make GRADE=1100 signoff     5,552 s (92.5 minutes), exit status 2
    make GRADE=1100 views         551 s (9.2 minutes), exit status 0

``make GRADE=1100 signoff`` ran release 1.0's synthesis, the grade's flow from floorplan to GDS
(floorplan, placement and the tree on 4 threads, the rest on 8), the ECO, the whole sign-off run
and the own checks. Exit status 2 comes from the RC fit, whose spread is open. Another job, the
clean-clone ``.ci/run`` of the same commit, ran beside it for its first 11 minutes.

Same layout
-----------

- The flow's databases equal those of the layout signed off in ``grade-1100.rst`` stage by
  stage, by the hash that ORFS prints of each: placement ``d93306cc9f83``, the tree
  ``267b43c6764e``, global route ``67914912320e``, detailed route ``1093b493868e``.
- The final database and netlist of ``eco_1100`` are equal byte for byte (``sha1sum`` of
  ``6_final.odb`` 4827b41d, of ``6_final.v`` bb4855c7). The GDS differs only in the dates that
  each structure's header carries (1,560 bytes).
- The views of ``make GRADE=1100 views``, Liberty at SS and FF, LEF, netlist, SDC, scan chains
  and port figures, are equal byte for byte; the port derate files differ only in the paths
  of their header lines.

Verdict and own checks
----------------------

The sign-off run compared the record with ``signoff.csv``::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sutton_rlx_1100: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

``lock`` was not applicable only because the clean clone has no locked folder beside it; the
project's own checkout passes ``signoff lock``. The own checks printed the figures of the README::

    XCHECK PASS
    XCHECK PASS
    CELL_REPORT PASS SLVT 1.20% of 60565 cells (limit 25%), utilization 44.96%, 52 units
    CLOCK_REPORT PASS skew 54.7 ps (limit 80), insertion delay 309.3 ps max, 254.6 min, 279.0 mean (limit 350), 10094 sinks
    SCAN_SHIFT PASS 16 chains shift, longest 672 flops
    IDLE_POWER PASS idle 0.886 mW, full load 31.683 mW of standard-cell power, 2.80% (limit 15%)
    RC_FIT FAIL flow/layer_rc.tcl: capacitance error mean +2.79% (limit 5%), 71.3% of 5444 nets within 15% (need 90%)
    MARGIN_TABLE PASS post-CTS slack of the worst 1000 endpoints at most 73.4 ps above signed-off slack (margin 75 ps), mean -1.0

Continuous integration
----------------------

A clean clone of ac35ad4 passed ``.ci/run`` (exit status 0, 651 s) with CI=true and an empty
HOME.
