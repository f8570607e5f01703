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
     - ``upd_*`` (528 pins)
     - Network router
   * - East
     - ``front_*`` (264 pins)
     - Edge fetcher
   * - North
     - ``clk`` at the centre, ``rst_n``, ``round_*``, ``reg_*``
     - Clock spine, sequencer, register ring
   * - South
     - ``scan_*``, with ``scan_en`` at the centre
     - Scan controller

Signals use M1 to M7 inside the tile. M8 and M9 carry only power, and the M9 straps are the
tile's supply pins (see Power and supply pins below).

Timing at the boundary
----------------------

Port budgets count from the mean clock arrival at the tile's registers. The chip's clock tree
must therefore deliver ``clk`` so that the neighbours' registers and the tile's port registers
see the same mean edge, within the skew that the chip allows.

In the functional mode ``clk`` has a 1,000 ps period and ``reg_clk`` 10,000 ps. The budget of
each port group stands beside its figures in the next section. Every minimum delay is 0 ps.
The scan ports have 500 ps in this mode, and ``scan_en``, ``scan_in[15]`` and ``scan_out[15]``
count from ``reg_clk``. In the shift mode both clocks run at 100 MHz and every port has 4 ns on
its own clock. Every input is driven by ``BUFx2_ASAP7_75t_L`` and every output drives 5 fF in
both modes.

``reg_clk`` is asynchronous to ``clk``. The tile bounds its own crossings to one core period.

Figures at the ports
--------------------

The table gives what the chip's timing sees of one tile. It is read from the Liberty views of
route-3 with its ECO (flow variant ``eco``, the layout of release 1.0) by
``scripts/view_figures``, which ``make views`` runs into ``build/views/sutton_rlx_ports.txt``.
The rows follow the order of that file.

The views count every arc from the clock pin, while the SDC counts the budgets from the mean
clock arrival at the registers. Each room therefore adds the tile's insertion delay, and takes
whichever end of the view's clock tree path leaves it smaller, because the mean lies between
the two. An input meets setup when the max tree path, its max delay and its setup fit in the
period, and meets hold when the min tree path and its min delay cover its hold. An output meets
setup when its latest clock-to-output is within the period less its max delay plus the min tree
path, and meets hold when its earliest clock-to-output and its min delay cover the max tree
path. The insertion delays are those of the rising edge, on which every register is clocked.
Times are in ps and positive room is met. Room leaves out the uncertainty of 30 ps for setup
and 8 ps for hold.

.. list-table::
   :header-rows: 1
   :widths: 36 16 12 12 12 12

   * - Figure
     - Budget
     - SS
     - FF
     - Room at SS
     - Room at FF
   * - ``clk`` insertion delay, min to max tree path
     -
     - 195.8 to 252.0
     - 130.3 to 165.9
     -
     -
   * - ``reg_clk`` insertion delay, min to max tree path
     -
     - 47.4 to 55.0
     - 31.3 to 37.3
     -
     -
   * - ``upd_*`` inputs, worst setup
     - 400 max on ``clk``
     - 178.3
     - 56.5
     - +169.7
     - +377.6
   * - ``upd_*`` inputs, worst hold
     - 0 min
     - 151.6
     - 116.2
     - +44.2
     - +14.1
   * - ``front_ready``, worst setup
     - 500 max on ``clk``
     - 162.4
     - 67.5
     - +85.6
     - +266.6
   * - ``front_ready``, worst hold
     - 0 min
     - 134.0
     - 103.7
     - +61.8
     - +26.6
   * - ``round_*_valid`` and ``rst_n``, worst setup
     - 450 max on ``clk``
     - 103.3
     - 18.9
     - +194.7
     - +365.2
   * - ``round_*_valid`` and ``rst_n``, worst hold
     - 0 min
     - 134.2
     - 100.6
     - +61.5
     - +29.7
   * - ``reg_*`` inputs, worst setup
     - 4000 max on ``reg_clk``
     - 302.9
     - 159.5
     - +5642.1
     - +5803.2
   * - ``reg_*`` inputs, worst hold
     - 0 min
     - 1.4
     - 11.5
     - +46.0
     - +19.8
   * - ``scan_in[0]`` to ``scan_in[14]``, worst setup
     - 500 max on ``clk``
     - -89.4
     - -79.5
     - +337.4
     - +413.6
   * - ``scan_in[0]`` to ``scan_in[14]``, worst hold
     - 0 min
     - 180.8
     - 118.5
     - +15.0
     - +11.8
   * - ``scan_in[15]`` and ``scan_en``, worst setup
     - 500 max on ``reg_clk``
     - 250.8
     - 161.1
     - +9194.2
     - +9301.6
   * - ``scan_in[15]`` and ``scan_en``, worst hold
     - 0 min
     - 11.9
     - 4.6
     - +35.5
     - +26.7
   * - ``upd_ready``, latest clock-to-output
     - 400 max on ``clk``
     - 415.2
     - 243.7
     - +380.6
     - +486.6
   * - ``upd_ready``, earliest clock-to-output
     - 0 min
     - 371.5
     - 224.3
     - +119.5
     - +58.4
   * - ``front_valid``, ``front_vertex``, ``front_distance``, latest clock-to-output
     - 500 max on ``clk``
     - 454.2
     - 266.3
     - +241.6
     - +364.0
   * - ``front_valid``, ``front_vertex``, ``front_distance``, earliest clock-to-output
     - 0 min
     - 346.3
     - 212.5
     - +94.4
     - +46.6
   * - ``round_*_ready``, latest clock-to-output
     - 450 max on ``clk``
     - 356.2
     - 215.2
     - +389.5
     - +465.1
   * - ``round_*_ready``, earliest clock-to-output
     - 0 min
     - 342.8
     - 209.8
     - +90.8
     - +43.9
   * - ``reg_ack`` and ``reg_rdata``, latest clock-to-output
     - 4000 max on ``reg_clk``
     - 192.6
     - 104.2
     - +5854.9
     - +5927.1
   * - ``reg_ack`` and ``reg_rdata``, earliest clock-to-output
     - 0 min
     - 158.5
     - 89.1
     - +103.5
     - +51.8
   * - ``scan_out[0]`` to ``scan_out[14]``, latest clock-to-output
     - 500 max on ``clk``
     - 436.7
     - 259.7
     - +259.1
     - +370.6
   * - ``scan_out[0]`` to ``scan_out[14]``, earliest clock-to-output
     - 0 min
     - 321.3
     - 198.4
     - +69.3
     - +32.5
   * - ``scan_out[15]``, latest clock-to-output
     - 500 max on ``reg_clk``
     - 243.0
     - 138.8
     - +9304.4
     - +9392.5
   * - ``scan_out[15]``, earliest clock-to-output
     - 0 min
     - 238.4
     - 137.5
     - +183.4
     - +100.2

