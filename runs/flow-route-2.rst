Second full pass: grid, chains, clock tree and hold ECO
========================================================

route-2 is a full flow run from synthesis to GDS with the configuration of commit db4dcfe, on
8 threads (2,493 s from synthesis to GDS). It carries four changes, each decided from a
measurement on route-1 before the run. The hold ECO that followed is the scripted stage
``make eco`` (``flow/scripts/eco_hold.tcl``, flow variant ``eco``).

Supply grid
-----------

The sign-off drop analysis of route-1 put the worst node of each rail on an SRAM of the north
row (VDD 0.6726 V at bank 0, 3.92%; VSS 22.5 mV at bank 0, 3.21%), and the standard cells in the
channels beside them near 3.3%. The M7 straps stood 21.6 um apart, so the SRAM current ran up
to 11 um along 0.288 um M6 straps (about 1.3 ohm/um) before it met M7.

To judge grids without a flow run, the routed database of route-1 was given a new grid
(signal wires removed, grid rebuilt by ``pdngen``) and analysed with the sign-off command's own
drop script of the same run (``build/signoff/full2/ir/VDD.tcl`` and ``VSS.tcl``, database path
replaced). The unchanged grid gave the sign-off figures exactly:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
   * - route-1: M7, M8 and M9 at 21.6 um
     - 3.92%
     - 3.21%
   * - M8 and M9 at 10.8 um
     - 2.75%
     - 2.64%
   * - M7 at 10.8 um
     - 2.61%
     - 2.02%
   * - M7, M8 and M9 at 10.8 um (route-2)
     - 1.43%
     - 1.47%

M8 and M9 carry no signals, and signals used 0.31% of M7 in route-1's global route, so the
densest grid costs nothing. In route-2 M7 carried 0.43% of its resources.

Scan chains by clock branch
---------------------------

route-1 stitched the chains by location, across the gated branches, and hold repair added
12,009 buffers, nearly all on SI pins. With ideal clocks at FF the QN to SI hops of route-1's
placement met hold by 15 to 30 ps (5,069 of 10,765 by 15 to 20 ps), so a 20 ps margin alone
buffered about half of them. ``flow/scripts/scan_stitch.tcl`` now orders the clk flops branch
by branch (23 branches: 22 clock gates and the ungated clock), each branch in 10 um bands,
branches in nearest-centroid order, and cuts the order into 15 chains of 711 or 712 flops;
chain 15 holds the 87 ``reg_clk`` flops. ``HOLD_SLACK_MARGIN`` went from 20 to 10 ps.

Clock tree
----------

Three trees were built on route-1's placement (``clock_tree_synthesis`` with the flow's
settings, the post-tree hook without timing repair) and judged by ``scripts/clock_report.tcl``
with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Tree
     - Skew (ps)
     - Insertion max (ps)
     - Mean (ps)
     - SRAM pins (ps)
   * - LVT buffers, SRAM buffer on its leaf's parent
     - 111.3
     - 386.5
     - 344.4
     - 349.6 to 386.5
   * - SLVT buffers, the same
     - 88.8
     - 352.8
     - 306.4
     - 318.3 to 352.8
   * - SLVT buffers, SRAM taps and outlier flops balanced
     - 54.7
     - 342.6
     - 306.4
     - 291.0 to 342.6

SLVT clock buffers took 38 ps off the mean. The SRAM buffers still came 20 to 45 ps after their
bank's registers, and one synchronizer flop on a lightly loaded net came 36 ps early. The
post-tree hook (``flow/scripts/clock_tree_repair.tcl``) now legalizes the SRAM buffers, then
moves each to the net of its own bank's subtree whose arrival plus the buffer's delay lies
nearest the median flop arrival (the best net measured over up to four rounds), and moves any
flop more than 30 ps from the median to a leaf of its own branch within 60 um. No sink leaves
its clock gate's branch.

Placement, tree and global route
--------------------------------

Placement met setup at SS by +18.9 ps (``report_place.tcl``). The tree step balanced the SRAM
buffers (in ps from the median flop arrival, estimated)::

    clock balance: sram_clock_buffer_7 on clknet_0_bank_clk\[7\], 12.0 ps from the median
    clock balance: sram_clock_buffer_3 on clknet_2_3__leaf_bank_clk\[3\], 26.0 ps from the median
    clock balance: sram_clock_buffer_0 on clknet_2_2__leaf_bank_clk\[0\], 26.1 ps from the median
    clock balance: 0 flops moved to another leaf of their branch

