Sutton-RLX specification
========================

Sutton-RLX is one tile of the relaxation array of a graph accelerator. The array runs
Bellman-Ford style shortest-path rounds over 64 tiles, one for each HBM3E channel. Each tile owns
2,048 vertices, keeps the lowest distance offered to each in eight two-port SRAMs, and at the
round barrier sends every vertex whose distance fell to the edge fetcher. A channel delivers
64 GB/s of 8-byte edge records, which is one update per lane per cycle at 1.0 GHz over eight
lanes. The tile is built in ASAP7 for a 1.0 GHz core clock and signed off flat as the level
``sutton_rlx``.

What is seen at the ports and registers is in the interface note. This note describes how the
tile works inside, and derives its sizes, floorplan and budgets.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Module
     - Copies
     - Function
   * - ``sutton_ingress``
     - 8
     - Two-entry skid register, ownership check, lane head register
   * - ``sutton_crossbar``
     - 1
     - Round-robin grant per bank, pairwise head matches, merge vectors, X1 registers
   * - ``sutton_merge``
     - 8
     - X2 registers beside the bank, min tree over the merged lanes in two stages
   * - ``sutton_bank``
     - 8
     - Pending buffer, SRAM read, compare, masked write, bitmap set request
   * - ``sutton_bank_sram``
     - 8
     - Wrapper of the kit macro ``fakeregfile_128x64`` (128 words of 64 bits)
   * - ``sutton_bitmap``
     - 1
     - 2,048 active flags in eight slices of 256
   * - ``sutton_scanner``
     - 1
     - Frontier walk at the barrier and the four frontier lane registers
   * - ``sutton_round``
     - 1
     - Phases IDLE, RELAX, FLUSH, DRAIN and INIT, round handshakes
   * - ``sutton_regs``
     - 1
     - Register block and counters, core side of the register handshake
   * - ``sutton_reg_port``
     - 1
     - Register front end on ``reg_clk``
   * - ``sutton_sync``
     - 2
     - Two-flop synchronizer
   * - ``sutton_clock_gate``
     - 22
     - Integrated clock gate with test enable

Size
----

The synthesis of the final RTL (hierarchy kept, LVT and RVT, SLVT barred) has 59,990 cells in
Yosys's count, 10,171 flops and 7,745 um2 of standard cells beside 2,202 um2 of SRAM. The counts
below are from the floorplan database, which holds seven cells more.

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - Cells
     - Flops
     - Area (um2)
   * - ``sutton_merge``
     - 8
     - 18,040
     - 3,608
     - 2,421.8
   * - ``sutton_bank``
     - 8
     - 15,883
     - 1,896
     - 2,011.5
   * - ``sutton_bitmap``
     - 1
     - 9,478
     - 2,048
     - 1,215.1
   * - ``sutton_ingress``
     - 8
     - 6,758
     - 1,432
     - 880.0
   * - ``sutton_scanner``
     - 1
     - 5,522
     - 422
     - 647.4
   * - ``sutton_crossbar``
     - 1
     - 2,579
     - 456
     - 342.5
   * - ``sutton_regs``
     - 1
     - 1,187
     - 201
     - 154.6
   * - ``sutton_reg_port``
     - 1
     - 334
     - 87
     - 45.0
   * - ``sutton_round``
     - 1
     - 133
     - 19
     - 15.5
   * - Clock gates and top
     -
     - 83
     - 2
     - 11.4
   * - Total
     -
     - 59,997
     - 10,171
     - 7,745.0

The total is 20% above the plan's estimate of 50,000 cells. Most of the difference is in two
units. Each bank's merge stage registers all eight lanes' vertex and distance (X2, 451 flops a
bank) and reduces them in a two-stage min tree. Each of the bitmap's 2,048 flags drives its
row's read through an inverter, because the flop that synthesis maps to has only an inverted
output, and the kept hierarchy leaves about 2,000 of these that a flat synthesis would absorb.

