Stepping B0, run 1: saturating counters patched into release 1.0's layout
=========================================================================

B0 is release 1.0's final database (flow variant ``eco``) with the saturating event counters,
STATUS bit 9 and the new ID patched in by ``make GRADE=b0 eco``, and 56 spare-cell groups added.
The layout is flow variant ``eco_b0``, built by the flow of commit ac03e00.

.. image:: route-b0.png

Spare cells are black and the ECO's 208 cells red (the patch's 207 in the register block by the
north edge, and one hold buffer by the west edge).

Changed registers
-----------------

``flow/b0/eco_cones.py`` compares B0's synthesis (flow variant ``base_b0``, the release's
settings) with release 1.0's, input pin by input pin of every register and output port. Equal
gate structure settles most of them; the rest go to z3 as equivalence queries over the
registers' outputs and the ports::

    eco_cones: register u_regs/_2104_ of the stepping paired with u_regs/misrouted_count\[28\] (fan-out overlap 0.80)
    ... four more renamed counter bits ...
    eco_cones: 10528 register inputs and outputs, 502 differ in structure
    eco_cones: 0 differ in simulation, 502 go to the solver
    eco_cones: 67 register inputs or outputs changed, 0 in one netlist only
    eco_cones: 364 cells in the new cones, 155 of their nets found in the layout, 207 cells to add
    ECO_CONES PASS 67 register inputs changed, 207 cells in the patch

- B0's synthesis gave five counter bits flip-flops without their register names. They are paired
  with the released registers by the registers that they feed, and a wrong pair would show as a
  change of ``read_data``, which the proof rules out.
- The changes are the 64 counter bits and ``read_data`` bits 0 and 1 (ID) and 9 (STATUS), and
  nothing else. The stage stops on any other change (fault ``unexpected_change``).