and then repaired hold with 1,200 buffers (route-1: 12,009)::

    [INFO RSZ-0046] Found 1177 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1200 hold buffers.

Global routing had no overflow, and its repair left setup at +9.95 ps with 70 more hold buffers::

    M2              422156        181459           42.98%             0 /  0 /  0
    M7              486478          2075            0.43%             0 /  0 /  0
    Total          3398993        751308           22.10%             0 /  0 /  0

Detailed route converged to no violations in 21.5 minutes (439,935 um of wire, 735,754 vias).

Routed result
-------------

``final_summary.rpt`` of route-2 (``flow/scripts/final_timing.tcl``, extracted SPEF per corner)::

    setup at SS  WNS     25.6 ps  TNS        0.0 ps
    setup at FF  WNS    234.5 ps  TNS        0.0 ps
    hold at SS   WNS      8.8 ps  TNS        0.0 ps
    hold at FF   WNS     -4.8 ps  TNS      -14.8 ps
    cells           64756
    cell area        9219 um2
    SLVT cells        637 (1.0%, cap 25%)
    utilization      47.4%

``scripts/clock_report.tcl`` with the extracted SPEF at SS::

    CLOCK_REPORT PASS skew 50.4 ps (limit 80), insertion delay 323.6 ps max, 273.2 min,
    293.4 mean (limit 350), 10694 sinks

The latest sinks are the SRAM clock pins of banks 3, 0 and 2 (323.6 to 313.0 ps), the earliest
the merge registers of bank 5 (273.2 ps).

Eight endpoints missed hold at FF, by at most 4.8 ps: SRAM write addresses of banks 0 and 3,
whose clocks arrive late, and three SI pins.

Hold ECO
--------

``make eco`` reads route-2's database and SPEF at both corners, repairs hold to 10 ps, places
the new cells with the old ones locked, routes the touched nets incrementally, fills, and
writes the final report and GDS again in flow variant ``eco``.

The first attempts decided how it is done:

- With every cell free to move, the router stopped in its second pass on a pin it could not
  reach (``DRT-1231`` on ``g_lane[6].u_ingress/head_distance[14]$_DFFE_PP_/D``). The old cells
  are now locked while the new ones are legalized, and a net named in ``DRT-1231`` loses its
  wires and is routed again.
- With the old cells locked, 166 hold buffers went in (setup +3.0 ps, hold +10.0 ps before
  routing), and the router ended with 13 violations, 12 of them shorts on M2 and M3 beside new
  buffers among the lane registers at the west edge. The final report of that layout read
  setup +4.6 ps at SS (a hold buffer on ``front_ready[2]``) and hold +5.3 ps at FF. New cells
  now get one site of room on each side, and nets left in a violation are routed again.
- With a 6 ps margin (21 endpoints below it), 19 hold buffers went in, and the router came out
  clean. This is the stage as committed (9c4e894)::

    eco before: setup at slow 26.2 ps
    eco before: hold at fast -4.8 ps
    [INFO RSZ-0046] Found 21 endpoints with hold violations.
    eco repaired: hold at fast 6.2 ps
    [INFO DRT-0199]   Number of violations = 38.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    eco: detailed route clean

  Its final report::

    setup at SS  WNS      3.5 ps  TNS        0.0 ps
    setup at FF  WNS    234.5 ps  TNS        0.0 ps
    hold at SS   WNS     21.5 ps  TNS        0.0 ps
    hold at FF   WNS      4.9 ps  TNS        0.0 ps
    cells           64775
    cell area        9221 um2
    SLVT cells        637 (1.0%, cap 25%)
    utilization      47.4%

  The worst setup path starts at ``front_ready[2]``, whose input now carries a hold buffer, and
  ends at ``u_scanner/emit_row[0]``. Sign-off reads it at +7.4 ps (``signoff-2.rst``).

The layout picture of the ECO database is ``route-2.png``.

Own checks on the ECO layout
----------------------------

