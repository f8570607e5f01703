Reset mends: the levels laid out again
======================================

Two reset faults were found in the RTL that all five levels share, and both are mended in
commit 481c45d. Release 1.0's design, the grade and the derivative were then laid out again from
synthesis with the RTL, constraints and flow of that commit (route-4, route-1100-2 and lp-2), and
each gave ``SIGNOFF PASS``; the grade's and the derivative's ECO left router markers, and were
routed again whole and repaired (route-1100-3 and lp-3, ``SIGNOFF PASS``). Stepping B0's ECO on route-4's final database routed only once its
signal nets were routed again over the whole block (b0-2). Stepping B1 was then made again from
b0-2's spare cells by metal only, with a patch written for b0-2's netlist (b1-2), and gave
``SIGNOFF PASS``.

Faults and mends
----------------

A start and an end held together through a core reset hung the round. In the first IDLE cycle
after the reset ``round_start_ready`` is still low, so the start did not transfer and
``idle_end = in_idle & end_pending & ~start_taken`` answered the end as an end without start.
The start then opened RELAX and no end followed. The round control now answers an end in IDLE
only while ``round_start_valid`` is low (``rtl/sutton_round.sv``).

At power-up the register front end's request level and request fields are unknown until
``reg_rst_n`` acts, at its third ``reg_clk`` edge (up to 30 ns in), while the core leaves its
own reset about 10 ns in. The core could therefore execute a request that nobody made, such as
a CONTROL.INIT that swallows the host's VERTEX_BASE and VERTEX_COUNT writes. The register block
now serves no request at the 63 ``clk`` edges after it leaves reset (``rtl/sutton_regs.sv`` and
the steppings' copies). A request that arrives during the reset or the hold-off waits and
completes after it, as before.

Tests on the unmended RTL
-------------------------

The new cases were run with the tests of 481c45d on the RTL of its parent f2a6995, and again on
481c45d. The top-level bench's ``reset_core`` run was built as the command's bench group builds
it (its Verilator flags, file order and clock-gate model) and run alone with ``+test=reset_core``.

.. list-table::
   :header-rows: 1

   * - Check
     - RTL of f2a6995
     - RTL of 481c45d
   * - ``make xcheck``, every ``GRADE``
     - ``XCHECK FAIL: 22 unknown or wrong outputs``, all in ``core_first``
     - ``XCHECK PASS``
   * - ``make regs-unit``, ``make regs-unit-b1``
     - ``REGS_UNIT FAIL``: access at edge 17 inside a core reset or its hold-off
     - ``REGS_UNIT PASS``, 823 and 1,040 reads checked
   * - ``reset_core``, release 1.0 and B1
     - ``BENCH FAIL 10 errors in test reset_core``
     - ``BENCH PASS``, 39,670 cycles

The first lines of the four-state check show the control outputs unknown from 12 ns::

    XCHECK core_first unknown at 12000: upd_ready xxxxxxxx front_valid 0000 start_ready x end_ready 0 scan_out 0000000000000000

The bench stops at ten errors, and on the fully unmended RTL all ten come from the hold-off
check, before the case with the start and the end is reached::

    ERROR at 990.840 ns: write in the first cycle after a core reset acknowledged at 980.840 ns, hold-off ends at 996.500 ns

With only ``sutton_round.sv`` unmended, the same run fails in that case::

    ERROR at 33482.000 ns: start and end held from cycle -1 after a core reset: end answered as an end without start
    ERROR at 33560.840 ns: start and end held from cycle -1 after a core reset: ROUND 00000000 after the round, expected 00000001
    ERROR at 33620.840 ns: start and end held from cycle -1 after a core reset: STATUS 00000141 has the end-without-start flag

The four-state check sees only the register fault: it passes with only ``sutton_round.sv``
unmended and fails the same with only the register files unmended. The unit bench's first
failure on the unmended files is the power-up read at edge 17, ahead of its own
``access_after_reset`` case. A copy of the bench outside the repository that goes on after a
failure showed that case failing too (access at edge 6507, first allowed edge 6552).

Release 1.0's design: route-4
------------------------------

``make eco`` ran the flow of release 1.0 on the mended RTL from synthesis to its timing ECO, on
8 threads, with nothing else changed. Sign-off counts 59,982 synthesized cells (59,922 on
route-3), and placement gave 58,455 cells at 44.0% utilization with setup +1.3 ps at SS. The
tree inserted 1,329 hold buffers and global routing 234 more, and detailed routing ended with
0 violations. The ECO stage found 57 pins over their slew limit on the routed run's SPEF and
added 7 cells (4 slew buffers and 3 hold buffers, two of them in the round control), and its
detailed route was clean::

    eco before: setup at slow 1.4 ps
    eco before: hold at fast 4.2 ps
    eco before: 57 pins over their slew limit, 0 over their capacitance limit
    eco extracted: setup at slow 1.4 ps
    eco extracted: hold at fast 6.5 ps

The register block and round control were placed in the north-west corner, where route-3 had
them between the north SRAMs (``route-4.png``).

.. image:: route-4.png

The first sign-off run failed in its faults group alone. The margin table's fault copies a
tight table over the frozen one, and its clean run, ``make margin-table`` on the frozen table,
already failed on route-4 (below). The fault now plants its table in a copy of a table that the
layout meets (``tests/cases/loose_margins.mk``). The second run, ``signoff run
signoff/sutton_rlx.toml -j 6 --record`` (35.3 minutes, beside other runs), printed::

    SIGNOFF PASS sutton_rlx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The flow's final report, which times the flow's own SDC, reads -0.9 ps of hold at FF on
``scan_in[13]`` to ``g_bank[1].u_merge/first_vertex[7]``'s scan input, where sign-off's modes
read +6.4 ps. Sign-off's figure is the one that counts. The difference, traced after b1-2, is
the reference of the port budgets: with both corners loaded the SDC's ``at_mean_arrival`` picks
the register nearest the mean arrival at both at once, ``g_lane[6].u_ingress/slot_vertex[26]``
(146.2 ps at FF), and with the fast corner alone, as in sign-off,
``u_bitmap/g_slice[6].bits[137]`` (153.4 ps). Route-4's database timed at FF alone gives
+6.41 ps on that path.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3 (release 1.0)
     - route-4
     - Source
   * - Setup at SS
     - +10.5 ps
     - +1.4 ps, grant loop (lane 2 ``head_valid`` to lane 6 ``head_distance[21]``)
     - sign-off
   * - Hold at FF
     - +6.1 ps
     - +6.4 ps, ``scan_in[13]``
     - sign-off
   * - Setup at TT, FF
     - not recorded here
     - +148.8 ps, +227.6 ps
     - sign-off
   * - Power on the workload (TT)
     - 98.70 mW
     - 98.70 mW
     - sign-off
   * - IR drop, VDD and VSS
     - 1.28%, 1.34%
     - 1.28%, 1.34%
     - sign-off
   * - Mutants, coverage
     - 28 of 30, 20 of 20; 99.79%, 99.52%
     - 28 of 30, 20 of 20; 99.79%, 99.53%
     - sign-off
   * - Bench: sustained, peak, latency
     - 4.978, 8.0, 8
     - 4.978, 8.0, 8
     - sign-off
   * - Cells, SLVT share, utilization
     - 60,486, 1.01%, 44.9%
     - 60,650, 0.99%, 44.96%
     - ``make check-cells``
   * - Skew, insertion delay
     - 49.7 ps, 309.0 ps
     - 48.3 ps, 315.2 ps
     - ``make check-clock``
   * - Idle standard-cell power
     - 2.88%
     - 2.84% (0.815 of 28.728 mW)
     - ``make idle-power``
   * - Scan chains
     - 16, longest 672
     - 16, longest 673 (the hold-off count adds six flops)
     - ``make scan-shift``
   * - RC fit: mean, nets within 15%
     - +3.04%, 72.2% of 5,446
     - +2.76%, 73.1% of 5,434 (spread missed)
     - ``make rc-fit``

The grade and the derivative: route-1100-2 and lp-2
---------------------------------------------------

``make GRADE=1100 eco`` and ``make GRADE=lp eco`` ran the flows of releases 1.1 and 1.2 on the
mended RTL, with floorplan, placement and the tree on 4 threads and the rest on 8. The grade's
first ECO was stopped by the kernel's out-of-memory killer in detailed routing, with three
ECO stages and a sign-off run side by side (14 GB each), and ran again alone.

Both ECO stages ended their detailed route with violations that two more rounds of routing
did not remove, and went on, as the stage is written to::

    eco: WARNING detailed route left violations on 38 nets: {active\[893\]} {g_lane\[0\].u_ingress/_0147_} ...
    eco: WARNING detailed route left violations on 56 nets: VDD VSS {active\[118\]} {active\[151\]} ...

The router's last report lists 20 markers on the grade (19 shorts) and 121 on the derivative
(39 shorts, 64 end-of-line rules on M2). Sign-off's DRC deck, on its 58 sampled windows, found
no rule beyond the classes that stock blocks break, and LVS passed on both. Whether the router's
markers are errors of the drawn layout was not settled, and it stays open.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1100 (release 1.1)
     - route-1100-2
     - lp-1 (release 1.2)
     - lp-2
     - Source
   * - Verdict
     - PASS, 29
     - PASS, 29
     - PASS, 29
     - PASS, 29
     - sign-off with ``--record``
   * - Setup at SS
     - +32.6 ps
     - +7.2 ps (``u_round/phase[2]`` to a bitmap flag)
     - +3.1 ps
     - +8.6 ps (grant loop)
     - sign-off
   * - Hold at FF
     - +5.7 ps
     - +5.5 ps (``upd_distance[196]``)
     - +6.2 ps
     - +6.2 ps
     - sign-off
   * - Power on the workload (TT)
     - 107.71 mW
     - 107.70 mW
     - 76.78 mW
     - 76.71 mW
     - sign-off
   * - IR drop, VDD and VSS
     - 1.40%, 1.46%
     - 1.40%, 1.46%
     - 0.93%, 0.97%
     - 0.92%, 0.97%
     - sign-off
   * - Bench: sustained, peak, latency
     - 4.949, 8.0, 8
     - 4.949, 8.0, 8
     - 4.978, 8.0, 8
     - 4.978, 8.0, 8
     - sign-off
   * - Mutants
     - 27 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - sign-off
   * - Skew, insertion delay
     - 54.7, 309.3 ps
     - 44.1, 310.6 ps
     - 42.8, 302.6 ps
     - 44.6, 292.6 ps
     - ``make check-clock``
   * - SLVT share of cells
     - 1.20% of 60,565
     - 1.28% of 60,918
     - 1.02% of 60,530
     - 1.01% of 60,549
     - ``make check-cells``
   * - Idle standard-cell power
     - 2.80%
     - 2.82% (0.891 of 31.668 mW)
     - 2.98%
     - 2.82% (0.802 of 28.416 mW)
     - ``make idle-power``
   * - RC fit: mean, nets within 15%
     - +2.79%, 71.3%
     - +3.41%, 71.1% of 5,344
     - +3.19%, 71.9%
     - +3.33%, 70.9% of 5,408
     - ``make rc-fit``
   * - SRAM clock pins on the workload
     -
     -
     - ``rclk`` 11.56, ``wclk`` 2.41 mW
     - ``rclk`` 11.56, ``wclk`` 2.41 mW
     - ``make GRADE=lp tree-power`` with the final SPEF
   * - Same function as release 1.0
     -
     -
     - 12 runs, 378,110 cycles
     - 12 runs, 396,430 cycles, 5,393,385 values equal
     - ``make trace-compare``
   * - Leakage of the cells at SS, TT
     - 537.0, 60.32 uW
     - 538.3, 60.80 uW
     - 527.9, 59.18 uW
     - 524.2, 58.71 uW
     - ``scripts/leakage.tcl``

The grade and the derivative routed again: route-1100-3 and lp-3
----------------------------------------------------------------

The router's markers on route-1100-2 and lp-2 sat beside the ECO's new hold buffers by the west
edge, where B0's patch met the same kind of marker, and there routing every signal net again
had left none. ``make eco`` therefore got a stage after the ECO, ``flow/scripts/eco_reroute.tcl``:
where the ECO's detailed route left markers, it removes every signal wire but the clock tree's,
routes the block again from global routing with placement and the clock tree kept, and writes
the result and its extraction as the base of a second run of the ECO
(``flow/scripts/eco_repair.tcl`` unchanged), which must leave no marker. Where the ECO's route is
clean, the stage writes nothing: on route-4's results it printed ``eco_reroute: the ECO's
detailed route left no marker, so its routing stays``, and route-4's database is unchanged
(``6_1_fill.odb`` sha1 f48cd55d).

A first try routed the block again and went straight to the final report, without the second
ECO. Its sign-off on the derivative failed on hold alone, by 1.7 ps at FF and 0.2 ps at TT on
``scan_in[13]`` to ``g_bank[1].u_merge/near_vertex[2]``'s scan input (1 of 21,617 endpoints),
and both sign-off runs were stopped; the new wires move setup and hold, so the ECO now runs
again after the route. Both levels were then built again from their routed runs by ``make
GRADE=1100 eco-layout`` and ``make GRADE=lp eco-layout``, side by side on 8 threads each. The
first ECO repeated route-1100-2's and lp-2's logs line for line (94 and 7 new cells, then 20 and
121 markers), and the new stages printed::

    route-1100-3  eco_reroute: the ECO's detailed route left 20 markers, so the block is routed again
                  eco_reroute: wires of 61364 signal nets removed
                  violations 20599, 2439, 1527, 62, 5, 2, 2, 0 (19.5 minutes)
                  eco_reroute: detailed route clean
                  eco before: setup at slow 2.8 ps, hold at fast 4.8 ps
                  eco: 9 new cells, 9 nets to route again
                  eco: detailed route clean
                  eco extracted: setup at slow 2.8 ps, hold at fast 6.1 ps
    lp-3          eco_reroute: the ECO's detailed route left 121 markers, so the block is routed again
                  eco_reroute: wires of 60993 signal nets removed
                  violations 20324, 2443, 1690, 45, 4, 4, 0 (19.7 minutes)
                  eco_reroute: detailed route clean
                  eco before: setup at slow 12.0 ps, hold at fast -1.8 ps
                  eco: 2 new cells, 0 nets to route again
                  eco: detailed route clean
                  eco extracted: setup at slow 12.0 ps, hold at fast 6.3 ps

(lines joined; the first ECO's marker report is kept as ``eco_route_drc_before_reroute.rpt``).
The grade's second ECO added seven hold buffers and two buffers of ``repair_design`` (a
long-wire and a slew buffer), the derivative's two hold buffers. Sign-off with ``--record``, ``-j 6`` each, side by side::

    SIGNOFF PASS sutton_rlx_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS sutton_rlx_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Both with 0 shorts, 0 rule violations and 0 opens in the routing check, and LVS and the DRC deck
on its sampled windows passing. Placement is route-1100-2's and lp-2's but for the new cells, so
the layout pictures ``route-1100-2.png`` and ``lp-2.png`` show these layouts too.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1100-2
     - route-1100-3
     - lp-2
     - lp-3
     - Source
   * - Router markers left
     - 20 (19 shorts)
     - 0
     - 121 (39 shorts)
     - 0
     - the stages' reports
   * - Setup at SS
     - +7.2 ps
     - +2.8 ps (``u_round/phase[2]`` to a bitmap flag)
     - +8.6 ps
     - +12.0 ps (lane 4 to lane 3)
     - sign-off
   * - Setup at TT, FF
     - +146.3, +195.6 ps
     - +150.3, +200.8 ps
     - +155.5, +227.5 ps
     - +154.6, +230.9 ps
     - sign-off
   * - Hold at FF, SS
     - +5.5, +15.6 ps
     - +5.8 (``upd_vertex[201]``), +17.7 ps
     - +6.2, +21.1 ps
     - +6.3, +17.9 ps
     - sign-off
   * - Power on the workload (TT), IR drop VDD and VSS
     - 107.70 mW, 1.40%, 1.46%
     - 107.69 mW, 1.40%, 1.46%
     - 76.71 mW, 0.92%, 0.97%
     - 76.70 mW, 0.92%, 0.97%
     - sign-off
   * - Skew, insertion delay
     - 44.1, 310.6 ps
     - 44.2, 311.9 ps
     - 44.6, 292.6 ps
     - 43.7, 304.4 ps
     - ``make check-clock``
   * - Idle standard-cell power
     - 2.82%
     - 2.82% (0.892 of 31.650 mW)
     - 2.82%
     - 2.83% (0.802 of 28.398 mW)
     - ``make idle-power``
   * - Margin table
     - 74.9 ps against 75 (met)
     - 79.0 ps against 75 (missed)
     - 49.7 ps against 40 (missed)
     - 52.4 ps against 40 (missed)
     - ``make margin-table``
   * - RC fit: mean, nets within 15%
     - +3.41%, 71.1% of 5,344
     - +4.16%, 71.9% of 5,319
     - +3.33%, 70.9% of 5,408
     - +4.19%, 72.6% of 5,392
     - ``make rc-fit``

XCHECK (RTL and netlist), the cell report and the scan shift passed on both. The derivative's
clock check reads 11.8 ps more insertion delay at SS than on lp-2 although the clock tree's
wires were kept; the cause was not traced (no net that drives a clock pin lost its clock type).
``make GRADE=lp tree-power`` on lp-3's final database and SPEF gave the same SRAM clock pins'
power as on lp-2 (``TREE_POWER 76.632 mW ... rclk 11.555, wclk 2.411``). The trace comparison
runs on the RTL and was not run again. The grade's
frozen margin table, which route-1100-2 met by 0.1 ps, is missed by route-1100-3: its post-CTS
database is the same, and its signed-off setup slack 4.4 ps lower.

Margin tables against runs that they did not come from
------------------------------------------------------

Each level's margin table was frozen before these runs (``scripts/margin_table --write`` now
refuses an existing table), and each new run was checked against it with ``make margin-table``
(the worst 1,000 endpoints at sign-off, post-CTS slack less signed-off slack)::

    route-4       MARGIN_TABLE FAIL post-CTS slack of the worst 1000 endpoints at most 81.1 ps above signed-off slack (margin 35 ps), mean 9.2
    route-1100-2  MARGIN_TABLE PASS post-CTS slack of the worst 1000 endpoints at most 74.9 ps above signed-off slack (margin 75 ps), mean 16.9
    lp-2          MARGIN_TABLE FAIL post-CTS slack of the worst 1000 endpoints at most 49.7 ps above signed-off slack (margin 40 ps), mean 7.9
    route-1100-3  MARGIN_TABLE FAIL post-CTS slack of the worst 1000 endpoints at most 79.0 ps above signed-off slack (margin 75 ps), mean 17.0
    lp-3          MARGIN_TABLE FAIL post-CTS slack of the worst 1000 endpoints at most 52.4 ps above signed-off slack (margin 40 ps), mean 9.6

