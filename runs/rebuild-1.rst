Rebuild from a clean clone
==========================

We cloned commit 3be0dda into an empty folder and ran ``make signoff`` and then ``make views``
there, with the flow pinned to 8 threads as always. Nothing was taken from an earlier build.
``make signoff`` took 94 minutes: synthesis to the routed GDS and the hold ECO in 58, the whole
``signoff`` run in about 30 and the own checks in 6. ``make views`` took 4 more.

The routed DEF and netlist of both flow variants (``base`` and ``eco``) are equal to those of
route-2 and its ECO, line for line apart from the date. So are the LEF, both Liberty views and
the functional SDC. The command gave the same verdict and figures as run 4 of
``signoff-2.rst``. The lock check had nothing to compare outside the project's own folder::

    figures: ... cell_area_um2=9220.8 wire_length_um=4.3996e+05 power_mw=100.05 period_ns=1 setup_slack_ns=0.007413 hold_slack_ns=0.004942 ...
    SIGNOFF PASS sutton_rlx: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The own checks printed::

    XCHECK PASS
    XCHECK PASS
    CELL_REPORT PASS SLVT 0.98% of 64775 cells (limit 25%), utilization 47.36%, 52 units
    CLOCK_REPORT PASS skew 50.4 ps (limit 80), insertion delay 323.6 ps max, 273.2 min, 293.4 mean (limit 350), 10694 sinks
    SCAN_SHIFT PASS 16 chains shift, longest 712 flops
    IDLE_POWER PASS idle 0.840 mW, full load 30.131 mW of standard-cell power, 2.79% (limit 15%)
    RC_FIT FAIL capacitance error mean +3.36% (limit 5%), 72.2% of 5915 nets within 15% (need 90%)
    MARGIN_TABLE PASS post-CTS slack of the worst 1000 endpoints at most 45.4 ps above signed-off slack (margin 50 ps), mean 3.0

``make signoff`` therefore ends with exit status 2, from the RC fit, which is listed in
``signoff/pending``. A second ``make`` in the same folder merges the base variant's GDS again
from its unchanged DEF (8 seconds), because ORFS's rule for the merged GDS depends on its phony
target ``check-klayout``. The ECO and every later step stay up to date.