Every port group has room at both corners. The tightest setup is on ``front_ready`` at SS,
whose 85.6 ps leave 55.6 ps after the uncertainty, and the update lanes keep 169.7 ps. No
output has less than 241.6 ps of setup room. For hold the scan inputs on ``clk`` keep 11.8 ps
at FF, 3.8 ps after the uncertainty, and the update inputs 14.1 ps, 6.1 ps after it. No output
has less than 32.5 ps of hold room.

The views leave the driver at each input to the chip, and they carry none of the SDC's timing
derates, because ``write_timing_model`` writes its arcs from the underated delays. Timed in the
project's own set-up on the same layout (``scripts/sta_setup.tcl``, SS, extracted SPEF), the
worst ``front_ready`` path, from ``front_ready[1]`` through the hold buffer on that input to
``u_scanner/emit_bits[6]``, has +25.0 ps of setup slack with the SDC's ``BUFx2_ASAP7_75t_L``
driver and +38.1 ps without it, both with the uncertainty. The driver thus takes 13.1 ps. The
other 17.5 ps up to the table's 55.6 ps are the derates and the table's bound on the mean:

- Without the driver the path has 384.1 ps from the port to the flop with the 5% late derate,
  and 365.8 ps without it. The capture clock reaches the flop at 214.3 ps with the 5% early
  derate, and at 225.6 ps without it. With the flop's 22.2 ps of setup, the underated figures
  give 365.8 + 22.2 - 225.6 = 162.4 ps, which is the view's setup arc, so the derates take
  18.3 + 11.3 = 29.6 ps from the view.
- The SDC launches the input from the late arrival at the register nearest the mean, 239.8 ps
  (``g_lane[1].u_ingress/head_index[5]``), and the table from the view's max tree path,
  252.0 ps, which gives back 12.2 ps.
- 29.6 - 12.2 = 17.4 ps, the 17.5 ps to within the rounding of the two reports.

``make views`` also times every port group with and without the derates, one corner a session
(``scripts/port_derates.tcl``, on the view SDC, so without drivers), into
``build/views/sutton_rlx_port_derates_slow.txt`` and ``_fast.txt``. The worst slack with the
derates, with the uncertainty, and what the derates take from it (route-3 with its ECO):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Input group
     - Setup at SS
     - Derates take
     - Hold at FF
     - Derates take
   * - ``upd_*``
     - +121.5
     - 41.8
     - +4.7
     - 17.3
   * - ``front_ready``
     - +38.1
     - 41.0
     - +16.7
     - 17.7
   * - ``round_start_valid``, ``round_end_valid``, ``rst_n``
     - +153.2
     - 35.1
     - +21.1
     - 16.4
   * - Register port
     - +5593.3
     - 21.5
     - +8.6
     - 5.1
   * - ``scan_in[0]`` to ``scan_in[14]``
     - +301.9
     - 29.1
     - +2.7
     - 17.0
   * - ``scan_in[15]``, ``scan_en``
     - +125.5
     - 15.2
     - +15.5
     - 5.1

On the outputs the derates take at most 11.8 ps of setup at SS and 5.2 ps of hold at FF. Every
group meets setup and hold with the derates. A chip that times the tile by its Liberty views
must add the derates' share as margin at the tile's inputs, up to 41.8 ps of setup at SS and
17.7 ps of hold at FF, or time the tile flat with the netlist and SPEF under its own derates;
the views alone show the inputs' hold up to 17.7 ps better than the tile's sign-off timing.

The scan inputs on ``clk`` have the least hold room, 15.0 ps at SS and 11.8 ps at FF in the
table, which takes the earliest register of the tree as the mean and leaves out the derates.
With the derates and the uncertainty their hold slack at FF is +2.7 ps without a driver. The
sign-off timing, which counts from the register nearest the mean and drives the inputs through
``BUFx2_ASAP7_75t_L``, gave +28.0 ps of hold slack at SS on ``scan_in[14]`` with the
uncertainty included (sign-off run 9). The scan controller must keep their minimum delay of
0 ps, since the tile has little room beyond it.