- The other 435 points that differ in structure (mostly the scanner, which ABC maps a little
  differently in B0's run) are proved equal.

Patch, repair and routing
-------------------------

``flow/b0/eco_patch.tcl`` (log ``5_4_eco.log``)::

    eco_b0 start: setup at slow 10.5 ps
    eco_b0 start: hold at fast 6.0 ps
    eco_b0: 304 start cells in the fan-in cones of 67 changed data pins
    eco_b0: boundary of 147 nets that the new cells share with unchanged logic
    eco_b0: patch removes 115 cells, adds 207 cells, changes 402 nets, reconnects 67 data pins
    eco_b0: repair added hold9997 BUFx2_ASAP7_75t_R, outside the changed cones
    spares: 56 groups, 616 cells, 1.02% of 60579 design cells
    eco_b0: 0 start cells moved, 516 nets to route
    eco_b0: detailed route clean
    eco_b0 extracted: setup at slow 10.1 ps
    eco_b0 extracted: hold at fast 6.0 ps
    eco_b0 extracted: 0 pins over their slew limit, 0 over their capacitance limit

- The boundary holds the access strobe and address decode, CLEAR, the reset buffers, the
  registers' outputs and the event sums (``eco_b0_patch.rpt`` lists each net).
- Repair found nothing in the cones. Its one change is a hold buffer on ``upd_vertex[250]``,
  whose start slack at FF was 5.99 ps against the 6 ps margin of release 1.0's ECO. The patch did
  not cause it, and it is counted in the frozen figures.
- The stage took 12 minutes on 8 threads, and the final report and GDS 4 more.

Sign-off
--------

Whole sign-off run 2 of ``signoff/sutton_rlx_b0.toml``. Run 1, with ``--record``, failed only
in ``faults``: ``unexpected_change`` had no build, and the build of ``slvt_swap`` stopped on the
dont_touch spare cells. The first now plants its fault by narrowing the expected changes in the
Makefile, and the second leaves dont_touch cells alone::

    PASS  frozen       7 of 7 items passed, 162 s
    PASS  faults       10 of 10 items passed, 484 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sutton_rlx_b0: 31 passed; not applicable: antenna, rebuilt, levels

``[frozen]`` keeps ports, pins, pin order, outline, the clock tree and placement, with the
register block's synthesized gates excepted, since the patch removes 115 of them. Its figures
beside the patch's own count:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``[frozen]``
     - ECO stage
   * - Cells added
     - 824
     - 207 patch, 1 hold buffer, 616 spare
   * - Cells removed
     - 115
     - 115
   * - Cells resized
     - 0
     - 0
   * - Cells moved
     - 0
     - 0 start cells moved
   * - Nets routed again
     - 715
     - 516 (the signoff figure also counts the nets whose neighbours' wires the router moved)

Before and after
----------------

Release 1.0 from sign-off run 9 (runs/signoff-3.rst), B0 from sign-off run 2 and the own checks
on the ``eco_b0`` layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - B0
   * - Setup at SS
     - +10.5 ps, grant loop ``g_lane[6]`` to ``g_lane[0]``
     - +10.1 ps, the same path
   * - Setup at TT / FF
     - +158.7 / +221.0 ps, ``front_ready[3]`` to ``front_vertex[113]``
     - +158.7 / +220.7 ps, the same path
   * - Hold at FF
     - +6.1 ps, ``upd_vertex[250]`` to lane 7
     - +6.0 ps, ``upd_vertex[251]`` to lane 7
   * - Hold at SS
     - +28.0 ps
     - +28.4 ps
   * - Changed cones, setup at SS / hold at FF (``make GRADE=b0 cone-slack``)
     - +331.7 / +31.2 ps
     - +209.7 / +32.8 ps
   * - Cells placed / cell area
     - 60,486 / 8,619.1 um2
     - 61,195 / 8,681.7 um2 (616 spare)
   * - Utilization
     - 44.9%
     - 45.2%
   * - Power on the workload at TT
     - 98.704 mW
     - 98.708 mW
   * - Leakage
     - 1.099 mW
     - 1.099 mW
   * - IR drop VSS
     - 1.34%
     - 1.34%
   * - Skew / insertion delay (``check-clock``)
     - 49.7 / 309.0 ps
     - 48.5 / 310.6 ps

Own checks
----------

``make GRADE=b0 -k checks`` on the same layout::

    XCHECK PASS
    CELL_REPORT PASS SLVT 0.99% of 61195 cells (limit 25%), utilization 45.16%, 52 units
    CLOCK_REPORT PASS skew 48.5 ps (limit 80), insertion delay 310.6 ps max, 262.1 min, 286.4 mean (limit 350), 10094 sinks, 0 SRAM pins gated alone
    SCAN_SHIFT PASS 16 chains shift, longest 672 flops
    IDLE_POWER PASS idle 0.832 mW, full load 28.781 mW of standard-cell power, 2.89% (limit 15%)
    RC_FIT FAIL flow/layer_rc.tcl: capacitance error mean +2.82% (limit 5%), 72.1% of 5456 nets within 15% (need 90%)
    MARGIN_TABLE PASS post-CTS slack of the worst 1000 endpoints at most 34.9 ps above signed-off slack (margin 35 ps), mean 1.1
    B0_SOURCES PASS 1 patched RTL files
    REGS_UNIT PASS rtl_b0/sutton_regs.sv (reads checked: 816 in 6670 cycles)
    REGS_UNIT_MUTANTS PASS 10 of 10 caught (72 s)
    SPARE_INVENTORY PASS 56 groups, 616 cells (1.02%), worst distance 29.6 um (TIEHI, from scan_en_trunk)

The RC fit's spread stays listed as on release 1.0. ``scripts/regs_unit --rtl
rtl/sutton_regs.sv`` fails on release 1.0's wrapping block, as it must.

Spare cells
-----------

Each group holds NAND2, NOR2, two inverters, AOI21, OAI21, XOR2, AO22 and a buffer (RVT), with a
TIELO and a TIEHI of its own. The grid has 6 x 6 tiles of 26.2 x 25.9 um, and the 7 tiles that
hold a share of the register block, round control or ingress lanes are split in four. The
inventory (``make GRADE=b0 spare-inventory``) gives each group's place and, for every type, the
largest distance from a standard cell to the nearest spare: 27.2 to 29.6 um, the worst in the
south channel between the SRAMs of banks 5 and 6.

Bench and mutants on the changed bench
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Bench (sustained, peak, latency)
     - Coverage (lines / branches)
     - Mutants
   * - Release 1.0
     - 4.978, 8, 8
     - 99.79% / 99.52%
     - 28 of 30, 20 of 20 (16 and 17 survive, as recorded)
   * - 1.1 GHz grade
     - 4.949, 8, 8
     - 99.79% / 99.52%
     - 28 of 30, 20 of 20; mutant 13 now caught by ``hazards``
   * - Low-power derivative
     - 4.978, 8, 8
     - 99.79% / 99.06%
     - 28 of 30, 20 of 20 (6 and 16 survive, as recorded)
   * - B0
     - 4.978, 8, 8
     - 99.79% / 98.59%
     - 28 of 30, 20 of 20 (16 and 17 survive)

Mutant 13 of the grade: ``13,all,caught,test=hazards,"rtl/sutton_bank.sv:59:
g_bank[3].u_bank.lower_best[2] inverted in 'hit[i] & lower_best[i]'"`` (``signoff run
signoff/sutton_rlx_1100.toml --only mutants``). B0's uncovered branches are the two saturation
arms, which the ports cannot reach in 40 s and the unit bench covers. The draw of B0's mutants
took no saturation mutant.

Not run
-------

- ``signoff run signoff/sutton_rlx_b0.toml --release`` and the clean-clone run of ``make
  GRADE=b0 signoff`` and ``make GRADE=b0 views`` are not part of this record; they ran on the
  release 1.3 commit (``release-1.3.rst``).
- The views (``make GRADE=b0 views``, build/views_b0) were built and hold the same set of files
  as the derivative's. They were not compared with release 1.0's views, which were not at hand.
