Sutton-RLX interface
====================

Sutton-RLX owns 2,048 vertices of the graph and keeps the lowest distance offered to each. It
takes up to eight updates a cycle from the network router on its west edge, streams the
vertices whose distance fell in a round to the edge fetcher on its east edge, and is steered by
the chip's sequencer through a round handshake and a register port on its north edge. This note
gives everything that is seen at the ports and registers, with the rules that a testbench needs.

Ports
-----

All handshakes are valid/ready: a transfer completes at a rising edge of the port's clock at
which both are high. A valid output holds its data until the transfer completes.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 8 56

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     - 
     - Core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - clk
     - Core reset, synchronous, active low
   * - ``upd_valid``
     - in
     - 8
     - clk
     - Update lane i offers an update
   * - ``upd_ready``
     - out
     - 8
     - clk
     - Update lane i can take it (registered)
   * - ``upd_vertex``
     - in
     - 256
     - clk
     - Vertex ID of lane i in bits 32i+31..32i
   * - ``upd_distance``
     - in
     - 256
     - clk
     - Candidate distance of lane i in bits 32i+31..32i
   * - ``front_valid``
     - out
     - 4
     - clk
     - Frontier lane j carries a changed vertex (registered)
   * - ``front_ready``
     - in
     - 4
     - clk
     - The edge fetcher takes lane j
   * - ``front_vertex``
     - out
     - 128
     - clk
     - Vertex ID of lane j in bits 32j+31..32j
   * - ``front_distance``
     - out
     - 128
     - clk
     - Its new distance
   * - ``round_start_valid``
     - in
     - 1
     - clk
     - The sequencer opens a round
   * - ``round_start_ready``
     - out
     - 1
     - clk
     - The tile can open a round (registered)
   * - ``round_end_valid``
     - in
     - 1
     - clk
     - Every update of the round has been accepted by every tile
   * - ``round_end_ready``
     - out
     - 1
     - clk
     - The round is complete here, one-cycle pulse (registered)
   * - ``reg_clk``
     - in
     - 1
     - 
     - Register clock, 100 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - reg_clk
     - Register port reset, synchronous, active low
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - Request, held until ``reg_ack``
   * - ``reg_write``
     - in
     - 1
     - reg_clk
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - reg_clk
     - Byte address
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - One-cycle acknowledge (registered)
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - Read data, valid with ``reg_ack``, zero for a write
   * - ``scan_en``
     - in
     - 1
     - clk, reg_clk
     - Scan shift enable, held low in functional mode
   * - ``scan_in``
     - in
     - 16
     - clk, reg_clk
     - Scan chain inputs, chain 15 on ``reg_clk``
   * - ``scan_out``
     - out
     - 16
     - clk, reg_clk
     - Scan chain outputs

Vertex mapping
--------------

A vertex is owned when ``vertex[31:11]`` equals ``VERTEX_BASE[31:11]`` and ``vertex[10:0]`` is
below ``VERTEX_COUNT``. The local index L is ``vertex[10:0]``. Distances are 32-bit unsigned
and all ones means unreached, so an update of all ones never changes a distance.

Each local index lives in bank ``L[2:0]`` as bank-local vertex ``L[10:3]``. Its SRAM word is
``L[10:4]`` and its half is ``L[3]`` (bits 31:0 for 0, bits 63:32 for 1). The mapping is not
visible at the ports except through throughput: updates to distinct banks never contend.

Rounds
------

The tile is in one of five phases, which STATUS shows.

.. list-table::
   :header-rows: 1
   :widths: 12 8 80

   * - Phase
     - Code
     - Behaviour
   * - IDLE
     - 0
     - ``upd_ready`` high; updates are accepted, dropped and counted in DROPPED_COUNT.
       ``round_start_ready`` high unless an INIT is pending.
   * - RELAX
     - 1
     - Updates are accepted and applied. Each lowers its vertex's distance when it is lower.
   * - FLUSH
     - 2
     - ``upd_ready`` low; the tile waits until every update in flight is applied.
   * - DRAIN
     - 3
     - The frontier leaves on the ``front_`` lanes.
   * - INIT
     - 4
     - ``upd_ready`` low. Every distance is set to all ones and the frontier is cleared, in 128
       cycles.

A round runs as follows.

1. In IDLE the sequencer raises ``round_start_valid``. The transfer completes at the first edge
   at which ``round_start_ready`` is also high, and the tile enters RELAX. CHANGED_COUNT clears.