The register port keeps more than 5.6 ns of setup room in its 10 ns period, because its budget
is 4 ns. ``scan_en`` also has setup and hold arcs to ``clk`` in the views, for its paths into
the ``clk`` flops. The SDC times ``scan_en`` on ``reg_clk`` and bounds those paths by the
crossing limit of one core period, so they are not compared with a budget.

The chip's tree must drive ``clk`` into a pin of 13.9 fF (14.4 fF at FF) and ``reg_clk`` into
2.9 fF (3.1 fF at FF). The views are written without the SDC's driving cell, so their tree
paths start from a sharp edge at the pin, and a slower edge from the chip's tree adds to them.
The clock check of the same layout (``make check-clock``), which drives ``clk`` through
``BUFx2_ASAP7_75t_L`` as the SDC does, measured 259.3 to 309.0 ps at SS over every sink against
the specification's 350 ps, with 49.7 ps of skew against 80 ps. Against the insertion delay
budget of 350 ps, the view's 252.0 ps leave 98 ps for the chip's own driver and edge, and the
check's 309.0 ps leave 41 ps. The chip should check the insertion delay with its own driver, for
example by timing the tile flat with the netlist and SPEF.

The 1.1 GHz grade
-----------------

The grade ``sutton_rlx_1100`` (specification, Speed grade of 1.1 GHz) has the same pins, grid,
scan and clocks as release 1.0, with ``clk`` at 909 ps and every core-clock budget at its share
of that period: 364 ps on the update lanes, 409 ps on the round handshake and ``rst_n``, 455 ps
on the frontier lanes and the scan ports. ``make GRADE=1100 views`` builds the same set of
views as release 1.0 into ``build/views_1100/`` from the grade's layout (flow variant
``eco_1100``), each Liberty view in a session of its own corner, with the grade's SDC of each
mode and set-up (its margin table is ``flow/setup_margins_1100.mk``).

The table is ``build/views_1100/sutton_rlx_ports.txt``, read in the same way as the one above;
budgets are on ``clk`` unless the row names another clock. Release 1.0's rooms are those of the
table above, against its own budgets.

.. list-table::
   :header-rows: 1
   :widths: 30 14 11 11 10 10 14

   * - Figure
     - Grade budget
     - SS
     - FF
     - Room at SS
     - Room at FF
     - Release 1.0 (SS, FF)
   * - ``clk`` insertion delay, min to max tree path
     -
     - 192.8 to 251.9
     - 129.3 to 164.5
     -
     -
     - 195.8 to 252.0, 130.3 to 165.9
   * - ``reg_clk`` insertion delay, min to max tree path
     -
     - 45.6 to 51.4
     - 30.5 to 34.6
     -
     -
     - 47.4 to 55.0, 31.3 to 37.3
   * - ``upd_*`` inputs, worst setup
     - 364 max
     - 195.4
     - 107.3
     - +97.7
     - +273.2
     - +169.7, +377.6
   * - ``upd_*`` inputs, worst hold
     - 0 min
     - 146.2
     - 112.4
     - +46.6
     - +16.9
     - +44.2, +14.1
   * - ``front_ready``, worst setup
     - 455 max
     - 106.2
     - 38.9
     - +95.9
     - +250.6
     - +85.6, +266.6
   * - ``front_ready``, worst hold
     - 0 min
     - 136.7
     - 99.3
     - +56.1
     - +30.0
     - +61.8, +26.6
   * - ``round_*_valid`` and ``rst_n``, worst setup
     - 409 max
     - 104.5
     - 17.4
     - +143.6
     - +318.1
     - +194.7, +365.2
   * - ``round_*_valid`` and ``rst_n``, worst hold
     - 0 min
     - 156.8
     - 111.7
     - +36.0
     - +17.5
     - +61.5, +29.7
   * - ``reg_*`` inputs, worst setup
     - 4000 max on ``reg_clk``
     - 277.9
     - 143.6
     - +5670.8
     - +5821.7
     - +5642.1, +5803.2
   * - ``reg_*`` inputs, worst hold
     - 0 min
     - -0.9
     - 9.0
     - +46.5
     - +21.5
     - +46.0, +19.8
   * - ``scan_in[0]`` to ``scan_in[14]``, worst setup
     - 455 max
     - -82.6
     - -75.3
     - +284.7
     - +364.8
     - +337.4, +413.6
   * - ``scan_in[0]`` to ``scan_in[14]``, worst hold
     - 0 min
     - 181.0
     - 114.5
     - +11.8
     - +14.8
     - +15.0, +11.8
   * - ``scan_in[15]`` and ``scan_en``, worst setup
     - 455 max on ``reg_clk``
     - 245.7
     - 152.6
     - +9247.9
     - +9357.7
     - +9194.2, +9301.6
   * - ``scan_in[15]`` and ``scan_en``, worst hold
     - 0 min
     - 8.8
     - 3.6
     - +36.8
     - +26.9
     - +35.5, +26.7
   * - ``upd_ready``, latest clock-to-output
     - 364 max
     - 408.8
     - 238.0
     - +329.0
     - +436.3
     - +380.6, +486.6
   * - ``upd_ready``, earliest clock-to-output
     - 0 min
     - 347.8
     - 210.6
     - +95.9
     - +46.1
     - +119.5, +58.4
   * - ``front_valid``, ``front_vertex``, ``front_distance``, latest clock-to-output
     - 455 max
     - 453.3
     - 256.8
     - +193.5
     - +326.5
     - +241.6, +364.0
   * - ``front_valid``, ``front_vertex``, ``front_distance``, earliest clock-to-output
     - 0 min
     - 334.5
     - 203.9
     - +82.7
     - +39.4
     - +94.4, +46.6
   * - ``round_*_ready``, latest clock-to-output
     - 409 max
     - 359.1
     - 213.7
     - +333.7
     - +415.5
     - +389.5, +465.1
   * - ``round_*_ready``, earliest clock-to-output
     - 0 min
     - 345.5
     - 209.9
     - +93.6
     - +45.4
     - +90.8, +43.9
   * - ``reg_ack`` and ``reg_rdata``, latest clock-to-output
     - 4000 max on ``reg_clk``
     - 184.4
     - 100.6
     - +5861.2
     - +5930.0
     - +5854.9, +5927.1
   * - ``reg_ack`` and ``reg_rdata``, earliest clock-to-output
     - 0 min
     - 156.5
     - 88.2
     - +105.1
     - +53.5
     - +103.5, +51.8
   * - ``scan_out[0]`` to ``scan_out[14]``, latest clock-to-output
     - 455 max
     - 457.9
     - 272.2
     - +188.9
     - +311.1
     - +259.1, +370.6
   * - ``scan_out[0]`` to ``scan_out[14]``, earliest clock-to-output
     - 0 min
     - 324.0
     - 197.6
     - +72.1
     - +33.1
     - +69.3, +32.5
   * - ``scan_out[15]``, latest clock-to-output
     - 455 max on ``reg_clk``
     - 228.5
     - 131.7
     - +9362.1
     - +9443.9
     - +9304.4, +9392.5
   * - ``scan_out[15]``, earliest clock-to-output
     - 0 min
     - 222.2
     - 131.6
     - +170.8
     - +97.0
     - +183.4, +100.2

