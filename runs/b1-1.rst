Stepping B1, run 1: CLEAR keeps its edge's events, from B0's spare cells by metal only
======================================================================================

B1 is B0's final database (flow variant ``eco_b0``, release 1.3) with 30 of B0's spare cells
connected by new wires and B0's hold buffer on ``upd_vertex[250]`` bypassed, built by
``make GRADE=b1 eco`` into flow variant ``eco_b1`` with the flow of commit dcdf018. No cell was
added, removed, resized or moved.

.. image:: route-b1.png

Spare cells are black, the 30 spares that B1 takes red, and the wires of the 81 nets that the
stage routed again blue. The patch sits in the register block by the north edge. The wire from
the west edge is ``upd_vertex[250]``, now straight to its lane 7 loads, and the long one from
the centre is the round control's ``end_without_start``, which gained a load in the register
block.

Terms of the patch
------------------

``make GRADE=b1 b1-terms`` (``flow/b1/find_terms.py``) lists the nets of B0's final netlist that
z3 proves equal to each term of the change, or to its complement, with ``scan_en`` held at 0::

    core_reset             true     u_regs/net8122                       u_regs/place8139 BUFx3_ASAP7_75t_L/Y, 13 loads
    core_reset             inverted u_regs/_0791_                        u_regs/_1167_ INVx3_ASAP7_75t_R/Y, 9 loads
    clear                  none
    reset_or_clear         true     u_regs/_0970_                        u_regs/_1404_ AO21x1_ASAP7_75t_R/Y, 4 loads
    reset_or_clear         inverted u_regs/_0811_                        u_regs/_1189_ OA21x2_ASAP7_75t_L/Y, 63 loads
    reset_or_clear         inverted u_regs/net6296                       u_regs/place6313 BUFx5_ASAP7_75t_L/Y, 3 loads
    id_read                none
    misrouted_any          inverted u_regs/_0024_                        u_regs/misrouted_any$_SDFF_PP0_ SDFHx1_ASAP7_75t_L/QN, 2 loads
    end_without_start      true     end_without_start                    u_round/_154_ AND5x1_ASAP7_75t_L/Y, 3 loads
    init_ignored           true     init_ignored                         u_round/_162_ AND2x2_ASAP7_75t_R/Y, 1 loads
    misrouted_sum[0]       inverted net5390                              u_regs/misrouted_sum\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L/QN, 3 loads

- No net carries CLEAR alone, so ``clear`` is built as NOR2(~(reset | clear), reset) and its
  complement as NAND2(reset | clear, ~reset). CLEAR never acts in a core reset.
- The event sums and ``*_any`` flags exist only as the flops' QN and their buffers, so each
  counter bit takes an inverter: an AO22 on the inverted sum for even bits, an OAI21 on the
  inverted old data for odd bits. The round control's two events are true nets.
- No net decodes address 0. ID bit 0 is NOR2 of ``u_regs/_1038_`` (address not 0, bit 5 left
  out) and ``u_regs/eco_b0_net_382`` (address bits 15 to 5 not 0), AND the inverse of
  ``u_regs/_1022_`` (a read access with address bits 1 and 0 at 0), in an AO22.

Patch and mapping
-----------------

``flow/b1/clear_keeps_events.eco`` has 30 gates: 29 for the change and one buffer for a slew
(below). ``flow/b1/eco_map.py`` places the gates that drive data pins first, each on the free
spare of its type with the least total distance to the pins it connects, then moves gates and
swaps pairs of one type until nothing improves (``build/b1_eco/eco_map.rpt``; distances are
Manhattan, um, from the spare to the nearest pin of each net it connects)::

    gate                       type   spare                           x        y  largest    total
    clear                      NOR2   spare_g52_nor2_0            83.86   136.49    33.51   102.06
    clear_n                    NAND2  spare_g49_nand2_0           77.81   138.65    18.52    69.31
    reset_or_clear_n           BUF    spare_g53_buf_0            100.95   138.91     9.91   238.41
    misrouted_count_0          AO22   spare_g38_ao22_0            61.42   125.42    33.51    81.30
    ...
    read_data_0                AO22   spare_g55_ao22_0           101.01   151.60    12.64    23.60

    Hold buffer hold9997 on upd_vertex[250] at (3.65, 58.45) is freed, its input on spare_g16_low (6.80 um)

    type    used  near  left
    AO22       6     6    50
    AOI21      2     9    54
    BUF        1    10    56
    INV       13    10    99
    NAND2      1    10    55
    NOR2       2     9    54
    OAI21      5     6    51
    XOR2       0    10    56

