Release 1.0 power by SRAM pin, unit and register group
=======================================================

We split release 1.0's signed-off workload power before changing any RTL for the low-power
derivative, so that each change has a measured reason. Every figure below comes from one
sign-off power run on release 1.0's layout (flow variant ``eco``, ``6_final.odb`` with
``6_final.spef``, sha256 ``6d2a16f1`` in the run's ``report.json``), made by
``signoff run signoff/sutton_rlx.toml --only power --out build/signoff/power_rel`` (version 1.6d)::

    PASS  power        4 of 4 items passed, 221 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeregfile_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    figures: power_mw=98.704

The run is the bench's ``test=workload`` on the final netlist, 11,250 ns at a 1.0 ns ``clk``
(``workload_ns`` 11250), at TT, with 100% of 231,102 pins annotated. ``make power-split``
(``scripts/power_split``) reads that run and writes ``build/power_split/*.tsv``. It starts no
sign-off run.

How the figures were made
-------------------------

- ``power/instances.tsv`` gives each instance's internal, switching and leakage power only. The
  SRAM's split by pin is therefore derived from its Liberty (1.345 pJ a transition on ``rclk``
  and ``wclk``, 0.013 pJ on ``ren_in`` and ``wen_in``) and each pin's toggle rate in the run's
  activity file. A second timer session on the same libraries, layout, parasitics, port loads and
  activity (``scripts/power_split.tcl``) first repeats ``instances.tsv`` for every flop, clock
  gate and SRAM, then holds both clock pins of each SRAM. The clock pins' share agrees with the
  Liberty figure within 0.01%.
- Units follow the hierarchy under the top. Cells are put in the sign-off's own groups (the
  ``GROUP`` lines of its ``power/clocks.log``), which gives its sequential, clock and
  combinational figures to within 1 uW.
- A flop's clock-pin power is its internal power with its ``D``, ``SI``, ``SE`` and ``QN`` pins
  held (toggle rate zero, duty kept) in the same timer session, so only ``CLK`` toggles.
- Counts come from an RTL run of the locked bench with the sign-off's own arguments
  (``+verilator+seed+1 +test=workload +period_ns=1``, Verilator 5.046) and one more top-level
  module, ``scripts/power_split_counts.sv``, which samples the DUT's signals at each ``clk`` edge.
  It prints the same lines as the sign-off's run (``FIGURE sustained_updates_per_cycle 4.978``,
  11,250 cycles, 40,800 lane transfers). The activity file cannot give the read gate's openings,
  since no net carries ``in_valid`` or ``read_enable``, so the RTL counts are the exact ones. We
  held 48 of them to the activity of the same signal in the sign-off's gate-level run (root gate
  openings from ``rclk`` toggles, reads from the duty of ``ren_in``, writes from ``wen_in``,
  ``in_valid`` from the ``out_valid`` flop, lane register toggles and slice gate openings). All
  agree within 0.03.

SRAM power by pin
-----------------

.. list-table:: SRAM power at TT, mW (power run ``power_rel``)
   :header-rows: 1

   * - Bank
     - ``rclk``
     - ``wclk``
     - ``ren_in``
     - ``wen_in``
     - ``rdata_out`` nets
     - Leakage
     - Liberty
     - With the 5 mW of ``power.macro_mw``
   * - 0
     - 2.206
     - 2.206
     - 0.003
     - 0.002
     - 0.014
     - 0.129
     - 4.561
     - 9.561
   * - 1
     - 2.202
     - 2.202
     - 0.003
     - 0.002
     - 0.014
     - 0.129
     - 4.553
     - 9.553
   * - 2
     - 2.211
     - 2.211
     - 0.003
     - 0.002
     - 0.013
     - 0.129
     - 4.569
     - 9.569
   * - 3
     - 2.201
     - 2.201
     - 0.003
     - 0.002
     - 0.014
     - 0.129
     - 4.549
     - 9.549
   * - 4
     - 2.201
     - 2.201
     - 0.003
     - 0.002
     - 0.016
     - 0.129
     - 4.552
     - 9.552
   * - 5
     - 2.198
     - 2.198
     - 0.003
     - 0.002
     - 0.014
     - 0.129
     - 4.544
     - 9.544
   * - 6
     - 2.209
     - 2.209
     - 0.003
     - 0.002
     - 0.013
     - 0.129
     - 4.565
     - 9.565
   * - 7
     - 2.210
     - 2.210
     - 0.003
     - 0.002
     - 0.015
     - 0.129
     - 4.568
     - 9.568
   * - Total
     - 17.638
     - 17.638
     - 0.027
     - 0.015
     - 0.113
     - 1.031
     - 36.462
     - 76.462

The two clock pins carry 35.28 of the 36.46 mW that the Liberty gives, and they toggle on
every cycle that the bank's root gate is open. The address, data and mask buses and
``rdata_out`` also have 0.013 pJ tables in the Liberty, but the timer charges nothing for them:
the SRAM's internal power equals its four scalar pins within 1 nW. At the workload's toggle rates
those tables would add about 0.44 mW a bank (3.54 mW in all, column
``bus_tables_uncharged_mw`` of ``sram.tsv``). Note that the sign-off's leakage figure,
1.099 mW, is 1.031 mW of SRAM leakage and only 0.068 mW of standard cells.

Standard cells by unit
----------------------

.. list-table:: Standard-cell power at TT, mW (power run ``power_rel``)
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Sequential
     - Of it, flop clock pins
     - Clock
     - Combinational
     - Leakage
     - Total
   * - ``g_lane[0..7].u_ingress``
     - 6,915
     - 1,432
     - 1.557
     - 1.268
     -
     - 0.895
     - 0.005
     - 2.457
   * - ``u_crossbar``
     - 2,498
     - 456
     - 0.555
     - 0.400
     -
     - 0.482
     - 0.002
     - 1.039
   * - ``g_bank[0..7].u_merge``
     - 17,446
     - 3,608
     - 4.858
     - 3.537
     -
     - 1.940
     - 0.015
     - 6.813
   * - ``g_bank[0..7].u_bank`` (without the SRAMs)
     - 15,261
     - 1,896
     - 2.227
     - 1.846
     -
     - 2.832
     - 0.010
     - 5.068
   * - ``u_bitmap``
     - 7,821
     - 2,048
     - 0.361
     - 0.359
     -
     - 0.176
     - 0.008
     - 0.545
   * - ``u_scanner``
     - 5,350
     - 422
     - 0.058
     - 0.045
     -
     - 0.544
     - 0.004
     - 0.606
   * - ``u_round``
     - 143
     - 19
     - 0.024
     - 0.024
     -
     - 0.000
     - 0.000
     - 0.024
   * - ``u_regs``
     - 1,072
     - 195
     - 0.245
     - 0.244
     -
     - 0.002
     - 0.001
     - 0.247
   * - ``u_reg_port``
     - 315
     - 87
     - 0.011
     - 0.011
     -
     - 0.000
     - 0.000
     - 0.012
   * - Clock tree
     - 627
     -
     -
     -
     - 4.775
     -
     - 0.018
     - 4.793
   * - Clock gates (22 ICGx4)
     - 22
     -
     -
     -
     - 0.090
     -
     - 0.000
     - 0.090
   * - Scan enable tree
     - 586
     -
     -
     -
     -
     - 0.000
     - 0.002
     - 0.002
   * - Hold buffers at the top
     - 889
     -
     -
     -
     -
     - 0.064
     - 0.000
     - 0.064
   * - Port buffers
     - 911
     -
     -
     -
     -
     - 0.075
     - 0.001
     - 0.076
   * - Repair buffers at the top
     - 587
     -
     -
     -
     -
     - 0.399
     - 0.001
     - 0.400
   * - Core reset pipeline
     - 2
     - 2
     - 0.003
     - 0.003
     -
     -
     - 0.000
     - 0.003
   * - Top-level logic (gate enables, ties)
     - 41
     -
     -
     -
     -
     - 0.003
     - 0.000
     - 0.003
   * - Standard cells
     - 60,486
     - 10,165
     - 9.897
     - 7.736
     - 4.865
     - 7.413
     - 0.068
     - 22.242

Clocking is most of the standard-cell power: 7.74 mW in flop clock pins and 4.87 mW in the tree
and gates, 12.6 of 22.2 mW. The bank clocks' tree takes 2.96 mW of the tree, the lane clocks'
0.67 mW and the slice clocks' 0.24 mW (``clock_tree.tsv``). ``units.tsv`` holds each lane, bank
and merge stage on its own row.

Bank accesses and gate openings
-------------------------------

.. list-table:: Counts over the workload run, 11,250 cycles of 1.0 ns (RTL run, checked against ``power_rel``)
   :header-rows: 1

   * - Bank
     - Root gate open
     - ``in_valid``
     - Update reads
     - Drain reads
     - Update writes
     - INIT writes
     - Read gate
     - Write gate
   * - 0
     - 9,227
     - 5,114
     - 5,102
     - 950
     - 1,128
     - 128
     - 6,064
     - 1,256
   * - 1
     - 9,211
     - 5,058
     - 5,036
     - 950
     - 1,136
     - 128
     - 6,008
     - 1,264
   * - 2
     - 9,247
     - 5,060
     - 5,037
     - 950
     - 1,139
     - 128
     - 6,010
     - 1,267
   * - 3
     - 9,203
     - 5,147
     - 5,133
     - 950
     - 1,111
     - 128
     - 6,097
     - 1,239
   * - 4
     - 9,206
     - 5,016
     - 5,001
     - 950
     - 1,152
     - 128
     - 5,966
     - 1,280
   * - 5
     - 9,191
     - 5,100
     - 5,080
     - 950
     - 1,125
     - 128
     - 6,050
     - 1,253
   * - 6
     - 9,237
     - 5,133
     - 5,113
     - 950
     - 1,105
     - 128
     - 6,083
     - 1,233
   * - 7
     - 9,242
     - 5,090
     - 5,073
     - 950
     - 1,164
     - 128
     - 6,040
     - 1,292
   * - Share of cycles
     - 82.0%
     - 45.2%
     - 45.1%
     - 8.4%
     - 10.1%
     - 1.1%
     - 53.7%
     - 11.2%

The read gate opens on ``in_valid`` or ``read_enable`` and the write gate on every write, INIT
included. Every read falls on a read-gate cycle, and no gate enable or SRAM enable is ever high
while its root gate is closed. A bank reads about 6,020 times and writes about 1,260 times.
Hits in the pending buffer are rare (12 to 23 a bank), so the read gate opens only 0.3% more
often than the SRAM reads.

Derivative SRAM power
---------------------

Each opening of a gate gives the macro one rising and one falling edge at 1.345 pJ each, so a
bank's clock pins take (2 x openings x 1.345 pJ) / 11,250 ns. ``ren_in``, ``wen_in`` and leakage
stay as they are, and the ``rdata_out`` nets' switching is scaled by the read gate's openings
over the root gate's.

.. list-table:: Derivative SRAM power at TT, mW (counts above, Liberty of ``power_rel``)
   :header-rows: 1

   * -
     - Release 1.0
     - Derivative
     - Gain
   * - Read gate openings (share of cycles)
     -
     - 48,318 (53.7%)
     -
   * - Write gate openings (share of cycles)
     -
     - 10,084 (11.2%)
     -
   * - SRAM clock pins, eight banks
     - 35.276
     - 13.965
     - 21.311
   * - SRAM Liberty power, eight banks
     - 36.462
     - 15.112
     - 21.350
   * - SRAM gate cells, less the SRAM clock buffers' load switching
     -
     - -0.084
     -
   * - ``power_mw`` with 40 mW of ``power.macro_mw``
     - 98.704
     - 77.27 (predicted)
     - 21.43

The gates' own power uses the bank root gates' energies below, with each gate driving one macro
pin at half the energy that ``sram_clock_buffer_<b>`` spends on two. Per bank the gain is 2.65 to
2.69 mW. The plan estimated reads on about 60% of the cycles and writes on about one in seven,
a gain of 19 to 21 mW and 78 to 80 mW. At those shares the same arithmetic gives 15.99 mW in the
clock pins and a 19.3 mW gain, so the plan's arithmetic holds, and its shares were high. The
bench reads on 53.5% of the cycles and writes on one in 8.9, which puts the derivative 0.7 mW
below the plan's range and 7.7 mW under the 85.0 mW limit.

Register-group gate candidates
------------------------------

A leaf gate saves its group's clock-pin power on the cycles in which its parent gate is open and
the group does not load, plus the enable logic that synthesis built, where the gate's enable is
exactly the flops' own. Its own power is that of an ICGx4 at the group's activity, from the
eight bank root gates' rows: 0.468 fJ for each cycle of its input clock, and 1.419 fJ plus
4.442 fJ on its output net for each cycle it is open, with 3.7 nW of leakage.

.. list-table:: Candidates at TT, mW (power run ``power_rel``, loads from the RTL run)
   :header-rows: 1

   * - Candidate
     - Gates
     - Flops
     - Clock pins
     - Internal
     - Loads (share of parent-open cycles)
     - Clock-pin gain
     - Enable logic
     - Gate power
     - Net
     - Leaf tree, data (estimates)
   * - Merge lanes, a gate a bank, enable ``bank_valid[b]``
     - 8
     - 2,048
     - 1.994
     - 2.426
     - 55.2%
     - 0.893
     -
     - 0.024
     - +0.869
     - 0.402, 0.242
   * - Merge lanes, a gate a lane, enable ``bank_valid[b] & bank_merge[b][lane]``
     - 64
     - 2,048
     - 1.994
     - 2.426
     - 6.9%
     - 1.856
     -
     - 0.046
     - +1.810
     - 0.835
   * - Pending entries, a gate an entry, enable from its allocate, merge, compare load and write commit
     - 24
     - 1,752
     - 1.706
     - 1.850
     - 40.8%
     - 1.010
     -
     - 0.056
     - +0.954
     - 0.469
   * - Pending entries, a gate an entry, enable ``in_valid`` or the entry in B2 or B3
     - 24
     - 1,752
     - 1.706
     - 1.850
     - 66.5%
     - 0.571
     -
     - 0.086
     - +0.485
     - 0.265
   * - Pending entries, a gate for each of ``entry_vertex``, ``entry_best`` and ``entry_stored``
     - 72
     - 1,728
     - 1.681
     - 1.823
     - 19.7%
     - 1.342
     - 0.130 at most
     - 0.096
     - +1.376
     - 0.623
   * - Bitmap flags, 16 a gate
     - 128
     - 2,048
     - 0.359
     - 0.360
     - 14.3%
     - 0.308
     -
     - 0.026
     - +0.283
     - 0.155
   * - Bitmap flags, 64 a gate
     - 32
     - 2,048
     - 0.359
     - 0.360
     - 31.4%
     - 0.247
     -
     - 0.011
     - +0.235
     - 0.124

Every candidate gains more than its gates cost, and so does every single gate of each. We
recommend:

- Merge stage lane registers: a gate for each lane's 32 registers, opened by that lane's bit of
  the grant. It saves 1.81 mW net, twice the 0.87 mW of a gate a bank, and 32 registers is
  about what a leaf buffer drives now. The lane registers also load changing data on cycles
  without a grant, which holds 36.5% of their bit changes (0.24 mW with a gate a bank). The
  enable is the crossbar's registered grant, which crosses the broadcast distance with nothing
  else in the cycle, so the gate's setup and its early tap must be timed before it is taken.
- Pending-buffer entries: a gate an entry, opened when an update arrives or the entry is in B2
  or B3 (+0.49 mW). This keeps the pending-buffer match off every enable path. A gate a field
  (+1.38 mW) or an entry (+0.95 mW) on the entry's own events gains more but puts the one-cycle
  B1 match on a gate's enable, and should be taken only if that path has the room at SS.
- Bitmap flags: a gate for each 64 flags of a slice (+0.24 mW with 32 gates). Groups of 16 add
  only 0.05 mW for four times the gates. The enables are decodes of the banks' registered set
  requests and the scanner's registered row clears, a few gates after registers.

Together the recommended gates save about 2.5 mW of clock-pin power net of their own, and about
1.2 mW more in the leaf tree under them if that estimate holds.

What rests on estimates and what was not run
--------------------------------------------

- The SRAM's Liberty is typical only, so every SRAM figure is an estimate, as the sign-off notes.
  Its bus tables are not charged by the sign-off's timer, and the derivative's figure is taken on
  the same terms.
- The derivative's ``power_mw`` is a prediction from counts and Liberty, not a run. It leaves out
  the standard-cell power that held read data saves (the bench's SRAM model returns changing
  unknown data on every unread edge of release 1.0, and the derivative's ``rdata_out`` holds) and
  any change of the clock tree around the new gates.
- Gate power uses the bank root gates' output nets, which are longer than a leaf gate's, so it
  is on the high side. The leaf tree column shares each leaf buffer's power among its sinks by
  count, and the data column takes the merge lanes' data-pin and output power in proportion to
  bit changes. Neither is in the verdicts.
- Enable logic is the cell driving ``D`` and the cells within three levels that read the flop's
  own output, an upper bound, and it counts only for gates a field. For the other gates the
  enable multiplexers stay, since the fields of an entry load on different events.
- Timing of the new enables and the skew and insertion delay of the new gate stage (design review
  row L2) were not checked here.