2. The router sends updates. Whether an update is applied is decided by the phase at the edge at
   which its lane transfer completes: RELAX applies it, IDLE drops it.
3. Once every tile has accepted every update of the round, the sequencer raises
   ``round_end_valid`` and holds it. The first edge in RELAX at which ``round_end_valid`` is
   high leaves ``upd_ready`` high. The next edge enters FLUSH and lowers it, so transfers at
   both edges are applied. The tile then waits until every update it accepted has been applied.
4. In DRAIN each vertex whose distance fell in the round leaves once on the frontier lanes.
5. Once the last beat has been taken by the edge fetcher, ``round_end_ready`` goes high for
   exactly one cycle, completing the end transfer. At that edge ROUND increments, CHANGED_COUNT
   holds the number of frontier entries, and the tile enters IDLE.

Where an outcome depends on the phase, the phase before the edge decides, unless the table in
Where requests meet gives another outcome (it does for CONTROL.INIT at the start edge).

In IDLE an end is answered as an end without start, but only in a cycle in which
``round_start_valid`` is low. ``round_end_ready`` then pulses at once, CHANGED_COUNT becomes
zero, ROUND keeps its value and STATUS sets its end-without-start flag. A core reset in
mid-round therefore leaves neither the router nor the sequencer waiting.

An update within a round may lower a distance that an earlier update of the same round set.
Updates to one vertex in one round may be applied in any order. The result is the same, because
only the lowest distance offered is kept. A vertex is in the frontier when its distance at the
end of the round is below its distance at the start.

Frontier
--------

The frontier is sent in rows. Row r holds local indexes 8r to 8r+7, and rows leave in
ascending order, so the whole frontier leaves in ascending order of L. A beat carries up to four
changed vertices of one row, the k-th lowest on lane k. A row with more than four changed
vertices takes two beats, the fifth to eighth on lanes 0 to 3 of the second. A lane with no
vertex in a beat stays invalid.

A beat leaves only when all four lane registers can take it, that is, each is empty or completes
its transfer in that cycle. Lanes of one beat may be taken by the edge fetcher in different
cycles. ``front_vertex`` is ``{VERTEX_BASE[31:11], L}`` and ``front_distance`` is the vertex's
distance at the end of the round.

``front_vertex`` and ``front_distance`` are defined only while ``front_valid`` is high. On an
invalid lane, release 1.0 can show unknown data, and the low-power derivative ``sutton_rlx_lp``
can show an earlier distance that its SRAM read still holds.

The edge fetcher must store the frontier it receives (up to 2,048 entries per tile) and send the
updates that it derives from it only after every tile has accepted the next ``round_start``.
A tile that has ended its round drops updates until then, and a tile still in DRAIN holds
``upd_ready`` low, so an edge fetcher that forwards updates during DRAIN can lose updates or
stall the drains.

Register port
-------------

The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``, and holds all
four stable until ``reg_ack``. ``reg_ack`` is high for one ``reg_clk`` cycle with ``reg_rdata``.
In the cycle after ``reg_ack`` the host either drops ``reg_req`` or presents its next request.
An access takes about four ``reg_clk`` cycles and three ``clk`` cycles, because the request and
the acknowledge each cross a two-flop synchronizer. The registers live in the ``clk`` domain, so
a register access is ordered against core events by the ``clk`` edge at which it takes effect.
Reads and writes take the same path, so two requests raised at the same point of ``reg_clk``
take effect at the same number of ``clk`` edges after it.

The registers are the same in releases 1.0 (``sutton_rlx``), 1.1 (``sutton_rlx_1100``) and 1.2
(``sutton_rlx_lp``). Stepping B0 (``sutton_rlx_b0``, release 1.3) differs from them only in the
ID value, STATUS bit 9 and the two event counters, which saturate where the releases wrap.
Stepping B1 (``sutton_rlx_b1``, release 1.4) is B0 with a new ID value and a CONTROL.CLEAR that
keeps the events of its own edge. The table gives all three.

