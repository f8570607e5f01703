Speed grade sutton_rlx_1100: trials, routed run, ECO and sign-off
=================================================================

The 1.1 GHz grade runs release 1.0's synthesis at a 909 ps core clock (specification, Speed grade
of 1.1 GHz). Every figure below is setup at SS with 5% OCV and 30 ps of uncertainty against the
grade's SDC (``constraints/func_1100.sdc``) and hold at FF, unless a row says otherwise. Stage
figures are the flow's own or ``scripts/path_causes.tcl`` run on the stage database with the
fitted RC table; routed figures are from extracted parasitics. All runs were made at commit
401f5fb or with its flow settings, on this machine, with floorplan, placement and the tree on
4 threads and the later stages on 8.

Starting point: release 1.0 timed at 909 ps
-------------------------------------------

Release 1.0's layout (flow variant ``eco``, rebuilt in this session by ``make eco`` at commit
401f5fb with the same final report as route-3: setup +10.5 ps, hold +6.7 ps, 60,486 cells) was
timed with the grade's SDC (``scripts/endpoint_slack.tcl``, ``scripts/path_causes.tcl``):

- worst setup -80.5 ps; of 31,988 endpoints 599 are below 0, 725 below 25 ps and 11,408 below
  100 ps, all of those below 0 in the ingress lanes (the grant loop);
- worst path: ``g_lane[6].u_ingress/head_valid`` under lane gate 3 (launch clock 290.7 ps) to
  ``g_lane[0].u_ingress/head_distance[10]`` under lane gate 0 (early capture clock 248.7 ps),
  913.3 ps of data path through 14 cells (8 LVT, 5 RVT, 1 SLVT), 790 ps of it in cells and
  35 ps in wires;
- the lane gates' branches (mean register clock arrival at SS): 285.5, 290.5, 271.0 and 290.7 ps,
  19.7 ps apart;
- ``front_ready[1]`` through its hold buffer to ``u_scanner/emit_bits[6]``: -21.0 ps (design
  review row G1).

The grant loop's data path is almost all cell delay in LVT and RVT cells, so wires and placement
are not its cause; faster cells and the clock branches are.

Trials to the tree
------------------

Each trial is the grade's SDC with the flow's ``repair_design`` at a 20% slew and capacitance
margin. Leakage is that of the standard cells on the post-tree database (``scripts/leakage.tcl``).

