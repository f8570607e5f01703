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
route-4 with its ECO (flow variant ``eco``, release 1.0's design laid out again) by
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
     - 201.6 to 254.2
     - 131.8 to 165.9
     -
     -
   * - ``reg_clk`` insertion delay, min to max tree path
     -
     - 46.3 to 51.6
     - 30.9 to 34.8
     -
     -
   * - ``upd_*`` inputs, worst setup
     - 400 max on ``clk``
     - 223.5
     - 99.4
     - +122.3
     - +334.7
   * - ``upd_*`` inputs, worst hold
     - 0 min
     - 137.7
     - 106.1
     - +63.9
     - +25.7
   * - ``front_ready``, worst setup
     - 500 max on ``clk``
     - 182.6
     - 63.9
     - +63.2
     - +270.2
   * - ``front_ready``, worst hold
     - 0 min
     - 104.8
     - 90.2
     - +96.8
     - +41.6
   * - ``round_*_valid`` and ``rst_n``, worst setup
     - 450 max on ``clk``
     - 46.5
     - -5.5
     - +249.3
     - +389.6
   * - ``round_*_valid`` and ``rst_n``, worst hold
     - 0 min
     - 141.9
     - 106.2
     - +59.7
     - +25.6
   * - ``reg_*`` inputs, worst setup
     - 4000 max on ``reg_clk``
     - 269.5
     - 133.6
     - +5678.9
     - +5831.5
   * - ``reg_*`` inputs, worst hold
     - 0 min
     - -1.3
     - 9.5
     - +47.6
     - +21.4
   * - ``scan_in[0]`` to ``scan_in[14]``, worst setup
     - 500 max on ``clk``
     - -67.8
     - -71.3
     - +313.6
     - +405.5
   * - ``scan_in[0]`` to ``scan_in[14]``, worst hold
     - 0 min
     - 196.7
     - 125.0
     - +5.0
     - +6.8
   * - ``scan_in[15]`` and ``scan_en``, worst setup
     - 500 max on ``reg_clk``
     - 241.5
     - 150.8
     - +9206.9
     - +9314.4
   * - ``scan_in[15]`` and ``scan_en``, worst hold
     - 0 min
     - -0.2
     - -5.6
     - +46.5
     - +36.5
   * - ``upd_ready``, latest clock-to-output
     - 400 max on ``clk``
     - 419.5
     - 247.2
     - +382.1
     - +484.6
   * - ``upd_ready``, earliest clock-to-output
     - 0 min
     - 381.7
     - 230.6
     - +127.5
     - +64.7
   * - ``front_valid``, ``front_vertex``, ``front_distance``, latest clock-to-output
     - 500 max on ``clk``
     - 506.2
     - 286.5
     - +195.5
     - +345.4
   * - ``front_valid``, ``front_vertex``, ``front_distance``, earliest clock-to-output
     - 0 min
     - 343.3
     - 208.9
     - +89.2
     - +43.0
   * - ``round_*_ready``, latest clock-to-output
     - 450 max on ``clk``
     - 396.3
     - 234.3
     - +355.3
     - +447.6
   * - ``round_*_ready``, earliest clock-to-output
     - 0 min
     - 342.7
     - 209.1
     - +88.5
     - +43.2
   * - ``reg_ack`` and ``reg_rdata``, latest clock-to-output
     - 4000 max on ``reg_clk``
     - 175.1
     - 97.0
     - +5871.2
     - +5933.8
   * - ``reg_ack`` and ``reg_rdata``, earliest clock-to-output
     - 0 min
     - 156.0
     - 87.3
     - +104.4
     - +52.4
   * - ``scan_out[0]`` to ``scan_out[14]``, latest clock-to-output
     - 500 max on ``clk``
     - 386.7
     - 231.8
     - +314.9
     - +400.1
   * - ``scan_out[0]`` to ``scan_out[14]``, earliest clock-to-output
     - 0 min
     - 329.5
     - 199.8
     - +75.3
     - +34.0
   * - ``scan_out[15]``, latest clock-to-output
     - 500 max on ``reg_clk``
     - 204.8
     - 117.4
     - +9341.5
     - +9413.4
   * - ``scan_out[15]``, earliest clock-to-output
     - 0 min
     - 201.3
     - 116.7
     - +149.7
     - +81.9

Every port group has room at both corners, but the scan inputs on ``clk`` keep less hold room
than the uncertainty. The tightest setup is on ``front_ready`` at SS, whose 63.2 ps leave
33.2 ps after the uncertainty, and the update lanes keep 122.3 ps. No output has less than
195.5 ps of setup room. For hold the scan inputs on ``clk`` keep 5.0 ps at SS and 6.8 ps at FF,
3.0 and 1.2 ps short of the uncertainty, and every other input group keeps at least 21.4 ps
(the register port at FF), 13.4 ps after it. No output has less than 34.0 ps of hold room.

The views leave the driver at each input to the chip, and they carry none of the SDC's timing
derates, because ``write_timing_model`` writes its arcs from the underated delays. We took one
path apart on route-3 with its ECO, the layout of release 1.0. Timed in the project's own
set-up (``scripts/sta_setup.tcl``, SS, extracted SPEF), the worst ``front_ready`` path, from
``front_ready[1]`` through the hold buffer on that input to ``u_scanner/emit_bits[6]``, had
+25.0 ps of setup slack with the SDC's ``BUFx2_ASAP7_75t_L`` driver and +38.1 ps without it,
both with the uncertainty. The driver thus took 13.1 ps. The other 17.5 ps up to the 55.6 ps
that route-3's table gave were the derates and the table's bound on the mean:

- Without the driver the path has 384.1 ps from the port to the flop with the 5% late derate,
  and 365.8 ps without it. The capture clock reaches the flop at 214.3 ps with the 5% early
  derate, and at 225.6 ps without it. With the flop's 22.2 ps of setup, the underated figures
  give 365.8 + 22.2 - 225.6 = 162.4 ps, which is the view's setup arc, so the derates take
  18.3 + 11.3 = 29.6 ps from the view.
- The SDC launches the input from the late arrival at the register nearest the mean, 239.8 ps
  (``g_lane[1].u_ingress/head_index[5]``), and the table from the view's max tree path,
  252.0 ps, which gives back 12.2 ps.
- 29.6 - 12.2 = 17.4 ps, the 17.5 ps to within the rounding of the two reports.

The path was not taken apart again on route-4. There the group has +18.6 ps of setup slack
without the driver and with the derates, +60.0 ps without the derates, against 33.2 ps in the
table above after the uncertainty.

``make views`` also times every port group with and without the derates, one corner a session
(``scripts/port_derates.tcl``, on the view SDC, so without drivers), into
``build/views/sutton_rlx_port_derates_slow.txt`` and ``_fast.txt``. The worst slack with the
derates, with the uncertainty, and what the derates take from it (route-4 with its ECO):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Input group
     - Setup at SS
     - Derates take
     - Hold at FF
     - Derates take
   * - ``upd_*``
     - +75.6
     - 43.5
     - +13.9
     - 16.2
   * - ``front_ready``
     - +18.6
     - 41.4
     - +27.7
     - 18.3
   * - ``round_start_valid``, ``round_end_valid``, ``rst_n``
     - +212.4
     - 33.7
     - +12.9
     - 17.1
   * - Register port
     - +5630.6
     - 19.4
     - +9.8
     - 4.8
   * - ``scan_in[0]`` to ``scan_in[14]``
     - +280.7
     - 29.8
     - -4.3
     - 15.5
   * - ``scan_in[15]``, ``scan_en``
     - +143.9
     - 14.4
     - +24.2
     - 5.5

On the outputs the derates take at most 14.0 ps of setup at SS and 4.5 ps of hold at FF. Every
group meets setup with the derates, and every group but the scan inputs on ``clk`` meets hold.
A chip that times the tile by its Liberty views must add the derates' share as margin at the
tile's inputs, up to 43.5 ps of setup at SS and 18.3 ps of hold at FF, or time the tile flat
with the netlist and SPEF under its own derates; the views alone show the inputs' hold up to
18.3 ps better than the tile's sign-off timing.

The scan inputs on ``clk`` have the least hold room, 5.0 ps at SS and 6.8 ps at FF in the
table, which takes the earliest register of the tree as the mean and leaves out the derates.
With the derates and the uncertainty their hold slack is -9.9 ps at SS and -4.3 ps at FF
without a driver (+13.6 and +11.2 ps without the derates). The sign-off timing, which counts
from the register nearest the mean and drives the inputs through ``BUFx2_ASAP7_75t_L``, gave
+13.6 ps of hold slack at SS and +6.4 ps at FF on ``scan_in[13]`` with the uncertainty
included (route-4's sign-off run, in the run record "Reset mends: the levels laid out again").
The two timings differ in that driver. The scan controller must therefore drive the scan
inputs on ``clk`` through a cell no faster than ``BUFx2_ASAP7_75t_L``, or give them a minimum
delay of at least 10 ps.

The register port keeps more than 5.6 ns of setup room in its 10 ns period, because its budget
is 4 ns. ``scan_en`` also has setup and hold arcs to ``clk`` in the views, for its paths into
the ``clk`` flops. The SDC times ``scan_en`` on ``reg_clk`` and bounds those paths by the
crossing limit of one core period, so they are not compared with a budget.

The chip's tree must drive ``clk`` into a pin of 14.1 fF (14.6 fF at FF) and ``reg_clk`` into
2.9 fF (3.1 fF at FF). The views are written without the SDC's driving cell, so their tree
paths start from a sharp edge at the pin, and a slower edge from the chip's tree adds to them.
The clock check of the same layout (``make check-clock``), which drives ``clk`` through
``BUFx2_ASAP7_75t_L`` as the SDC does, measured 266.8 to 315.2 ps at SS over every sink against
the specification's 350 ps, with 48.3 ps of skew against 80 ps. Against the insertion delay
budget of 350 ps, the view's 254.2 ps leave 96 ps for the chip's own driver and edge, and the
check's 315.2 ps leave 35 ps. The chip should check the insertion delay with its own driver, for
example by timing the tile flat with the netlist and SPEF.

The 1.1 GHz grade
-----------------

The grade ``sutton_rlx_1100`` (specification, Speed grade of 1.1 GHz) has the same pins, grid,
scan and clocks as release 1.0, with ``clk`` at 909 ps and every core-clock budget at its share of
that period: 364 ps on the update lanes, 409 ps on the round handshake and ``rst_n``, 455 ps on
the frontier lanes and the scan ports. ``make GRADE=1100 views`` builds the same set of views as
release 1.0 into ``build/views_1100/`` from the grade's layout, route-1100-3 (flow variant
``eco_1100``), each Liberty view in a session of its own corner, with the grade's SDC of
each mode and set-up (its margin table is ``flow/setup_margins_1100.mk``).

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
     - 201.6 to 250.3
     - 132.2 to 164.0
     -
     -
     - 201.6 to 254.2, 131.8 to 165.9
   * - ``reg_clk`` insertion delay, min to max tree path
     -
     - 45.9 to 50.9
     - 30.7 to 34.3
     -
     -
     - 46.3 to 51.6, 30.9 to 34.8
   * - ``upd_*`` inputs, worst setup
     - 364 max
     - 197.9
     - 94.1
     - +96.9
     - +287.0
     - +122.3, +334.7
   * - ``upd_*`` inputs, worst hold
     - 0 min
     - 152.5
     - 117.0
     - +49.1
     - +15.3
     - +63.9, +25.7
   * - ``front_ready``, worst setup
     - 455 max
     - 103.0
     - 44.3
     - +100.8
     - +245.7
     - +63.2, +270.2
   * - ``front_ready``, worst hold
     - 0 min
     - 139.5
     - 104.1
     - +62.1
     - +28.1
     - +96.8, +41.6
   * - ``round_*_valid`` and ``rst_n``, worst setup
     - 409 max
     - 36.7
     - -9.2
     - +213.0
     - +345.2
     - +249.3, +389.6
   * - ``round_*_valid`` and ``rst_n``, worst hold
     - 0 min
     - 143.8
     - 110.2
     - +57.9
     - +22.0
     - +59.7, +25.6
   * - ``reg_*`` inputs, worst setup
     - 4000 max on ``reg_clk``
     - 264.2
     - 129.0
     - +5684.9
     - +5836.6
     - +5678.9, +5831.5
   * - ``reg_*`` inputs, worst hold
     - 0 min
     - -1.5
     - 9.5
     - +47.4
     - +21.2
     - +47.6, +21.4
   * - ``scan_in[0]`` to ``scan_in[14]``, worst setup
     - 455 max
     - -85.1
     - -76.0
     - +288.9
     - +366.0
     - +313.6, +405.5
   * - ``scan_in[0]`` to ``scan_in[14]``, worst hold
     - 0 min
     - 194.9
     - 123.2
     - +6.7
     - +9.0
     - +5.0, +6.8
   * - ``scan_in[15]`` and ``scan_en``, worst setup
     - 455 max on ``reg_clk``
     - 217.4
     - 140.1
     - +9276.7
     - +9370.5
     - +9206.9, +9314.4
   * - ``scan_in[15]`` and ``scan_en``, worst hold
     - 0 min
     - 22.8
     - 15.4
     - +23.1
     - +15.2
     - +46.5, +36.5
   * - ``upd_ready``, latest clock-to-output
     - 364 max
     - 433.8
     - 254.1
     - +312.9
     - +423.1
     - +382.1, +484.6
   * - ``upd_ready``, earliest clock-to-output
     - 0 min
     - 369.9
     - 226.3
     - +119.6
     - +62.3
     - +127.5, +64.7
   * - ``front_valid``, ``front_vertex``, ``front_distance``, latest clock-to-output
     - 455 max
     - 476.4
     - 269.0
     - +179.3
     - +317.2
     - +195.5, +345.4
   * - ``front_valid``, ``front_vertex``, ``front_distance``, earliest clock-to-output
     - 0 min
     - 341.7
     - 208.9
     - +91.5
     - +45.0
     - +89.2, +43.0
   * - ``round_*_ready``, latest clock-to-output
     - 409 max
     - 405.8
     - 238.9
     - +295.9
     - +393.4
     - +355.3, +447.6
   * - ``round_*_ready``, earliest clock-to-output
     - 0 min
     - 345.0
     - 210.9
     - +94.7
     - +46.9
     - +88.5, +43.2
   * - ``reg_ack`` and ``reg_rdata``, latest clock-to-output
     - 4000 max on ``reg_clk``
     - 173.0
     - 95.4
     - +5872.9
     - +5935.3
     - +5871.2, +5933.8
   * - ``reg_ack`` and ``reg_rdata``, earliest clock-to-output
     - 0 min
     - 155.2
     - 86.8
     - +104.3
     - +52.4
     - +104.4, +52.4
   * - ``scan_out[0]`` to ``scan_out[14]``, latest clock-to-output
     - 455 max
     - 370.5
     - 226.1
     - +285.1
     - +360.1
     - +314.9, +400.1
   * - ``scan_out[0]`` to ``scan_out[14]``, earliest clock-to-output
     - 0 min
     - 328.5
     - 200.1
     - +78.3
     - +36.1
     - +75.3, +34.0
   * - ``scan_out[15]``, latest clock-to-output
     - 455 max on ``reg_clk``
     - 215.3
     - 124.2
     - +9375.6
     - +9451.4
     - +9341.5, +9413.4
   * - ``scan_out[15]``, earliest clock-to-output
     - 0 min
     - 210.7
     - 123.6
     - +159.8
     - +89.3
     - +149.7, +81.9

Every port group of the grade has room at both corners, but the scan inputs on ``clk`` keep
less hold room than the uncertainty at SS. The clock tree's insertion delay is within 4 ps of
release 1.0's at each corner. The tightest setup is on the update lanes at SS, with 96.9 ps,
66.9 ps after the uncertainty, against 122.3 ps on release 1.0: the period is 91 ps shorter and
the outside delay 36 ps shorter, and their worst setup at the pins is 26 ps shorter. ``front_ready``
keeps 100.8 ps at SS. On hold the scan inputs on ``clk`` keep 6.7 ps at SS and 9.0 ps at FF, and
the update inputs 15.3 ps at FF.

With the SDC's derates (``build/views_1100/sutton_rlx_port_derates_slow.txt``, and ``_fast``)
the worst input setup slack at SS is +47.0 ps on the update lanes and +55.8 ps on
``front_ready``, and the derates take up to 42.5 ps of it; as for release 1.0, the chip adds that
margin, since the views carry no derates. With the derates and the uncertainty, and without a
driver, the least hold slack is -8.3 ps at SS and -2.6 ps at FF on the scan inputs on ``clk``,
and +2.7 ps at FF on the update lanes. The sign-off timing, with ``BUFx2_ASAP7_75t_L`` at the
inputs, gave +17.7 ps of hold slack at SS on ``scan_in[14]`` and +5.8 ps at FF on
``upd_vertex[201]`` (the grade's sign-off run on route-1100-3, in the run record "Reset mends:
the levels laid out again"), so the scan controller must drive these inputs as for release 1.0.

The low-power derivative
------------------------

The derivative ``sutton_rlx_lp`` (specification, Low-power derivative) is release 1.0 with the
read and write clocks of each SRAM gated per access. It has the same pins, grid, scan, clocks and
budgets as release 1.0, and its SDC of each mode is release 1.0's. ``make GRADE=lp views`` builds
the same set of views into ``build/views_lp/`` from the derivative's layout, lp-3 (flow variant
``eco_lp``), each Liberty view in a session of its own corner, with the derivative's
set-up (its margin table is ``flow/lp/setup_margins.mk``, 120 ps at placement and 40 ps after the
clock tree).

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
     - 196.2 to 245.0
     - 126.1 to 163.0
     -
     -
     - 201.6 to 254.2, 131.8 to 165.9
   * - ``reg_clk`` insertion delay, min to max tree path
     -
     - 45.6 to 50.1
     - 30.3 to 33.8
     -
     -
     - 46.3 to 51.6, 30.9 to 34.8
   * - ``upd_*`` inputs, worst setup
     - 400 max
     - 223.6
     - 84.4
     - +131.4
     - +352.6
     - +122.3, +334.7
   * - ``upd_*`` inputs, worst hold
     - 0 min
     - 145.8
     - 113.1
     - +50.4
     - +13.0
     - +63.9, +25.7
   * - ``front_ready``, worst setup
     - 500 max
     - 175.6
     - 62.3
     - +79.4
     - +274.7
     - +63.2, +270.2
   * - ``front_ready``, worst hold
     - 0 min
     - 104.1
     - 88.3
     - +92.1
     - +37.8
     - +96.8, +41.6
   * - ``round_*_valid`` and ``rst_n``, worst setup
     - 450 max
     - 43.0
     - -8.8
     - +261.9
     - +395.9
     - +249.3, +389.6
   * - ``round_*_valid`` and ``rst_n``, worst hold
     - 0 min
     - 138.1
     - 106.5
     - +58.1
     - +19.7
     - +59.7, +25.6
   * - ``reg_*`` inputs, worst setup
     - 4000 max on ``reg_clk``
     - 294.6
     - 149.8
     - +5655.2
     - +5816.4
     - +5678.9, +5831.5
   * - ``reg_*`` inputs, worst hold
     - 0 min
     - -5.3
     - 7.2
     - +50.9
     - +23.1
     - +47.6, +21.4
   * - ``scan_in[0]`` to ``scan_in[14]``, worst setup
     - 500 max
     - -91.0
     - -78.9
     - +345.9
     - +415.9
     - +313.6, +405.5
   * - ``scan_in[0]`` to ``scan_in[14]``, worst hold
     - 0 min
     - 183.0
     - 117.8
     - +13.2
     - +8.3
     - +5.0, +6.8
   * - ``scan_in[15]`` and ``scan_en``, worst setup
     - 500 max on ``reg_clk``
     - 253.4
     - 162.7
     - +9196.5
     - +9303.5
     - +9206.9, +9314.4
   * - ``scan_in[15]`` and ``scan_en``, worst hold
     - 0 min
     - 20.8
     - 13.9
     - +24.7
     - +16.4
     - +46.5, +36.5
   * - ``upd_ready``, latest clock-to-output
     - 400 max
     - 439.3
     - 257.1
     - +356.8
     - +469.0
     - +382.1, +484.6
   * - ``upd_ready``, earliest clock-to-output
     - 0 min
     - 379.7
     - 230.3
     - +134.7
     - +67.3
     - +127.5, +64.7
   * - ``front_valid``, ``front_vertex``, ``front_distance``, latest clock-to-output
     - 500 max
     - 439.4
     - 252.2
     - +256.8
     - +373.9
     - +195.5, +345.4
   * - ``front_valid``, ``front_vertex``, ``front_distance``, earliest clock-to-output
     - 0 min
     - 337.7
     - 205.8
     - +92.6
     - +42.9
     - +89.2, +43.0
   * - ``round_*_ready``, latest clock-to-output
     - 450 max
     - 390.7
     - 232.6
     - +355.5
     - +443.6
     - +355.3, +447.6
   * - ``round_*_ready``, earliest clock-to-output
     - 0 min
     - 340.4
     - 207.9
     - +95.4
     - +44.9
     - +88.5, +43.2
   * - ``reg_ack`` and ``reg_rdata``, latest clock-to-output
     - 4000 max on ``reg_clk``
     - 173.0
     - 94.9
     - +5872.6
     - +5935.4
     - +5871.2, +5933.8
   * - ``reg_ack`` and ``reg_rdata``, earliest clock-to-output
     - 0 min
     - 154.9
     - 86.8
     - +104.8
     - +53.0
     - +104.4, +52.4
   * - ``scan_out[0]`` to ``scan_out[14]``, latest clock-to-output
     - 500 max
     - 368.8
     - 230.1
     - +327.4
     - +396.0
     - +314.9, +400.1
   * - ``scan_out[0]`` to ``scan_out[14]``, earliest clock-to-output
     - 0 min
     - 324.3
     - 199.8
     - +79.3
     - +36.8
     - +75.3, +34.0
   * - ``scan_out[15]``, latest clock-to-output
     - 500 max on ``reg_clk``
     - 223.6
     - 129.0
     - +9322.0
     - +9401.3
     - +9341.5, +9413.4
   * - ``scan_out[15]``, earliest clock-to-output
     - 0 min
     - 219.7
     - 128.8
     - +169.6
     - +95.1
     - +149.7, +81.9

Every port group of the derivative has room at both corners, and the scan inputs on ``clk`` keep
at least the uncertainty as hold room. The clock tree's insertion delay at the pins is within
10 ps of release 1.0's at each corner; its max tree path at SS is 9.2 ps shorter. The
tightest setup is again on ``front_ready`` at SS, with 79.4 ps, 49.4 ps after the uncertainty,
against 63.2 ps on release 1.0, and the update lanes keep 131.4 ps against 122.3 ps. No output
has less than 256.8 ps of setup room or 36.8 ps of hold room. On hold the scan inputs on ``clk``
keep 13.2 ps at SS and 8.3 ps at FF, against 5.0 and 6.8 ps on release 1.0. Every other input
group keeps at least 13.0 ps of hold room (the update lanes at FF).

The derivative's clock check on the same layout (``make GRADE=lp checks``, run record "Reset
mends: the levels laid out again") measured 260.7 to 304.4 ps at SS over every sink, with
43.7 ps of skew, against 266.8 to 315.2 ps and 48.3 ps on release 1.0. Its 304.4 ps leave 45 ps
of the insertion delay budget of 350 ps for the chip's own driver and edge, and the view's
245.0 ps leave 105 ps.

With the SDC's derates (``build/views_lp/sutton_rlx_port_derates_slow.txt``, and ``_fast``)
the worst input setup slack at SS is +77.8 ps on the update lanes and +28.5 ps on
``front_ready`` (release 1.0: +75.6 and +18.6 ps), and the derates take up to 43.8 ps of it.
As for release 1.0, the chip adds that margin, since the views carry no derates. On the outputs
the derates take at most 11.2 ps of setup at SS and 5.2 ps of hold at FF, and all output groups
meet both. With the derates and the uncertainty, and without a driver, every input group meets
hold, the scan inputs on ``clk`` with the least slack: +0.2 ps at SS and +0.5 ps at FF (+25.4 and
+16.5 ps without the derates), where release 1.0 has -9.9 and -4.3 ps.

The sign-off timing drives the inputs through ``BUFx2_ASAP7_75t_L``, as the SDC does, and gave
+17.9 ps of hold slack at SS on ``scan_in[0]`` with the derates and the uncertainty, and
+6.3 ps at FF on a register path (the derivative's sign-off run on lp-3, in the run record
"Reset mends: the levels laid out again"). The views leave 0.2 ps at SS without a driver, so
the scan controller should still drive the scan inputs on ``clk`` through a cell no faster than
``BUFx2_ASAP7_75t_L``, or give them a minimum delay of at least 10 ps, as for release 1.0.

Stepping B0
-----------

Stepping B0 ``sutton_rlx_b0`` (specification, Stepping B0) is release 1.0's design, route-4
with its ECO, with an ECO in the register block and the signal nets routed again (run record
"Reset mends: the levels laid out again", b0-2). Its views were written by ``make GRADE=b0
views`` and compared with route-4's. For the chip B0 changes only these:

- The LEF pins and the outline are release 1.0's, and the sign-off's frozen check holds ports,
  pins, pin order, outline, the clock tree and the place of every release 1.0 cell outside the
  111 register block gates that the patch replaced.
- The netlist, SPEF, GDS and Liberty views are new. ``make GRADE=b0 views`` writes the same set
  as release 1.0 into ``build/views_b0/``, with release 1.0's SDC of each mode and margin table.
  Against route-4's views the LEF and the scan chain list are the same byte for byte, the
  Liberty views have the same 918 pins and 1,515 arcs, and the SDC views differ only in the
  register picked as the reference pin of the port delays.
- Every signal net was routed again, so the port figures move. The largest move is on the
  frontier lanes' outputs: their latest output at SS comes 25.9 ps later (532.1 ps on
  ``front_distance[5]``, 14.7 ps later at FF), and their setup room falls from +195.5 to
  +169.9 ps at SS and from +345.4 to +331.0 ps at FF. The update lanes' setup requirement at FF
  grows by 8.8 ps (room +327.8 ps), and ``scan_en``'s by 9.3 ps at SS. No other figure of the
  port table moves by more than 4.9 ps. The chip must time B0 with B0's views.
