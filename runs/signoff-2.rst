Whole sign-off run on route-2 with the hold ECO
===============================================

Run 3 of ``signoff run signoff/sutton_rlx.toml -j 8 --record`` judged the layout of flow
variant ``eco`` (route-2 of ``flow-route-2.rst``, ECO stage of commit 9c4e894), with the
configuration of that commit and the pending list holding only the RC fit, which the command
does not judge. It took about 16 minutes and wrote the figures to ``signoff.csv``::

    PASS  faults       6 of 6 items passed, 517 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sutton_rlx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

What the command printed for the items that were open on route-1 and for timing:

.. list-table::
   :header-rows: 1

   * - Item
     - route-1, run 2
     - route-2 ECO, run 3
   * - ``ir`` drop on VDD (limit 3%)
     - 3.92%
     - 1.2854%, 9 mV at the SRAM of bank 2
   * - ``ir`` drop on VSS (limit 3%)
     - 3.21%
     - 1.3409%, 9.39 mV at the SRAM of bank 1
   * - ``clocks`` slew at TT (limit 60 ps)
     - 152.5 ps on 192 pins
     - 35.086 ps, 0 of 10,765 pins over
   * - ``clocks`` port skew at SS, ``clk`` (limit 50 ps)
     - passed
     - 16.1 ps
   * - ``slack`` setup, func at SS
     - +6.6 ps
     - +7.4 ps, ``front_ready[2]`` to ``u_scanner/emit_row[0]``
   * - ``slack`` hold, func and shift at FF
     - +5.0 ps
     - +4.9 ps, ``u_round/init_word[1]`` to the bank 3 SRAM's ``waddr_in[1]``
   * - ``slack`` hold, func at SS
     - not recorded
     - +17.4 ps, ``scan_in[11]`` to a bank 2 SI pin

The notes that the command printed stand as it wrote them:

- timing: paths that touch ``fakeregfile_128x64`` are estimates, since its timing view is
  typical only; one set of RC rules serves the slow and the fast corner.
- drc: the SRAMs are black boxes taken as their LEF pins; the deck ran on 58 of the die's 289
  windows (``--seed`` draws others); 39,180 markers lie in 15 rules that stock blocks break
  too, and are not judged. The other windows were not run by the deck. The flow's detailed
  route and the command's ``routing`` check (0 violations, 0 shorts, 0 of 65,814 nets open)
  cover the whole die for routing rules only.
- ir: static, with ideal supplies, VDD over its 14 pin shapes on M9 and VSS over its 15.
- mutants: the four survivors listed in the specification (16, 17, 21 and 91).

The six faults, each in a copy of the project, failed their checks as they should::

    ready_without_reset: the command exited with 1 and printed 'XCHECK FAIL'
    slvt_swap: the command exited with 2 and printed 'CELL_REPORT FAIL'
    rotated_macro: the command exited with 2 and printed 'FAIL macro orientation'
    scan_short: the command exited with 2 and printed 'SCAN_SHIFT FAIL'
    late_sram_clock: the command exited with 2 and printed 'CLOCK_REPORT FAIL'
    gates_open: the command exited with 2 and printed 'IDLE_POWER FAIL'

Run 4, on the same layout
-------------------------

Run 4 (``signoff run signoff/sutton_rlx.toml -j 8``, without ``--record``) judged the same
layout with version 1.6d of the command, at commit f5ed2a4. Its record check compared the 16
figures with ``signoff.csv`` and found each equal to its recorded value::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sutton_rlx: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Run 5, with ten faults
----------------------

Run 5 judged the same layout at commit 3181215, whose configuration holds the four new faults of
``check-faults.rst`` and whose scan shift reads the scan definition. It passed, with the same
figures::

    PASS  faults       10 of 10 items passed, 501 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sutton_rlx: 30 passed; not applicable: frozen, antenna, rebuilt, levels