.. list-table::
   :header-rows: 1
   :widths: 9 18 7 12 54

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ID
     - RO
     - 0x524C5801, B0 0x524C5802, B1 0x524C5803
     - Identifier, with the stepping in the low byte. Reads 0x524C5801 in releases 1.0 to 1.2,
       0x524C5802 in B0 and 0x524C5803 in B1.
   * - 0x0004
     - CONTROL
     - WO
     - 
     - Bit 0 INIT. Bit 1 CLEAR: clears STATUS bits 4 to 7, MISROUTED_COUNT and DROPPED_COUNT.
       In B1 each of them loads the events of the CLEAR's own edge instead of 0. Reads 0.
   * - 0x0008
     - STATUS
     - RO
     - 0x00000100
     - Bits 2:0 phase code. Bit 3 INIT busy. Bit 4 an update was misrouted. Bit 5 an update
       was dropped in IDLE. Bit 6 an end arrived without a start. Bit 7 an INIT was ignored.
       Bit 8 INIT needed. Bit 9, in B0 and B1 only, MISROUTED_COUNT or DROPPED_COUNT holds
       0xFFFFFFFF. Bit 9 is reserved and reads 0 in releases 1.0 to 1.2.
   * - 0x000C
     - VERTEX_BASE
     - RW
     - 0
     - Bits 31:11. Bits 10:0 read 0.
   * - 0x0010
     - VERTEX_COUNT
     - RW
     - 0x800
     - Bits 11:0. Bits 31:12 read 0. A value above 2048 owns the whole range.
   * - 0x0014
     - ROUND
     - RW
     - 0
     - Round number, increments when a round completes.
   * - 0x0018
     - CHANGED_COUNT
     - RO
     - 0
     - Frontier entries sent in the current or last round.
   * - 0x001C
     - MISROUTED_COUNT
     - RO
     - 0
     - Updates dropped in RELAX by the ownership check. Wraps at 2^32 in releases 1.0 to 1.2,
       saturates at 0xFFFFFFFF in B0 and B1.
   * - 0x0020
     - DROPPED_COUNT
     - RO
     - 0
     - Updates accepted and dropped in IDLE. Wraps at 2^32 in releases 1.0 to 1.2, saturates
       at 0xFFFFFFFF in B0 and B1.

Unmapped addresses read 0 and ignore writes, as do writes to read-only registers. An address
must match exactly, so an unaligned address is unmapped. ``reg_rdata`` is zero whenever
``reg_ack`` is low. DROPPED_COUNT counts an update two cycles after its transfer.
MISROUTED_COUNT counts it three cycles after the later of its transfer and the edge at which the
update ahead of it in its lane leaves the lane's skid register. CHANGED_COUNT (12 bits) counts
each frontier entry at the second edge after the one at which its ``front_valid`` rises. A
CONTROL write acts on the phase one ``clk`` edge after the register access. STATUS bits 4 to 7
are sticky until CONTROL.CLEAR. Bit 8 is set by every core reset and cleared when an INIT
completes.

MISROUTED_COUNT and DROPPED_COUNT take up to eight events a cycle. In releases 1.0 to 1.2 they
wrap at 2^32, which at eight events a cycle and 1.0 GHz comes after 0.54 s, and a wrapped count
reads as a small one. In B0 and B1 an edge whose sum would pass 0xFFFFFFFF leaves the counter at
0xFFFFFFFF, and it holds that value until CONTROL.CLEAR or a core reset. STATUS bit 9 is not a
register and is not sticky. It follows the counters, so CLEAR or a core reset clears it with
them.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Writes to VERTEX_BASE or VERTEX_COUNT outside IDLE
     - Ignored, with no flag.
   * - A write to VERTEX_BASE or VERTEX_COUNT taking effect at the edge at which a start
       transfer completes
     - Taken.
   * - A write to VERTEX_BASE or VERTEX_COUNT taking effect at the edge at which a round
       completes
     - Ignored, with no flag.
   * - An update whose lane transfer completes at the edge at which a start transfer completes
     - Dropped and counted in DROPPED_COUNT.
   * - CONTROL.INIT outside IDLE
     - Ignored, STATUS bit 7 set.
   * - CONTROL.INIT taking effect at the edge at which a start transfer completes
     - The start wins. RELAX opens, the INIT is ignored and STATUS bit 7 is set.
   * - CONTROL.INIT taking effect at the edge at which a round completes
     - Ignored, STATUS bit 7 set.
   * - CONTROL.INIT taking effect in IDLE before the start
     - ``round_start_ready`` is low from the next cycle until the INIT is done, and the start
       waits.
   * - A write to ROUND at the edge at which a round completes
     - The written value is kept.
   * - ``round_start_valid`` and ``round_end_valid`` both high in IDLE
     - The start wins, also at the first edge after a core reset, at which
       ``round_start_ready`` is still low. The end then ends that round.
   * - ``round_end_valid`` sampled at the edge at which INIT begins
     - Answered at once as an end without start.
   * - ``round_end_valid`` during INIT
     - It waits, and is answered as an end without start when INIT is done.
   * - A read of a counter, ROUND or STATUS at the edge at which it changes
     - Returns the value before that edge. The order is free.
   * - CONTROL.CLEAR at the edge of a counted event
     - Releases 1.0 to 1.3: the register clears, and the event of that edge is lost from the
       count and its flag. B1: the counter loads the sum of that edge (0 to 8) and each flag
       loads its event of that edge, so the event is kept.
   * - CONTROL.CLEAR raised during a core reset or its access hold-off
     - It waits, and acts at the first edge after the access hold-off, with any event of that
       edge.
   * - Several lanes with updates to one vertex in one cycle
     - All are applied in one grant of up to ``MERGE_INPUTS`` lanes (8 in this build), and the
       lowest wins. Lanes beyond that retry in the next cycle. The order is free.
   * - Updates to one vertex in consecutive cycles
     - All are applied, the lowest wins, and the vertex leaves once in the frontier.
   * - Two vertices that share an SRAM word
     - Independent. Each half is written alone.

