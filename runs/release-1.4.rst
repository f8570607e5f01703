Release 1.4: stepping B1
========================

Release 1.4 is stepping B1 ``sutton_rlx_b1``: flow variant ``eco_b1``, B0's final database
(release 1.3) with 30 of B0's spare cells connected by new wires, built by the stage of
``flow/b1/`` and the flow of commit dcdf018 and signed off in B1's sign-off run 2 (``b1-1.rst``).
The release commit is de0f6b8. Releases 1.0 to 1.3 stay as released and keep building beside it.

Build on a new machine
----------------------

The build folder was empty when this work began on a new machine of the same kind, so
``make GRADE=b1 eco`` at dcdf018 built everything again: release 1.0's flow from synthesis to
its timing ECO, B0's synthesis and ECO, B1's synthesis and metal-only stage (109.5 minutes).
Every database equals the one recorded before, by ``sha1sum``:

- Release 1.0: synthesis ``78dc5598f773``, floorplan ``b5cf96d86311``, placement
  ``0665f1a30691``, the tree ``0eb227aad527``, global route ``31fcf4b7bec5``, detailed route
  ``36289b161f7b``, final ``70df540ab737``, the ECO's final database ``a3a08d3f6a2a`` and
  netlist ``11b45b73fbf1`` (as in ``release-1.3.rst``).
- B0 (release 1.3): synthesis ``54550b4eff6e``, final database ``b236d4c6bdea`` and netlist
  ``d94bb8475bac`` (as in ``release-1.3.rst``).
- B1: synthesis ``c4bf15b17aa5``, patched database before routing ``8e1e6c2f569a``, final
  database ``3a9e4953251d`` and netlist ``0fdad17d22e6``, the same as the layout of B1's sign-off
  run 1 (``b1-1.rst``).

Sign-off run 2
--------------

``signoff run signoff/sutton_rlx_b1.toml -j 8 --record`` on that layout (25.4 minutes) printed
``SIGNOFF PASS sutton_rlx_b1: 30 passed; not applicable: antenna, rebuilt, levels, record`` and
wrote the 16 rows of ``sutton_rlx_b1`` in ``signoff.csv``, with the figures of run 1: setup
+10.085 ps at SS, hold +6.123 ps at FF, 98.708 mW, frozen 0 cells added, removed, resized and
moved, 84 nets rerouted (``b1-1.rst``). ``make GRADE=b1 -k checks`` on the same layout (18.1
minutes, beside it) gave the own-check lines of ``b1-1.rst`` again, the RC fit's miss among
them.

Release run
-----------

``signoff run signoff/sutton_rlx_b1.toml --release -j 6 --out build/signoff/release_b1``
(version 1.6d) on B1's layout in the build folder of the release commit de0f6b8, once, 26.4
minutes at 6 jobs. That machine was then replaced; the clean-clone rebuild below ran on its
successor::

    PASS  frozen       9 of 9 items passed, 131 s
    PASS  electrical   13 of 13 items passed, 138 s
    PASS  slack        36 of 36 items passed, 140 s
    PASS  lvs          7 of 7 items passed, 211 s
    PASS  power        4 of 4 items passed, 477 s
    PASS  routing      6 of 6 items passed, 697 s
    PASS  clocks       16 of 16 items passed, 785 s
    PASS  ir           2 of 2 items passed, 838 s
    PASS  gatesim      24 of 24 items passed, 956 s
    PASS  drc          3 of 3 items passed, 1010 s
    PASS  mutants      2 of 2 items passed, 1056 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       10 of 10 items passed, 519 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_sustained_updates_per_cycle=4.978 bench_peak_updates_per_cycle=8
      bench_ingress_to_write_cycles=8 synth_cells=60008 die_area_um2=25860 core_area_um2=24489
      cell_area_um2=8681.7 wire_length_um=4.1583e+05 power_mw=98.708 period_ns=1
      setup_slack_ns=0.010085 hold_slack_ns=0.006123 timed_endpoints=53833 exceptions=9
      excepted_endpoints=21000 max_delays_ns=1
    SIGNOFF PASS sutton_rlx_b1: 31 passed; not applicable: antenna, rebuilt, levels

The other checks passed as in sign-off run 2 (lock, placement, size, structure, grid, design,
macros, parasitics, corners, crossings, equiv, rtl, bench, coverage, exceptions, constrained,
sdc). ``[frozen]`` gave run 2's figures: 0 cells added, 0 removed, 0 resized, 0 moved, 84 nets
rerouted, every item (ports, pins, pin order, outline, clock tree, base layers, M8, V8, M9) 0
changes. The record was compared with B1's rows of ``signoff.csv`` (18 items). The notes are
those of run 2, among them: the DRC deck ran on 58 of the die's 289 windows, and 39,041 markers
lie in 16 rules that stock blocks break too and are not judged; power and IR take the SRAM's
power from its Liberty and the configuration; survivors 17 and 18 of the mutants.

Rebuild from a clean clone
--------------------------