Pipeline
--------

An uncontended update takes eight cycles from its lane transfer to the SRAM write, against the
limit of ten. Edge 0 is the edge at which the lane transfer completes.

.. list-table::
   :header-rows: 1
   :widths: 8 8 22 62

   * - Stage
     - Edge
     - Unit
     - Work
   * - I0
     - 0
     - ``sutton_ingress``
     - Skid register captures the update; ``upd_ready`` is registered
   * - I1
     - 1
     - ``sutton_ingress``
     - Ownership check, bank and bank-local vertex into the lane head
   * - X1
     - 2
     - ``sutton_crossbar``
     - Grant per bank, merge vector, pop; payloads and merge vectors registered
   * - X2
     - 3
     - ``sutton_merge``
     - Broadcast to register stages beside each bank
   * - M1, M2
     - 4, 5
     - ``sutton_merge``
     - Min tree over the merged lanes
   * - B1
     - 6
     - ``sutton_bank``
     - Pending-buffer match; a hit merges, a miss allocates and reads the SRAM
   * - B2
     - 7
     - ``sutton_bank``
     - Read half compared with the entry's best distance
   * - B3
     - 8
     - ``sutton_bank``
     - Masked write of the 32-bit half when lower, bitmap set request

The lane heads, the arbiters and the pop form a one-cycle loop. All 28 pairs of lane heads are
compared (eleven-bit equality) in parallel with the arbiters, so the merge vector is the grant
ANDed with those matches, and the next head is ready in the following cycle. A bubble in this
loop would halve throughput.

Throughput
~~~~~~~~~~

Each lane offers its head to one bank, and a lane whose bank grants another lane waits. With
eight lanes, eight banks and uniformly random banks this is input-queued switching with
head-of-line blocking, whose saturation throughput is 0.618 per lane for large switches and
somewhat higher for eight ports. That gives at least 4.95 updates a cycle against the required
4.5. Distinct vertices spread over all eight banks give 8 a cycle. Duplicates of one vertex in
one cycle merge into one grant of up to ``MERGE_INPUTS`` lanes.

``MERGE_INPUTS`` is 8. The plan accepted 4 to 8 and expected the width to move the size most,
but a lane that joins a grant can be any of the eight, so each bank's X2 registers and its min
tree are the same at any width, and a smaller width only adds the crossbar's limit logic. The
RTL of release 1.4 synthesized at 4 gives 60,202 cells and 9,972 um2 with the SRAMs, against
59,930 cells and 9,946 um2 at 8, and its crossbar grows from 2,579 to 2,851 cells. At 4,
throughput on distinct vertices would hold, and a larger duplicate burst would leave its extra
lanes to retry in the next cycle.

Bank pipeline and pending buffer
--------------------------------

