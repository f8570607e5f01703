Whole sign-off runs on route-1
==============================

Two whole runs of ``signoff run signoff/sutton_rlx.toml`` judged the routed layout of route-1
(``flow-route.rst``). Both took about 20 minutes with ``-j 8`` and ``-j 6``.

Run 1 (configuration before commit 65b8aa1)
-------------------------------------------

::

    SIGNOFF FAIL sutton_rlx (not signed off): 9 passed; failed: gatesim, equiv, rtl, structure,
    placement, macros, grid, routing, antenna, power, drc, lvs, corners, parasitics, electrical,
    exceptions; open: crossings, ir, slack, clocks, faults, record

Fifteen of the failed checks failed only on pending rows with nothing under them, written
before the layout existed. Their own items passed, DRC and LVS included. The real misses were:

- crossings: 2,990 register-port crossings had no entry. Three entries (the two handshake
  levels as synchronizers, the request fields and the read data as qualified data) now pass.
- slack: setup in func at SS -101 ps on 87 SE pins of the ``reg_clk`` flops, fed from
  ``scan_en`` timed against ``clk``. ``scan_en`` is now timed against ``reg_clk`` and reaches
  the ``clk`` flops under the crossing bound.
- exceptions: two crossing bounds had no reason beside them.
- faults: the floorplan check's fault read ``2_floorplan.odb``, which the copy of the project
  leaves out. The fault now names it under ``needs``.
- ir and clocks, below.

Run 2 (commit 6baed88 configuration, ``--record``)
--------------------------------------------------

::

    SIGNOFF FAIL sutton_rlx (not signed off): 26 passed; failed: faults, record; open: ir, clocks;
    not applicable: frozen, antenna, rebuilt, levels
    figures: ... setup_slack_ns=0.006611 hold_slack_ns=0.005047 timed_endpoints=56833
    exceptions=9 excepted_endpoints=22200 ... power_mw=100.26

faults and record failed only on their pending rows, now removed, and ``runs/signoff.csv`` holds
the recorded figures. Two misses stand in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
     - Cause
   * - ir
     - VDD 3.92%, VSS 3.21%
     - 3%
     - Worst at the SRAM of bank 0 on the north edge. The grid over the north SRAM row needs
       more strap metal.
   * - clocks
     - 152.5 ps slew at TT on 192 clock pins
     - 60 ps
     - Each SRAM's two clock pins share a leaf buffer with 24 registers. The post-tree hook now
       gives each SRAM a buffer of its own, which has not been through a routed run.

Setup and hold met in both modes at both corners (+6.6 ps and +5.0 ps). Gate-level simulation
passed all 12 runs on both netlists from every start, and mutants, coverage, equivalence, DRC
and LVS passed. The SRAM view is typical only, so every figure on an SRAM path is an estimate.