A clean clone of the release commit de0f6b8, into an empty folder with an empty ``build/``, ran
on a new machine of the same kind before any other work in it::

    make GRADE=b1 signoff     9,249 s (154.2 minutes), exit status 2
    make GRADE=b1 views         684 s (11.4 minutes), exit status 0

``make GRADE=b1 signoff`` ran release 1.0's whole flow from synthesis to GDS (50 minutes) and
its timing ECO (16 minutes), B0's synthesis and ECO stage (22 minutes), B1's synthesis and
metal-only stage (22 minutes; B1's GDS 110 minutes after the start), the whole sign-off run and
the own checks. Exit status 2 comes from the RC fit, whose spread is open. The clean-clone CI
below ran beside it for its first 18 minutes.

- Every database equals the one recorded above, by ``sha1sum``: release 1.0's at each stage
  (synthesis ``78dc5598f773`` to final ``70df540ab737``, the ECO's final database
  ``a3a08d3f6a2a`` and netlist ``11b45b73fbf1``), B0's synthesis ``54550b4eff6e``, final database
  ``b236d4c6bdea`` and netlist ``d94bb8475bac``, and B1's synthesis ``c4bf15b17aa5``, patched
  database before routing ``8e1e6c2f569a``, final database ``3a9e4953251d`` and netlist
  ``0fdad17d22e6``.
- The sign-off run printed::

    PASS  frozen       9 of 9 items passed, 207 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_sustained_updates_per_cycle=4.978 bench_peak_updates_per_cycle=8
      bench_ingress_to_write_cycles=8 synth_cells=60008 die_area_um2=25860 core_area_um2=24489
      cell_area_um2=8681.7 wire_length_um=4.1583e+05 power_mw=98.708 period_ns=1
      setup_slack_ns=0.010085 hold_slack_ns=0.006123 timed_endpoints=53833 exceptions=9
      excepted_endpoints=21000 max_delays_ns=1
    SIGNOFF PASS sutton_rlx_b1: 30 passed; not applicable: lock, antenna, rebuilt, levels

  ``lock`` was not applicable only because the clean clone has no locked folder beside it; the
  project's own checkout passes ``signoff lock``. The record was compared with B1's rows of
  ``signoff.csv``. ``[frozen]`` gave 0 cells added, 0 removed, 0 resized, 0 moved and 84 nets
  rerouted, and its report an IR drop of 1.34%, as in sign-off run 2.
- The own checks printed the lines of ``b1-1.rst`` and the README, figure for figure::

    XCHECK PASS
    XCHECK PASS
    CELL_REPORT PASS SLVT 0.99% of 61195 cells (limit 25%), utilization 45.16%, 52 units
    CLOCK_REPORT PASS skew 48.4 ps (limit 80), insertion delay 309.2 ps max, 260.8 min, 285.0 mean (limit 350), 10094 sinks, 0 SRAM pins gated alone
    SCAN_SHIFT PASS 16 chains shift, longest 672 flops
    IDLE_POWER PASS idle 0.831 mW, full load 28.781 mW of standard-cell power, 2.89% (limit 15%)
    RC_FIT FAIL flow/layer_rc.tcl: capacitance error mean +2.79% (limit 5%), 71.9% of 5459 nets within 15% (need 90%)
    MARGIN_TABLE PASS post-CTS slack of the worst 1000 endpoints at most 34.9 ps above signed-off slack (margin 35 ps), mean 0.9
    B1_SOURCES PASS 1 patched RTL files
    REGS_UNIT PASS rtl_b1/sutton_regs.sv (reads checked: 1033 in 8378 cycles)
    REGS_UNIT_MUTANTS PASS 22 of 22 caught (109 s)
    SPARE_INVENTORY PASS 56 groups, 587 cells (0.97%), 30 used and 1 freed as listed, worst distance 29.6 um (TIEHI, from scan_en_trunk)
    CONE_SLACK SS setup worst 172.7 ps at u_regs/init_ignored_seen$_SDFFE_PP0P_/D over 13 changed data pins
    CONE_SLACK FF hold worst 40.1 ps at u_regs/end_without_start_seen$_SDFFE_PP0P_/D over 13 changed data pins
    LAYER_CHANGES PASS 13 layers changed, masks M1, M2, M3, M4, M5, M6, M7, V1, V2, V3, V4, V5, V6; no placed cell or cell definition changed

B1's views beside B0's and release 1.0's
----------------------------------------

In the same clone, after the two timed commands, ``make -o eco views`` and ``make GRADE=b0 -o eco
views`` wrote release 1.0's and B0's views from their final databases (``-o eco`` keeps make
from running the flow's stages again), and B1's views of ``build/views_b1/`` were compared with
them:

- The LEF, the scan chain list and the view SDC without ``set_driving_cell`` are the same as
  release 1.0's and B0's byte for byte.
- The SDC views of both modes differ from both only in the register that ``-reference_pin``
  names: with that pin taken out of every line, ``diff`` prints nothing.
- The Liberty views have the same 918 pins, 1,515 arcs and 11,324 table values at both corners.
  ``upd_vertex[250]`` is back to release 1.0's figures: its setup requirement at SS is -112.7
  and -104.8 ps (rise, fall; release 1.0 -112.7 and -104.8, B0 -87.4 and -76.5) and its hold
  requirement 138.9 and 139.5 ps (release 1.0 138.8 and 139.4, B0 114.4 and 111.8); at FF every
  one of its four values lies within 0.05 ps of release 1.0's. Against release 1.0, 58 values
  at SS and 56 at FF move by more than 1 ps; the largest are the setup requirements of the round
  handshake inputs, which the patch loads: ``round_start_valid`` +17.9 ps at SS (+9.3 at FF),
  ``round_end_valid`` +13.9 ps at SS (+7.0 at FF), and ``round_start_ready``'s clock-to-output
  +6.0 ps at SS. Against B0, 10 values at SS and 8 at FF move by more than 1 ps, the largest
  those of ``upd_vertex[250]`` (up to 28.4 ps at SS and 13.0 ps at FF).
- The netlist view differs from B0's, as the patch requires.

The Liberty values were compared by a short parser of the views' ``values`` lines, run here and
not committed; the port table ``sutton_rlx_ports.txt`` reads the round handshake's input setup
room at SS as +176.7 ps, as in ``b1-1.rst``.

Clean-clone CI
--------------

A clean clone of de0f6b8 passed ``.ci/run`` (exit status 0, 1,071 s) with CI=true and an empty HOME,
beside the rebuild. It ran ``make ci``: the grade's SDC check, ``lp-sources``, ``trace-compare``,
``b0-sources``, B0's register-block unit bench and its mutants (10 of 10 caught), ``b1-sources``,
B1's unit bench and its mutants (22 of 22 caught), the bench with mutants and coverage, the flow
through placement, ``signoff --early`` and the floorplan check (0 failures).

Releases 1.0 to 1.3 beside B1
-----------------------------

B1 adds files of its own (``rtl_b1/``, ``flow/b1/``, ``design_b1.json``,
``signoff/sutton_rlx_b1*.toml``, B1's mutants of the register block) and changes the Makefile,
the bench (``tb/sutton_rlx_tb.sv``, ``tb/sutton_regs_b0_tb.sv``, ``model/sutton_ref_pkg.sv``)
and three own checks' scripts (``scripts/layout_picture.py``, ``scripts/regs_unit``,
``scripts/spare_inventory``). No layout build reads the bench, the model or those scripts.

- Releases 1.0 and 1.3 were rebuilt byte for byte at dcdf018 (above): release 1.0's
  databases at every stage and B0's final database and netlist.
- ``git diff --stat`` from each release commit to dcdf018 (and to de0f6b8, which changes only
  records and documents), over every file that its layout
  build reads, prints nothing: release 1.0 (db5c237; ``rtl/``, ``design.json``,
  ``constraints/func.sdc`` and ``shift.sdc``, ``flow/config.mk``, ``flow/tech.py``,
  ``flow/layer_rc.tcl``, ``flow/setup_margins.mk``, the 19 files of ``flow/scripts/`` that
  db5c237 has, ``signoff/sutton_rlx.toml`` and its limits); release 1.1 (ac35ad4; the above with
  ``design_1100.json``, ``constraints/*_1100.sdc``, ``constraints/grade.py``,
  ``flow/config_1100.mk``, ``flow/setup_margins_1100.mk``, all of ``flow/scripts/`` and
  ``signoff/sutton_rlx_1100.toml`` and its limits; ``flow/scripts/`` holds the same 22 files);
  release 1.2 (038a5f1; ``rtl/``, ``rtl_lp/``, ``constraints/``, ``design.json``,
  ``design_lp.json``, ``flow/config.mk``, ``flow/lp/``, ``flow/tech.py``, ``flow/layer_rc.tcl``,
  ``flow/setup_margins.mk``, ``flow/scripts/``, ``signoff/sutton_rlx_lp.toml`` and its limits);
  release 1.3 (a3d887a; release 1.0's files, ``rtl_b0/``, ``flow/b0/``, ``design_b0.json``,
  ``signoff/sutton_rlx_b0.toml`` and its limits, ``constraints/``).
- ``make -n -B`` prints the same commands for every stage of each release in a tree of a3d887a and
  one of dcdf018, and again with one of the release commit de0f6b8, each pair reading one stand-in
  build folder (empty files named as the results, so that every rule is printed) and with each
  tree's path replaced: ``synth``, ``floorplan``, ``place``, ``cts``, ``route``, ``final``,
  ``eco-layout`` and ``eco`` of release 1.0, the grade (``GRADE=1100``) and the derivative
  (``GRADE=lp``), and ``synth``, ``final``, ``eco-layout``, ``eco`` and ``b0-patch`` of B0
  (``GRADE=b0``): 29 of 29 the same, no error line. a3d887a's Makefile printed the same commands as
  those of the earlier releases' commits (``release-1.3.rst``).