.. list-table::
   :header-rows: 1

   * - Trial
     - Idea
     - Placed setup
     - Post-tree setup (grant loop)
     - SLVT after the tree
     - Hold buffers at the tree
     - Leakage SS / TT
   * - a (``base_1100_a``)
     - release flow at 909 ps
     - +12.3 ps, nothing to repair
     - -3.9 ps (-3.9 ps), 32 endpoints below 0
     - 601 (1.0%)
     - 1,369
     - 530.9 / 59.27 uW
   * - b (``base_1100_b``)
     - a, with placement repair to 85 ps and post-tree repair to 35 ps of setup margin
       (release 1.0's margin table)
     - +81.3 ps; 157 cells resized (137 Vt swaps, 20 upsized), 12 buffers
     - +37.1 ps (+45.3 ps)
     - 725 (1.2%)
     - 1,117
     - 536.7 / 60.29 uW
   * - c (``base_1100``)
     - b, with the lane gates balanced after the tree
     - b's placement
     - +37.1 ps (+48.8 ps)
     - 726 (1.2%)
     - 1,215 (1,117 and 98 after the balance)
     - 536.9 / 60.31 uW

Trial a met setup at placement with +12 ps of ideal-clock slack, so the placement repair found
nothing to do, and the tree's skew and derates then took the grant loop below zero. It went on
to global route, which had no overflow (20.9% of the tracks used) and found -29.3 ps before its
repair and +2.0 ps after, with 102 more hold buffers; it was not routed further. Trial b put the
slack in at placement, where the grant loop, merge and scanner cones were resized and swapped to
faster Vt while cells could still move. It cost 124 more SLVT cells and 1% more leakage, and
took 252 fewer hold buffers.

Lane gate balance (trial c)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the tree of trial c, before the balance, the lane branches' means were 299.5, 286.1, 296.2
and 300.9 ps in the tree step's timing (both corners loaded). Lane gate 1 was 14.7 ps early and
got a ``BUFx6f_ASAP7_75t_SL`` in front of its clock pin, which left it 1.1 ps off the latest::

    lane gate balance: g_lane_gate\[1\].u_gate/u_icg 14.7 ps early, BUFx6f_ASAP7_75t_SL in front
      of its clock pin, now 1.1 ps off

Lane gate 2 was 4.7 ps early, inside the 5 ps threshold, and was left. In ``path_causes``'s
timing at SS the branches went from 309.1, 291.2, 304.1 and 309.8 ps (trial b) to 309.1, 304.6,
303.4 and 309.1 ps (trial c). The worst grant-loop path moved from lane gate 0 to lane gate 1
(+45.3 ps) to lane gate 0 to lane gate 2 (+48.8 ps): the balance returned 3.5 ps at the tree, not
the 15 ps the plan expected, because the next pair of branches, 5.7 ps apart, then limited, and
most of the remaining launch-to-capture difference on the worst path is the 5% derate on each
branch below the common point.

Routed run and ECO
------------------

Trial c was routed (flow variant ``base_1100``) and its ECO run (``eco_1100``).

- Global route: no overflow, no setup violation to repair, 91 hold buffers. ``repair_design``
  with the 20% margin found nothing to repair.
- Detailed route: 23.7 minutes, converged to 0 violations.
- ``final_summary.rpt`` of the routed run::

      setup at SS  WNS     32.6 ps  TNS        0.0 ps
      setup at FF  WNS    205.6 ps  TNS        0.0 ps
      hold at SS   WNS     -4.4 ps  TNS       -4.4 ps
      hold at FF   WNS     -6.0 ps  TNS       -6.0 ps
      slew limit          0 pins over
      cap limit           0 pins over

- ECO (``5_4_eco.log``). Before: 0 pins over their slew or capacitance limit on the routed
  run's SPEF. Its ``repair_design`` at a 20% slew margin changed no cell. Setup had nothing to
  repair; hold was repaired from -8.6 ps to +6.3 ps with seven ``BUFx2_ASAP7_75t_R``, and the
  extraction of the result gave::

      eco extracted: setup at slow 32.6 ps
      eco extracted: hold at fast 5.9 ps
      eco extracted: 0 pins over their slew limit, 0 over their capacitance limit

The flow's own repair left no slew or capacitance miss after extraction (design review row G2):
the ECO's slew repair, kept as the guard, had nothing to change. On release 1.0 the flow left 50
pins over the limit on one bitmap net, where the ECO put three buffers on two nets.

Worst paths of the grade (routed, ECO)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Setup at SS +32.6 ps: ``g_lane[6].u_ingress/head_index[2]`` under lane gate 3 (launch clock
  277.6 ps) to ``g_lane[1].u_ingress/head_distance[5]`` under lane gate 0 (early capture clock
  238.3 ps), 802.4 ps of data path through 16 cells (12 LVT, 3 RVT, 1 SLVT), 691.7 ps in cells.
  Against release 1.0 at 909 ps the data path is 111 ps shorter; the lane branches' means are
  274.4, 276.5, 278.2 and 277.6 ps, 3.8 ps apart against 19.7.
- ``front_ready``: worst +42.3 ps at SS, ``front_ready[2]`` to ``u_scanner/front_distance[83]``;
  the path of design review row G1, which was -21.0 ps, is no longer among the worst three.
- Of the 31,988 endpoints none is below 25 ps and 10,736 are below 100 ps.

Margin table of the grade
-------------------------

``scripts/margin_table --write --table flow/setup_margins_1100.mk`` on this run::

    stage           WNS        TNS    mean     p90     max  margin
    place          81.3        0.0    35.1    43.9   101.1     105
    cts            37.1        0.0    -1.0    20.5    73.4      75
    signed-off     32.6        0.0
    MARGIN_TABLE PASS wrote flow/setup_margins_1100.mk: place 105 ps, cts 75 ps

The grade's table (105 and 75 ps) is wider than the release's (85 and 35 ps) that the flow
repairs to. On average the worst 1,000 endpoints lost nothing from the tree to sign-off (mean
-1.0 ps); the widest single difference, 73.4 ps, sets the margin.

Sign-off run 1 of the grade
---------------------------

``signoff run signoff/sutton_rlx_1100.toml -j 8 --record`` (version 1.6d) on this layout, about
15 minutes with the faults::

    PASS  electrical   13 of 13 items passed, 124 s
    PASS  slack        36 of 36 items passed, 125 s
    PASS  lvs          7 of 7 items passed, 180 s
    PASS  routing      6 of 6 items passed, 729 s
    PASS  drc          3 of 3 items passed, 771 s
    PASS  power        4 of 4 items passed, 776 s
    PASS  mutants      2 of 2 items passed, 827 s
    PASS  ir           2 of 2 items passed, 858 s
    PASS  faults       5 of 5 items passed, 461 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sutton_rlx_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

- slack: setup +32.6 ps at SS (the grant loop above), +149.9 ps at TT and +207.4 ps at FF;
  hold +24.8 ps at SS, +14.4 ps at TT and +5.7 ps at FF (``scan_in[0]`` to a lane 6 SI pin);
  shift mode setup +275.8 ps at SS, hold as in ``func``.
- clocks: port skew 19.1 ps at SS (limit 45.45 ps, 0 of 1,425 port registers over), clock slew
  42.9 ps at TT (limit 60 ps).
- electrical: 0 pins over slew or capacitance in either mode at any corner.
- ir: VDD 1.40% (9.81 mV at the SRAM of bank 2), VSS 1.46% (10.2 mV at the SRAM of bank 1), with
  5.5 mW for each SRAM.
- power: 107.7 mW on the workload at TT with ``clk`` at 909 ps (83.6 mW of it the SRAMs).
- mutants: 27 of 30 and 20 of 20. Survivors 16 and 17 are release 1.0's. Survivor 13 inverts
  ``lower_best[2]`` in ``merge`` of bank 3 (an update that hits pending-buffer entry 2 of bank 3
  is merged only when it is not lower). The same draw on release 1.0's configuration (``signoff
  run signoff/sutton_rlx.toml --only mutants``, in this session) lists the same 30 mutants and has
  run ``test=random`` catch mutant 13 at 1.0 ns. At 909 ps the bench's traffic against the
  register clock moves, and no run shows the difference at the ports; the bench stays locked for
  the grade, so no run can be added. It stands in ``signoff/pending`` and the specification.
