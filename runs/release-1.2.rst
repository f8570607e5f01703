Release 1.2: the low-power derivative
=====================================

Release 1.2 is the low-power derivative ``sutton_rlx_lp``: flow variant ``eco_lp``, built from
the RTL and flow of commit 0fa3785 and signed off in the derivative's sign-off run 1
(``lp-1.rst``). The release commit is 038a5f1. Releases 1.0 and 1.1 stay as released and keep
building beside it.

Release run
-----------

``signoff run signoff/sutton_rlx_lp.toml --release -j 8`` (version 1.6d) on that layout, once,
with its own output folder, about 25 minutes beside the clean-clone rebuild below::

    PASS  electrical   13 of 13 items passed, 159 s
    PASS  slack        36 of 36 items passed, 163 s
    PASS  lvs          7 of 7 items passed, 206 s
    PASS  power        4 of 4 items passed, 478 s
    PASS  clocks       16 of 16 items passed, 650 s
    PASS  routing      6 of 6 items passed, 699 s
    PASS  drc          3 of 3 items passed, 814 s
    PASS  ir           2 of 2 items passed, 838 s
    PASS  gatesim      24 of 24 items passed, 841 s
    PASS  mutants      2 of 2 items passed, 866 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       8 of 8 items passed, 615 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_sustained_updates_per_cycle=4.978 bench_peak_updates_per_cycle=8
      bench_ingress_to_write_cycles=8 synth_cells=60023 die_area_um2=25860 core_area_um2=24489
      cell_area_um2=8602.7 wire_length_um=4.1605e+05 power_mw=76.775 period_ns=1
      setup_slack_ns=0.003143 hold_slack_ns=0.006218 timed_endpoints=53881 exceptions=9
      excepted_endpoints=21032 max_delays_ns=1
    SIGNOFF PASS sutton_rlx_lp: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The other checks passed as in run 1 (lock, placement, size, structure, grid, design, equiv,
crossings, macros, parasitics, bench, corners, coverage, constrained, exceptions, sdc, rtl). The
record was compared with the derivative's rows of ``signoff.csv`` (18 items). The notes that the
command printed are those of run 1, among them: the DRC deck ran on 58 of the die's 289 windows,
and 39,293 markers lie in 16 rules that stock blocks break too and are not judged; paths that
touch the SRAM are estimates, since its timing view is typical only; power and IR take the
SRAM's power from its Liberty and the configuration; survivors 6 and 16 of the mutants.

Releases 1.0 and 1.1 beside the derivative
------------------------------------------

The derivative adds files of its own (``rtl_lp/``, ``flow/lp/``, ``constraints/*_lp.sdc``,
``design_lp.json``, ``signoff/sutton_rlx_lp*.toml``) and changes the Makefile and two own checks
(``scripts/clock_report.tcl`` and ``scripts/xcheck.sh``), which no build reads. At 038a5f1:

- ``git diff --stat db5c237`` over every file that release 1.0's build reads (``rtl/``, ``tb/``,
  ``model/``, ``design.json``, ``constraints/func.sdc`` and ``shift.sdc``, ``flow/config.mk``,
  ``flow/tech.py``, ``flow/layer_rc.tcl``, ``flow/setup_margins.mk``, the 19 hook scripts of
  ``flow/scripts/`` that db5c237 has, and ``signoff/sutton_rlx.toml`` and its limits) prints
  nothing.
- ``git diff --stat ac35ad4`` over every file that release 1.1's build reads (the above with
  ``design_1100.json``, ``constraints/*_1100.sdc``, ``constraints/grade.py``,
  ``flow/config_1100.mk``, ``flow/setup_margins_1100.mk``, all 22 files of ``flow/scripts/`` and
  ``signoff/sutton_rlx_1100.toml`` and its limits) prints nothing. ``flow/scripts/`` holds the
  same 22 files as at ac35ad4, so the grade's stage rules, which depend on that folder's files,
  see no new input.
- ``make -n -B`` prints the same commands with db5c237's Makefile and with this one for every
  stage of release 1.0 (``synth`` to ``final`` and ``eco-layout``), and with ac35ad4's Makefile
  and this one for every stage of the grade (``GRADE=1100``).

Rebuild from a clean clone
--------------------------

A clean clone of the release commit 038a5f1, into an empty folder with an empty ``build/``, ran
on this machine before any other work in it::

    make GRADE=lp signoff     6,089 s (101.5 minutes), exit status 2
    make GRADE=lp views         580 s (9.7 minutes), exit status 0

``make GRADE=lp signoff`` ran the derivative's synthesis, its flow from floorplan to GDS
(floorplan, placement and the tree on 4 threads, the rest on 8), the ECO, the whole sign-off run
and the own checks. Exit status 2 comes from the RC fit, whose spread is open. The release run
above and the clean-clone CI below ran beside it for part of the time.

- The flow's databases equal those of the layout signed off in ``lp-1.rst`` stage by stage, by
  ``sha1sum``: synthesis ``eba844fd7135``, floorplan ``7489d9ba88b3``, placement
  ``ce9be697b73a``, the tree ``4084c35be0de``, global route ``2e2f9ec57485``, detailed route
  ``8b212acc3a0b``, final ``8ad5a5ebfc3c``.
- The final database and netlist of ``eco_lp`` are equal byte for byte (``6_final.odb``
  ``efa961041bd1``, ``6_final.v`` ``c2e3eb6493d9``). The SPEF differs only in its date line.
  The synthesized netlist differs only in the folder that its source attributes name.
- The views of ``make GRADE=lp views`` (Liberty at SS and FF, LEF, netlist, SDC of each mode,
  scan chains, port figures, margin table and the set-up's cell lists) are equal byte for byte.
  The GDS differs only in the dates of its structure headers, the SPEF in its date line, and
  the port derate files, the RC fit's log and ``tech.mk`` in the folder paths that they name.

The sign-off run compared the record with ``signoff.csv``::

    PASS  faults       8 of 8 items passed, 544 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sutton_rlx_lp: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

``lock`` was not applicable only because the clean clone has no locked folder beside it. The
project's own checkout passes ``signoff lock``. The own checks printed the README's figures::

    XCHECK PASS
    XCHECK PASS
    CELL_REPORT PASS SLVT 1.02% of 60530 cells (limit 25%), utilization 44.84%, 52 units
    CLOCK_REPORT PASS skew 42.8 ps (limit 80), insertion delay 302.6 ps max, 259.7 min, 283.2 mean (limit 350), 10094 sinks, 16 SRAM pins gated alone
    SCAN_SHIFT PASS 16 chains shift, longest 672 flops
    IDLE_POWER PASS idle 0.849 mW, full load 28.484 mW of standard-cell power, 2.98% (limit 15%)
    RC_FIT FAIL flow/layer_rc.tcl: capacitance error mean +3.19% (limit 5%), 71.9% of 5384 nets within 15% (need 90%)
    MARGIN_TABLE PASS post-CTS slack of the worst 1000 endpoints at most 35.7 ps above signed-off slack (margin 40 ps), mean 11.4
    LP_SOURCES PASS 2 patched RTL files, 2 SDC files
    TRACE_COMPARE PASS 12 runs, 378110 cycles, 5159974 values compared

Continuous integration
----------------------

A clean clone of 038a5f1 passed ``.ci/run`` (exit status 0, 945 s) with CI=true and an empty
HOME. It ran ``make ci``: the grade's SDC check, ``lp-sources``, ``trace-compare``, the bench
with mutants and coverage, the flow through placement, ``signoff --early`` and the floorplan
check.