On route-4 one endpoint, bitmap flag ``g_slice[2].bits[46]``, stands at 81.1 ps, and the next
ones at 42.5 ps and below (lane 4 and 5 ``slot_vertex`` bits, bank 0's ``out_distance``). The
tables of release 1.0 and of the derivative therefore do not hold for a second run of the same
flow, and the grade's held by 0.1 ps on route-1100-2 and is missed on route-1100-3. The tables stay as frozen, and the misses are listed in
``signoff/pending``. The grade's earlier run route-1100, built with release 1.0's 35 ps after the
tree, reached 73.4 ps, a miss of the table that it was built with. B0 and B1 keep release 1.0's
placement and tree, so ``make GRADE=b0 margin-table`` and ``make GRADE=b1 margin-table`` now fail
as missed.

Stepping B0: b0-2
-----------------

``make GRADE=b0 eco`` synthesized B0's RTL (``ECO_CONES PASS 67 register inputs changed, 223
cells in the patch``; the patch removes 111 cells and adds 223), patched route-4's final
database and added 550 spare cells in 50 groups. Its detailed route, which routes the changed
nets around the old wires, did not converge. Four attempts were made, the first two from one
patched placement and the last two from another with wider padding:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Router markers at the end
   * - 1
     - the stage as it was: three rounds, each routing the violating nets again
     - 109 on 88 nets in every round
   * - 2
     - later rounds also route again every net on a cell within 1.5 um of a marker (2,780 nets)
     - 109
   * - 3
     - two sites of padding, in place of one, beside every patch and spare cell
     - 93
   * - 4
     - attempt 3's placement; every signal wire but the clock tree's removed, and global and
       detailed routing on the whole block
     - 0

