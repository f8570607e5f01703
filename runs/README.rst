Run records
===========

Each row is one flow run that decided something, failed ones included. Figures are from the
run's own reports at the stage it reached. WNS and TNS are setup at SS with 5% OCV and 30 ps of
uncertainty, hold at FF. A record of each run stands beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - place-1
     - 1ec826b
     - placement
     - -80.2
     - -20.42
     - not run
     - 0
     - not routed
     - 9,108
     - flow-place.rst
   * - place-2
     - 1ec826b
     - placement
     - -25.2
     - -0.36
     - -10.0 (ideal clocks)
     - 0
     - not routed
     - 9,117
     - flow-place.rst
   * - place-3
     - f3b64e8
     - placement
     - -28.4
     - -13.48
     - -9.7 (ideal clocks)
     - 0
     - not routed
     - 9,121
     - flow-place.rst
   * - place-4
     - f3b64e8
     - placement
     - +33.5
     - 0
     - not run
     - not run
     - not routed
     - 9,141
     - flow-place.rst
   * - cts-3
     - f3b64e8
     - clock tree, stopped in repair
     - -103.1
     - -9.12
     - not run
     - not run
     - not routed
     - not measured
     - flow-route.rst
   * - cts-5
     - f3b64e8
     - clock tree
     - -9.2
     - -0.09
     - -8.6
     - not run
     - not routed
     - 10,135
     - flow-route.rst
   * - route-1
     - f3b64e8
     - GDS
     - +11.5
     - 0
     - +5.0
     - 0
     - 0
     - 10,174
     - flow-route.rst
   * - route-2
     - db4dcfe
     - GDS
     - +25.6
     - 0
     - -4.8
     - 0
     - 0
     - 9,219
     - flow-route-2.rst
   * - route-2 ECO
     - 9c4e894
     - GDS, signed off
     - +3.5 (sign-off +7.4)
     - 0
     - +4.9 (sign-off +4.9)
     - not run
     - 0
     - 9,221
     - flow-route-2.rst, signoff-2.rst
   * - rebuild-1
     - 3be0dda
     - GDS, signed off, from a clean clone
     - +3.5 (sign-off +7.4)
     - 0
     - +4.9 (sign-off +4.9)
     - not run
     - 0
     - 9,221
     - rebuild-1.rst
   * - route-3
     - 20bed98
     - GDS
     - -6.5
     - -0.06
     - -1.7
     - 0
     - 0
     - 8,616
     - flow-route-3.rst
   * - route-3 ECO, first form
     - 4123cfd
     - GDS, failed sign-off (slew)
     - +10.5
     - 0
     - +6.7
     - not run
     - 0
     - 8,618
     - flow-route-3.rst, signoff-3.rst
   * - route-3 ECO, repair in one session with extraction
     - 454861e
     - GDS, failed sign-off (routing, DRC, LVS)
     - +10.5
     - 0
     - +6.7
     - not run
     - 0
     - 8,619
     - flow-route-3.rst, signoff-3.rst
   * - route-3 ECO
     - af9f4aa
     - GDS, signed off
     - +10.5 (sign-off +10.5)
     - 0
     - +6.7 (sign-off +6.1)
     - not run
     - 0
     - 8,619
     - flow-route-3.rst, signoff-3.rst
   * - rebuild-2 (release 1.0)
     - db5c237
     - GDS, signed off, from a clean clone
     - +10.5 (sign-off +10.5)
     - 0
     - +6.7 (sign-off +6.1)
     - not run
     - 0
     - 8,619
     - rebuild-2.rst
   * - eco-fault (route-3 with its widest buffered net given ``BUFx2_ASAP7_75t_R``, dont-touch)
     - bfd3185 with ``tests/cases/eco_slew.tcl``
     - ECO, stopped by its extraction check on 116 slew misses, as it must
     - +10.5 (after repair)
     - not read
     - +6.0 (after repair)
     - not run
     - 0 (incremental route)
     - not read
     - check-faults.rst
   * - grade-a (sutton_rlx_1100, release flow at 909 ps)
     - 401f5fb
     - global route
     - -29.3 before repair, +2.0 after
     - 0 after repair
     - repaired to 10 (ideal clocks before the tree)
     - 0
     - not routed
     - 8,773 (taps included)
     - grade-1100.rst
   * - grade-b (placement and tree repaired to 85 and 35 ps of margin)
     - 401f5fb
     - clock tree
     - +37.1
     - 0
     - repaired to 10
     - not run
     - not routed
     - 8,749 (taps included)
     - grade-1100.rst
   * - route-1100 (grade-b with the lane gates balanced, routed, and its ECO)
     - 401f5fb, settings of 0198ff2
     - GDS, signed off (grade run 1)
     - +32.6 (sign-off +32.6)
     - 0
     - +6.9 (sign-off +5.7)
     - 0
     - 0
     - 8,633
     - grade-1100.rst
   * - rebuild-3 (release 1.1)
     - ac35ad4
     - GDS, signed off, from a clean clone
     - +32.6 (sign-off +32.6)
     - 0
     - +6.9 (sign-off +5.7)
     - 0
     - 0
     - 8,633
     - rebuild-3.rst
   * - lp-tree-a to lp-tree-d (derivative)
     - 0fa3785
     - clock tree, SRAM gate balance trials
     - +18.6 (b and d, estimated)
     - 0
     - +10.0 (b and d, estimated)
     - not routed
     - not routed
     - not recorded
     - lp-1.rst
   * - lp-1 (release 1.2)
     - 0fa3785
     - GDS, signed off
     - +3.1 (sign-off +3.1)
     - 0
     - +6.2 (sign-off +6.2)
     - 0
     - 0
     - 8,603
     - lp-1.rst
   * - b0-1 (stepping B0)
     - ac03e00
     - ECO on release 1.0's GDS, signed off
     - +10.1 (sign-off +10.1)
     - 0
     - +6.0 (sign-off +6.0)
     - 0
     - 0
     - 8,682
     - b0-1.rst
   * - rebuild-5 (release 1.3)
     - a3d887a
     - ECO on release 1.0's GDS, signed off, from a clean clone
     - +10.1 (sign-off +10.1)
     - 0
     - +6.0 (sign-off +6.0)
     - 0
     - 0
     - 8,682
     - release-1.3.rst
   * - b1-1 (stepping B1)
     - dcdf018
     - metal-only change of B0's GDS from its spare cells, signed off
     - +10.1 (sign-off +10.1)
     - 0
     - +6.1 (sign-off +6.1)
     - 0
     - 0
     - 8,682
     - b1-1.rst
   * - rebuild-6 (release 1.4)
     - de0f6b8
     - metal-only change of B0's GDS, signed off, from a clean clone
     - +10.1 (sign-off +10.1)
     - 0
     - +6.1 (sign-off +6.1)
     - 0
     - 0
     - 8,682
     - release-1.4.rst
   * - route-4 (release 1.0's design with the reset mends, and its ECO)
     - 481c45d
     - GDS, signed off
     - +1.4 (sign-off +1.4)
     - 0
     - +6.5 (sign-off +6.4)
     - 0
     - 0
     - 8,633
     - reset-mends.rst
   * - route-1100-2 (the grade with the reset mends, and its ECO)
     - 481c45d
     - GDS, signed off
     - +7.2 (sign-off +7.2)
     - 0
     - +5.6 (sign-off +5.5)
     - 0
     - 20 router markers left by the ECO
     - 8,660
     - reset-mends.rst
   * - lp-2 (the derivative with the reset mends, and its ECO)
     - 481c45d
     - GDS, signed off
     - +8.6 (sign-off +8.6)
     - 0
     - +6.2 (sign-off +6.2)
     - 0
     - 121 router markers left by the ECO
     - 8,613
     - reset-mends.rst
   * - b0-2 (B0's ECO on route-4, signal nets routed again)
     - 481c45d, stage of bbdc214
     - ECO on route-4's GDS, signed off
     - +5.3 (sign-off +3.8)
     - 0
     - -0.0 (sign-off +5.8)
     - not recorded
     - 0 (attempts 1 to 3, routed around the old wires: 93 to 109 router markers)
     - 8,691
     - reset-mends.rst
   * - b1-2 (B1's metal-only change of b0-2)
     - 481c45d, patch and stage of 92f3f56
     - metal-only change of b0-2's GDS, signed off
     - +4.6 (sign-off +4.7)
     - 0
     - +6.0 (sign-off +5.7)
     - not recorded
     - 0
     - 8,691
     - reset-mends.rst
   * - route-1100-3 (route-1100-2's ECO routed again whole, and the ECO again)
     - c947815
     - GDS, signed off
     - +2.8 (sign-off +2.8)
     - 0
     - +6.1 (sign-off +5.8)
     - not recorded
     - 0 (the ECO before the whole-block route: 20 router markers)
     - 8,661
     - reset-mends.rst
   * - lp-3 (lp-2's ECO routed again whole, and the ECO again)
     - c947815
     - GDS, signed off
     - +12.0 (sign-off +12.0)
     - 0
     - +6.3 (sign-off +6.3)
     - not recorded
     - 0 (the ECO before the whole-block route: 121 router markers)
     - 8,613
     - reset-mends.rst
