Whole sign-off runs on route-3
==============================

Three whole runs of ``signoff run signoff/sutton_rlx.toml -j 8`` (version 1.6d of the command)
judged route-3 (``flow-route-3.rst``) as its ECO stage changed. Each took about 20 minutes on
this machine. Runs 8 and 9 had ``--record``, which writes the figures to ``signoff.csv`` in
place of comparing them.

Run 7: ECO of commit 4123cfd
----------------------------

Commit 20bed98 with the layout of the first ECO (setup, then hold)::

    FAIL  electrical   7 of 13 items passed, 150 s
            fail slew/func/SS: 37 pins over; worst u_bitmap/_14819_/A2 0.3337 ns (at most 0.32)
            fail slew/func/FF: 50 pins over; worst u_bitmap/_14819_/A2 0.3559 ns (at most 0.32)
    FAIL  record       13 of 18 items passed, 0 s
    SIGNOFF FAIL sutton_rlx (not signed off): 28 passed; failed: electrical, record

Every pin over the limit was on one 115-sink net of the bitmap (``flow-route-3.rst``, ECO
stage). The record failed because ``signoff.csv`` still held route-2's figures.

Run 8: ECO of commit 454861e
----------------------------

The ECO repaired the slew, and ``electrical`` passed, but the extraction in the stage's own
session had dropped the router's patches before the database was written::

    FAIL  lvs          6 of 7 items passed, 166 s
            fail gds/wires: 8 wires, vias or pins of the database are missing from the GDS
    FAIL  routing      5 of 18 items passed, 626 s
            fail rules/Min_Area/M2: 22042 in .../routing/violations.txt
            note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
    FAIL  drc          2 of 7 items passed, 758 s
            fail rule/V1.M2.EN.2: 15860 of 'enclosure of V1 by M2 on one side : 5nm'
    SIGNOFF FAIL sutton_rlx (not signed off): 26 passed; failed: routing, drc, lvs

Run 9: ECO of commit af9f4aa, signed off
----------------------------------------

The stage writes the database before its extraction check. Run 9 judged that layout at commit
af9f4aa::

    PASS  electrical   13 of 13 items passed, 113 s
    PASS  slack        36 of 36 items passed, 116 s
    PASS  lvs          7 of 7 items passed, 157 s
    PASS  routing      6 of 6 items passed, 460 s
    PASS  ir           2 of 2 items passed, 619 s
    PASS  drc          3 of 3 items passed, 721 s
    PASS  mutants      2 of 2 items passed, 763 s
    PASS  faults       10 of 10 items passed, 463 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sutton_rlx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Item
     - route-2 ECO, run 3
     - route-3 ECO, run 9
   * - ``slack`` setup, func at SS
     - +7.4 ps, ``front_ready[2]`` to ``u_scanner/emit_row[0]``
     - +10.5 ps, ``g_lane[6].u_ingress/head_valid`` to ``g_lane[0].u_ingress/head_distance[10]``
   * - ``slack`` setup, func at TT and FF
     - not recorded
     - +158.7 ps and +221.0 ps, ``front_ready[3]`` to ``u_scanner/front_vertex[113]``
   * - ``slack`` hold, func and shift at FF
     - +4.9 ps
     - +6.1 ps, ``upd_vertex[250]`` to ``g_lane[7].u_ingress/slot_vertex[26]``
   * - ``slack`` hold, func at SS
     - +17.4 ps, ``scan_in[11]``
     - +28.0 ps, ``scan_in[14]`` to a lane 3 SI pin
   * - ``electrical`` slew and capacitance
     - passed
     - passed, 0 pins over
   * - ``ir`` drop on VDD (limit 3%)
     - 1.2854%, 9 mV at the SRAM of bank 2
     - 1.2847%, 8.99 mV at the SRAM of bank 2
   * - ``ir`` drop on VSS (limit 3%)
     - 1.3409%, 9.39 mV at the SRAM of bank 1
     - 1.3399%, 9.38 mV at the SRAM of bank 1
   * - ``clocks`` slew at TT (limit 60 ps)
     - 35.086 ps
     - 37.501 ps, 0 of 10,165 pins over
   * - ``clocks`` port skew at SS, ``clk`` (limit 50 ps)
     - 16.1 ps
     - 21.0 ps, 0 of 1,425 port registers over
   * - ``power`` total on the workload at TT
     - 100.051 mW
     - 98.704 mW
   * - ``size`` cells, buffers and ties aside
     - not recorded
     - 54,426
   * - ``mutants`` survivors
     - 16, 17, 21 and 91
     - 16 and 17

The notes that the command printed stand as it wrote them:

- slack: paths that touch ``fakeregfile_128x64`` are estimates, since its timing view is
  typical only; one set of RC rules serves the slow and the fast corner.
- drc: the SRAMs are black boxes taken as their LEF pins; the deck ran on 58 of the die's 289
  windows (``--seed`` draws others); markers in 14 rules that stock blocks break too are not
  judged. The other windows were not run by the deck. The flow's detailed route and the
  command's ``routing`` check cover the whole die for routing rules only.
- ir: static, with ideal supplies, VDD over its 14 pin shapes on M9 and VSS over its 15.
- mutants: survivor 16 (the reset condition of ``u_regs.dropped_any`` in bank 0 stuck at 0)
  and survivor 17 (the enable of slice clock gate 7 stuck at 1), both explained in the
  specification.
