set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# CLOCK
# clk enters at the centre of the north edge, above the clock gates.
# The pin's centre lands on an M5 track (pitch 0.048 um, offset 0.012 um).
set clock_x [expr {round(($die_width / 2 - 0.012) / 0.048) * 0.048 + 0.012}]
place_pin -pin_name clk -layer M5 -location [list $clock_x $die_height] -pin_size {0.024 0.24}

# SCAN ENABLE
# scan_en enters at the centre of the south edge, under the core centre where its buffer
# tree starts, so every branch of the tree is as long as its mirror image.
place_pin -pin_name scan_en -layer M5 -location [list $clock_x 0] -pin_size {0.024 0.24}

# SIDES
set_io_pin_constraint -region left:* -pin_names [get_ports {upd_valid* upd_ready* upd_vertex* upd_distance*}]
set_io_pin_constraint -region right:* -pin_names [get_ports {front_valid* front_ready* front_vertex* front_distance*}]
set_io_pin_constraint -region top:* -pin_names [get_ports {round_* reg_* rst_n}]
set_io_pin_constraint -region bottom:* -pin_names [get_ports {scan_*}]