The change takes spares from groups 38, 39, 42, 49, 51 to 53 and 55, all within 25 um of the
register block. The farthest connection is 33.5 um (``clear`` to its farthest AO22).

Proof before routing
--------------------

The stage (``flow/b1/eco_stage.tcl``) clears dont_touch on the spares it takes and the 17 tie
nets it changes, connects the gates, moves the 13 data pins and 40 loads, bypasses the hold
buffer, sets dont_touch again on the tie nets and the freed buffer, writes
``5_5_patched.odb`` and proves it::

    eco_b1: 30 spares taken, 13 data pins and 40 other loads moved, hold9997 bypassed, 81 nets changed, 17 tie nets among them
    eco_cones: 10528 register inputs and outputs, 1221 differ in structure
    eco_proof: synthesis changes u_regs/dropped_count\[0\]/D
    ... the other eleven of the 13 ...
    eco_proof: synthesis changes u_regs/read_data\[0\]/D
    eco_proof: changed registers against the synthesis: 13 points, 13 to the solver, 0 differ
    eco_proof: 30845 other register inputs and outputs, 42 differ in structure
    eco_proof: other points against the start: 42 points, 42 to the solver, 0 differ
    ECO_PROOF PASS 13 changed data pins equal the synthesis, 30845 other points equal the start (42 of them by proof)

- B1's synthesis differs from B0's in exactly the 13 expected data pins (counter bits 0 to 3 of
  both counters, the four flags, read data bit 0). Every other register input and output port
  of the patched netlist equals B0's final netlist: 40 of the 42 that differ in structure sit
  behind the new buffer, and two in lane 7 behind the bypass.
- A wrong patch stops here. With ``misrouted_sum_2``'s inverter on ``u_regs/_0006_`` (bit 1's
  sum) in place of ``u_regs/_0007_``, the proof prints
  ``eco_proof: u_regs/misrouted_count\[2\]/D differs from the synthesis`` and
  ``ECO_PROOF FAIL 1 changed data pins differ from the synthesis, 0 other points from the start``;
  the sign-off's fault ``wrong_patch`` makes that change in the ECO netlist and sees the stage
  print ``ECO_PROOF FAIL``.

Routing and extraction
----------------------

The 81 nets whose pins changed (the 30 gates' nets, 13 old data nets, the loads' nets, the 17
tie nets, the port net) lose their wires, and global and detailed routing run incrementally
with every cell fixed and the fillers in place. Detailed routing took 6.2 minutes on 8 threads::

    [INFO DRT-0199]   Number of violations = 192.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    eco_b1: detailed route clean after 1 passes
    eco_b1 extracted: setup at slow 10.1 ps
    eco_b1 extracted: hold at fast 6.1 ps
    eco_b1 extracted: 0 pins over their slew limit, 0 over their capacitance limit
    eco_b1 extracted: port upd_vertex[250] worst setup 406.6 ps, worst hold 6.1 ps

The first two tries of the stage stopped at this extraction check, which is what it is for.
``u_regs/_0811_`` (~(reset | clear), an OA21x2 with 63 loads) left B0 at 318.0 ps against the
320 ps slew limit. With the ``clear`` gate on it, 31 of its loads read up to 324.3 ps; with the
gate moved to its buffer ``u_regs/net6296``, the coupling of the new wires still took 25 loads
to 321.7 ps. A spare buffer now drives its 40 loads right of x = 95 um, and the net is clean.
The change is one gate and 40 load lines in the ECO netlist, and repair stays off.

Layers changed
--------------

