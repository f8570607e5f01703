Low-power derivative sutton_rlx_lp: trees, routed run, ECO and sign-off
========================================================================

The derivative gates each SRAM's read and write clocks per access (specification, Low-power
derivative). The reason for the change is the measurement of release 1.0's workload power
(``runs/lp-measure.rst``): the SRAM clock pins carry 35.28 of the SRAMs' 36.46 mW of Liberty
power, while a bank reads on 53.5% of the cycles and writes on 11.2%. All runs below were made
from the derivative's own synthesis (``make GRADE=lp``, 60,023 cells) at commit 0fa3785 or with
the flow files that commit holds. Floorplan, placement and the tree ran on 4 threads, routing
and the ECO on 8.

Placement
---------

The SRAM gates are fixed on the row of their macro's clock pins, in the channel, before
placement (``flow/lp/clock_gates.tcl``). The placed design met setup by +51.3 ps with ideal
clocks (release 1.0: +23.4 ps), with 58,540 cells, 8 of them SLVT, at 44.0% utilization.

Trees
-----

Each trial rebuilt the tree from the same placed database. The figures are
``make GRADE=lp check-clock`` on the post-tree database with parasitics estimated from
placement, and the post-tree hook's hold buffers. An ICG into a macro pin takes about 60 ps at
SS in LVT, twice a leaf buffer, and the north banks' gates sit about 75 um from their subtree's
root, at the core's top edge.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Trial
     - SRAM pins against the median flop
     - Skew, insertion delay
     - Hold buffers
     - Power at the tree
   * - a: LVT gates on the nearest leaf's parent, balanced within 50 um after the repair
     - up to 48 ps late
     - 93.3 ps, 348.6 ps (flow's report)
     - 1,555
     - not measured (see below)
   * - b: LVT gates, balanced within 100 um before the repair
     - within 17 ps
     - 64.3 ps, 336.2 ps
     - 1,296
     - 76.611 mW
   * - c: SLVT gates, greedy balance within 120 um
     - up to 57 ps late
     - 87.2 ps, 359.2 ps (fails)
     - 1,608
     - 76.650 mW
   * - d: SLVT gates, four measured trials a bank, target 10 ps before the median
     - -3 to +15 ps from the target
     - 58.4 ps, 330.3 ps
     - 1,258
     - 76.615 mW

Power at the tree is ``make GRADE=lp tree-power`` on each post-tree database. The trials differ
by 0.04 mW, since they move only the taps of 16 gates, so the tree was chosen on its clock
figures and hold buffers. On trial a's database the workload failed in the script's zero-delay
gate-level run (``INIT left SRAM 0 word 0 unwritten``), so no power was read. That run's cell
models have no delays, and a gated macro clock that settles in a later simulation step than the
registers feeding the macro can race them. The cause was not traced further. Trial a was
dropped for its clock figures, and the kept tree passes the same run, as the sign-off's
gate-level runs pass on the routed layout.

Late SRAM clocks cost hold buffers on the macro's 144 inputs, so trial d aims 10 ps early. Its
greedy predecessor (c) predicted each net's arrival from the gate's delay on its first net, and
the long wires to the subtree's root made that prediction wrong. Trial d measures four ranked
nets for every bank in one timing update each and keeps the best. The north banks' gates hang
from their subtree's root buffer, and the rest from it or one level below. Trial d was kept.

At trial d's tree, setup at SS was +18.6 ps (the grant loop, lane 3 to lane 5) and hold at FF
+10.0 ps, both with estimated parasitics. ``make GRADE=lp tree-power`` on that database gives
the workload's power at the tree::

    TREE_POWER 76.615 mW: SRAM Liberty 15.095 (rclk 11.555, wclk 2.411, other pins 0.097,
    leakage 1.031), SRAM figure 40.000, clock 4.842, sequential 9.861, combinational 6.819

against 98.496 mW for release 1.0's tree by the same script (98.704 mW in its sign-off).

Routing and ECO
---------------

Global routing had no overflow (20.9% of the resources used). Its repair took setup at SS from
-15.2 to +1.9 ps and added 106 hold buffers. Detailed routing took 17 minutes and ended with 0
violations. The final report of the routed run, and the ECO on its extracted parasitics::

    setup at SS  WNS      3.1 ps  TNS        0.0 ps
    hold at FF   WNS      3.9 ps  TNS        0.0 ps
    eco before: setup at slow 3.1 ps
    eco before: hold at fast 2.3 ps
    eco repaired: setup at slow 3.1 ps
    eco repaired: hold at fast 6.2 ps
    eco repaired: 0 pins over their slew limit, 0 over their capacitance limit
    eco: 3 new cells, 3 nets to route again

The ECO added two hold buffers and one bitmap repeater. The margin table of this flow was then
written from the signed-off layout (``flow/lp/setup_margins.mk``): 120 ps at placement and 40
ps after the tree, against release 1.0's 85 and 35 ps.

SRAM gate enables
-----------------

The worst enable path at SS with the sign-off SPEF is a write gate's, +228.9 ps, from the round
control's phase register through the INIT write decode to ``g_bank[4]``'s write gate. The
worst read gate enable has +458.9 ps (the scanner's ``read_enable`` to bank 2). The gates'
setup is 45 to 48 ps, so the enables have several hundred ps in hand, as the plan expected.

Sign-off
--------

A first whole run, ``signoff run signoff/sutton_rlx_lp.toml -j 8``, passed every check but two:
``record``, since ``runs/signoff.csv`` had no row of the derivative yet, and the fault
``stale_lp_rtl``, whose command printed its FAIL text without the fault too, because make echoed
the recipe. The recipe was made silent. The derivative's sign-off run 1,
``signoff run signoff/sutton_rlx_lp.toml -j 8 --record`` (version 1.6d) at commit fc10d88 on the
same layout, took 25 minutes with the faults::

    PASS  electrical   13 of 13 items passed, 164 s
    PASS  slack        36 of 36 items passed, 168 s
    PASS  clocks       16 of 16 items passed, 716 s
    PASS  power        4 of 4 items passed, 767 s
    PASS  drc          3 of 3 items passed, 859 s
    PASS  gatesim      24 of 24 items passed, 884 s
    PASS  mutants      2 of 2 items passed, 922 s
    PASS  ir           2 of 2 items passed, 926 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       8 of 8 items passed, 523 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sutton_rlx_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

- goals: ``power_mw`` 76.78 mW on the workload at TT (limit 85.0), with 55.09 mW in the SRAMs
  (15.09 mW from their Liberty and 40 mW added).
- slack: setup +3.1 ps at SS (the grant loop, ``g_lane[3].u_ingress/head_index[2]`` to
  ``g_lane[5].u_ingress/head_distance[14]``), +149.0 ps at TT and +220.0 ps at FF; hold +15.7 ps
  at SS, +8.9 ps at TT and +6.2 ps at FF; shift mode setup +352.8 ps at SS. The SRAM's minimum
  period leaves 843 ps at ``rclk``.
- clocks: port skew 20.1 ps at SS (0 of 1,422 port registers over), clock slew 38.6 ps at TT
  (limit 60 ps).
- electrical: 0 pins over slew or capacitance in either mode at any corner.
- ir: VDD 0.93% (6.48 mV at the SRAM of bank 2), VSS 0.97% (6.78 mV at the SRAM of bank 1).
- mutants: 28 of 30 and 20 of 20. The two survivors are release 1.0's two (specification,
  Verification): a slice clock gate's enable stuck at 1, and the reset condition of
  ``u_regs.dropped_any``.
- faults: the eight faults of ``signoff/sutton_rlx_lp.toml`` each failed its check
  (``lp-sources``, ``trace-compare`` on a write gate that misses the INIT writes, the clock
  report on a shared SRAM clock pin and on a late one, the SLVT cap, idle power, scan shift and
  the margin table).
- bench 4.978 updates a cycle sustained, 8 peak, 8 cycles ingress to write; coverage 99.79% of
  lines and 99.06% of branches.

Own checks
----------

``make GRADE=lp -k checks`` on this layout::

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

The RC fit's spread is missed as on both releases and stays listed. The trace comparison found
122 cycles over the twelve runs in which ``front_distance`` differs on a lane with
``front_valid`` low, each one a known distance on the derivative against unknown data on
release 1.0 (one in the workload, at round 1 row 255), and no other difference.

Before and after
----------------

Release 1.0 (route-3 with its ECO, its sign-off run 9, its own checks and the power run of
``lp-measure.rst``) against the derivative (this run). Leakage is from ``scripts/leakage.tcl``
on both final layouts with their SPEF. Power is the sign-off's on the bench's ``workload`` run at
TT, with 5 mW added for each SRAM; its groups are the sign-off's, in which the standard cells'
leakage is inside the clock, sequential and combinational figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Derivative
   * - ``power_mw``
     - 98.70 mW
     - 76.78 mW (-21.9 mW)
   * - SRAMs (Liberty and 40 mW added)
     - 76.46 mW (36.46 + 40)
     - 55.09 mW (15.09 + 40)
   * - SRAM ``rclk`` and ``wclk`` pins
     - 17.64 and 17.64 mW
     - 11.56 and 2.41 mW
   * - SRAM data, address and enable pins
     - 0.16 mW
     - 0.10 mW
   * - Clock network
     - 4.883 mW
     - 4.816 mW
   * - Sequential
     - 9.924 mW
     - 9.926 mW
   * - Combinational
     - 7.435 mW
     - 6.938 mW
   * - Leakage (1.031 mW of it the SRAMs')
     - 1.099 mW
     - 1.099 mW
   * - Standard-cell leakage at SS, TT
     - 528.4, 59.04 uW
     - 527.9, 59.18 uW
   * - Idle standard-cell power
     - 2.88% (0.829 of 28.777 mW)
     - 2.98% (0.849 of 28.484 mW)
   * - Cells, cell area
     - 60,486, 8,619 um2
     - 60,530, 8,603 um2
   * - SLVT share of cells
     - 1.01%
     - 1.02%
   * - Setup at SS (worst path)
     - +10.5 ps (grant loop, lane gate 3 to 0)
     - +3.1 ps (grant loop, ``g_lane[3]`` to ``g_lane[5].u_ingress/head_distance[14]``)
   * - Setup at TT (worst path)
     - +158.7 ps (``front_ready[3]`` to ``u_scanner/front_vertex[113]``)
     - +149.0 ps (``front_ready[1]`` to ``u_scanner/front_distance[37]``)
   * - Setup at FF (worst path)
     - +221.0 ps (``front_ready[3]`` to ``u_scanner/front_vertex[113]``)
     - +220.0 ps (``front_ready[1]`` to ``u_scanner/front_distance[37]``)
   * - Hold at SS (worst path)
     - +28.0 ps (``scan_in[14]`` to a lane 3 scan input)
     - +15.7 ps (``scan_in[1]`` to ``g_lane[3].u_ingress/head_distance[13]``, scan input)
   * - Hold at FF (worst path)
     - +6.1 ps (``upd_vertex[250]`` to ``g_lane[7].u_ingress/slot_vertex[26]``)
     - +6.2 ps (``g_bank[0].u_merge/out_vertex[3]`` to ``near_distance[34]``, scan input)
   * - Hold buffers (tree, global route, ECO)
     - 1,339, 111, 40
     - 1,258, 106, 2
   * - Skew, insertion delay (``check-clock``)
     - 49.7 ps, 309.0 ps
     - 42.8 ps, 302.6 ps
   * - IR drop VDD, VSS
     - 1.28%, 1.34%
     - 0.93%, 0.97%
   * - RC fit: mean, nets within 15%
     - +3.04%, 72.2% of 5,446
     - +3.19%, 71.9% of 5,384
   * - Margin table (place, tree)
     - 85 ps, 35 ps; check 34.9 ps
     - 120 ps, 40 ps; check 35.7 ps

The SRAM pin split of both columns is ``make tree-power`` on the final layout with its SPEF
(release 1.0 in ``lp-measure.rst``). On the derivative it gives 76.71 mW in all, against the
sign-off's 76.78 mW::

    TREE_POWER 76.710 mW over 11250.0 ns: SRAM 15.096 (rclk 11.555, wclk 2.411, other pins 0.099,
    leakage 1.031) + 40.000 for 8 macros, clock 4.818, sequential 9.881, combinational 6.917,
    leakage 1.098

``rclk`` now toggles on 53.7% of the cycles (the read gate's openings) and ``wclk`` on 11.2%,
against 82% for both on release 1.0.