Every port group of the grade has room at both corners. The clock tree's insertion delay is
within 5 ps of release 1.0's at each corner. The tightest setup is again on ``front_ready`` at
SS, with 95.9 ps, 65.9 ps after the uncertainty: the 45 ps that the budget lost was more than
made up on the data path, which the grade's placement repair took to faster cells. The update
lanes keep 97.7 ps of setup room at SS, against 169.7 ps on release 1.0: the period is 91 ps shorter,
the outside delay 36 ps shorter, and their worst setup at the pins 17 ps longer. On hold the scan inputs on ``clk`` keep 11.8 ps
at SS (3.8 ps after the uncertainty) and the update inputs 16.9 ps at FF.

With the SDC's derates (``build/views_1100/sutton_rlx_port_derates_slow.txt``, and ``_fast``)
the worst input setup slack at SS is +54.6 ps on the update lanes and +57.3 ps on
``front_ready``, and the derates take up to 41.6 ps of it; as for release 1.0, the chip adds that
margin, since the views carry no derates. With the derates and the uncertainty the least hold
slack is +2.7 ps at SS and +3.7 ps at FF on the scan inputs on ``clk``, and +5.1 ps at FF on the
update lanes.

The low-power derivative
------------------------

The derivative ``sutton_rlx_lp`` (specification, Low-power derivative) is release 1.0 with the
read and write clocks of each SRAM gated per access. It has the same pins, grid, scan, clocks
and budgets as release 1.0, and its SDC of each mode is release 1.0's. ``make GRADE=lp views``
builds the same set of views into ``build/views_lp/`` from the derivative's layout (flow variant
``eco_lp``), each Liberty view in a session of its own corner, with the derivative's set-up (its
margin table is ``flow/lp/setup_margins.mk``, 120 ps at placement and 40 ps after the clock
tree).

The table is ``build/views_lp/sutton_rlx_ports.txt``, read in the same way as the first one.
Budgets are on ``clk`` unless the row names another clock, and release 1.0's rooms are those of
the first table.