``make GRADE=b1 b1-layers`` (``flow/b1/layer_changes.py``) compares B0's and B1's GDS: the top
cell's own shapes and its via instances on each layer they hold, the placed cells and macros,
and every cell definition::

       layer name                  before     after  removed    added
      19/0   M1 drawing            204460    204489      132      161
      20/0   M2 drawing            908571    908927      821     1177
      21/0   V1 drawing            202827    202856      132      161
      25/0   V2 drawing            395522    395731      353      562
      30/0   M3 drawing            784015    784500      814     1299
      35/0   V3 drawing            102503    102621      121      239
      40/0   M4 drawing            197602    197864      273      535
      45/0   V4 drawing             33075     33125       42       92
      50/0   M5 drawing             50303     50396      113      206
      55/0   V5 drawing              5630      5643       25       38
      60/0   M6 drawing              9086      9105       44       63
      65/0   V6 drawing              1220      1220        3        3
      70/0   M7 drawing              1864      1864        5        5
    Cells and macros placed in the top cell: 160799 before, 160799 after, 0 removed, 0 added or moved
    Cell definitions that differ: 0
    LAYER_CHANGES PASS 13 layers changed, masks M1, M2, M3, M4, M5, M6, M7, V1, V2, V3, V4, V5, V6; no placed cell or cell definition changed

Every other layer, the front end (well to V0), V7, M8, V8 and M9 among them, has no change.
B1 needs 13 masks: M1 to M7 and V1 to V6. The M1 shapes are the M1 pads of changed V1 vias,
which this comparison counts as shapes without merging them with the cells' pins.

Sign-off
--------

``signoff run signoff/sutton_rlx_b1.toml -j 8`` (run 1) passed every check but ``record``,
which now needs one run with ``--record`` to write the stepping's row of ``runs/signoff.csv``.
Run 2, ``signoff run signoff/sutton_rlx_b1.toml -j 8 --record --out build/signoff/full_b1_2``
on the same layout, is B1's verdict::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 49 s
    PASS  grid         7 of 7 items passed, 62 s
    PASS  size         2 of 2 items passed, 70 s
    PASS  structure    6 of 6 items passed, 79 s
    PASS  design       14 of 14 items passed, 91 s
    PASS  macros       7 of 7 items passed, 162 s
    PASS  parasitics   3 of 3 items passed, 176 s
    PASS  electrical   13 of 13 items passed, 177 s
    PASS  equiv        6 of 6 items passed, 185 s
    PASS  slack        36 of 36 items passed, 188 s
    PASS  corners      11 of 11 items passed, 191 s
    PASS  crossings    5 of 5 items passed, 194 s
    PASS  frozen       9 of 9 items passed, 222 s
    PASS  bench        16 of 16 items passed, 228 s
    PASS  lvs          7 of 7 items passed, 304 s
    PASS  power        4 of 4 items passed, 438 s
    PASS  rtl          6 of 6 items passed, 449 s
    PASS  routing      6 of 6 items passed, 492 s
    PASS  coverage     3 of 3 items passed, 562 s
    PASS  ir           2 of 2 items passed, 579 s
    PASS  constrained  19 of 19 items passed, 719 s
    PASS  exceptions   3 of 3 items passed, 719 s
    PASS  clocks       16 of 16 items passed, 720 s
    PASS  sdc          23 of 23 items passed, 720 s
    PASS  gatesim      24 of 24 items passed, 842 s
    PASS  drc          3 of 3 items passed, 877 s
    PASS  mutants      2 of 2 items passed, 927 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       10 of 10 items passed, 590 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_sustained_updates_per_cycle=4.978 bench_peak_updates_per_cycle=8
      bench_ingress_to_write_cycles=8 synth_cells=60008 die_area_um2=25860 core_area_um2=24489
      cell_area_um2=8681.7 wire_length_um=4.1583e+05 power_mw=98.708 period_ns=1
      setup_slack_ns=0.010085 hold_slack_ns=0.006123 timed_endpoints=53833 exceptions=9
      excepted_endpoints=21000 max_delays_ns=1
    SIGNOFF PASS sutton_rlx_b1: 30 passed; not applicable: antenna, rebuilt, levels, record

It took 25.4 minutes on 8 jobs, in the build folder of dcdf018 after the layout was built again on
a new machine (``release-1.4.rst``). ``record`` is not applicable in a run that writes the
record: the 16 rows of ``sutton_rlx_b1`` in ``runs/signoff.csv`` come from it, and the release
run compares them.