Of attempt 1's 101 markers in the report, 60 lie on spare groups' tie nets, which join the
inputs of each spare cell in dense areas, and the rest among the patch cells in the north-west
corner, where route-4 placed the register block at 61% density. Each marker stayed put through
64 iterations and through the wider rip-up. Attempt 4 was first tried outside the flow on
attempt 3's patched database (0 markers, setup +4.6 ps and hold +6.0 ps after extraction) and
then made the stage: ``flow/b0/eco_patch.tcl`` keeps two sites of padding and writes
``5_4_eco_placed.odb``, and ``flow/b0/eco_route.tcl`` removes the wires of 60,784 signal nets
and routes the block again. The patched database of the flow equals attempt 3's by ``sha1sum``.
Detailed routing took about 22 minutes on 8 threads::

    eco_b0: wires of 60784 signal nets removed
    eco_b0: detailed route clean
    eco_b0 extracted: setup at slow 5.3 ps
    eco_b0 extracted: hold at fast -0.0 ps
    eco_b0 extracted: 0 pins over their slew limit, 0 over their capacitance limit

The stage's hold figure is its own timing of the functional SDC, and sign-off's is below. B0
keeps route-4's placement and clock tree, but not its signal routing, so the sign-off's frozen
check holds ports, pins, pin order, outline, the clock tree and placement.

