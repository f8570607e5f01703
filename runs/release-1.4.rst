Release 1.4: stepping B1
========================

Release 1.4 is stepping B1 ``sutton_rlx_b1``: flow variant ``eco_b1``, B0's final database
(release 1.3) with 30 of B0's spare cells connected by new wires, built by the stage of
``flow/b1/`` and the flow of commit dcdf018 and signed off in B1's sign-off run 2 (``b1-1.rst``).
Releases 1.0 to 1.3 stay as released and keep building beside it.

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
