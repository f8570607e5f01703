Faults of the own checks
========================

Each own check that judges the layout is run by ``signoff`` on a copy of the project into which a
fault was built, and must fail there with its own FAIL line. Six such faults stood in run 3 of
``signoff-2.rst``. The test cases for a broken, an inverted and a lengthened scan chain existed in
``tests/cases`` but were not run as faults, and neither was a fault of the margin table. We added
all four and ran ``signoff run signoff/sutton_rlx.toml --only faults -j 8``.

The first run stopped in the build of ``scan_long``, whose extra flop could not join the scan
enable net::

    error scan_long: the fault's build failed, which is no catch ... [ERROR ODB-0373] Attempt to connect iterm to dont_touch net scan_en_tree_3_114_out

With the dont_touch flag cleared on the nets that the extra flop joins, the build ran, and the
scan shift passed on the damaged database::

    SCAN_SHIFT PASS 16 chains shift, longest 713 flops

The check traced the chains in the database and shifted through what it traced, so a chain of
the wrong length, or with flops in the wrong order, passed as long as it shifted. The
stitching step now writes the scan definition (``scan_chains.txt`` in the flow's results: each
chain, its flop count, its inverting cells and its flops in order from ``scan_in``), ``make
scan-shift`` holds the traced chains to it before the simulation, and ``make views`` hands it
off. The definition for the existing layout was written by running the stitching step again
on the same floorplan database, and its placed database came out equal to route-2's (ORFS's
checksum 2c337a2bcc5703dafeb0 both times). A definition with two flops of chain 0 swapped
failed as it should::

    SCAN_SHIFT FAIL chain 0 differs from /tmp/rca/swapped.txt at flop 1

The margin table skipped a stage whose database it could not read. It now fails instead.

The second run caught all ten faults, in 426 s::

    PASS  faults       10 of 10 items passed, 426 s

.. list-table::
   :header-rows: 1

   * - Fault
     - Check
     - What it printed
   * - ``ready_without_reset``
     - ``scripts/xcheck.sh``
     - ``XCHECK FAIL``
   * - ``rotated_macro``
     - ``make check-floorplan``
     - ``FAIL macro orientation``
   * - ``slvt_swap``
     - ``make check-cells``
     - ``CELL_REPORT FAIL``
   * - ``late_sram_clock``
     - ``make check-clock``
     - ``CLOCK_REPORT FAIL``
   * - ``gates_open``
     - ``make idle-power``
     - ``IDLE_POWER FAIL``
   * - ``scan_short``
     - ``make scan-shift``
     - ``SCAN_SHIFT FAIL chain 3 forks or ends after 4 flops``
   * - ``scan_broken``
     - ``make scan-shift``
     - ``SCAN_SHIFT FAIL chain 3 forks or ends after 4 flops``
   * - ``scan_inverted``
     - ``make scan-shift``
     - ``SCAN_SHIFT FAIL chain 3 has 712 flops and 1 inverting cells, 712 and 0``
   * - ``scan_long``
     - ``make scan-shift``
     - ``SCAN_SHIFT FAIL chain 3 has 713 flops and 0 inverting cells, 712 and 0``
   * - ``tight_margins``
     - ``make margin-table``
     - ``MARGIN_TABLE FAIL ... at most 45.4 ps above signed-off slack (margin 10 ps)``

The RC fit cannot stand as a fault, because a fault's check must pass on the unchanged
project and the RC fit fails there (``flow-route-2.rst``). Its FAIL line is seen in every run.

Checks changed for the three-entry buffer and the fitted table
--------------------------------------------------------------

Each was run once by hand on a bad input, outside the sign-off command:

- The floorplan check now holds the frozen core (157.464 x 155.52 um) and a 48% ceiling on
  utilization. On a copy of the placed database with the core shrunk by one site it printed
  ``FAIL core: 156.924 x 155.520``.
- The cell check reads the SLVT cap from the technology set-up. With ``SLVT_CAP_PERCENT``
  unset it printed ``CELL_REPORT FAIL SLVT_CAP_PERCENT is not set to a number``, and with 0.5
  ``CELL_REPORT FAIL SLVT 1.00% of 60443 cells (limit 0.5%)`` on route-3's routed database.
  The ``slvt_swap`` fault still fails it in sign-off run 9.
- ``scripts/rc_fit`` with the same file as ``--evaluate`` and ``--table`` printed ``RC_FIT FAIL
  the refit would overwrite the table under test`` and left the file unchanged.
- The ECO's extraction check stops the stage on a slew or capacitance miss. The committed
  stage had none to find, so it was run once on a bad input. ``tests/cases/eco_slew.tcl`` on a
  copy of route-3's routed database gave the widest signal net that a buffer drives,
  ``u_bitmap/net6570`` with 115 loads, the kit's smallest buffer ``BUFx2_ASAP7_75t_R`` in place
  of ``BUFx10_ASAP7_75t_L`` as its driver, and made the cell and the net dont-touch, so that no
  repair could mend it. ``flow/scripts/eco_repair.tcl``, unchanged, then ran on that copy in
  a flow variant of its own (``eco_fault``, 8 threads, 14 minutes) and stopped::

    eco before: 116 pins over their slew limit, 0 over their capacitance limit
    eco repaired: 116 pins over their slew limit, 0 over their capacitance limit
    eco: 43 new cells, 42 nets to route again
    eco: detailed route clean
    eco extracted: 116 pins over their slew limit, 0 over their capacitance limit
    Error: eco_repair.tcl, 224 eco: slew or capacitance misses remain after extraction

  ORFS's ``run`` exited with status 2, so ``make eco`` stops there.
- ``scripts/port_derates.tcl`` (port slack with and without the SDC's derates, written by
  ``make views``) printed ``PORT_DERATES FAIL CORNER is TT, not SS or FF`` with a corner it
  does not take, and ``PORT_DERATES FAIL no max path at front_ready[3] and the others of its
  group`` on the view SDC with the ``front_ready`` delays removed, each with exit status 1.

Checks and reports of the 1.1 GHz grade
---------------------------------------

- ``constraints/grade.py --check`` compares the grade's committed SDC of each mode with what it
  writes from the release's. With a comment line added to ``constraints/shift_1100.sdc`` it
  printed ``grade: out of date: shift_1100.sdc`` and exited with 1. In the grade's sign-off run
  the fault ``stale_grade_sdc`` (setup uncertainty changed in ``constraints/func.sdc``) made it
  print ``out of date`` with exit status 1. A rule that matched the wrong number of lines of
  the release's SDC stopped it while it was written (``scan ... matched 5 lines, expected 6``).
- The grade's sign-off run planted the faults ``slvt_swap``, ``late_sram_clock``,
  ``gates_open`` and ``tight_margins`` on the grade's layout (``make GRADE=1100`` with each own
  check), and each check failed with its FAIL line (``grade-1100.rst``).
- ``scripts/leakage.tcl`` and ``scripts/path_causes.tcl`` are reports with no limit. With a
  corner it does not take the first printed ``LEAKAGE FAIL CORNER must be SS, TT or FF, not
  XX``, and with a database that does not exist the second printed ``PATH_CAUSES FAIL cannot
  read /nonexistent.odb``, each with exit status 1.