.. list-table::
   :header-rows: 1
   :widths: 30 14 11 11 10 10 14

   * - Figure
     - Budget
     - SS
     - FF
     - Room at SS
     - Room at FF
     - Release 1.0 (SS, FF)
   * - ``clk`` insertion delay, min to max tree path
     -
     - 196.6 to 244.9
     - 128.1 to 160.4
     -
     -
     - 195.8 to 252.0, 130.3 to 165.9
   * - ``reg_clk`` insertion delay, min to max tree path
     -
     - 45.6 to 50.6
     - 30.3 to 34.4
     -
     -
     - 47.4 to 55.0, 31.3 to 37.3
   * - ``upd_*`` inputs, worst setup
     - 400 max
     - 192.0
     - 72.1
     - +163.2
     - +367.5
     - +169.7, +377.6
   * - ``upd_*`` inputs, worst hold
     - 0 min
     - 146.0
     - 112.5
     - +50.5
     - +15.6
     - +44.2, +14.1
   * - ``front_ready``, worst setup
     - 500 max
     - 178.1
     - 71.4
     - +77.0
     - +268.2
     - +85.6, +266.6
   * - ``front_ready``, worst hold
     - 0 min
     - 132.7
     - 100.1
     - +63.8
     - +28.0
     - +61.8, +26.6
   * - ``round_*_valid`` and ``rst_n``, worst setup
     - 450 max
     - 86.2
     - 2.5
     - +218.9
     - +387.1
     - +194.7, +365.2
   * - ``round_*_valid`` and ``rst_n``, worst hold
     - 0 min
     - 110.5
     - 98.8
     - +86.1
     - +29.3
     - +61.5, +29.7
   * - ``reg_*`` inputs, worst setup
     - 4000 max on ``reg_clk``
     - 280.0
     - 146.8
     - +5669.4
     - +5818.8
     - +5642.1, +5803.2
   * - ``reg_*`` inputs, worst hold
     - 0 min
     - 0.1
     - 9.3
     - +45.5
     - +21.0
     - +46.0, +19.8
   * - ``scan_in[0]`` to ``scan_in[14]``, worst setup
     - 500 max
     - -67.8
     - -69.0
     - +322.9
     - +408.7
     - +337.4, +413.6
   * - ``scan_in[0]`` to ``scan_in[14]``, worst hold
     - 0 min
     - 195.3
     - 123.2
     - +1.2
     - +4.9
     - +15.0, +11.8
   * - ``scan_in[15]`` and ``scan_en``, worst setup
     - 500 max on ``reg_clk``
     - 253.3
     - 161.7
     - +9196.0
     - +9303.9
     - +9194.2, +9301.6
   * - ``scan_in[15]`` and ``scan_en``, worst hold
     - 0 min
     - -5.1
     - -13.4
     - +50.7
     - +43.7
     - +35.5, +26.7
   * - ``upd_ready``, latest clock-to-output
     - 400 max
     - 407.1
     - 239.2
     - +389.4
     - +488.9
     - +380.6, +486.6
   * - ``upd_ready``, earliest clock-to-output
     - 0 min
     - 350.9
     - 214.6
     - +106.0
     - +54.2
     - +119.5, +58.4
   * - ``front_valid``, ``front_vertex``, ``front_distance``, latest clock-to-output
     - 500 max
     - 420.7
     - 241.8
     - +275.9
     - +386.3
     - +241.6, +364.0
   * - ``front_valid``, ``front_vertex``, ``front_distance``, earliest clock-to-output
     - 0 min
     - 334.5
     - 201.9
     - +89.6
     - +41.5
     - +94.4, +46.6
   * - ``round_*_ready``, latest clock-to-output
     - 450 max
     - 375.4
     - 228.5
     - +371.2
     - +449.6
     - +389.5, +465.1
   * - ``round_*_ready``, earliest clock-to-output
     - 0 min
     - 358.9
     - 222.1
     - +114.0
     - +61.7
     - +90.8, +43.9
   * - ``reg_ack`` and ``reg_rdata``, latest clock-to-output
     - 4000 max on ``reg_clk``
     - 209.4
     - 109.8
     - +5836.2
     - +5920.5
     - +5854.9, +5927.1
   * - ``reg_ack`` and ``reg_rdata``, earliest clock-to-output
     - 0 min
     - 154.7
     - 86.2
     - +104.1
     - +51.9
     - +103.5, +51.8
   * - ``scan_out[0]`` to ``scan_out[14]``, latest clock-to-output
     - 500 max
     - 380.6
     - 231.6
     - +315.9
     - +396.5
     - +259.1, +370.6
   * - ``scan_out[0]`` to ``scan_out[14]``, earliest clock-to-output
     - 0 min
     - 325.6
     - 196.8
     - +80.8
     - +36.5
     - +69.3, +32.5
   * - ``scan_out[15]``, latest clock-to-output
     - 500 max on ``reg_clk``
     - 261.5
     - 148.7
     - +9284.1
     - +9381.6
     - +9304.4, +9392.5
   * - ``scan_out[15]``, earliest clock-to-output
     - 0 min
     - 258.3
     - 146.1
     - +207.6
     - +111.7
     - +183.4, +100.2

Every port group of the derivative has room at both corners, but the scan inputs on ``clk`` keep
less hold room than the uncertainty. The clock tree's insertion delay at the pins is within 8 ps
of release 1.0's at each corner, and its max tree path at SS is 7.1 ps shorter. The tightest
setup is again on ``front_ready`` at SS, with 77.0 ps, 47.0 ps after the uncertainty, against
85.6 ps on release 1.0. Its worst setup at the pins is 15.7 ps longer and that of the update
lanes 13.7 ps longer, and the shorter tree path gives 7.1 ps of this back, which leaves the
update lanes 163.2 ps against 169.7 ps. The round handshake gains 24.2 ps of setup room and the
scan inputs on ``clk`` lose 14.5 ps. No output has less than 275.9 ps of setup room or 36.5 ps of
hold room. On hold the scan inputs on ``clk`` keep 1.2 ps at SS and 4.9 ps at FF, against 15.0
and 11.8 ps on release 1.0, which is 6.8 and 3.1 ps short of the uncertainty. Their worst hold
arc at SS, from ``scan_in[1]``, is 14.5 ps longer than release 1.0's. Every other input group
keeps at least 15.6 ps of hold room (the update lanes at FF).

The derivative's clock check on the same layout (``make GRADE=lp checks``, runs/lp-1.rst)
measured 259.7 to 302.6 ps at SS over every sink, with 42.8 ps of skew, against 259.3 to
309.0 ps and 49.7 ps on release 1.0. Its 302.6 ps leave 47 ps of the insertion delay budget of
350 ps for the chip's own driver and edge, and the view's 244.9 ps leave 105 ps.

