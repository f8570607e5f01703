Release 1.1: the 1.1 GHz grade
==============================

Release 1.1 is the grade ``sutton_rlx_1100``: route-1100 with its ECO (flow variant
``eco_1100``), built at commit 401f5fb with the flow settings of commit 0198ff2 and signed off in
the grade's sign-off run 1 (``grade-1100.rst``). Release 1.0 stays as released and keeps
building beside it (``grade-1100.rst``, Release 1.0 beside the grade).

Release run
-----------

``signoff run signoff/sutton_rlx_1100.toml --release -j 8`` (version 1.6d) on that layout, once,
with its own output folder; about 22 minutes beside another job::

    PASS  electrical   13 of 13 items passed, 145 s
    PASS  slack        36 of 36 items passed, 147 s
    PASS  lvs          7 of 7 items passed, 192 s
    PASS  routing      6 of 6 items passed, 558 s
    PASS  power        4 of 4 items passed, 559 s
    PASS  bench        16 of 16 items passed, 560 s
    PASS  clocks       16 of 16 items passed, 682 s
    PASS  sdc          23 of 23 items passed, 683 s
    PASS  ir           2 of 2 items passed, 746 s
    PASS  drc          3 of 3 items passed, 783 s
    PASS  gatesim      24 of 24 items passed, 811 s
    PASS  mutants      2 of 2 items passed, 844 s
    PASS  faults       5 of 5 items passed, 469 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_sustained_updates_per_cycle=4.949 bench_peak_updates_per_cycle=8
      bench_ingress_to_write_cycles=8 synth_cells=59922 die_area_um2=25860 core_area_um2=24489
      cell_area_um2=8633.1 wire_length_um=4.1552e+05 power_mw=107.71 period_ns=0.909
      setup_slack_ns=0.032579 hold_slack_ns=0.005745 timed_endpoints=53833 exceptions=9
      excepted_endpoints=21000 max_delays_ns=0.909
    SIGNOFF PASS sutton_rlx_1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The other checks passed as in run 1 (lock, placement, size, structure, grid, design, equiv,
macros, parasitics, corners, crossings, coverage, rtl, exceptions, constrained, goals). The
record was compared with the grade's rows of ``signoff.csv`` (18 items). The notes that the
command printed are those of run 1, among them: the DRC deck ran on 58 of the die's 289
windows, and 39,149 markers lie in 15 rules that stock blocks break too and are not judged;
paths that touch the SRAM are estimates, since its timing view is typical only; power and IR
take the SRAM's power from the configuration; mutants 13, 16 and 17 survive.
