Integration notes
=================

Sutton-RLX is placed 64 times on the chip, one tile per HBM3E channel, between the channel's
network router on its west side and its edge fetcher on its east side. These notes give what the
chip needs to place, connect, time and steer one tile. The ports, registers and reset rules are
in the interface note.

Edges and pins
--------------

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Edge
     - Pins
     - Neighbour
   * - West
     - ``upd_*`` (520 pins)
     - Network router
   * - East
     - ``front_*`` (264 pins)
     - Edge fetcher
   * - North
     - ``clk`` at the centre, ``rst_n``, ``round_*``, ``reg_*``
     - Clock spine, sequencer, register ring
   * - South
     - ``scan_*``
     - Scan controller

Signals use M1 to M7 inside the tile. M8 and M9 carry power, and the M9 straps, 1.6 um wide
and a VDD and VSS pair every 10.8 um, are the tile's supply pins (VDD and VSS). The tile's own
static drop is 1.29% on VDD and 1.34% on VSS with every M9 strap an ideal source; the chip's
bumps add their own.

Timing at the boundary
----------------------

Port budgets count from the mean clock arrival at the tile's registers. The chip's clock tree
must therefore deliver ``clk`` so that the neighbours' registers and the tile's port registers
see the same mean edge, within the skew that the chip allows.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Interface
     - Outside the tile
     - Notes
   * - ``upd_*``
     - 400 ps
     - Inputs and outputs, on ``clk``
   * - ``front_*``
     - 500 ps
     - On ``clk``
   * - ``round_*``, ``rst_n``
     - 450 ps
     - On ``clk``
   * - ``reg_*``
     - 4 ns
     - On ``reg_clk``
   * - ``scan_*``
     - 4 ns
     - Shift at 100 MHz, ``scan_en`` high
   * - Every input
     - ``BUFx2_ASAP7_75t_L``
     - Driving cell
   * - Every output
     - 5 fF
     - Load

``reg_clk`` is asynchronous to ``clk``. The tile bounds its own crossings to one core period.

Clocks and resets
-----------------

``clk`` runs at 1.0 GHz and ``reg_clk`` at 100 MHz. Both run in the shift mode at 100 MHz, and
``scan_en`` selects it. Chain 15 is on ``reg_clk``, the others on ``clk``.

Hold ``rst_n`` low for at least 8 ``clk`` cycles and ``reg_rst_n`` for at least 4 ``reg_clk``
cycles, with both clocks running. They may be asserted in either order or together.

Bring-up and rounds
-------------------

1. Release both resets. STATUS reads 0x100 (IDLE, INIT needed).
2. Write VERTEX_BASE and VERTEX_COUNT for the tile's vertex range, and ROUND if needed.
3. Write CONTROL.INIT and wait until STATUS shows IDLE with INIT busy and INIT needed clear.
4. The sequencer starts a round on every tile and sends the source vertex's distance as an
   update.
5. At the end of each round the sequencer raises ``round_end_valid`` on every tile and waits for
   every ``round_end_ready``. CHANGED_COUNT gives the tile's frontier size, and the search ends
   when every tile reports zero.

The edge fetcher must store each tile's frontier (up to 2,048 entries) and send the updates
that it derives only after every tile has accepted the next start. Updates that reach a tile in
IDLE are dropped and counted in DROPPED_COUNT, so a non-zero DROPPED_COUNT during a search marks
an ordering fault outside the tile.

After a core reset of any tile the search restarts from step 2 on every tile.

Power
-----

IR analysis assumes 5 mW for each SRAM, reading and writing every cycle. The tile's own static
drop is held to 3% on each rail. The chip adds its own grid's drop to it, so the chip's budget
for the tile's supply pins must take the tile's share into account. Tiles are idle at every round
barrier: the clock gates stop every unit but round control and the register block in IDLE.

Hand-off views
--------------

``make views`` writes the GDS, the LEF abstract, Liberty timing views at the slow and fast
corners (each written in a session of its own), the final netlist, the extracted SPEF and the
SDC of each mode under ``build/views/``, with the scan chains as stitched (one line a chain, its
flops in order from ``scan_in``). ``build/views/setup/`` holds the generated technology set-up
with its cell lists, the fitted RC table and the setup margin table. The flow's scripts and
settings are in ``flow/``.