- faults: the grade's SDC generator, the SLVT cap, the clock report, the margin table and idle
  power each failed on its planted fault.
- bench 4.949 updates a cycle sustained, 8 peak, 8 cycles ingress to write; coverage 99.79% of
  lines and 99.52% of branches.

Own checks of the grade
-----------------------

``make GRADE=1100 -k checks`` on the same layout::

    XCHECK PASS
    XCHECK PASS
    CELL_REPORT PASS SLVT 1.20% of 60565 cells (limit 25%), utilization 44.96%, 52 units
    CLOCK_REPORT PASS skew 54.7 ps (limit 80), insertion delay 309.3 ps max, 254.6 min, 279.0 mean (limit 350), 10094 sinks
    SCAN_SHIFT PASS 16 chains shift, longest 672 flops
    IDLE_POWER PASS idle 0.886 mW, full load 31.683 mW of standard-cell power, 2.80% (limit 15%)
    RC_FIT FAIL flow/layer_rc.tcl: capacitance error mean +2.79% (limit 5%), 71.3% of 5444 nets within 15% (need 90%)
    MARGIN_TABLE PASS post-CTS slack of the worst 1000 endpoints at most 73.4 ps above signed-off slack (margin 75 ps), mean -1.0

The RC fit's spread is missed as on release 1.0 (design review row G4), and stays listed.

Before and after
----------------

