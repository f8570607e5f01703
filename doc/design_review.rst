Design review
=============

The plan was reviewed before design work by working concrete cases through it: ordinary
operation, limits and mode changes, and budgets. A second pass on the plan and the requirements
added rows S1 to S4. Each row is a fault shown by a failing case, with its fix and the test or
run that covers it. The specification in this folder carries every fix.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Clock gates held the synchronous reset away from gated flops. At power-up in IDLE every
       enable was low, so ``upd_ready`` and ``front_valid`` stayed unknown and stale valid bits
       wrote garbage in the first round. A frontier beat waiting on ``front_ready`` froze the
       same way.
     - high
     - Each gate enable is the unit's work enable OR the internal core reset OR the unit holding
       data. The minimum ``rst_n`` length covers the reset pipeline and the gate latch.
     - Four-state simulation after reset (``make xcheck``), gate-level runs from random starts
       (signoff gatesim), bench runs ``reset_core`` and ``reset_port`` (random start states, both
       resets together).
   * - R2
     - Stored 5, update 10 misses and reads, the compare finds 10 not lower, update 7 hits in
       the same or next cycle. Rewriting wrote 7 over 5 and set the frontier bit, retiring lost
       a 3 that arrived in the compare cycle.
     - high
     - Entries keep ``stored`` and ``best`` and a dirty flag. Dirty is set only when ``best``
       is below ``stored``, and only a dirty write slot writes and sets the bitmap bit.
     - Bank Murphi model (``make model``), bench run ``hazards`` (stored 5 then 10 then 7,
       stored 8 then 10 then 7, in relative cycles 0 to 5).
   * - R3
     - Four live entries and a miss at B1 with more updates for the bank in X1 to M2. Holding B1
       alone overwrote them, and holding them all needed a path from B1 to the arbiters.
     - high
     - Every event owns the write slot two cycles later and a bank takes one event a cycle, so
       at most three entries are live. The buffer never fills (row B1 sets it at three entries), and
       the bank never stalls.
     - Bank Murphi model invariant, and the RTL assertion that a miss finds a free entry in
       every bench run.
   * - R4
     - A 128 um core has a 43 um middle third, and four macros of 8.36 um with 15 um pin
       channels need 63 to 93 um.
     - medium
     - Each SRAM row is two facing pairs (MY, a shared channel of 20 to 30 um, R0), centred.
     - Floorplan script and the CI floorplan check (orientation, channels, keep-outs), and the
       congestion map of the first placement.
   * - R5
     - The INIT write reaches the core at the edge that samples ``round_start_valid``. RELAX
       never opens, or INIT is acknowledged and never done.
     - medium
     - ``round_start_ready`` is low while an INIT is pending. INIT outside IDLE is ignored and
       flagged.
     - Round Murphi model, bench run ``init``.
   * - R6
     - The core raised its acknowledge level and ``rst_n`` cleared it 1 ns later. The host got
       ``reg_ack`` with reset data, or the write was done twice.
     - medium
     - The core side's acknowledge level and read data clear on the falling request, not on
       ``rst_n``. A write acknowledged just before a core reset is overwritten by the defaults.
     - Bench run ``reset_transfer`` (``rst_n`` asserted in each cycle of a register transfer).
   * - R7
     - A core reset in FLUSH or DRAIN with ``round_end_valid`` held, or in RELAX with lanes
       backlogged. The tile waited in IDLE for a start and the router for a ready.
     - medium
     - In IDLE the tile accepts and drops updates (DROPPED_COUNT) and answers
       ``round_end_valid`` at once with a CHANGED_COUNT of zero, flagged in STATUS.
     - Bench run ``reset_core`` (reset in RELAX, FLUSH and DRAIN), round Murphi model.
   * - S1
     - Tile B ends its round while tile A still drains. An update that A's edge fetcher derives
       from the frontier reaches B in IDLE and is dropped, and A has already cleared the bit.
       If B is still in DRAIN its ``upd_ready`` is low, and the router and the fetchers fill up.
     - high
     - The interface requires the edge fetcher to store the frontier (up to 2,048 entries a
       tile) and to send derived updates only after every tile has accepted the next start.
     - Round Murphi model with two tiles, bench run ``ownership`` (updates in IDLE dropped and
       counted, traffic across the start and end transfers).
   * - S2
     - A core reset keeps the SRAM distances but clears the bitmap. A replayed round finds the
       lowered distance already stored, sets no bit, and the vertex never enters the frontier.
     - high
     - A core reset sets STATUS bit 8 (INIT needed). The specification requires INIT on every
       tile and a restart from the source after a core reset.
     - Bench run ``reset_core`` (recovery with INIT and a new round).
   * - S3
     - Port delays counted from the ``clk`` port would leave a frontier output 470 ps less the
       350 ps insertion, and 520 inputs would need 350 ps of hold delay each.
     - none
     - Not a fault of this design. Port budgets are set with ``at_mean_arrival``, so they count
       from the mean clock arrival at the registers, and port registers stand within 30 ps of
       that mean.
     - Sign-off timing after the clock tree (port budgets and port-register skew).
   * - S4
     - A CONTROL.INIT write and a start transfer take effect at one edge in IDLE. The plan gave
       no priority.
     - medium
     - The start wins. The INIT is ignored and sets STATUS bit 7.
     - Round Murphi model, bench run ``init`` (write before, at and after the start edge).