- ``[frozen]`` against B0's final database, keeping ports, pins, pin order, outline, the clock
  tree and the base layers, with M8, V8 and M9 and no ``except``: every item 0 changes; 0 cells
  added, 0 removed, 0 resized, 0 moved, 84 nets rerouted (the stage's 81 and three that the
  router ripped up beside them).
- The faults: all ten fail as they should, among them ``wrong_patch`` (``ECO_PROOF FAIL``),
  ``spare_unlisted`` (the first used spare left out of the list, ``SPARE_INVENTORY FAIL``) and
  ``clear_drops_misrouted`` (``REGS_UNIT FAIL``).
- Mutants 28 of 30 and 20 of 20 in control logic. The survivors are release 1.0's two, which the
  draw numbers 17 and 18 here: the reset condition of ``u_regs.dropped_any`` in bank 0 and the
  enable of slice clock gate 7 stuck at 1.

Own checks
----------

``make GRADE=b1 -k checks`` on the same layout::

    XCHECK PASS
    CELL_REPORT PASS SLVT 0.99% of 61195 cells (limit 25%), utilization 45.16%, 52 units
    CLOCK_REPORT PASS skew 48.4 ps (limit 80), insertion delay 309.2 ps max, 260.8 min, 285.0 mean (limit 350), 10094 sinks, 0 SRAM pins gated alone
    SCAN_SHIFT PASS 16 chains shift, longest 672 flops
    IDLE_POWER PASS idle 0.831 mW, full load 28.781 mW of standard-cell power, 2.89% (limit 15%)
    RC_FIT FAIL flow/layer_rc.tcl: capacitance error mean +2.79% (limit 5%), 71.9% of 5459 nets within 15% (need 90%)
    MARGIN_TABLE PASS post-CTS slack of the worst 1000 endpoints at most 34.9 ps above signed-off slack (margin 35 ps), mean 0.9
    B1_SOURCES PASS 1 patched RTL files
    REGS_UNIT PASS rtl_b1/sutton_regs.sv (reads checked: 1033 in 8378 cycles)
    REGS_UNIT_MUTANTS PASS 22 of 22 caught (123 s)
    SPARE_INVENTORY PASS 56 groups, 587 cells (0.97%), 30 used and 1 freed as listed, worst distance 29.6 um (TIEHI, from scan_en_trunk)
    CONE_SLACK SS setup worst 172.7 ps at u_regs/init_ignored_seen$_SDFFE_PP0P_/D over 13 changed data pins
    CONE_SLACK FF hold worst 40.1 ps at u_regs/end_without_start_seen$_SDFFE_PP0P_/D over 13 changed data pins
    LAYER_CHANGES PASS 13 layers changed, masks M1, M2, M3, M4, M5, M6, M7, V1, V2, V3, V4, V5, V6; no placed cell or cell definition changed

The RC fit misses its spread target as on releases 1.0 to 1.3. The margin table stays at
34.9 ps. The spare inventory reads B1's list: 30 used, the freed buffer a spare, no fault, and
left within 30 um of the register block's centre: 8 NAND2, 7 NOR2, 7 INV, 7 AOI21, 4 OAI21,
9 XOR2, 4 AO22, 10 BUF.

Before and after
----------------

