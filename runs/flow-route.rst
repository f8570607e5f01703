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
  hangs each SRAM clock pin on the nearest leaf buffer below its own bank gate, sets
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

``scan_en`` is held low in functional mode, and sign-off holds it there by case analysis. The
flow leaves it free only so that the shift paths get hold repair. The post-tree hook now cuts
setup from ``scan_en`` to ``reg_clk`` (``set_false_path -setup``, with its reason beside it).
The exception lives in the flow hook, not in ``constraints/func.sdc``, so sign-off never sees
it.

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
``g_bank[4].u_bank``, inside the 20 ps margin that repair aimed at.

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