- faults: the project's copies lack 74 built files of over 1 MB; the faults that need them
  name them.

Before and after
----------------

Route-2 with its hold ECO against route-3 with its ECO. Stage figures are the flow's own, setup
at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-2 with ECO
     - route-3 with ECO
   * - RC table of the flow's estimates
     - platform's
     - fitted, ``flow/layer_rc.tcl``
   * - Setup after placement
     - +18.9 ps
     - +23.4 ps
   * - Setup after the tree, margin table's measurement
     - -0.5 ps
     - +9.8 ps
   * - Hold buffers after the tree
     - 1,200
     - 1,339
   * - Setup after global-route repair, hold buffers there
     - +9.95 ps, 70
     - +1.9 ps, 111
   * - Routed, before the ECO: setup, hold
     - +25.6 ps, -4.8 ps
     - -6.5 ps, -1.7 ps
   * - ECO changes
     - 19 hold buffers
     - 3 slew buffers, 2 Vt swaps, 40 hold buffers
   * - After the ECO, flow: setup, hold
     - +3.5 ps, +4.9 ps
     - +10.5 ps, +6.7 ps
   * - Sign-off: setup, hold
     - +7.4 ps, +4.9 ps
     - +10.5 ps, +6.1 ps
   * - Hold buffers in all
     - 1,289
     - 1,490
   * - Cells, cell area
     - 64,775, 9,221 um2
     - 60,486, 8,619 um2
   * - SLVT share
     - 0.98%
     - 1.01%
   * - Skew, insertion delay (``make check-clock``)
     - 50.4 ps, 323.6 ps
     - 49.7 ps, 309.0 ps
   * - IR drop, VDD and VSS
     - 1.29%, 1.34%
     - 1.28%, 1.34%
   * - Idle standard-cell power
     - 2.79% (0.840 of 30.131 mW)
     - 2.88% (0.829 of 28.777 mW)
   * - Margin table, placement and tree
     - 160 ps and 50 ps (platform's table)
     - 85 ps and 35 ps (fitted table)
   * - RC fit of the flow's table on its layout: mean, within 15%
     - platform's: +11.92%, 60.7%
     - fitted: +3.04%, 72.2% (refit 72.9%)

The margin table was derived from route-3 (``scripts/margin_table --write`` with the ECO
layout and its SPEF as the signed-off timing)::

    stage           WNS        TNS    mean     p90     max  margin
    place          23.4        0.0    30.2    49.6    81.4      85
    cts             9.8        0.0     1.1    18.8    34.9      35
    signed-off     10.5        0.0

    MARGIN_TABLE PASS post-CTS slack of the worst 1000 endpoints at most 34.9 ps above signed-off slack (margin 35 ps), mean 1.1

With the fitted table the placement margin is about half of route-2's and the mean optimism
after the tree is 1.1 ps: the estimates before extraction now track sign-off closely on
average, and the spread that remains is the RC fit's.

Own checks on the same layout (``make -k checks``)::

    XCHECK PASS
    CELL_REPORT PASS SLVT 1.01% of 60486 cells (limit 25%), utilization 44.90%, 52 units
    CLOCK_REPORT PASS skew 49.7 ps (limit 80), insertion delay 309.0 ps max, 259.3 min, 284.9 mean (limit 350), 10094 sinks
    SCAN_SHIFT PASS 16 chains shift, longest 672 flops
    IDLE_POWER PASS idle 0.829 mW, full load 28.777 mW of standard-cell power, 2.88% (limit 15%)
    RC_FIT FAIL flow/layer_rc.tcl: capacitance error mean +3.04% (limit 5%), 72.2% of 5446 nets within 15% (need 90%)
    MARGIN_TABLE PASS post-CTS slack of the worst 1000 endpoints at most 34.9 ps above signed-off slack (margin 35 ps), mean 1.1

The RC fit of the table that built the layout, on that layout (``build/checks/rc_fit/rc_fit.rpt``)::

    nets over 20 um: 5446
    flow/layer_rc.tcl: estimated less extracted capacitance mean +3.04%, mean of magnitudes 12.75%, 72.2% within 15%
    refit on this layout: mean +3.26%, mean of magnitudes 12.67%, 72.9% within 15%
    least-squares table on global-route lengths: mean -3.14%, 66.8% within 15%
    platform's table on global-route lengths: mean +11.03%, 62.3% within 15%
    ceiling, fitted on routed lengths: mean +1.92%, 80.6% within 15%
    coupling share of extracted capacitance: 10th, 50th, 90th percentile 37%, 54%, 67%, correlation with the error of flow/layer_rc.tcl -0.65

The spread target stays missed for the cause found on route-2: the error follows each net's
coupling share, which a per-layer value cannot know, and even a table fitted on routed lengths
reaches 80.6%. The refit on route-3 gains 0.7 points and was not put into the flow. The new
layout shows no other cause.

Release run
-----------

``signoff run signoff/sutton_rlx.toml -j 8 --release --out build/signoff/release1`` judged the
same layout once more, with the release bars and the record compared (the configuration of
commit db5c237; 21 minutes)::

    PASS  faults       10 of 10 items passed, 483 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sutton_rlx: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its report marks the run as a release run. Nothing failed, so nothing was open there: the one
pending row, the RC fit's spread, is the project's own check, which the command does not run.