Each bank has a pending buffer of three entries. An entry holds the bank-local vertex (8 bits),
``best`` (the lowest distance offered), ``stored`` (the SRAM's value once read) and a dirty flag.
Updates to a vertex with a live entry never read the SRAM.

- An event is an allocation (a miss in B1, which issues the read) or a merge (a hit in B1). A
  merge takes one cycle: an eight-bit match over three entries, a 32-bit compare and a select.
- In B2 the entry loads ``stored`` from the read half and sets dirty when ``best`` is below it. A
  merge in or after that cycle sets dirty only when it lowers ``best`` below ``stored``.
- Every event owns the write slot two cycles after it (B3). The slot writes ``best`` and sets the
  bitmap bit only when the entry is dirty. ``stored`` then takes ``best`` and dirty clears.
- An entry retires when the slot of its last event has passed.

A bank takes at most one event a cycle and so issues at most one write a cycle. When a miss
allocates, only the entries of the events in B2 and B3 can be live, so at most two are, and the
third entry takes the miss. The bank never stalls the crossbar. An RTL assertion checks that a
miss always finds a free entry.

Both SRAM ports share the bank's clock. When two vertices share a word (halves 0 and 1), a read
and a write of that word can meet at one edge. The read then returns undefined data on the bits
being written, and the bank uses only the other half. The testbench's SRAM model returns wrong
data on those bits.

Active bitmap, scanner and frontier
-----------------------------------

``sutton_bitmap`` holds one flag per vertex as eight slices of 256, one per bank, placed together
beside the scanner. A bank that lowers a distance sends its bank-local vertex with a set strobe.

At the barrier ``sutton_scanner`` walks the bitmap row by row. Row r is bank-local vertex r in all
eight banks (local indexes 8r to 8r+7). The scanner finds the next non-empty row, reads word
``r[7:1]`` in every bank, selects half ``r[0]``, and sends the set vertices of the row in
ascending order on the four frontier lanes, in two beats when more than four are set. Flags
clear as they are sent.

Round control and registers
---------------------------

``sutton_round`` steps through IDLE, RELAX, FLUSH, DRAIN and INIT as the interface note gives.
FLUSH ends when every lane, the crossbar, every merge and bank stage, every pending-buffer entry
and every bitmap set request is empty. INIT writes all ones into word w of all eight SRAMs in
cycle w, so it takes 128 cycles, and clears the bitmap.

The register block lives in the ``clk`` domain. ``sutton_reg_port`` on ``reg_clk`` captures a
request and raises a request level, which crosses to ``clk`` through a two-flop synchronizer.
Address and data cross as qualified data, stable while the level is high. The core executes the
access once, raises its acknowledge level and holds the read data, and the level crosses back
through a second synchronizer. The front end then pulses ``reg_ack`` and drops its request, and
the core drops its acknowledge when it sees the request fall. After a core reset the core takes
no request until its access hold-off has passed (interface note, Resets).

Clocks, resets and gating
-------------------------

``clk`` (1.0 ns) and ``reg_clk`` (10 ns) are unrelated. In the shift mode both run at 100 MHz.
Both resets are synchronous and registered twice in their own domain before use.

About twenty coarse clock gates sit beside the clock root and drive their own subtrees: one for
each pair of ingress lanes, one for the crossbar, one for each bank pipeline (X2 registers, merge,
bank and its SRAM), one for each bitmap slice, and one for the scanner with the frontier lanes.
Round control, the register block, the reset pipeline and the synchronizers are not gated. Each
gate's enable is its unit's work enable OR the internal core reset OR the unit holding data (a
valid register, a live entry, an unaccepted frontier beat). So the synchronous reset reaches
every gated flop, and no unit freezes with data in it. In IDLE after the pipelines empty every
gated enable is low, which keeps idle standard-cell power under 15% of full load.

Each gate is an ICG cell behind ``sutton_clock_gate``, with ``scan_en`` on its test enable.

Scan
----

Every flop is a scan flop (SDFH, whose output is inverted) and the flops are stitched by
placement into 16 chains: 15 on ``clk`` and one on ``reg_clk``. The ``clk`` flops are ordered
clock-gate branch by branch, so that a QN to SI hop rarely crosses subtrees and needs no hold
buffer. The chains never cross clocks,
and no chain ends on the first stage of a synchronizer. The scan ports are declared in the RTL,
with ``scan_out`` tied low until the flow stitches the chains.

Floorplan
---------

The outline is fixed from the first synthesis at 47% utilization (standard cells and macros over
the core), because the crossbar is wire-bound, and its aspect ratio is at most 1.2:1. The eight
SRAMs are 8.36 by 33.6 um each, 2,248 um2 together, with every signal pin on the west edge on M4.

- The SRAMs stand in two rows of four, flush with the north and south core edges and centred in
  x. Banks 0 to 3 are north and 4 to 7 south. Each row is two facing pairs (MY, a shared
  channel, R0), on the M4 track grid and never rotated. A channel carries about 230 nets of two
  banks and holds their SRAM-side registers, so it is 20 to 30 um wide and a row spans 75 to
  95 um.
- The ingress lanes fill the west region and the bitmap, scanner and frontier registers the east
  region, each about 20 to 30 um wide, running the full height beside the rows and through the
  middle band. The crossbar and the merge trees sit in the middle band between the rows, so the
  broadcast runs at most about 100 um from the crossbar register to a channel.
- Update pins are on the west edge, frontier pins on the east edge, round, register, clock and
  reset pins on the north edge with ``clk`` at its centre, and scan pins on the south edge.
- The root buffer and the clock gates are placed at the core centre.
- Signals route on M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps over the logic and
  over the SRAMs' M4 supply pins, and M7, M8 and M9 straps at a 10.8 um pitch, whose M9 straps
  are the block's supply pins. At 21.6 um the SRAM rows dropped more than 3%.

Timing budget
-------------

Sign-off is at SS, 0.63 V, 100 C with 5% OCV on cells and nets, and hold also at FF. Every path
has 1,000 ps less 30 ps of setup uncertainty. The SRAM has a typical view only, so it is derated
10%: clock to data 218 ps becomes 240 ps, and setup and hold of 50 ps become 55 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Path
     - Budget
   * - Grant loop (X1)
     - Head registers to the arbiters, the pairwise matches and the pop, and back to the
       heads across about 40 um, in 970 ps less clock-to-output and setup.
   * - Pending merge (B1)
     - The eight-bit match, 32-bit compare and select in one cycle, under the SLVT cap.
   * - SRAM read (B2)
     - 240 ps access, half select and a 32-bit compare into the decision register.
   * - Broadcast (X2)
     - Up to about 100 um from the crossbar register to the bank-side registers, with nothing
       else in the cycle.
   * - Ports
     - Input delays of 400 ps (west), 450 ps (north) and 4 ns on ``reg_clk``, output delays of
       500 ps (east) and 450 ps (north), counted from the mean clock arrival at the registers.
       Inputs are registered within a few gates of their pins and outputs come from registers
       at their edge, and port registers stand within 30 ps of the mean arrival.

The clock tree has 80 ps of skew and 350 ps of insertion delay over every ``clk`` sink, SRAM
clock pins included. Flops are LVT, clock buffers SLVT (LVT buffers left the mean insertion
delay 38 ps higher), RVT is used where slack allows, and SLVT stays at or below 25% of cells.
Each SRAM has a clock buffer of its own, hung from the net of its bank's subtree that brings it
nearest the median register arrival.

Before extraction the flow estimates wires with the fitted per-layer table
(``flow/layer_rc.tcl``), so a stage sees setup slack that sign-off may not give. The margin
table (``flow/setup_margins.mk``) holds, for placement and for the clock tree, the largest
amount by which that stage saw one of the 1,000 worst signed-off endpoints better than sign-off
did on the last signed-off layout of this flow, rounded up to 5 ps. A block on this flow uses
each margin as follows.

- A stage's setup slack less its margin is the worst slack that sign-off can be expected to
  give on those endpoints without further repair. Endpoints whose stage slack lies below the
  margin are at risk.
- After the clock tree this decides whether to route. A WNS at or above the CTS margin routes
  without setup risk. Below it, the shortfall is what global-route repair and the routed ECO
  must recover; a shortfall larger than they recovered on the last layout is fixed at its
  cause before routing.
- The placement margin is wider, because placement has ideal clocks and sees no tree skew. It
  ranks placements of one block, and a placement below it goes on to the tree, whose own
  margin decides.
- Hold has no margin table: the tree step repairs hold with the flow's hold margin, and the
  routed ECO repairs what extraction shows.
- The table holds only for the flow and the RC table that built the layout it was derived
  from. It is written once from that layout (``scripts/margin_table --write``, which refuses a
  table that exists) and then frozen, and ``make margin-table`` checks the post-tree slack of
  each later signed-off layout against it.

Speed grade of 1.1 GHz
----------------------

The grade ``sutton_rlx_1100`` is this design at a 909 ps core clock, for the next HBM3E channel
grade. It keeps the RTL, the synthesized netlist, the floorplan and outline, the SRAMs, the
clock gating and the scan of release 1.0, and is built beside it by ``make GRADE=1100`` into
flow variants of its own. Its sign-off configuration is ``signoff/sutton_rlx_1100.toml`` with
its own design description (``design_1100.json``, ``clk`` at 0.909 ns).

- Budgets. Every core-clock port budget keeps its share of the period: the update lanes 364 ps
  (40%), the round handshake and ``rst_n`` 409 ps (45%), the frontier lanes and the scan ports
  in ``func`` 455 ps (50%). The register port keeps 4 ns on its 100 MHz clock and the shift mode
  its 10 ns clocks. Uncertainty stays 30 ps for setup and 8 ps for hold, and the derates stay
  5% (10% on the SRAM). The crossing bound between ``reg_clk`` and ``clk`` is one core period,
  909 ps, in both modes. ``constraints/grade.py`` writes the grade's SDC of each mode from the
  release's and ``make ci`` checks that the committed files equal what it writes.
- Flow. The grade's netlist is the release's synthesis, read with the grade's SDC; synthesis
  is not run again at the grade's clock. Its flow settings (``flow/config_1100.mk``) differ from
  the release's in three ways. Every ``repair_design`` keeps 20% of the slew and capacitance
  limits in hand, since the fitted RC table leaves about a quarter of the nets more than 15%
  off their extracted capacitance. Placement repair works to a setup margin of 85 ps and the
  post-tree repair to 35 ps, the release's margin table, since placement sees ideal clocks and
  estimated wires. After the tree, a lane gate whose branch arrives early against the latest
  lane branch gets a buffer in front of its clock pin (``flow/scripts/lane_gate_balance.tcl``),
  because the grant loop runs between registers under different lane gates. The ECO stage is
  the release's. Floorplan, placement and the tree run on 4 threads and the later stages on 8.
- Checks. The own checks run at the grade's period and on its files (``make GRADE=1100
  checks``): idle power with the workload at 909 ps, skew and insertion delay, SLVT share,
  scan shift, the four-state reset check, the RC fit and the grade's own margin table
  (``flow/setup_margins_1100.mk``). IR drop takes 5.5 mW for each SRAM.
