First placements of the full design
===================================

These runs took the RTL through synthesis, floorplan and global and detailed placement with
``make place`` (8 threads). Timing is at SS with 5% OCV, 30 ps of setup uncertainty, scan flops,
clock gates and ideal clocks. The SRAM view is typical only, derated 10%, so every figure on an
SRAM path is an estimate.

Sizing the core
---------------

The first synthesis of the full RTL gave 64,880 cells and 10,744 flops. After scan replacement
the floorplan holds 9,262 um2 of cells and taps and 2,247 um2 of SRAM. We fixed the core at
157.464 x 155.52 um (height a multiple of 2.16 um, so rows and M4 tracks both meet the SRAM
rows), which gives 47.00% at floorplan. A first guess of 154.1 x 155.5 um gave 48.01% and
failed the floorplan check by 0.01 point.

Run 1: no timing repair at placement
------------------------------------

ORFS's place stage runs only ``repair_design``. The placed design missed by 80 ps::

    setup WNS at SS     -80.2 ps
    setup TNS at SS  -20420.6 ps

Of the 598 failing endpoints, 541 start at ``scan_en`` and 57 at ``front_ready``. Register to
register paths all met (worst +36 ps, ``g_lane[2].u_ingress/head_distance``).

- ``scan_en`` reaches about 10,800 SE pins. The buffer tree that ``repair_design`` builds for
  slew has a BUFx3 driving 30 loads across the block (208 ps), so SE pins in the south-east
  banks see the pin 465 ps after the 500 ps budget, against 67 ps of SE setup.
- ``front_ready[2]`` passes through about ten levels of scanner logic and a 100 um wire into
  ``raddr_in`` of every SRAM (995 ps arrival, 915 ps required).

Run 2: setup repair before legalization
---------------------------------------

We added ``repair_timing -setup`` after ``repair_design`` (``flow/scripts/repair_place.tcl``).
It resized 174 cells (79 by Vt), inserted 15 buffers and cloned 10 gates in 43 s, and
rebuilt the ``scan_en`` tree. Only the ``front_ready`` paths remain:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - Setup WNS at SS (ps)
     - -80.2
     - -25.2
   * - Setup TNS at SS (ps)
     - -20,421
     - -364
   * - Failing endpoints
     - 598
     - 29
   * - SLVT share
     - 0.2%
     - 0.3%
   * - Cells
     - 62,652
     - 62,674
   * - Global-route overflow
     - 0
     - 0

Global routing of run 2 (M2 to M7, adjustment 0.25) used 37% of M2, 36% of M3 and 21% of M4
with no overflow, 538 mm of wire in all. Hold at FF with ideal clocks misses by up to 10 ps on
``write_half`` into the SRAMs' write mask. Hold is repaired after the clock tree, which these
runs did not reach.

The ``front_ready`` path is an RTL matter: the scanner decided its next SRAM read from the
port in the same cycle. The scanner now takes its read address from registers (commit
f3b64e8), and run 3 takes that change.

Run 3: scanner reads from registered state
------------------------------------------

With the scanner change (commit f3b64e8) no ``front_ready`` path fails. Every failing endpoint
now starts at ``scan_en``::

    setup WNS at SS     -28.4 ps
    setup TNS at SS  -13480.4 ps
    SLVT cells             70 (0.1%, cap 25%)

    -28.40  scan_en -> g_bank[4].u_merge/near_distance[41]$_DFF_P_/SE

Repair left the ``scan_en`` tree at -16.6 ps before legalization and -28.4 ps after it. The
placed design meets the -50 ps target. The next step is in the flow, not the RTL: build the
``scan_en`` tree as a balanced buffer tree from the south edge (like a clock net) before
timing repair, so the 500 ps port budget and the 67 ps SE setup of SDFH leave room at the far
banks. Global routing again showed no overflow (21% of all tracks, 544 mm of wire).

Run 4: scan_en buffer tree
--------------------------

``flow/scripts/scan_enable_tree.tcl`` now runs before ``repair_design`` (``PRE_RESIZE_TCL``).
It removes the 400 buffers that timing-driven global placement left on ``scan_en``, splits the
10,787 enable pins by median into 512 groups of about 21, and drives them through three levels
of eight buffers from the core centre (BUFx4f leaves, then BUFx6f, BUFx12f and a BUFx16f root).
A BUFx16f at the pin drives the trunk up to the root. The tree's nets are marked do-not-touch,
so repair can resize its buffers but not rebuild it. The ``scan_en`` pin moved to the centre of
the south edge, under the root, and placement was rerun from pin placement::

    scan_en: 10787 enable pins, 400 placement buffers removed
    scan_en tree: 586 buffers, nets held from repair

    setup WNS at SS      33.5 ps
    setup TNS at SS       0.0 ps
    SLVT cells              0 (0.0%, cap 25%)

Every enable pin is now five buffers from the port. The slowest branch takes 274 ps from
the pin to an SE pin (500 ps outside, 774 ps at the pin), which leaves 165 ps on the 1,000 ps
bound to the ``reg_clk`` flops. The worst placed path is now the grant loop
(``g_lane[0].u_ingress/head_valid`` through the crossbar to
``g_lane[2].u_ingress/head_distance[23]``), and no ``scan_en`` path is among the worst
twenty of ``clk``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3
     - Run 4
   * - Setup WNS at SS (ps)
     - -28.4
     - +33.5
   * - Setup TNS at SS (ps)
     - -13,480
     - 0
   * - Cells
     - 62,713
     - 62,909
   * - SLVT cells
     - 70
     - 0
   * - Utilization
     - 46.4%
     - 46.5%

What was not checked
--------------------

Runs 1 to 3 reached no clock tree; run 4 continues in ``flow-route.rst``. The chain ends were kept off synchronizer
first stages by the stitching script, but the floorplan check does not trace clock domains.
