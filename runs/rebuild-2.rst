Release run: release 1.0 from a clean clone
===========================================

Commit db5c237 was cloned into an empty folder, with ``build/`` linked to an empty folder, and
``make signoff`` and then ``make views`` were run there first, with the flow pinned to 8
threads as always. Nothing was taken from an earlier build. ``make signoff`` took 86 minutes
(5,175 s, from 15:43 to 17:09 UTC): synthesis to the routed base GDS in 39 minutes, the ECO
and its final report and GDS in 15, the whole ``signoff`` run in about 22 and the own checks in
about 10. ``make views`` took 8 more (491 s).

The routed DEF and netlist of both flow variants (``base`` and ``eco``) and the final summary
of the ECO layout are equal to those of route-3 and its ECO in ``flow-route-3.rst``, line for
line apart from the date. So are the LEF, both Liberty views, the SDC of each mode and the port
figures of ``make views``. The command gave the same verdict and figures as sign-off run 9 and
the release run of ``signoff-3.rst``, with the record compared. The lock check had nothing to
compare outside the project's own folder::

    figures: ... synth_cells=59922 ... cell_area_um2=8619.1 wire_length_um=4.1305e+05 power_mw=98.704 period_ns=1 setup_slack_ns=0.010498 hold_slack_ns=0.006088 ...
    SIGNOFF PASS sutton_rlx: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The own checks printed::

    XCHECK PASS
    XCHECK PASS
    CELL_REPORT PASS SLVT 1.01% of 60486 cells (limit 25%), utilization 44.90%, 52 units
    CLOCK_REPORT PASS skew 49.7 ps (limit 80), insertion delay 309.0 ps max, 259.3 min, 284.9 mean (limit 350), 10094 sinks
    SCAN_SHIFT PASS 16 chains shift, longest 672 flops
    IDLE_POWER PASS idle 0.829 mW, full load 28.777 mW of standard-cell power, 2.88% (limit 15%)
    RC_FIT FAIL flow/layer_rc.tcl: capacitance error mean +3.04% (limit 5%), 72.2% of 5446 nets within 15% (need 90%)
    MARGIN_TABLE PASS post-CTS slack of the worst 1000 endpoints at most 34.9 ps above signed-off slack (margin 35 ps), mean 1.1

``make signoff`` therefore ends with exit status 2, from the RC fit, whose spread target is
listed in ``signoff/pending``. ``make views`` ran the RC fit and the margin table again on the
same layout for the set-up and printed the same two lines; it ended with status 0.

These equal the figures that the README states for release 1.0.