.. image:: route-b0-2.png

Spare cells are black and the patch's cells red (``make GRADE=b0 b0-picture``).

``signoff run signoff/sutton_rlx_b0.toml -j 10 --record`` (26.9 minutes) printed::

    SIGNOFF PASS sutton_rlx_b0: 30 passed; not applicable: antenna, rebuilt, levels, record

with ``[frozen]`` against route-4's final database: 781 cells added (223 patch cells, 550
spares and 8 repair buffers), 111 removed, 0 resized, 0 moved, 45,231 nets rerouted. The
``[frozen]`` reason in ``signoff/sutton_rlx_b0.toml`` now counts 111 removed gates.

.. list-table::
   :header-rows: 1

   * - Figure
     - b0-1 (release 1.3)
     - b0-2
     - Source
   * - Setup at SS
     - +10.1 ps
     - +3.8 ps (``front_ready[2]``)
     - sign-off
   * - Hold at FF
     - +6.0 ps
     - +5.8 ps (``scan_in[13]``)
     - sign-off
   * - Changed cones, setup SS / hold FF
     - +209.7 / +32.8 ps
     - +198.5 / +32.0 ps
     - ``make GRADE=b0 cone-slack``
   * - Frozen: cells added, removed, nets rerouted
     - 824, 115, 715
     - 781, 111, 45,231
     - sign-off
   * - Power on the workload, IR drop
     - 98.708 mW, 1.34%
     - 98.687 mW, 1.34%
     - sign-off
   * - Skew, insertion delay
     - 48.5, 310.6 ps
     - 43.7, 312.2 ps
     - ``make GRADE=b0 check-clock``
   * - SLVT share, idle power
     - 0.99%, 2.89%
     - 0.99% of 61,320, 2.84%
     - ``make GRADE=b0 check-cells idle-power``
   * - Spares
     - 616 in 56 groups (1.02%)
     - 550 in 50 groups (0.91%), worst distance 29.2 um
     - ``make GRADE=b0 spare-inventory``
   * - Mutants, coverage
     - 28 of 30, 20 of 20; 99.79%, 98.59%
     - 28 of 30, 20 of 20; 99.79%, 98.61%
     - sign-off
   * - RC fit
     - 72.1% within 15%
     - +3.21%, 74.0% of 5,399 (spread missed)
     - ``make GRADE=b0 rc-fit``