Release 1.0 (route-3 with its ECO, its sign-off run 9 and own checks, ``signoff-3.rst``) against
the grade (this run). Leakage is from ``scripts/leakage.tcl`` on both final layouts with their
SPEF, in this session; standard-cell power on the workload is the idle-power check's full-load
figure at each grade's period.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 at 1.0 GHz
     - Grade at 1.1 GHz
   * - Setup at SS (worst path)
     - +10.5 ps (grant loop, lane gate 3 to 0)
     - +32.6 ps (grant loop, lane gate 3 to 0)
   * - Setup at TT (worst path)
     - +158.7 ps (``front_ready[3]`` to ``u_scanner/front_vertex[113]``)
     - +149.9 ps (``front_ready[2]`` to ``u_scanner/front_distance[91]``)
   * - Setup at FF (worst path)
     - +221.0 ps (``front_ready[3]`` to ``u_scanner/front_vertex[113]``)
     - +207.4 ps (``scan_en`` to ``u_round/phase[2]``, scan enable pin)
   * - Hold at SS (worst path)
     - +28.0 ps (``scan_in[14]`` to a lane 3 scan input)
     - +24.8 ps (``scan_in[5]`` to ``g_bank[7].u_merge/near_distance[45]``, scan input)
   * - Hold at FF (worst path)
     - +6.1 ps (``upd_vertex[250]`` to ``g_lane[7].u_ingress/slot_vertex[26]``)
     - +5.7 ps (``scan_in[0]`` to ``g_lane[6].u_ingress/slot_vertex[17]``, scan input)
   * - Setup at SS in shift mode
     - not recorded
     - +275.8 ps
   * - SLVT share of cells
     - 1.01%
     - 1.20%
   * - Standard-cell leakage at SS
     - 528.4 uW
     - 537.0 uW (+1.6%)
   * - Standard-cell leakage at TT
     - 59.04 uW
     - 60.32 uW (+2.2%)
   * - Standard-cell power on the workload (TT)
     - 28.777 mW at 1.0 ns
     - 31.683 mW at 909 ps
   * - Idle standard-cell power
     - 2.88%
     - 2.80%
   * - Total power on the workload (sign-off, TT)
     - 98.7 mW
     - 107.7 mW
   * - Hold buffers (tree, global route, ECO)
     - 1,339, 111, 40
     - 1,215, 91, 7
   * - Cells, cell area
     - 60,486, 8,619 um2
     - 60,565, 8,633 um2
   * - Skew, insertion delay (``make check-clock``)
     - 49.7 ps, 309.0 ps
     - 54.7 ps, 309.3 ps
   * - IR drop VDD, VSS
     - 1.28%, 1.34% (5 mW SRAMs)
     - 1.40%, 1.46% (5.5 mW SRAMs)
   * - RC fit: mean, nets within 15%
     - +3.04%, 72.2% of 5,446
     - +2.79%, 71.3% of 5,444
   * - Margin table (place, tree)
     - 85 ps, 35 ps; check 34.9 ps
     - 105 ps, 75 ps; check 73.4 ps

Release 1.0 beside the grade
----------------------------

The grade adds files and leaves release 1.0's build as it was released (design review row G3):

- Every file that release 1.0's layout build reads is unchanged since its release commit
  db5c237: ``git diff --stat db5c237`` over ``rtl/``, ``tb/``, ``model/``, ``design.json``,
  ``constraints/func.sdc`` and ``shift.sdc``, ``flow/config.mk``, ``flow/tech.py``,
  ``flow/layer_rc.tcl``, ``flow/setup_margins.mk``, the 19 hook scripts of ``flow/scripts/``
  that db5c237 has, and ``signoff/sutton_rlx.toml`` and its limits prints nothing.
- The Makefile changed. ``make -n -B`` with db5c237's Makefile and with this one prints the same
  commands for every stage of the release (``synth`` to ``final`` and ``eco-layout``). For
  ``checks`` it differs only where the new Makefile passes release 1.0's defaults by name
  (``SDC_FILE=constraints/func.sdc``, ``--period 1.0``, the ``build/checks/`` folders, the table
  ``flow/setup_margins.mk``).
- ``make eco`` at commit 401f5fb rebuilt release 1.0 in this session (8 threads, from synthesis)
  to the same final report as route-3 with its ECO::

      setup at SS  WNS     10.5 ps  TNS        0.0 ps
      setup at FF  WNS    216.7 ps  TNS        0.0 ps
      hold at SS   WNS     31.1 ps  TNS        0.0 ps
      hold at FF   WNS      6.7 ps  TNS        0.0 ps
      cells           60486
      cell area        8619 um2
      SLVT cells        608 (1.0%, cap 25%)

  Its base variant's report also equalled route-3's (setup -6.5 ps, 60,443 cells).
