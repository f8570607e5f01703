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

Rebuild from a clean clone
--------------------------

A clean clone of the release commit a3d887a, into an empty folder with an empty ``build/``, ran
on this machine before any other work in it::

    make GRADE=b0 signoff     7,993 s (133.2 minutes), exit status 2
    make GRADE=b0 views         782 s (13.0 minutes), exit status 0

``make GRADE=b0 signoff`` ran B0's synthesis, release 1.0's whole flow from synthesis to GDS and
its timing ECO (``make GRADE= eco``, 66 minutes), the change finder, B0's ECO stage, the whole
sign-off run and the own checks. Exit status 2 comes from the RC fit, whose spread is open. The
release run above and the clean-clone CI below ran beside it for part of the time.

- Release 1.0's databases equal those in the project's build folder stage by stage, by
  ``sha1sum``: synthesis ``78dc5598f773``, floorplan ``b5cf96d86311``, placement
  ``0665f1a30691``, the tree ``0eb227aad527``, global route ``31fcf4b7bec5``, detailed route
  ``36289b161f7b``, final ``70df540ab737``, and the ECO's final database ``a3a08d3f6a2a`` and
  netlist ``11b45b73fbf1``, from which B0 starts.
- B0's synthesis database is equal (``54550b4eff6e``), and its netlist differs only in the
  folder that its source attributes name. The change finder printed ``ECO_CONES PASS 67
  register inputs changed, 207 cells in the patch`` and the stage the same boundary of 147 nets.
- B0's final database and netlist are equal byte for byte (``6_final.odb`` ``b236d4c6bdea``,
  ``6_final.v`` ``d94bb8475bac``) to those of the layout signed off in ``b0-1.rst`` and in the
  release run. The GDS differs only in the dates of its library and structure headers (184
  records of 10,027,859), the SPEF in its date line.
- The views of ``make GRADE=b0 views`` (Liberty at SS and FF, LEF, netlist, SDC of each mode,
  scan chains, port figures, margin table and the set-up's cell lists) are equal byte for byte
  to those in ``build/views_b0/``. The GDS differs only in its header dates, the SPEFs in their
  date line, and the port derate files, the margin table's and RC fit's logs and scripts and
  ``tech.mk`` in the folder paths that they name.

The sign-off run compared the record with ``signoff.csv``::

    PASS  frozen       7 of 7 items passed, 209 s
    PASS  faults       10 of 10 items passed, 595 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sutton_rlx_b0: 30 passed; not applicable: lock, antenna, rebuilt, levels

``lock`` was not applicable only because the clean clone has no locked folder beside it. The
project's own checkout passes ``signoff lock``. ``[frozen]`` gave 824 cells added, 115 removed, 0
resized, 0 moved and 715 nets rerouted, and the figures line equals the release run's. The own
checks printed the README's figures::

    XCHECK PASS
    XCHECK PASS
    CELL_REPORT PASS SLVT 0.99% of 61195 cells (limit 25%), utilization 45.16%, 52 units
    CLOCK_REPORT PASS skew 48.5 ps (limit 80), insertion delay 310.6 ps max, 262.1 min, 286.4 mean (limit 350), 10094 sinks, 0 SRAM pins gated alone
    SCAN_SHIFT PASS 16 chains shift, longest 672 flops
    IDLE_POWER PASS idle 0.832 mW, full load 28.781 mW of standard-cell power, 2.89% (limit 15%)
    RC_FIT FAIL flow/layer_rc.tcl: capacitance error mean +2.82% (limit 5%), 72.1% of 5456 nets within 15% (need 90%)
    MARGIN_TABLE PASS post-CTS slack of the worst 1000 endpoints at most 34.9 ps above signed-off slack (margin 35 ps), mean 1.1
    REGS_UNIT PASS rtl_b0/sutton_regs.sv (reads checked: 816 in 6670 cycles)
    REGS_UNIT_MUTANTS PASS 10 of 10 caught (61 s)
    SPARE_INVENTORY PASS 56 groups, 616 cells (1.02%), worst distance 29.6 um (TIEHI, from scan_en_trunk)
    CONE_SLACK SS setup worst 209.7 ps at u_regs/dropped_count[9]$_SDFF_PP0_/D over 67 changed data pins, extracted, propagated clocks
    CONE_SLACK FF hold worst 32.8 ps at u_regs/read_data[9]$_SDFFCE_PP0P_/D over 67 changed data pins, extracted, propagated clocks

The two ``CONE_SLACK`` lines are shortened here by the SPEF's path.

Continuous integration
----------------------

A clean clone of a3d887a passed ``.ci/run`` (exit status 0, 1,053 s) with CI=true and an empty
HOME, beside the rebuild. It ran ``make ci``: the grade's SDC check, ``lp-sources``,
``b0-sources``, ``trace-compare``, the register block's unit bench and its mutants, the bench
with mutants and coverage, the flow through placement, ``signoff --early`` and the floorplan
check.
