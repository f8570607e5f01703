Release 1.3: stepping B0
========================

Release 1.3 is stepping B0 ``sutton_rlx_b0``: flow variant ``eco_b0``, release 1.0's final
database with the ECO of ``flow/b0/`` applied, from the RTL and flow of commit ac03e00, signed
off in B0's sign-off run 2 (``b0-1.rst``). Releases 1.0, 1.1 and 1.2 stay as released and keep
building beside it.

Release run
-----------

``signoff run signoff/sutton_rlx_b0.toml --release -j 6`` (version 1.6d) on B0's layout in the
build folder of the release commit a3d887a, once, with its own output folder, 31.5 minutes beside
the clean-clone rebuild below::

    PASS  electrical   13 of 13 items passed, 193 s
    PASS  slack        36 of 36 items passed, 202 s
    PASS  frozen       7 of 7 items passed, 219 s
    PASS  lvs          7 of 7 items passed, 314 s
    PASS  power        4 of 4 items passed, 605 s
    PASS  clocks       16 of 16 items passed, 726 s
    PASS  ir           2 of 2 items passed, 832 s
    PASS  routing      6 of 6 items passed, 1037 s
    PASS  gatesim      24 of 24 items passed, 1166 s
    PASS  drc          3 of 3 items passed, 1172 s
    PASS  mutants      2 of 2 items passed, 1225 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       10 of 10 items passed, 657 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_sustained_updates_per_cycle=4.978 bench_peak_updates_per_cycle=8
      bench_ingress_to_write_cycles=8 synth_cells=59926 die_area_um2=25860 core_area_um2=24489
      cell_area_um2=8681.7 wire_length_um=4.1539e+05 power_mw=98.708 period_ns=1
      setup_slack_ns=0.010085 hold_slack_ns=0.005978 timed_endpoints=53833 exceptions=9
      excepted_endpoints=21000 max_delays_ns=1
    SIGNOFF PASS sutton_rlx_b0: 31 passed; not applicable: antenna, rebuilt, levels

The other checks passed as in B0's sign-off run 2 (lock, placement, size, grid, structure,
design, parasitics, macros, corners, crossings, bench, rtl, coverage, equiv, exceptions,
constrained, sdc). ``[frozen]`` gave the figures of run 2: 824 cells added, 115 removed, 0
resized, 0 moved, 715 nets rerouted, with the 115 removals matched by ``frozen.except``. The
record was compared with B0's rows of ``signoff.csv`` (18 items). The notes are those of run 2,
among them: the DRC deck ran on 58 of the die's 289 windows, and 39,041 markers lie in 16 rules
that stock blocks break too and are not judged; power and IR take the SRAM's power from its
Liberty and the configuration; survivors 16 and 17 of the mutants.

Releases 1.0 to 1.2 beside B0
-----------------------------

B0 adds files of its own (``rtl_b0/``, ``flow/b0/``, ``design_b0.json``,
``signoff/sutton_rlx_b0*.toml``, the register block's unit bench and its mutants) and changes the
Makefile, the bench (``tb/sutton_rlx_tb.sv``, ``model/sutton_ref_pkg.sv``), two own checks'
scripts (``scripts/layout_picture.py``, ``tests/cases/slvt_swap.tcl``) and ``.ci/run``. No layout
build reads the bench, the model or those scripts. At the release 1.3 commit:

- ``git diff --stat db5c237 HEAD`` over every file that release 1.0's layout build reads
  (``rtl/``, ``design.json``, ``constraints/func.sdc`` and ``shift.sdc``, ``flow/config.mk``,
  ``flow/tech.py``, ``flow/layer_rc.tcl``, ``flow/setup_margins.mk``, the 19 files of
  ``flow/scripts/`` that db5c237 has, and ``signoff/sutton_rlx.toml`` and its limits) prints
  nothing.
- ``git diff --stat ac35ad4 HEAD`` over every file that release 1.1's layout build reads (the
  above with ``design_1100.json``, ``constraints/*_1100.sdc``, ``constraints/grade.py``,
  ``flow/config_1100.mk``, ``flow/setup_margins_1100.mk``, all of ``flow/scripts/`` and
  ``signoff/sutton_rlx_1100.toml`` and its limits) prints nothing. ``flow/scripts/`` holds the same
  22 files as at ac35ad4, so the grade's stage rules, which depend on that folder's files, see no
  new input; B0's stage lives in ``flow/b0/``, outside it.
- ``git diff --stat 038a5f1 HEAD`` over every file that release 1.2's layout build reads
  (``rtl/``, ``rtl_lp/``, ``constraints/``, ``design.json``, ``design_lp.json``,
  ``flow/config.mk``, ``flow/lp/``, ``flow/tech.py``, ``flow/layer_rc.tcl``,
  ``flow/setup_margins.mk``, ``flow/scripts/`` and ``signoff/sutton_rlx_lp.toml`` and its limits)
  prints nothing.
- ``make -n -B`` prints the same commands (compared by checksum, with the old Makefile read as
  ``-f``) with db5c237's Makefile and with this one for every stage of release 1.0 (``synth``,
  ``floorplan``, ``place``, ``cts``, ``route``, ``final``, ``eco-layout`` and ``eco``), with
  ac35ad4's Makefile for the same stages of the grade (``GRADE=1100``), and with 038a5f1's for
  the same stages of the derivative (``GRADE=lp``).

B0's views beside release 1.0's
-------------------------------

``make -o eco views`` at a3d887a wrote release 1.0's views from its final database in the build
folder (``build/views/``, 12 minutes; ``-o eco`` keeps make from running the flow's stages
again), and they were compared with B0's (``build/views_b0/``, from ``make GRADE=b0 views`` on
the layout of B0's sign-off run 2):

- The LEF, the scan chain list and the view SDC without ``set_driving_cell`` are the same byte
  for byte.
- The SDC views of both modes differ only in the register that ``-reference_pin`` names: with
  that pin taken out of every line, ``diff`` prints nothing.
- The Liberty views have the same 918 pins and 1,515 arcs at both corners. Of their 11,324 table
  values, 66 at SS and 60 at FF move by more than 1 ps. The largest moves are on
  ``upd_vertex[250]``, the input with B0's one new hold buffer: its setup requirement grows by
  25.3 to 28.3 ps at SS and 12.4 to 12.9 ps at FF, and its hold requirement falls by 24.4 to 27.6
  ps and 12.1 to 12.6 ps. The next largest is 7.5 ps, on ``round_start_valid``'s setup at SS.
- Each figure of the port table (``sutton_rlx_ports.txt``: insertion delays, each group's worst
  requirement and room) moves by 7.7 ps at most (the round handshake's input setup room at SS,
  +194.7 to +187.0 ps, from a setup requirement of 103.3 to 110.8 ps on ``round_start_valid``);
  the worst pins stay the same, and
  ``upd_vertex[250]`` is not the worst of its group. The RC fit of the views' set-up reads +3.04%
  and 72.2% on release 1.0, as in its sign-off.