Release 1.0 is its sign-off run 9 (runs/signoff-3.rst) and ``make check-clock``, B0 its sign-off
run 2 (runs/b0-1.rst) and own checks, B1 its sign-off run 2 and ``make GRADE=b1 -k checks``.
Port figures are from the Liberty views of each (``make views``, ``make GRADE=b0 views``,
``make GRADE=b1 views``).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.0
     - B0
     - B1
   * - Setup, func at SS (grant loop, lane 6 to lane 0)
     - +10.5 ps
     - +10.1 ps
     - +10.1 ps
   * - Setup, func at TT and FF (``front_ready[3]`` to the scanner)
     - +158.7, +221.0 ps
     - +158.7, +220.7 ps
     - +158.5, +221.0 ps
   * - Setup, shift at SS (register address to a DROPPED_COUNT bit)
     - not recorded
     - +308.0 ps
     - +262.5 ps, through the new buffer
   * - Hold, func at FF
     - +6.1 ps, ``upd_vertex[250]`` to lane 7 ``slot_vertex[26]``
     - +6.0 ps, ``upd_vertex[251]`` to lane 7 ``slot_vertex[59]``
     - +6.1 ps, ``upd_vertex[250]`` to lane 7 ``slot_vertex[26]``
   * - Hold, func at SS and TT (``scan_in[14]`` to a lane 3 SI pin)
     - +28.0 ps, not recorded
     - +28.4, +14.6 ps
     - +29.3, +14.4 ps
   * - Changed data pins, worst setup at SS and hold at FF (``make cone-slack``)
     - none
     - +209.7, +32.8 ps over 67 pins
     - +172.7 (``init_ignored_seen``), +40.1 ps (``end_without_start_seen``) over 13 pins
   * - ``upd_vertex[250]``: setup and hold requirement in the Liberty view at SS (rise, fall)
     - -112.7, -104.8 ps; 138.8, 139.4 ps
     - -87.4, -76.5 ps; 114.4, 111.8 ps
     - -112.7, -104.8 ps; 138.9, 139.5 ps
   * - Round handshake inputs, setup room at SS and FF (port table)
     - +194.7, +365.2 ps
     - +187.0, +361.6 ps
     - +176.7, +355.8 ps
   * - Placed cells, cell area
     - 60,486, 8,619 um2
     - 61,195, 8,682 um2
     - 61,195, 8,682 um2
   * - Power on the workload at TT
     - 98.704 mW
     - 98.708 mW
     - 98.708 mW
   * - IR drop, VSS
     - 1.34%
     - 1.34%
     - 1.34%
   * - Skew, insertion delay
     - 49.7, 309.0 ps
     - 48.5, 310.6 ps
     - 48.4, 309.2 ps
   * - Spares used and left
     - none
     - 616 left
     - 30 used (13 INV, 6 AO22, 5 OAI21, 2 NOR2, 2 AOI21, 1 NAND2, 1 BUF), hold buffer freed, 587 left
   * - Layers changed against the previous layout
     - none
     - all (cells added and moved by legalization)
     - M1 to M7, V1 to V6
   * - Frozen against the previous layout
     - none
     - 824 added, 115 removed, 0 resized, 0 moved, 715 nets rerouted
     - 0 added, 0 removed, 0 resized, 0 moved, 84 nets rerouted

The shift setup at SS falls by 45.5 ps because the spare buffer now drives the far loads of
``u_regs/_0811_``. That path has 262 ps of room. Every other worst slack moves by at most 1 ps
from B0's, except the hold at FF, which returns to release 1.0's path and figure with the hold
buffer gone.

Testbench cases
---------------

The ``registers`` run with ``+stepping=b1`` passes on B1's RTL and in the sign-off's gate-level
runs of the routed netlist. Run once on B0's RTL with B1's checks, it stops at the ID (ten
errors, the bench's limit). With only B0's ID constant set to B1's value
(``build/tb_b1/sutton_regs_b0_id3.sv``), cases (a) and (b) fail there as they should::

    ERROR at 59120.840 ns: CLEAR and end without start at the first edge after a core reset: STATUS 00000100 on stepping b1
    ERROR at 60320.840 ns: CLEAR at a misrouted update in RELAX: count 0, STATUS 00000001 on stepping b1
    ERROR at 61290.840 ns: CLEAR at a dropped update in IDLE: count 0, STATUS 00000000 on stepping b1

``signoff run ... --only design,bench`` passed on all five levels with unchanged figures: 4.978,
8 and 8 updates a cycle and cycles on releases 1.0 and 1.2 and on B0 and B1, and 4.949, 8 and 8 on
the 1.1 GHz grade. ``--only mutants,coverage`` on B1 gave 28 of 30, 20 of 20, 99.79% of lines
and 98.60% of branches. STATUS bit 7's new term is checked by the unit bench alone.

Not checked, and found
----------------------

- The bench's cases ran with one seed, and at the five levels' clock periods only.
- The bench found that MISROUTED_COUNT counts an update three cycles after its transfer and
  DROPPED_COUNT two, where the interface note gave two for both. The RTL is unchanged in every
  release; the note now gives both figures.
- The layer comparison counts shapes and vias, not merged mask geometry, so the M1 pads that
  lie inside cell pins count as changed M1 shapes.