With the SDC's derates (``build/views_lp/sutton_rlx_port_derates_slow.txt``, and ``_fast``)
the worst input setup slack at SS is +109.7 ps on the update lanes and +25.0 ps on
``front_ready`` (release 1.0: +121.5 and +38.1 ps), and the derates take up to 41.9 ps of it.
As for release 1.0, the chip adds that margin, since the views carry no derates. On the outputs
the derates take at most 10.6 ps of setup at SS and 5.6 ps of hold at FF, and all output groups
meet both. With the derates and the uncertainty, and without a driver, all input groups but
the scan inputs on ``clk`` meet hold, the update lanes with the least slack, +5.9 ps at FF. The
scan inputs on ``clk`` have -9.9 ps of hold slack at SS and -4.0 ps at FF (+14.2 and +11.8 ps
without the derates), where release 1.0 kept +2.7 ps at FF.

The sign-off timing drives the inputs through ``BUFx2_ASAP7_75t_L``, as the SDC does, and gave
+15.7 ps of hold slack at SS and +7.1 ps at FF on ``scan_in[1]`` with the derates and the
uncertainty (the derivative's sign-off run, runs/lp-1.rst). The two timings differ in that
driver. The scan controller must therefore drive the scan inputs on ``clk`` through a cell no
faster than ``BUFx2_ASAP7_75t_L``, or give them a minimum delay of at least 10 ps, where release
1.0 needs only the minimum delay of 0 ps.

Stepping B0
-----------

Stepping B0 ``sutton_rlx_b0`` (specification, Stepping B0) is release 1.0's layout with an ECO
in the register block. For the chip it changes only these:

- The LEF pins and the outline are release 1.0's, and the sign-off's frozen check holds ports,
  pins, pin order, outline, the clock tree and the place of every release 1.0 cell outside the
  115 register block gates that the patch replaced.
- The netlist, SPEF, GDS and Liberty views are new. ``make GRADE=b0 views`` writes the same set
  as release 1.0 into ``build/views_b0/``, with release 1.0's SDC of each mode and margin table.
  Against release 1.0's views, built from its final database in the same way, the LEF and the
  scan chain list are the same byte for byte, the Liberty views have the same 918 pins and 1,515
  arcs, and each figure of the port table moves by 7.7 ps at most. The largest move in the
  Liberty views is on ``upd_vertex[250]``, whose new hold buffer adds 28.3 ps to its setup requirement at SS (12.9 ps
  at FF) and takes about as much off its hold requirement; the group's worst setup stays on
  ``upd_valid[1]``. The SDC views differ only in the register picked as the reference pin of the
  port delays.
- Registers: ID reads 0x524C5802, MISROUTED_COUNT and DROPPED_COUNT saturate at 0xFFFFFFFF, and
  STATUS bit 9 is set while either holds it (interface note, Register port). Software that reads
  the counters over many rounds should check bit 9 before it takes a rate.
- B0 carries 56 spare-cell groups (616 cells named ``spare_*``) for later metal-only changes.
  Such a change cannot add a register.

Stepping B1
-----------

Stepping B1 ``sutton_rlx_b1`` (specification, Stepping B1) is B0's layout with a register change
made from B0's spare cells by metal only. For the chip it changes only these:

- The LEF, the outline, the pins and every cell and its place are B0's, and so release 1.0's:
  the sign-off's frozen check against B0's final database holds ports, pins, pin order, outline,
  the clock tree and the base layers (every cell in its place, fill too) and the M8, V8 and M9
  straps. B1 needs new masks for M1 to M7 and V1 to V6 only, and none below M1 or above M7.
- The netlist, SPEF, GDS and Liberty views are new. ``make GRADE=b1 views`` writes the same set
  into ``build/views_b1/``. Against B0's and release 1.0's views the LEF and the scan chain list
  are the same byte for byte, and the SDC views differ only in the register picked as the
  reference pin of the port delays.
- ``upd_vertex[250]`` is back to release 1.0's figures: B1 bypasses B0's hold buffer on it, so
  its setup requirement falls by 25.3 to 28.4 ps at SS (12.5 to 13.0 ps at FF) and its hold
  requirement rises by 24.4 to 27.6 ps (12.2 to 12.6 ps at FF), within 0.1 ps of release 1.0's.
  The chip must time this pin again with B1's views.
- ``round_start_valid`` and ``round_end_valid`` need up to 10.4 ps more setup at SS than in B0
  (17.9 ps more than release 1.0), because the round control's ``end_without_start`` now also
  reaches the register block. The round handshake group's input setup room is +176.7 ps at SS
  and +355.8 ps at FF (B0 +187.0 and +361.6, release 1.0 +194.7 and +365.2). No other figure of
  the port table moves by more than 1 ps from B0's.
- Registers: ID reads 0x524C5803, and a CONTROL.CLEAR keeps the events of its own edge in
  MISROUTED_COUNT, DROPPED_COUNT and STATUS bits 4 to 7 (interface note, Register port).
  Software that clears the counters and then reads them sees the events of the CLEAR's edge,
  where B0 lost them.
- B1 takes 30 of B0's spare cells and frees B0's hold buffer as a spare buffer, so 587 spares
  are left in 56 groups for a later change.

Clocks and resets
-----------------

``clk`` runs at 1.0 GHz and ``reg_clk`` at 100 MHz. Both run in the shift mode at 100 MHz, and
``scan_en`` selects it. Chain 15 is on ``reg_clk``, the others on ``clk``.

Both resets must be low from the first cycle at power-up, and each held low for at least its
minimum length with both clocks running (interface note, Resets). Later they may be asserted in
either order or together.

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

Power and supply pins
---------------------

Tiles are idle at every round barrier. In IDLE the clock gates stop every unit but round
control and the register block.

The tile's supply pins are its M9 straps, 1.6 um wide and over the full core height, with a
VDD and VSS pair every 10.8 um. The specification's limit of 3% static drop on each rail is
measured by the sign-off command with ideal supplies on those straps. Every M9 strap of a net is
a source at the full supply, and the tile draws the power of the sign-off workload with 5 mW
added for each SRAM, which reads and writes every cycle. On route-3 with its ECO the drop was
1.28% on VDD (8.99 mV at the SRAM of bank 2) and 1.34% on VSS (9.38 mV at the SRAM of bank 1),
in sign-off run 9 (the run record "Whole sign-off runs on route-3"). The chip's own grid and
bumps drop more before the supply reaches the straps, and the two drops add.

The tile therefore assumes the nominal supply, 0.7 V between VDD and VSS, on every M9 strap,
with no drop along a strap. Its timing at SS is signed off at 0.63 V at the cells. The chip's
drop budget for a cell inside the tile must hold the chip's share, up to the straps, and the
tile's own 3% together: with the tile at its limit of 3%, the chip's grid and bumps get what
remains of the budget; the tile's measured 1.34% leaves more, but only the 3% is committed.
The straps must be fed along their length, as the analysis assumes, not from one end.

On the low-power derivative's layout (flow variant ``eco_lp``), the derivative's sign-off run
(runs/lp-1.rst) gave a static drop of 0.93% on VDD (6.48 mV at the SRAM of bank 2) and 0.97% on
VSS (6.78 mV at the SRAM of bank 1), against 1.28% and 1.34% on release 1.0. The tile drew the
derivative's workload power of 76.78 mW (release 1.0: 98.70 mW), which counts the same 5 mW for
each SRAM. The chip's grid budget keeps the same assumption as for release 1.0, because the tile
still commits 3% on each rail.

Hand-off views
--------------

``make views`` writes the views of the layout in flow variant ``eco`` under ``build/views/``
and copies the set-up under ``build/views/setup/``. The Liberty views are written from
``build/views/func_view.sdc``, which is the functional SDC without ``set_driving_cell``, because
``write_timing_model`` would count the port's driver into every arc. That file is not a view.

.. list-table::
   :header-rows: 1
   :widths: 24 34 14 28

   * - File
     - Built by
     - Corner or mode
     - Use
   * - ``sutton_rlx.gds``
     - ``make eco``, the final stage of ORFS (KLayout), copied
     - Every mode
     - Chip assembly, DRC and LVS
   * - ``sutton_rlx.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` in an OpenROAD session of its own
     - Every mode
     - Floorplan and routing of the chip: outline 161.784 x 159.84 um, pins, M9 supply straps
   * - ``sutton_rlx_slow.lib``
     - ``write_timing_model`` in a session with only the SS libraries, the extracted SPEF and
       ``func_view.sdc``
     - SS, 0.63 V, 100 C, functional
     - Chip setup timing with the tile as one cell, clock tree paths
   * - ``sutton_rlx_fast.lib``
     - The same with only the FF libraries
     - FF, functional
     - Chip hold timing
   * - ``sutton_rlx.v``
     - The final netlist of ``make eco``, copied
     - Every mode
     - Flat chip timing, gate-level simulation, LVS
   * - ``sutton_rlx.spef``
     - OpenRCX in the final stage of ``make eco``, copied
     - One set of rules for SS and FF
     - Flat chip timing with the netlist
   * - ``sutton_rlx_func.sdc``
     - ``write_sdc`` in a session with the routed database and SPEF, from ``constraints/func.sdc``
     - Functional
     - The tile's constraints, each port delay referred to the register nearest the mean arrival
   * - ``sutton_rlx_shift.sdc``
     - The same from ``constraints/shift.sdc``
     - Shift
     - The tile's constraints in scan shift
   * - ``sutton_rlx_scan_chains.txt``
     - Scan stitching in the placement stage (``flow/scripts/scan_stitch.tcl``), copied
     - Shift
     - One line a chain: its index, flop count, inverting cells between flops, and its flops
       from ``scan_in``
   * - ``sutton_rlx_ports.txt``
     - ``scripts/view_figures`` on the two Liberty views and ``constraints/func.sdc``
     - SS and FF, functional
     - Insertion delay and port figures against the budgets (Figures at the ports)
   * - ``sutton_rlx_port_derates_slow.txt``, ``sutton_rlx_port_derates_fast.txt``
     - ``scripts/port_derates.tcl`` on the final database, its SPEF and ``func_view.sdc``, one
       session a corner
     - SS, FF, functional
     - Worst port slack of each group with and without the SDC's derates, which the Liberty
       views leave out
   * - ``setup/tech.mk``, ``setup/tech.rpt``, ``setup/dont_use.txt``, ``setup/clock_cells.txt``,
       ``setup/hold_buffers.txt``
     - ``make tech``, ``flow/tech.py`` from the installed kit, copied
     - Every stage
     - The technology set-up: don't-use lists for synthesis and for later stages, clock cells,
       hold buffers, the SLVT cap, signal layers M2 to M7 and clock layers from M4, the path of
       the SRAM view, and the reason for each added pattern
   * - ``setup/layer_rc.tcl``
     - ``make rc-table`` (``scripts/rc_fit``, fitted to OpenRCX on route-2 with its ECO),
       copied from ``flow/layer_rc.tcl``
     - One table for SS and FF
     - Per-layer R and C for every estimate before extraction
   * - ``setup/rc_fit/rc_fit.rpt``
     - ``scripts/rc_fit`` on the released layout, run by ``make views``
     - One table for SS and FF
     - Correlation of ``layer_rc.tcl`` with extraction on the released layout, and a refit
       beside it (``setup/rc_fit/refit_layer_rc.tcl``)
   * - ``setup/setup_margins.mk``
     - ``scripts/margin_table --write`` on route-3 with its ECO, copied from
       ``flow/setup_margins.mk``
     - SS
     - Setup margin per stage: 85 ps at placement and 35 ps after the clock tree
   * - ``setup/margin_table/margin_table.rpt``
     - ``scripts/margin_table`` on the released layout, run by ``make views``
     - SS
     - Stage slack against signed-off slack on the worst 1,000 endpoints, and the check of the
       post-tree slack against the table

The set-up lists are generated from the installed kit and only tighten it. ``tech.mk`` holds
the platform's don't-use list with seven patterns added, the same list with every SLVT cell
added for synthesis, the three SLVT clock buffers, ``BUFx2_ASAP7_75t_R`` as the hold buffer and
the SLVT cap of 25% of cells (``TECH_SLVT_CAP_PERCENT``). The set-up keeps SLVT out of
synthesis only, so that timing repair alone brings it in; the cap is held by the cell check
(``make check-cells``), which reads it from ``tech.mk``. ``tech.rpt`` gives the reason for each
added pattern and the second hold buffer ``BUFx2_ASAP7_75t_L``.

The specification says how a block on this flow uses each stage's margin (Timing budget). On
the released layout the fitted table estimates the 5,446 nets over 20 um with a mean
capacitance error of +3.04%, and 72.2% of them within 15%, against the targets of 5% and
90%; a refit on the same layout reaches 72.9%. The spread target is missed (``signoff/pending``).

Starting the next block
-----------------------

A next block on this flow starts from a copy of ``flow/``. Its RTL, constraints and sign-off
configuration are its own. The two tables are regenerated on its own first routed layout, by
``make rc-table`` and ``scripts/margin_table --write``, and every stage then runs again.

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - File
     - Next block
     - Reason
   * - ``flow/tech.py``
     - Keeps
     - Builds the set-up from the installed kit, and also writes the view of
       ``fakeregfile_128x64``, which a block with other macros extends
   * - ``flow/config.mk``
     - Replaces values
     - Design name, sources, die and core, macro files, density and hold margin are this block's,
       while the hooks and the set-up include stay
   * - ``flow/layer_rc.tcl``
     - Regenerates
     - Fitted to this block's layout, so it serves only the first layout of the next
   * - ``flow/setup_margins.mk``
     - Regenerates
     - Derived from the stage slacks of route-3
   * - ``flow/scripts/clock_gates.tcl``
     - Replaces
     - Fixes every clock gate in rows at the core centre, which is this block's clock plan
   * - ``flow/scripts/clock_tree_setup.tcl``
     - Keeps
     - Takes the ``rclk`` and ``wclk`` pins of every macro off the tree before it is built
   * - ``flow/scripts/clock_tree_repair.tcl``
     - Keeps
     - Buffers and balances the macro clock pins and the flops by query, for a core clock named
       ``clk``
   * - ``flow/scripts/congestion.tcl``
     - Keeps
     - Maps the congestion of any placed database
   * - ``flow/scripts/dont_use.tcl``
     - Keeps
     - Applies the set-up's don't-use list before the floorplan stage repairs timing
   * - ``flow/scripts/eco_repair.tcl``
     - Keeps
     - Repairs slew and capacitance, setup and hold on the routed database, routes the changes
       and extracts the result, with a hold margin of 6 ps taken from route-2 and a slew margin
       of 20% taken from route-3
   * - ``flow/scripts/final_layers.tcl``
     - Keeps
     - Gives the kit's M8 and M9 resistance to the drop analysis
   * - ``flow/scripts/final_timing.tcl``
     - Keeps
     - Reads the SPEF at both corners and writes the final timing and cell report
   * - ``flow/scripts/floorplan.tcl``
     - Keeps
     - Holds no geometry, only the cell report per unit and the scan replacement of every flop
   * - ``flow/scripts/macros.tcl``
     - Replaces
     - Places this block's eight bank SRAMs in two rows by their instance names
   * - ``flow/scripts/parasitics.tcl``
     - Keeps
     - Reads the platform's RC and then the fitted table
   * - ``flow/scripts/pdn.tcl``
     - Keeps the core grid
     - The core grid with its M9 pins suits the kit, but the SRAM grid names
       ``fakeregfile_128x64`` and the 10.8 um pitch was set by this block's SRAM drop
   * - ``flow/scripts/pins.tcl``
     - Replaces
     - Places this block's ports on their sides
   * - ``flow/scripts/repair_place.tcl``
     - Keeps
     - Repairs setup after placement
   * - ``flow/scripts/report_place.tcl``
     - Keeps
     - Writes the placement timing and cell report
   * - ``flow/scripts/route_layers.tcl``
     - Keeps
     - Sets the routing adjustment per layer, chosen for the kit's pin access on M2 and M3
   * - ``flow/scripts/scan_enable_tree.tcl``
     - Keeps
     - Builds the ``scan_en`` tree by query, and its 512 leaves suit about 10,700 flops
   * - ``flow/scripts/scan_stitch.tcl``
     - Replaces
     - Holds this block's scan plan of 15 chains on ``clk`` and one on ``reg_clk``
   * - ``flow/scripts/views.tcl``
     - Keeps
     - Writes the LEF, Liberty and SDC views of any block once the name ``sutton_rlx`` in it
       is the new block's
