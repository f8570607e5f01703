Clock tree and routing of the full design
=========================================

These runs start from the placement of run 4 (``flow-place.rst``): ``scan_en`` buffer tree,
+33.5 ps at SS, 62,909 cells. Timing is at SS with 5% OCV and 30 ps of setup uncertainty, hold
at FF with 8 ps. The SRAM view is typical only, derated 10%, so every figure on an SRAM path
is an estimate. Each stage was started alone from the database of the one before (8 threads).

Clock tree
----------

The tree is built by ``clock_tree_synthesis`` under our own settings and two hooks:

- The 22 clock gates were fixed at the core centre at floorplan, so every gated subtree starts
  there.
- ``flow/scripts/clock_tree_setup.tcl`` estimates clock wires on M5 (19 ohm/um against the
  platform's 51) and takes the 16 SRAM clock pins off their bank's gated clock, so that the
  tree builder does not put the SRAMs on a macro tree of their own.
- ``CTS_ARGS``: BUFx12 root, BUFx4/8/12 LVT, sink clusters of 24 within 40 um, levels balanced
  across the gated branches, no non-default rule.
- ``flow/scripts/clock_tree_repair.tcl`` (``POST_CTS_TCL``, with ``SKIP_CTS_REPAIR_TIMING``)
  hangs each SRAM clock pin on the net of the nearest leaf buffer below its own bank gate
  (route-1; the sign-off section below gives the change that followed), sets
  ``::clock_tree_built``, sources ``constraints/func.sdc`` again (path in
  ``SUTTON_FUNC_SDC``), repairs setup and hold at the slow and fast corners with a 20 ps hold
  margin, and runs detailed placement.

cts-1 and cts-2 stopped on faults of the hook script (a flop has no output ``Y``, and the tree
builder's dummy loads are buffers without an output net). They decided nothing.

cts-3: scan_en into the reg_clk flops
-------------------------------------

Once the SDC was read with the built tree, 130 endpoints failed, every one an SE pin of a
``reg_clk`` flop fed from ``scan_en``::

    0* | ... | -166.869 | -172.3 | -14924.7 | 130 | u_reg_port/request_data\[16\]$_DFFE_PP_/SE
   69* | ... | -103.125 | -108.6 |  -9117.1 | 130 | u_reg_port/request_data\[27\]$_DFFE_PP_/SE

The input delay of ``scan_en`` now counts from the core clock's mean arrival (about 330 ps),
while the 1,000 ps crossing bound to ``reg_clk`` ignores only the capture latency. 330 + 500 ps
outside + 274 ps of tree + 60 ps of SE setup cannot fit, and repair stalled. The run was
stopped.

For cts-4 to route-1 the post-tree hook cut setup from ``scan_en`` to ``reg_clk``, on the
belief that sign-off holds ``scan_en`` low in functional mode. It does not. The first sign-off
run timed those paths and failed them::

    fail setup/func/SS: -0.10122 ns (at least 0), scan_en to u_reg_port/request_address[7]$_DFFE_PP_/SE;
    87 of 33491 endpoints miss, by 8.494 ns in all

The hook's exception is gone. A first change to ``constraints/func.sdc`` timed ``scan_en``
against both clocks and cut the core-clock view of its paths to ``reg_clk`` with a setup
false path. Sign-off then met every slack item but failed the crossing bound::

    fail crossings/func: clk to reg_clk: no bound on the paths to
    u_reg_port/acknowledge_synchronizer/data_out$_DFF_P_/SE, ... and 85 more

``scan_en`` is now timed against ``reg_clk`` alone, within the same 500 ps, and reaches the
``clk`` flops and clock gates through the 1,000 ps crossing bound from ``reg_clk``. That bound
counts from ``reg_clk``'s mean arrival (about 70 ps), so the tree fits it, and no exception is
added. The routed database was not rebuilt for this change.

cts-4 and cts-5
---------------

cts-4 repaired timing and then lost its database: ``report_clock_skew -clocks clk`` fails in
this OpenSTA (``can't read "clks": no such variable``). The reports now cover every clock and
are caught, so a failed report cannot lose the database. cts-5 is the same run::

    [INFO RSZ-0051] Resized 13 instances: 3 up, 0 up match, 0 down, 10 VT
    [INFO RSZ-0046] Found 9540 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 12009 hold buffers.

Setup met after repair (+2.0 ps, on a clock gate's SE). Detailed placement then left -9.2 ps on
``g_bank_gate[5].u_gate/u_icg/SE``. Hold at FF ended at -8.6 ps on two SI pins of
``g_bank[4].u_bank`` after detailed placement. Repair at global route cleared both.

Nearly all hold endpoints are SI pins. The chains are stitched by location across the gated
branches, so consecutive flops often sit on different subtrees, and the QN to SI hop has no
logic. The 12,009 buffers added 7.6% of cell area.

Clock arrival at SS after cts-5, the mean of early and late, over every ``clk`` sink:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Min (ps)
     - Mean (ps)
     - Max (ps)
   * - every clk sink
     - 10,686
     - 258.9
     - 321.9
     - 397.1
   * - SRAM clock pins
     - 8
     - 347.5
     - 371.8
     - 397.1
   * - bank and merge registers
     - 6,104
     - 300.1
     - 321.4
     - 377.5
   * - register block (ungated)
     - 195
     - 258.9
     - 304.4
     - 325.3
   * - ingress, crossbar, bitmap, scanner
     - 4,358
     - 305.2
     - 322.6
     - 333.7

So insertion delay is 397 ps against 350, and the spread over all sinks is 138 ps against
80. Without the SRAMs the spread is 119 ps. The low end is the ungated register block (its
synchronizers at 259 ps) and the high end is the bank subtrees and the SRAM pins. The SRAM of
bank 0 hangs 35 um from its leaf buffer. Both targets are missed by this tree, so the next run
must take:

- SRAM clock pins on a leaf buffer of their own placed beside the macro's pin, or on a leaf
  chosen by arrival rather than distance.
- A delay buffer ahead of the ungated register block, which sits 60 ps early.
- Chains stitched within one gated branch where possible, to cut the hold buffers.

Global route
------------

``flow/scripts/route_layers.tcl`` (``PRE_GLOBAL_ROUTE_TCL``) sets the layer adjustments from
the placed congestion: M2 0.45, M3 0.35, M4 0.20 and M5 to M7 0.15, in place of a flat 0.25.
The lower layers carry the pin access of the register channels, and the upper layers were
nearly empty. The first global route had no overflow::

    M2              422074        182932           43.34%             0 /  0 /  0
    M3              678684        276655           40.76%             0 /  0 /  0
    M4              631386        180601           28.60%             0 /  0 /  0
    M5              700169         99836           14.26%             0 /  0 /  0
    M6              480120         32344            6.74%             0 /  0 /  0
    M7              513701          1615            0.31%             0 /  0 /  0
    Total          3426134        773983           22.59%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 584045 um

Repair with global-route parasitics found 156 setup endpoints (all met by 7 Vt swaps, worst
+0.4 ps on ``g_bank_gate[4].u_gate/u_icg/SE``) and 457 hold endpoints (532 buffers, the worst
on the SRAM write data of bank 4). ASAP7 has no antenna rules, and the check found none::

    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

With no overflow and setup met, detailed routing was started.

Detailed route
--------------

Detailed routing took 24 minutes on 8 threads (12.8 GB peak) and converged to no violations::

    [INFO DRT-0199]   Number of violations = 23381.
    [INFO DRT-0199]   Number of violations = 3702.
    [INFO DRT-0199]   Number of violations = 2715.
    [INFO DRT-0199]   Number of violations = 54.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 453002 um.
    Design area 12421 um^2 51% utilization.

Wire by layer: M2 89.7 mm, M3 166.3 mm, M4 119.7 mm, M5 57.3 mm, M6 19.0 mm, M7 1.0 mm, and
nothing above M7. 793,249 vias.

Final report and GDS
--------------------

Fill, the final report and the GDS followed. ``flow/scripts/final_layers.tcl`` gives M8 and M9
the extraction rules' resistance, so the drop analysis no longer stops with PSM-0021.
``flow/scripts/final_timing.tcl`` reads the extracted SPEF once for each corner and writes
``final_summary.rpt``::

    setup at SS  WNS     11.5 ps  TNS        0.0 ps
    setup at FF  WNS    193.5 ps  TNS        0.0 ps
    hold at SS   WNS     34.5 ps  TNS        0.0 ps
    hold at FF   WNS      5.0 ps  TNS        0.0 ps
    cells           76091
    SLVT cells         40 (0.1%, cap 25%)
    utilization      50.7%

The flow's own drop analysis (stock power estimate, slow corner, every M9 strap a source) read
3.44% on VDD and 2.87% on VSS against the 3% target. The GDS merged with the SRAM left empty
(``GDS_ALLOW_EMPTY = fake.*``)::

    [WARNING] LEF Cell 'fakeregfile_128x64' ignored. Matches GDS_ALLOW_EMPTY.
    [INFO] No orphan cells in the final layout

Clock latency at SS from the routed tree (``report_clock_latency``, rise)::

      223.3         network latency u_regs/request_synchronizer/first_stage$_DFF_P_/CLK
              385.1 network latency g_bank[2].u_bank/u_sram/u_macro/rclk
    ---------------
      223.3   385.1 latency
              161.9 skew

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree (cts-5)
     - Global route
     - Routed (route-1)
   * - Setup WNS at SS (ps)
     - -9.2
     - +0.4
     - +11.5
   * - Hold WNS at FF (ps)
     - -8.6
     - met with 20 ps margin
     - +5.0
   * - Cells with taps, without fill
     - 80,031
     - 80,563
     - 80,563
   * - Cell area with taps (um2)
     - 10,135
     - 10,174
     - 10,174
   * - Overflow
     - not run
     - 0
     - 0
   * - DRC markers
     - not routed
     - not routed
     - 0

What failed or was not checked
------------------------------

- Clock skew (162 ps) and insertion delay (385 ps rise, 396 ps fall) miss the 80 ps and
  350 ps targets. The causes and the next changes are under cts-5 above.
- The flow's drop estimate (3.44%) is over the 3% target. Sign-off's own drop check, with the
  workload's activity and 5 mW a SRAM, was not read here.
- The flow's figures were taken with the hook's ``scan_en`` exception. Sign-off's first run
  on route-1 (below) read the ``constraints/func.sdc`` of that time.
- 12,541 hold buffers (12,009 after the tree, 532 at global route) are mostly on the scan
  chains.

Sign-off of route-1
-------------------

``make signoff`` (``signoff run signoff/sutton_rlx.toml -j 8 --out build/signoff/full``, made
with ``-o final`` so that the routed database was not rebuilt) took 19 minutes::

    SIGNOFF FAIL sutton_rlx (not signed off): 9 passed; failed: gatesim, equiv, rtl, structure,
    placement, macros, grid, routing, antenna, power, drc, lvs, corners, parasitics, electrical,
    exceptions; open: crossings, ir, slack, clocks, faults, record

Fifteen of the sixteen failed checks fail only on ``nothing fails under the pending row
sutton_rlx:CHECK: remove the row``: their own items passed on this layout (routing, DRC, LVS,
equivalence, gate simulation, antenna and the rest). Hold at FF read +5.0 ps, as in the flow.
What is left:

.. list-table::
   :header-rows: 1

   * - Check
     - Sign-off's line
     - Cause and action
   * - exceptions
     - 2 of 9 exceptions have no reason: set_max_delay at constraints/func.sdc:74, 75
     - Each crossing bound now has a comment of its own, in both mode SDCs.
   * - slack
     - setup/func/SS -101 ps, scan_en to u_reg_port/request_address[7]/SE, 87 endpoints
     - The flow-only exception described under cts-3. ``scan_en`` is now timed against
       ``reg_clk`` in ``constraints/func.sdc``.
   * - clocks
     - slew/func/TT and slew/shift/TT 152.5 ps (at most 60), 192 of 10,765 pins
     - Each SRAM's two 25 fF clock pins hang on a BUFx8 leaf with 24 registers (eight leaves
       of 24 registers, so 192 pins). The post-tree hook now gives each SRAM a BUFx12 of its
       own beside its pins, driven from the leaf's input net.
   * - clocks
     - port_skew/func/SS/clk 50.2 ps (at most 50), u_regs/request_synchronizer/first_stage
     - The ungated register block is 50 to 60 ps early. Not fixed yet.
   * - ir
     - drop/VDD 3.92%, drop/VSS 3.21% (at most 3), at the SRAM of bank 0
     - Not fixed yet. The drop sits at the SRAM's M4 supply bars under the M5 macro straps.
   * - crossings
     - 2990 crossings with no [[crossing]] entry
     - The sign-off configuration has no [[crossing]] entries for the register port yet.
   * - faults
     - rotated_macro: check_floorplan.tcl, 43 basic_ios::clear: iostream error
     - The fault run's copy of the project leaves out built files over 1 MB, and the check
       reads ``2_floorplan.odb``. The configuration must list it under ``needs``.

The fixes to ``constraints/`` were checked by sign-off on the same layout
(``signoff run signoff/sutton_rlx.toml --only timing -j 8 --out build/signoff/timing``).
Every slack, crossing-bound, exception, SDC, corner, parasitics and electrical item passed,
and so did port skew, whose mean moved with ``scan_en``. Only the clock slew stays::

    OPEN  clocks       14 of 16 items passed, 677 s
            fail slew/func/TT: 152.51 ps (at most 60), g_bank[2].u_bank/entry_best[3][22]$_DFFE_PP_/CLK; 192 of 10765 pins over
    PASS  constrained  19 of 19 items passed, 677 s
    PASS  sdc          23 of 23 items passed, 678 s
    figures: period_ns=1 setup_slack_ns=0.006611 hold_slack_ns=0.005047 timed_endpoints=56833 exceptions=9 excepted_endpoints=22200

The remaining failures of that run (slack, exceptions) are again only pending rows with
nothing under them. The ``reg_clk`` to ``clk`` bound now covers the ``scan_en`` paths too, so
22,200 endpoints lie under an exception, against 974 before.

The SRAM clock buffer was tried on the tree of cts-5 alone (placement and connections). It
has not been through a routed run.

Hand-off views
--------------

``make views`` (with ``-o final``) wrote under ``build/views/``: the GDS, the final netlist and
SPEF (copies of the flow's), a LEF abstract, Liberty at the slow and the fast corner, and the
SDC of each mode as read on the routed database. Each Liberty view was written in a session
with one corner loaded, from a copy of ``constraints/func.sdc`` without ``set_driving_cell``.
The clock-to-output of ``upd_ready[0]`` is 407 ps in the slow view and 234 ps in the fast
one at the smallest load, so the corners did not mix. The views were not read back by any
tool.