``make GRADE=b0 -k checks`` passed every check but the RC fit and the margin table, which
fails as missed.

Stepping B1: b1-2
-----------------

Release 1.4's patch named the nets of release 1.3's B0 netlist, and on b0-2 ``make GRADE=b1
b1-patch`` stopped at once (``ECO_MAP FAIL no pin u_regs/eco_b0_cell_12/B``). That patch is kept
in ``flow/b1/release_1_4/`` and runs at de0f6b8. A new patch was written from the terms that
``flow/b1/find_terms.py`` finds in b0-2's final netlist, which now also lists the front end's
``request_write``::

    core_reset             true     _25_                                 _28_ INVx11_ASAP7_75t_L/Y, 42 loads
    core_reset             inverted u_regs/net7167                       u_regs/place7184 BUFx6f_ASAP7_75t_L/Y, 52 loads
    access                 true     u_regs/net6891                       u_regs/place6908 BUFx5_ASAP7_75t_L/Y, 32 loads
    request_write          true     request_write                        u_reg_port/_253_ INVx1_ASAP7_75t_R/Y, 4 loads
    address_is_id          inverted u_regs/eco_b0_net_411                u_regs/eco_b0_cell_414 OR3x1_ASAP7_75t_R/Y, 1 loads
    clear                  none
    reset_or_clear         true     u_regs/_0765_                        u_regs/_2030_ INVx1_ASAP7_75t_R/Y, 2 loads
    reset_or_clear         inverted net10139                             load_slew10156 BUFx3_ASAP7_75t_SL/Y, 9 loads
    misrouted_any          inverted u_regs/_0025_                        u_regs/misrouted_any$_SDFF_PP0_ SDFHx1_ASAP7_75t_L/QN, 2 loads
    ...

