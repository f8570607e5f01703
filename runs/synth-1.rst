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