- Leakage. SLVT buys the speed and raises leakage, so the SLVT share stays within 25% of cells
  and leakage at SS and TT is reported beside release 1.0's (``scripts/leakage.tcl``).

Low-power derivative
--------------------

The derivative ``sutton_rlx_lp`` is release 1.0 at 1.0 GHz with each SRAM clock gated per
access. Release 1.0 spends 76.46 mW of its 98.70 mW on the workload in the eight SRAMs, and
35.28 mW of that is the macro's 1.345 pJ on every edge of ``rclk`` and ``wclk``, which both
toggle on every cycle that the bank's root gate is open (82% of the run), whether the bank reads
or writes. On the workload a bank reads on 53.5% of the cycles and writes on 11.2%
(``runs/lp-measure.rst``). The derivative is built beside the releases by ``make GRADE=lp``, and
signed off by ``signoff/sutton_rlx_lp.toml`` with its own design description
(``design_lp.json``).

- SRAM clock gates. Each SRAM wrapper (``rtl_lp/sutton_bank_sram.sv``) has two clock gates of
  its own under the bank's root gate, both the project's clock-gate wrapper with their test
  enable on ``scan_en``. The write gate opens on the SRAM write enable, exactly the writes
  (INIT writes included). The read gate opens on every valid update into the bank or drain read
  (``in_valid | read_enable``), a superset of the reads, so the pending-buffer match stays off
  its enable path. Both enables are register outputs through at most four gates.