In B0 saturation meets the register port as any other change of a counter does. A read of
MISROUTED_COUNT or DROPPED_COUNT at the edge at which it saturates returns the value before that
edge, because the read data register samples the counter at that edge, as for every register.
CONTROL.CLEAR at the saturating edge leaves the counter at 0 in B0, and the events of that edge
are lost, as with a CLEAR at any counted event.

In B1 a CLEAR keeps the events of its own edge. Each counter loads the sum that is added at that
edge, 0 to 8, also when it holds 0xFFFFFFFF or would saturate at that edge, and each of STATUS
bits 4 to 7 loads its event of that edge. An event after the CLEAR's edge counts as usual, and
one before it is cleared. STATUS bit 9 still follows the counters. CHANGED_COUNT is not touched
by CLEAR in any release.

Resets
------

Both resets are synchronous and active low. Each is registered twice in its own domain before it
acts, so it takes effect at the third edge at which it is low and ends at the second edge after
it rises.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 8 ``clk`` cycles
     - The core returns to IDLE with empty pipelines and the register defaults. Distances in
       the SRAMs are kept, but the frontier is cleared and STATUS bit 8 (INIT needed) is set.
       ``upd_ready``, ``round_start_ready``, ``round_end_ready`` and ``front_valid`` are low
       after the third edge. Updates in flight, including those accepted at the first three
       edges of the reset, are lost, as is an update whose SRAM write falls on the edge at
       which the reset acts. The core leaves reset at the second ``clk`` edge at which
       ``rst_n`` is high, and ``round_start_ready`` is high after the third. The core
       serves no register request at the 63 ``clk`` edges after it leaves reset (the access
       hold-off).
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - The register front end returns to idle. ``reg_ack`` stays low. A core access in flight
       completes in the core without an acknowledge, and the front end takes no new request
       until the core's acknowledge has fallen.

A core reset affects the register handshake as follows. The core side's acknowledge and read
data clear when the request falls, not on ``rst_n``. So an access that was acknowledged completes
with its data. An access that reaches the core during the reset or the access hold-off waits and
completes after the hold-off, on the default registers. A write acknowledged just before a core
reset is overwritten by the defaults.

The hold-off is needed at power-up, because the front end's request level and request fields
are unknown until ``reg_rst_n`` has acted (at its third ``reg_clk`` edge low, at most about
30 ns in), and that can be after the core's own reset has ended. Its length covers this with
margin at 1.0 and 1.1 GHz.

After a core reset the distances kept in the SRAMs no longer match any frontier, so the search
must restart: the host writes VERTEX_BASE, VERTEX_COUNT and ROUND, runs INIT on every tile, and
the sequencer starts again from the source vertex. A replayed round without INIT would find the
lowered distances already stored and leave their vertices out of the frontier.

Both resets may be asserted together, in any order and at any time, each for at least its
minimum length. At power-up both must be low from the first cycle of their clocks. After both,
whatever the power-up state, the registers hold their defaults and STATUS reads 0x100.