- The scan inputs on ``clk`` keep 3.7 ps of hold room at SS (``scan_in[14]``) and 6.4 ps at FF in
  the table. With the derates and the uncertainty, and no driver, their hold slack is -11.7 ps at
  SS and -5.0 ps at FF (``build/views_b0/sutton_rlx_port_derates_slow.txt``, and ``_fast``). A
  scan controller that drives them faster than ``BUFx2_ASAP7_75t_L`` must therefore give B0 a
  minimum delay of at least 12 ps on them, where release 1.0 needs 10 ps.
- Registers: ID reads 0x524C5802, MISROUTED_COUNT and DROPPED_COUNT saturate at 0xFFFFFFFF, and
  STATUS bit 9 is set while either holds it (interface note, Register port). Software that reads
  the counters over many rounds should check bit 9 before it takes a rate.
- B0 carries 50 spare-cell groups (550 cells named ``spare_*``, ties included) for later
  metal-only changes. Such a change cannot add a register.

Stepping B1
-----------

Stepping B1 ``sutton_rlx_b1`` (specification, Stepping B1) is B0's layout b0-2 with a register
change made from B0's spare cells by metal only (run record "Reset mends: the levels laid out
again", b1-2). Its views were written by ``make GRADE=b1 views`` and compared with B0's. For the
chip it changes only these:

- The LEF, the outline, the pins and every cell and its place are B0's: the sign-off's frozen
  check against B0's final database holds ports, pins, pin order, outline, the clock tree and
  the base layers (every cell in its place, fill too) and the M8, V8 and M9 straps. B1 needs
  new masks for M1 to M6 and V1 to V5 only, and none below M1 or above M6.
- The netlist, SPEF, GDS and Liberty views are new. ``make GRADE=b1 views`` writes the same set
  into ``build/views_b1/``. Against B0's views the LEF and the scan chain list are the same byte
  for byte, the Liberty views have the same 918 pins and 1,515 arcs, and the SDC views differ
  only in the register picked as the reference pin of the port delays.
- ``round_start_valid`` and ``round_end_valid`` need up to 22.1 ps more setup at SS than in B0
  (10.3 ps more at FF), because the round control's ``end_without_start`` now also reaches the
  register block's flags. The round handshake group's input setup room is +235.0 ps at SS and
  +383.1 ps at FF (B0 +257.0 and +393.4). ``scan_out[15]`` on ``reg_clk`` comes 7.1 ps later at
  SS (6.1 ps later at its earliest). No other figure of the port table moves by more than
  2 ps from B0's. The scan inputs' hold figures are B0's, so B1 too needs a driver no faster
  than ``BUFx2_ASAP7_75t_L`` on the scan inputs on ``clk``, or 12 ps of minimum delay.