``make -k checks`` with the flow's SPEF of the ECO layout::

    XCHECK PASS
    CELL_REPORT PASS SLVT 0.98% of 64775 cells (limit 25%), utilization 47.36%, 52 units
    CLOCK_REPORT PASS skew 50.4 ps (limit 80), insertion delay 323.6 ps max, 273.2 min, 293.4 mean (limit 350), 10694 sinks
    SCAN_SHIFT PASS 16 chains shift, longest 712 flops
    IDLE_POWER PASS idle 0.840 mW, full load 30.131 mW of standard-cell power, 2.79% (limit 15%)
    RC_FIT FAIL capacitance error mean -3.10% (limit 5%), 66.3% of 5915 nets within 15% (need 90%)
    MARGIN_TABLE PASS post-CTS slack of the worst 1000 endpoints at most 45.4 ps above signed-off slack (margin 50 ps), mean 3.0

The margin table (``flow/setup_margins.mk``) was written by ``scripts/margin_table --write``
from route-2 before the ECO, and checked on the ECO layout::

    stage           WNS        TNS    mean     p90     max  margin
    place          18.9        0.0    37.4   101.5   157.7     160
    cts            -0.5       -0.9     3.0    26.8    45.4      50
    signed-off      7.4        0.0

The RC fit misses its spread target. The fitted table's mean error is within 5%, but a third
of the nets differ by more than 15%, at every length: 65% of the nets of 20 to 40 um, 70% of 40
to 80 um and 77% of 80 to 160 um were within 15% when the same fit was tried on route-1. Fitting
against the global route after the tree (``4_cts.odb``) or after global-route repair
(``5_1_grt.odb``) made no difference (67.2% and 67.9% on route-1), so the spread comes from
each net's own detours and layer changes in detailed routing, which a per-layer table cannot
absorb. Even with each net's routed length on each layer in place of the global route's, the
best per-layer table for the ECO layout (least squares over its 5,918 extracted nets over 20 um, from
``build/checks/rc_fit``) puts 77.3% of the nets within 15% in capacitance (mean -1.99%) and 48.0%
in resistance (mean -4.86%): coupling and vias vary from net to net. The table is therefore not
used by the flow, which keeps the platform's estimate.

RC fit, second version
----------------------

The target counts the nets within 15%, which a least-squares fit of relative error does not
maximize. ``scripts/rc_fit`` now starts from the least-squares table and scales each layer's
capacitance in 1% steps, keeping a step only where more nets come within 15% and the mean error
stays within 5%. It also fits the same way on each net's routed length by layer, which gives
the most that any per-layer table can reach on this layout, and reads the coupling share of
each net's extracted capacitance. ``make rc-table`` on the ECO layout::

    nets over 20 um: 5915
    estimated less extracted capacitance: mean +3.36%, mean of magnitudes 12.90%
    within 15%: 72.2% of nets
    least-squares table on global-route lengths: mean -3.10%, 66.3% within 15%
    platform's table on global-route lengths: mean +11.92%, 60.7% within 15%
    ceiling, fitted on routed lengths: mean +1.05%, 80.0% within 15%
    coupling share of extracted capacitance: 10th, 50th, 90th percentile 36%, 54%, 66%, correlation with the error -0.65
    RC_FIT FAIL capacitance error mean +3.36% (limit 5%), 72.2% of 5915 nets within 15% (need 90%)

.. list-table::
   :header-rows: 1

   * - Fit
     - Lengths
     - Mean error
     - Within 15%
   * - least squares
     - global route
     - -3.10%
     - 66.3%
   * - least squares
     - routed
     - -1.99%
     - 77.3%
   * - most nets within 15%
     - global route
     - +3.36%
     - 72.2%
   * - most nets within 15%
     - routed
     - +1.05%
     - 80.0%

Three fits of different kind miss the spread target, and so does the ceiling, which knows each
net's routed length on every layer. The remaining error follows the coupling share of each
net (correlation -0.65 over the 5,915 nets). Coupling is 36% of a net's extracted capacitance at
the 10th percentile and 66% at the 90th, because it depends on the neighbours of each wire,
which no per-layer value can know. The target therefore stays missed, with 72.2% as its best
figure. The table is handed off as ``flow/fitted_layer_rc.tcl`` (``make rc-table``). The flow still uses the
platform's table, which overestimates these nets by 11.92% on average, so its pre-route timing
is pessimistic. Moving the flow to the fitted table would change every stage's timing and the
margin table, and was not tried on this layout.
