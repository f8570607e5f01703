Release 1.3: stepping B0
========================

Release 1.3 is stepping B0 ``sutton_rlx_b0``: flow variant ``eco_b0``, release 1.0's final
database with the ECO of ``flow/b0/`` applied, from the RTL and flow of commit ac03e00, signed
off in B0's sign-off run 2 (``b0-1.rst``). Releases 1.0, 1.1 and 1.2 stay as released and keep
building beside it.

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