- Registers: ID reads 0x524C5803, and a CONTROL.CLEAR keeps the events of its own edge in
  MISROUTED_COUNT, DROPPED_COUNT and STATUS bits 4 to 7 (interface note, Register port).
  Software that clears the counters and then reads them sees the events of the CLEAR's edge,
  where B0 lost them.
- B1 takes 28 of B0's spare cells, so 522 spare cells are left in 50 groups for a later change.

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

On the low-power derivative's earlier layout lp-1 (flow variant ``eco_lp``), the derivative's
sign-off run (runs/lp-1.rst) gave a static drop of 0.93% on VDD (6.48 mV at the SRAM of bank 2)
and 0.97% on VSS (6.78 mV at the SRAM of bank 1), against 1.28% and 1.34% on release 1.0. The tile
drew the derivative's workload power of 76.78 mW (release 1.0: 98.70 mW), which counts the same 5
mW for each SRAM. The chip's grid budget keeps the same assumption as for release 1.0, because the
tile still commits 3% on each rail.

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
     - ``scripts/rc_fit`` on the final layout, run by ``make views``
     - One table for SS and FF
     - Correlation of ``layer_rc.tcl`` with extraction on the final layout, and a refit
       beside it (``setup/rc_fit/refit_layer_rc.tcl``)
   * - ``setup/setup_margins.mk``
     - ``scripts/margin_table --write`` on route-3 with its ECO, copied from
       ``flow/setup_margins.mk``
     - SS
     - Setup margin per stage: 85 ps at placement and 35 ps after the clock tree
   * - ``setup/margin_table/margin_table.rpt``
     - ``scripts/margin_table`` on the final layout, run by ``make views``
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
route-4 with its ECO the fitted table estimates the 5,434 nets over 20 um with a mean
capacitance error of +2.76%, and 73.1% of them within 15%, against the targets of 5% and
90%; a refit on the same layout reaches 73.9%. The spread target is missed (``signoff/pending``).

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
   * - ``flow/scripts/eco_reroute.tcl``
     - Keeps
     - Where the ECO's detailed route left router markers, routes every signal net of the block
       again, keeping placement and the clock tree, for the ECO to run again from the result
       (``make eco``)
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