(excerpt; the terms and the data nets of the 13 changed registers are in
``build/b1_eco/terms.txt``). The patch keeps release 1.4's structure: ``clear`` as
NOR2(~(reset | clear), reset) and its complement as NAND2, an inverter and an AO22 or OAI21 for
each counter bit and flag, and for ID bit 0 an AO22 of the access strobe with NOR2(address not
0, write). It has 28 gates. B0's reset-or-clear net now reaches its loads through slew buffers,
so release 1.4's extra buffer for that slew is not needed, and b0-2 has no hold buffer on
``upd_vertex[250]`` to bypass. The mapper takes a ``BYPASS`` line for that now, and the new
patch has none. ``make GRADE=b1 b1-patch`` put the gates on spares of groups 34 to 37 and 43 to
46, the farthest connection 25.8 um (``build/b1_eco/eco_map.rpt``)::

    gate                       type   spare                           x        y  largest    total
    clear                      NOR2   spare_g37_nor2_0            21.06   125.69    25.08    98.66
    clear_n                    NAND2  spare_g43_nand2_0            7.56   137.84    25.81    93.91
    ...
    read_data_0                AO22   spare_g45_ao22_0            10.29   151.06    14.42    28.21
    ECO_MAP PASS 28 gates on spares, 13 register data pins and 0 other loads moved, no hold buffer bypassed

