First synthesis and the merge width
===================================

The first synthesis of the full RTL (commit f3b64e8, ``make synth``, hierarchy kept, LVT and
RVT, SLVT barred) gave 64,932 cells, 10,765 flops and 8,361 um2 of standard cells beside
2,202 um2 of SRAM. The counts below are per unit, summed over its copies, as written by
``flow/scripts/floorplan.tcl`` into ``unit_cells.rpt`` from the floorplan database, which holds
seven cells more than Yosys's own count of 64,925.

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - Cells
     - Flops
     - Area (um2)
   * - ``sutton_bank``
     - 8
     - 20,757
     - 2,496
     - 2,616.2
   * - ``sutton_merge``
     - 8
     - 18,040
     - 3,608
     - 2,421.8
   * - ``sutton_bitmap``
     - 1
     - 9,560
     - 2,048
     - 1,218.0
   * - ``sutton_ingress``
     - 8
     - 6,758
     - 1,432
     - 880.0
   * - ``sutton_scanner``
     - 1
     - 5,514
     - 422
     - 656.6
   * - ``sutton_crossbar``
     - 1
     - 2,579
     - 456
     - 342.5
   * - ``sutton_regs``
     - 1
     - 1,170
     - 195
     - 153.6
   * - ``sutton_reg_port``
     - 1
     - 334
     - 87
     - 45.0
   * - ``sutton_round``
     - 1
     - 137
     - 19
     - 15.8
   * - Clock gates and top
     - 
     - 83
     - 2
     - 11.4
   * - Total
     - 
     - 64,932
     - 10,765
     - 8,361.2

Merge width
-----------

``MERGE_INPUTS`` was expected to move the size most, because the plan sized the merge tree by
it. It does not here. Every lane that joins a grant can be any of the eight, so each bank's X2
registers and its eight-input min tree are the same at any width, and a smaller width only
adds the crossbar's limit logic. Packing the merged lanes into four slots at M1 was tried in a
unit synthesis and gave 1,927 cells against 1,948 for more area, so it was dropped.

A second synthesis with ``VERILOG_TOP_PARAMS="MERGE_INPUTS 4"`` (same commit, same settings)
gave:

.. list-table::
   :header-rows: 1

   * - ``MERGE_INPUTS``
     - Cells
     - Area with SRAMs (um2)
     - Crossbar cells
     - Merge area, each (um2)
   * - 8
     - 64,925
     - 10,561.6
     - 2,579
     - 302.7
   * - 4
     - 65,197
     - 10,587.7
     - 2,851
     - 302.7

We keep 8, the planned value and the smaller design. It is 30% above the planned 50,000 cells
and within the sign-off ceiling of 100,000. The bitmap is the unit furthest from the estimate:
its slices have only an inverted flop output, and the hierarchy keeps about 2,000 inverters
that a flat synthesis would absorb.

Three-entry pending buffer
--------------------------

Design review row B1 found that entry 3 of every pending buffer was never allocated, and the
buffer went to three entries. The synthesis of that RTL, with the same settings, gives 59,930
cells in Yosys's count and 59,937 in the floorplan database, with 10,165 flops and 7,745 um2 of
standard cells beside the same 2,202 um2 of SRAM. Each bank loses 75 flops: the 73 of the entry
and one bit each of the B2 and B3 event registers. The bitmap and the scanner moved by a few
dozen cells between the two runs of ABC, with no change in their RTL.

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - Cells
     - Flops
     - Area (um2)
     - Cells with four entries
   * - ``sutton_bank``
     - 8
     - 15,895
     - 1,896
     - 2,012.3
     - 20,757
   * - ``sutton_merge``
     - 8
     - 18,040
     - 3,608
     - 2,421.8
     - 18,040
   * - ``sutton_bitmap``
     - 1
     - 9,478
     - 2,048
     - 1,215.1
     - 9,560
   * - ``sutton_ingress``
     - 8
     - 6,758
     - 1,432
     - 880.0
     - 6,758
   * - ``sutton_scanner``
     - 1
     - 5,463
     - 422
     - 647.4
     - 5,514
   * - ``sutton_crossbar``
     - 1
     - 2,579
     - 456
     - 342.5
     - 2,579
   * - ``sutton_regs``
     - 1
     - 1,170
     - 195
     - 153.6
     - 1,170
   * - ``sutton_reg_port``
     - 1
     - 334
     - 87
     - 45.0
     - 334
   * - ``sutton_round``
     - 1
     - 137
     - 19
     - 15.8
     - 137
   * - Clock gates and top
     - 
     - 83
     - 2
     - 11.4
     - 83
   * - Total
     - 
     - 59,937
     - 10,165
     - 7,745.1
     - 64,932

The total is 20% above the planned 50,000 cells. The merge stage's X2 registers and min trees
(3,608 flops) and the bitmap, whose 2,048 flags each carry an inverter because the slices use
only an inverted flop output, are the largest units, and neither is sized by the merge width.
The outline stays as fixed at RTL freeze, so the floorplan's utilization falls from 47% to 44%.

The same RTL with ``VERILOG_TOP_PARAMS="MERGE_INPUTS 4"`` (flow variant ``merge4``, synthesis
only) gives 60,202 cells and 9,971.7 um2 with the SRAMs, against 59,930 cells and 9,945.5 um2 at
8. Its crossbar has 2,851 cells against 2,579, and every other unit is the same, so 8 stays.