Work on the RTL and its tests found three more faults. The fix of B1 changes the architecture
after RTL freeze, and its row gives the reason.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - Only the entries of the events in B2 and B3 are live, so at most two are live when a miss
       allocates, and the lowest free entry is always 0, 1 or 2. Entry 3 of every pending
       buffer was never allocated, so its 73 flops (vertex, best, stored and dirty) and its
       compare logic served no function: 584 flops over the eight banks.
     - low
     - The pending buffer has three entries: the two that can be live when a miss allocates,
       and the new one. A miss still never stalls.
     - Bank Murphi model at three entries (passes) and at two (fails with a miss that finds no
       free entry after events to three vertices on consecutive edges). The RTL assertion that
       a miss finds a free entry holds in every bench run, and the bench run ``hazards``
       covers the three-vertex case.
   * - B2
     - ``round_start_valid`` and ``round_end_valid`` held through a core reset. At the first
       edge after the reset ``round_start_ready`` was still low, so the end was answered as an
       end without start. The start then opened a round that no end would close, and the round
       hung.
     - high
     - An end is answered in IDLE only while no start is offered (``round_start_valid`` low).
     - Bench run ``reset_core``.
   * - B3
     - Both resets from power-up at their minimum lengths, ``rst_n`` released first, and a
       power-up state of the register front end that holds a CONTROL write with INIT. The core
       left its reset before ``reg_rst_n`` acted and executed that write, so an INIT ran that
       no host had asked for and STATUS did not read 0x100 after the resets.
     - high
     - The core serves no register request for 63 ``clk`` cycles after each core reset (the
       access hold-off).
     - Four-state reset check (``make xcheck``, power-up case) and bench run ``reset_core``.

The review also recomputed the synthesized area. About 9,000 scan flops put it near 6,400 um2
and the core near 136 um on a side. The core is set from the first synthesis, so only the
estimate changed.

Review of the speed grade plan
------------------------------