- Held read data. A cycle without a read edge holds the SRAM's last read data, where release 1.0's
  macro returns unknown data. The scanner's walking stage loads ``front_distance`` from the read
  data while ``front_valid`` is low, so the ports differ from release 1.0's only in
  ``front_distance`` on lanes whose ``front_valid`` is low (interface note, Frontier).
- Sources. The bank and top files are the released ones with a patch (``rtl_lp/*.patch``),
  which passes ``scan_en`` and the read clock enable down to the wrapper. The released files are
  not touched, since the synthesized netlist carries their source lines. ``make lp-sources``
  checks that the committed copies equal the patched files, and that the derivative's SDC of each
  mode is release 1.0's.
- Clock structure. The flow variant (``flow/lp/``) fixes each SRAM's two gates on the row of its
  clock pins, on the channel side, and swaps them to SLVT. The gates are held off the tree while
  it is built. After it, each pair is hung on the net of its bank's subtree that brings its macro
  pins nearest 10 ps before the median register arrival, measured over four trials, because an
  ICG into a macro pin takes twice a leaf buffer and late SRAM clocks cost hold buffers on the
  macro's inputs. The north banks' gates hang from the root buffer of their subtree, the others
  from it or one level below. The release's post-tree hook then balances the registers and
  repairs setup and hold. The bank root gates stay as in the release.
- Register groups. The merge stage's lane registers, the pending-buffer entries and the bitmap's
  flag groups each gain more than a leaf gate's own power on the workload (0.24 to 1.81 mW net
  a group, ``runs/lp-measure.rst``). They are not gated in this release.
- Power. On the workload at TT the derivative takes 76.78 mW against release 1.0's 98.70 mW,
  both with 5 mW added for each SRAM. The SRAMs' own Liberty power falls from 36.46 to 15.09 mW,
  with ``rclk`` at 11.56 mW and ``wclk`` at 2.41 mW against 17.64 mW each, and the standard cells
  take 21.68 mW against 22.24 mW (``runs/lp-1.rst``). Idle standard-cell power is 2.98% of full
  load.
- Verification. The locked bench passes with release 1.0's figures (4.978 and 8 updates a cycle,
  8 cycles). ``make trace-compare`` runs each of its twelve runs on both designs and compares the
  port traces wherever the data is qualified: ``front_*`` data with ``front_valid``,
  ``reg_rdata`` with ``reg_ack``, every valid and ready in every cycle, and release 1.0's unknown
  bits as matching anything. The two mutants that survive are release 1.0's two.

Stepping B0
-----------

Stepping B0 (``sutton_rlx_b0``, release 1.3) is release 1.0 with one change to the register
block, made as an ECO on release 1.0's layout (``flow/b0/``), so that everything the change does
not touch keeps its signed-off placement and clock tree. The signal nets are routed again over
the whole block, because the patch's nets could not be routed around the old wires. It is built
by ``make GRADE=b0`` and signed off by ``signoff/sutton_rlx_b0.toml`` with its own design
description (``design_b0.json``).

- The change. MISROUTED_COUNT and DROPPED_COUNT wrap at 2^32 in releases 1.0 to 1.2, so a
  count taken over a long run can read as a small one. In B0 both saturate at 0xFFFFFFFF and
  hold it until CONTROL.CLEAR, and STATUS bit 9 reads 1 while either holds 0xFFFFFFFF. ID reads
  0x524C5802. The interface note (Register port) gives the rules, including the requests that
  meet at the saturating edge.
- RTL. ``rtl_b0/sutton_regs.sv`` is the released file with a patch
  (``rtl_b0/sutton_regs.patch``), and ``design_b0.json`` lists it in place of the released one.
  ``make b0-sources`` checks that the committed copy equals the patched file. Bit 9 is a compare
  of the counters' outputs and not a register, so B0 adds no flop, no clock sink and no scan
  cell, and keeps the same 16 scan chains (longest 672 flops).
- What stays. Ports, pins, addresses, resets, the other registers, the SDC of each mode and the
  outline are release 1.0's.
- Metal-only changes. B0 carries spare-cell groups for later metal-only changes: two-input NAND
  and NOR gates, inverters, AOI21, OAI21, a two-input XOR, an AO22 and a buffer, with tie cells.
  B0 has no spare flip-flop, because one would be a sink of the frozen clock tree, or with a
  tied clock an unconstrained endpoint. A metal-only change of B0 therefore cannot add a
  register.

Stepping B1
-----------

Stepping B1 (``sutton_rlx_b1``, release 1.4) is B0 with one register change made by metal only:
B0's final layout keeps every cell, place and fill, and the new logic is made from B0's spare
cells, connected by new wires (``flow/b1/``). It is built by ``make GRADE=b1`` and signed off by
``signoff/sutton_rlx_b1.toml`` with its own design description (``design_b1.json``).

- The change. In B0 a CONTROL.CLEAR that acts at the edge of an event loses it: the counters
  load 0 and STATUS bits 4 to 7 clear, so an error that happens only at that edge is never seen.
  In B1 MISROUTED_COUNT and DROPPED_COUNT load the sum that is added at that edge (0 to 8), also
  at 0xFFFFFFFF, and each sticky flag (misrouted, dropped, end without start, INIT ignored)
  loads its event of that edge. ID reads 0x524C5803. STATUS bit 9 stays a compare of the
  counters, and CHANGED_COUNT, the other registers, ports, pins, addresses, resets, the SDC of
  each mode and the outline are B0's.
- RTL. ``rtl_b1/sutton_regs.sv`` is B0's file with a patch (``rtl_b1/sutton_regs.patch``), and
  ``make b1-sources`` checks that the committed copy equals the patched file. B1 adds no
  register: for the counters' bits 0 to 3 and each flag the next state is B0's next state OR
  (CLEAR AND event), since B0's is 0 whenever CLEAR acts and CLEAR never acts in a core reset.
  Bits 4 to 31 do not change, and read data bit 0 gains the ID select.
- The patch. ``flow/b1/clear_keeps_events.eco`` lists 28 gates in the spare cells' types, each
  naming the nets of B0's final netlist that it connects (found by ``flow/b1/find_terms.py``).
  ``flow/b1/eco_map.py`` puts each gate on the nearest free spare of its type, and the stage
  ``flow/b1/eco_stage.tcl`` connects them, proves the patched netlist against B1's synthesis,
  then routes the changed nets and extracts.

Power
-----

IR analysis assumes 5 mW for each SRAM, reading and writing every cycle. The static drop is at
most 3% on each rail. Idle power is that of the tile in IDLE with ``clk`` running, and its
standard-cell part must stay at or below 15% of the sustained workload's.

Verification
------------

The transaction-level reference model (``model/sutton_ref_pkg.sv``) applies each accepted update
to a distance array and gives the frontier, the counts and the registers of every round. Two
Murphi models were checked before the bank and the round control were written (``make model``):
one of the bank pipeline cycle by cycle, and one of the round, update and frontier messages. The
top-level testbench is written from this specification and the interface note, and checks the
design against the reference model. Its ``workload`` run measures the sustained throughput and
gives the activity for power.

The bank model (``model/bank.m``) holds one bank with two vertices sharing an SRAM word and a
third in another word, distances 0 to 3, and up to four events a round at any spacing. It
checks the final distances, the bitmap set requests, the order of writes, that no compare uses
the undefined half of a colliding read, that a miss always finds a free entry, and that the
bank drains. It leaves out the crossbar and merge stages, the scanner and INIT ports, clock
gating, reset and distances wider than two bits. Its 2.5 million states take under a minute.
With two entries in place of three it fails: misses to three vertices on consecutive edges leave
the third without a free entry.

The round model (``model/round.m``) holds two tiles, the sequencer, the router lanes and the
edge fetcher, with INIT writes and core resets at any step. It checks that no update of a round
is lost or applied in another round, that a round ends only after its frontier has reached the
edge fetcher, and that nothing deadlocks. It fails when the edge fetcher sends derived updates
before every tile has accepted the start, which is why the interface note requires it to wait.
It leaves out distances and the bank pipeline, cycle timing inside a tile, the register path
(an INIT write takes effect at some later edge) and the host's restart after a reset.

Each counterexample met while the models were written is a directed case of the bench: the
stored/best/dirty cases of the pending buffer in every relative cycle (run ``hazards``), an INIT
write swept across the start transfer (run ``init``), updates offered around the start and end
transfers (run ``ownership``), and a frontier lane held back at the end of DRAIN (run
``frontier``).

Two mutants of the sign-off draw survive the bench, and neither can be shown at the ports. The
two that sat on pending-buffer entry 3 went with that entry (design review row B1). One removes
the reset of the dropped flag's sum register, which the flag's own reset overwrites from the second
reset cycle on, well inside the minimum of eight. One holds a bitmap slice's clock gate open,
which changes only power: a slice with its enable low has nothing to set or clear.

The 1.1 GHz grade's sign-off draws the same 30 mutants. Its mutant 13 inverts ``lower_best[2]``
in the merge of bank 3, so an update that hits pending-buffer entry 2 of bank 3 is merged only
when it is not lower. The run ``random`` catches it with ``clk`` at 1.0 ns, but at 909 ps that
run's traffic falls differently against the register clock and misses it. The run ``hazards``
therefore also hits pending-buffer entry 2 of every bank with a lower and a not-lower distance,
which catches mutant 13 at 909 ps. The grade's bench now catches 28 of its 30 mutants (27
before), and its two survivors are release 1.0's two.

For stepping B0 the sign-off runs each of the bench's twelve runs with the plusarg
``+stepping=b0``, and the run ``registers`` also checks the ID, STATUS bit 9 low and CLEAR. From
the ports, saturation takes 2^32 / 8 = 536,870,912 cycles, far beyond the bench's 40 s. So a unit
testbench of the register block alone (``tb/sutton_regs_b0_tb.sv``, run by ``scripts/regs_unit``
as ``make regs-unit``, part of ``make ci``) presets each counter a few events below 0xFFFFFFFF.
It checks sums of 1 to 8 across the limit, the hold, STATUS bit 9, CLEAR at the saturating edge
and a read at that edge. Each of the ten mutants of the saturation logic in
``tests/mutants/regs_b0_*.patch`` is caught by it (``make regs-unit-mutants``). A mutant of the
saturation logic that the sign-off's draw picks survives the sign-off's bench, because it cannot
be reached from the ports in 40 s, and the unit bench catches it.

For stepping B1 the bench runs with ``+stepping=b1``. Its model counts an event when the lane
transfers it but learns of a CLEAR only when the access completes, 30 to 45 cycles after the
edge at which the CLEAR acts, so the run ``registers`` places CLEARs whose edge is known and
gives the model the CLEAR stamped with that edge. One is raised during a core reset and acts at
the first edge after the access hold-off, where a second ``round_end_valid`` is answered as an
end without start (STATUS bit 6 reads 1 on B1 and 0 on B0). A CLEAR whose
edge is found from a read raised at the same ``reg_clk`` point meets one misrouted transfer in
RELAX, and another one dropped transfer in IDLE, with no other traffic (count and flag read 1 on
B1 and 0 on B0). STATUS bit 7's new term cannot be reached from the ports, because
``init_ignored`` follows a CONTROL access by one edge, when no other access can act. The unit
bench of the register block with ``-GSTEPPING_B1=1`` (``make regs-unit-b1``, part of
``make ci``) checks it, and checks B1 exactly: CLEAR at an edge with each sum from 0 to 8, at the
saturating edge and at 0xFFFFFFFF, each flag's event at CLEAR's edge, and a read after it. Each
of the 22 mutants of the new logic in ``tests/mutants/regs_b1_*.patch`` is caught by it
(``make regs-unit-b1-mutants``).