``make GRADE=b1 eco`` then connected the spares, proved the patched netlist against B1's
synthesis and routed the 75 changed nets incrementally, with every cell fixed. The detailed
route was clean in its first round (116 violations in its first pass, 1, then 0), 5.9 minutes
on 8 threads::

    eco_b1: 28 spares taken, 13 data pins and 0 other loads moved, no hold buffer bypassed, 75 nets changed, 15 tie nets among them
    eco_proof: changed registers against the synthesis: 13 points, 13 to the solver, 0 differ
    ECO_PROOF PASS 13 changed data pins equal the synthesis, 30863 other points equal the start (0 of them by proof)
    eco_b1: detailed route clean after 1 passes
    eco_b1 extracted: setup at slow 4.6 ps
    eco_b1 extracted: hold at fast 6.0 ps
    eco_b1 extracted: 0 pins over their slew limit, 0 over their capacitance limit

.. image:: route-b1-2.png

Spare cells are black, the 28 spares that B1 takes red, and the wires of the 75 changed nets
blue (``make GRADE=b1 b1-picture``). The long wires that reach the middle of the block belong to
``_25_``, the core reset net whose pins the ``clear`` gate joined, which was routed again whole.

``signoff run signoff/sutton_rlx_b1.toml -j 8 --record --out build/signoff/full_b1`` (about
20 minutes, beside B1's own checks and views) printed::

    PASS  slack        36 of 36 items passed, 149 s
    PASS  frozen       9 of 9 items passed, 170 s
    PASS  faults       9 of 9 items passed, 589 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sutton_rlx_b1: 30 passed; not applicable: antenna, rebuilt, levels, record

``[frozen]`` against b0-2's final database kept ports, pins, pin order, outline, the clock tree,
the base layers and M8, V8 and M9: 0 cells added, removed, resized or moved, 75 nets rerouted.
The fault ``wrong_patch`` now moves ``misrouted_sum_2``'s inverter to bit 1's sum
(``u_regs/_0012_`` for ``u_regs/_0013_``) and saw ``ECO_PROOF FAIL``; every one of the nine
faults failed as it should. ``make GRADE=b1 -k checks`` on the same layout::

    XCHECK PASS
    XCHECK PASS
    CELL_REPORT PASS SLVT 0.99% of 61320 cells (limit 25%), utilization 45.20%, 52 units
    CLOCK_REPORT PASS skew 43.7 ps (limit 80), insertion delay 312.2 ps max, 268.5 min, 287.6 mean (limit 350), 10100 sinks, 0 SRAM pins gated alone
    SCAN_SHIFT PASS 16 chains shift, longest 673 flops
    IDLE_POWER PASS idle 0.817 mW, full load 28.716 mW of standard-cell power, 2.85% (limit 15%)
    RC_FIT FAIL flow/layer_rc.tcl: capacitance error mean +3.12% (limit 5%), 74.1% of 5404 nets within 15% (need 90%)
    MARGIN_TABLE FAIL missed: b1's layout keeps release 1.0's placement and clock tree, so it has no post-CTS database of its own
    B1_SOURCES PASS 1 patched RTL files
    REGS_UNIT PASS rtl_b1/sutton_regs.sv (reads checked: 1040 in 9058 cycles)
    REGS_UNIT_MUTANTS PASS 22 of 22 caught (123 s)
    SPARE_INVENTORY PASS 50 groups, 522 cells (0.86%), 28 used and 0 freed as listed, worst distance 30.2 um (AO22, from u_regs/_1882_)
    CONE_SLACK SS setup worst 123.2 ps at u_regs/misrouted_count[0]$_SDFF_PP0_/D over 13 changed data pins
    CONE_SLACK FF hold worst 36.5 ps at u_regs/dropped_count[3]$_SDFF_PP0_/D over 13 changed data pins
    LAYER_CHANGES PASS 11 layers changed, masks M1, M2, M3, M4, M5, M6, V1, V2, V3, V4, V5; no placed cell or cell definition changed

B1 needs 11 masks, M1 to M6 and V1 to V5 (release 1.4 needed M7 and V6 too).

.. list-table::
   :header-rows: 1

   * - Figure
     - b1-1 (release 1.4)
     - b1-2
     - Source
   * - Setup at SS
     - +10.1 ps
     - +4.7 ps (``front_ready[2]``)
     - sign-off
   * - Hold at FF
     - +6.1 ps
     - +5.7 ps (``scan_in[13]``)
     - sign-off
   * - Changed data pins, setup SS / hold FF
     - +172.7 / +40.1 ps
     - +123.2 / +36.5 ps over 13 pins
     - ``make GRADE=b1 cone-slack``
   * - Frozen: cells added, removed, nets rerouted
     - 0, 0, 84
     - 0, 0, 75
     - sign-off
   * - Power on the workload, IR drop
     - 98.708 mW, 1.34%
     - 98.687 mW, 1.34%
     - sign-off
   * - Spare cells taken, left
     - 30 and one freed buffer, 587
     - 28, 522
     - ``make GRADE=b1 spare-inventory``
   * - Mutants, coverage
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20; 99.79% lines, 98.62% branches
     - sign-off
   * - RC fit
     - 71.9% within 15%
     - +3.12%, 74.1% of 5,404 (spread missed)
     - ``make GRADE=b1 rc-fit``

The top-level bench, the register block's unit bench and the four-state checks on B0's and B1's
mended RTL:

.. list-table::
   :header-rows: 1

   * - Check
     - B0
     - B1
   * - Top-level bench
     - 16 of 16, 4.978 and 8.0 updates a cycle, 8 cycles
     - 16 of 16, the same figures (B1's sign-off, and ``make bench-b1`` in ``make ci``)
   * - Unit bench and its mutants
     - ``REGS_UNIT PASS``, 823 reads; 12 of 12 caught
     - ``REGS_UNIT PASS``, 1,040 reads; 24 of 24 caught
   * - Four-state check of the level's own synthesized netlist
     - ``XCHECK PASS`` on ``base_b0``
     - ``XCHECK PASS`` on ``base_b1``

Releases 1.3 and 1.4 still build at their release commits (a3d887a and de0f6b8), and carry both
reset faults.

Views of B0 and B1
------------------

``make GRADE=b0 views`` and ``make GRADE=b1 views`` wrote both steppings' views, and the
integration notes take their figures from them. Against route-4's views, B0's LEF and scan chain
list are the same byte for byte, its Liberty views have the same 918 pins and 1,515 arcs, and
its SDC views differ only in the reference pins. Since B0 routed every signal net again, its
frontier outputs come up to 25.9 ps later at SS (setup room +169.9 ps, route-4 +195.5 ps), and
its scan inputs on ``clk`` keep 3.7 ps of hold room at SS in the port table (route-4 5.0 ps);
with the derates and no driver their hold slack is -11.7 ps at SS (route-4 -9.9 ps). Against
B0's views, B1's LEF and scan chain list are the same byte for byte, and only the round
handshake inputs move by more than 2 ps among the inputs (22.1 ps more setup at SS), from the
new loads on ``end_without_start``; ``scan_out[15]`` comes 7.1 ps later at SS.

What was not run
----------------

- The router's markers that route-1100-2's and lp-2's ECO left were not compared with their drawn
  layout; route-1100-3 and lp-3, routed again, have none.
- ``make views`` ran on route-4, route-1100-2, lp-2, b0-2 and b1-2, and the integration notes'
  port figures come from them. Timed by the views with the derates and no input driver, the
  scan inputs on ``clk`` miss hold by up to 9.9 ps at SS on route-4 and 11.7 ps on b0-2 and
  b1-2, so the notes ask for a driver no faster than ``BUFx2_ASAP7_75t_L``, or 10 ps of minimum
  delay (12 ps for B0 and B1).
- The top-level bench stops at ten errors, so on the fully unmended RTL it never reaches the
  case with the start and the end; that case was seen to fail with only ``sutton_round.sv``
  unmended. The four-state check sees the register fault only as unknown outputs, and the
  top-level bench checks only that no access completes before the hold-off ends, while the unit
  bench checks its exact length of 63 edges. Two mutants of the hold-off were added to the
  unit bench's list of each stepping after b1-2's checks, and both are caught on B0 and B1
  (``regs_*_holdoff_short``, 62 edges: "access at edge 68 inside a core reset or its hold-off,
  first allowed edge 69"; ``regs_*_holdoff_ignored``: access at edge 17), so ``make
  regs-unit-mutants`` gives 12 of 12 and ``make regs-unit-b1-mutants`` 24 of 24.