The plan of the 1.1 GHz grade (specification, Speed grade of 1.1 GHz) was worked through its
budgets and limits from release 1.0's slack at SS. Each row is covered in the grade's runs
(``runs/grade-1100.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The worst path from ``front_ready[1]`` through its hold buffer to the scanner's
       ``emit_bits[6]`` had +25.0 ps at 1.0 ns with a 384.1 ps data path. Uncertainty, the
       driver, setup and the early capture clock against the mean reference do not scale, so
       at 909 ps it kept 454 ps against 474.9 ps needed: -20.9 ps.
     - medium
     - Closed on the data path: placement repair works to an 85 ps setup margin, which takes
       the cone's cells to faster sizes and Vt. Its capture clock is not moved, since its FF
       hold leaves no room.
     - Sign-off setup and hold on ``front_*`` at SS and FF in the grade's whole run.
   * - G2
     - On route-3 the flow's repair left 50 pins over the slew limit on one bitmap net, and an
       ECO that repaired only setup and hold failed ``electrical``. The grade keeps the RTL and
       the flow.
     - medium
     - The ECO stage is kept as it is, with its slew repair and extraction check. Every
       ``repair_design`` of the grade's flow keeps 20% of the slew and capacitance limits in
       hand, so the ECO finds nothing to repair.
     - ``electrical`` in the grade's sign-off, the flow's final report and the ECO's extraction
       check on the routed run.
   * - G3
     - ``design.json`` gives ``clk`` 1.0 ns. The grade's power check would see the workload at
       1.0 ns against 909 ps in ``func``, and a 909 ps description would fail release 1.0 the
       same way.
     - medium
     - The grade has its own design description (``design_1100.json``), its own SDC of each mode
       (the shift SDC's crossing bound at 909 ps too) and runs its own checks at its period.
     - The grade's ``power`` and ``bench`` checks; release 1.0's ``make`` commands printed
       unchanged by ``make -n``, and its rebuild giving the released figures.
   * - G4
     - On release 1.0, 72.2% of nets are within 15% of their extracted capacitance against 90%,
       and a table fitted on routed lengths reaches 80.6%. The grade keeps the outline and the
       table.
     - low
     - The fit is judged on the grade's layout, and its spread is listed as on release 1.0
       unless the layout shows otherwise.
     - ``make GRADE=1100 rc-fit``.

Review of the low-power derivative plan
---------------------------------------

The plan of the derivative (specification, Low-power derivative) was worked through release
1.0's flow scripts, RTL and power figures. Each row is covered by a test or run recorded in
``runs/lp-1.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Release 1.0's clock scripts fix every clock gate beside the clock root and hang both
       SRAM clock pins on one buffer fed from the pins' old net. With SRAM gates that net is a
       gate's output with no sink, and widened it would put ``rclk`` and ``wclk`` back on one
       ungated buffer.
     - high
     - The derivative's flow variant (``flow/lp/``) fixes each SRAM's gates beside its clock
       pins, holds them off the tree and hangs them on their bank's subtree by measured
       arrival. The released scripts are sourced unchanged.
     - ``make GRADE=lp check-clock``: 16 of 16 SRAM clock pins each behind a gate of its own,
       seen to fail on a shared pin (fault ``shared_sram_clock``); the workload's SRAM clock
       power falls from 35.28 to 13.97 mW, ``rclk`` toggling on reads and ``wclk`` on writes.
   * - L2
     - A second gate stage costs 33 to 41 ps at SS, and release 1.0 keeps 30 ps of skew and
       41 ps of insertion delay in hand. A gate over the ``front_ready`` capture registers would
       take their FF hold room.
     - medium
     - The SRAM gates are SLVT and tapped early by their own delay, 10 ps before the median
       register arrival. No register group is gated in this release, so no gate stands over
       another or over the ``front_ready`` registers.
     - ``make GRADE=lp check-clock`` on the first trees and the routed layout, and the
       sign-off's clock and FF hold items.
   * - L3
     - A held SRAM read leaves a real distance in ``front_distance`` at the first walking edge,
       where release 1.0 shows unknown data, so a plain port-trace comparison fails while
       ``front_valid`` is low.
     - medium
     - The comparison takes ``front_*`` data only with ``front_valid``, ``reg_rdata`` only with
       ``reg_ack``, and release 1.0's unknown bits as matching anything.
     - ``make trace-compare`` on all twelve bench runs, in ``make ci``, seen to fail on a write
       gate that misses the INIT writes (fault ``lp_write_gate``).
   * - L4
     - The synthesized netlist carries source attributes, so an edit to a released RTL file, or
       a new file in ``rtl/``, changes release 1.0's netlist.
     - low
     - The derivative's RTL is in ``rtl_lp/``, read only by its own design description and flow
       variant. Its copies of released files are patches applied to them, checked by ``make
       lp-sources``.
     - The release 1.2 clean-clone run: the files that releases 1.0 and 1.1 build from, unchanged
       since their release commits.

Review of the stepping B0 plan
------------------------------

The plan of stepping B0 (specification, Stepping B0) was worked through the sign-off's bench,
logic, equivalence and frozen rules and through release 1.0's register block and ECO stage. Each
row is covered by a test or run recorded in ``runs/b0-1.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The sign-off's bench may not reach inside the design, so it cannot preset a counter, and
       from the ports saturation takes 2^32 / 8 = 536,870,912 cycles against 40 s for all runs.
       The saturation logic would stay untested and its mutants would survive.
     - high
     - A unit testbench of B0's register block alone presets each counter a few events below
       0xFFFFFFFF and checks sums of 1 to 8 across the limit, the hold, STATUS bit 9, CLEAR at
       the saturating edge and a read at that edge. The top bench checks ID, bit 9 low and
       CLEAR.
     - ``make regs-unit`` and ``make regs-unit-mutants`` in ``make ci`` (10 of 10 saturation
       mutants caught, release 1.0's wrapping block rejected); fault
       ``saturating_carry_inverted``.
   * - E2
     - The scan flops have no enable, so the read data register's cone holds the access strobe
       and address decode, and the counters' cones hold CLEAR and the reset buffers, all of which
       also drive unchanged registers. Removing whole cones leaves those loads undriven.
     - high
     - The patch reuses every net of the start's cones that a proof shows equal to a net of B0's
       synthesis, removes only cells left without loads, and stops if such a cell lies outside
       the changed cones. It prints the boundary.
     - The sign-off's equiv and rtl checks of the final netlist, and the stage's printed
       boundary (147 nets) and size; fault ``unexpected_change`` for the change finder.
   * - E3
     - The bench was locked for the speed and power jobs, and every design description already
       has twelve runs, the most a bench may have.
     - medium
     - B0's checks go into the ``registers`` run through the plusarg ``+stepping=b0``, and the
       case of the grade's mutant 13 into ``hazards``.
     - The design, bench, mutants and coverage checks of all four levels on the changed bench.
   * - E4
     - A repair after routing adds cells that are never routed or extracted, and new coupling can
       pull a start endpoint under the 6 ps hold margin, so the repair resizes start cells.
     - medium
     - The stage keeps the released ECO order: patch, repair, legalization with every start cell
       locked, incremental routing, extraction with its stop on a slew or capacitance miss. Each
       cell that the repair changes outside the cones is printed and counted.
     - The frozen check and its figures (0 start cells moved, 1 hold buffer added outside the
       cones), and the extraction check of the stage.
   * - E5
     - The frozen clock tree counts every cell with a clock pin as a sink, and a flop with a tied
       clock is an unconstrained endpoint.
     - low
     - B0 has no spare flop, and its metal-only changes cannot add a register.
     - The frozen check's ``clock_tree`` item, and ``make GRADE=b0 spare-inventory``.

Review of the stepping B1 plan
------------------------------

The plan of stepping B1 (specification, Stepping B1) was worked through the released register
block, round control and bench model, B0's spare and ECO scripts and records, and the frozen
check's rules. Each row is covered by a test or run recorded in ``runs/b1-1.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The bench's model counts an event at its lane transfer but learns of a CLEAR only when
       the access completes, 30 to 45 cycles after the edge at which it acts, so events around
       a CLEAR cannot be predicted. Misrouted and dropped events never share a cycle, and
       ``init_ignored`` follows a CONTROL access by one edge, so STATUS bit 7's new term cannot
       be reached from the ports. The patch would be tested at the top by equivalence alone.
     - high
     - The ``registers`` run places CLEARs whose edge is known: one raised during a core reset,
       which acts at the first edge after the register hold-off, with a second
       ``round_end_valid`` timed to be answered at that edge (STATUS bit 6), and one found from a
       read raised at the same ``reg_clk`` point with one misrouted transfer in RELAX and one
       dropped transfer in IDLE at its edge. The model takes a CLEAR stamped with its edge. Bit 7's term
       is checked by the unit bench alone.
     - The ``registers`` run on B1, and once on B0's RTL, where the new cases fail; the unit
       bench ``make regs-unit-b1`` and its 22 mutants in ``make ci``; fault
       ``clear_drops_misrouted``.
   * - F2
     - B0 made every spare cell and tie net dont_touch, so the first reconnection stops. A tie
       net that loses a pin, and the bypassed buffer's old output net, keep wires that short to
       the new nets. An AO22 used as an OR needs one input on its group's TIEHI.
     - medium
     - The stage clears dont_touch on each spare it takes and each tie net it changes, and sets
       it again on what stays spare. Every net whose pins changed is routed again. Unused inputs
       go to the tie that gives the gate's function.
     - The stage's proof before routing (fault ``wrong_patch``), its detailed route with no
       violation and its extraction check, and the sign-off's routing, DRC, equivalence and
       frozen checks.
   * - F3
     - The spare inventory faults any spare whose input is off its tie or whose output is
       connected, and the bypassed hold buffer is not named ``spare_*``.
     - medium
     - The stage's list of spares (``spares_used.txt``) names the 30 spares it took and the
       freed buffer. The inventory checks those as used or freed and every other spare as
       spare, and reports what is left by type near the register block.
     - ``make GRADE=b1 spare-inventory``, and fault ``spare_unlisted`` (a used spare missing
       from the list).
