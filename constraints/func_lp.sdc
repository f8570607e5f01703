# Low-power derivative sutton_rlx_lp: release 1.0's constraints, below, unchanged.
# Functional mode. Times in ps, capacitance in fF.

# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its delays and checks carry 10% instead of 5%.
set sram [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late 1.10 -cell_delay $sram
set_timing_derate -late 1.10 -cell_check $sram

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# UPDATE LANES (west)
set_input_delay {*}$core_outside -max 400 [get_ports {upd_valid* upd_vertex* upd_distance*}]
set_input_delay {*}$core_outside -min 0 [get_ports {upd_valid* upd_vertex* upd_distance*}]
set_output_delay {*}$core_outside -max 400 [get_ports upd_ready*]
set_output_delay {*}$core_outside -min 0 [get_ports upd_ready*]

# FRONTIER LANES (east)
set_input_delay {*}$core_outside -max 500 [get_ports front_ready*]
set_input_delay {*}$core_outside -min 0 [get_ports front_ready*]
set_output_delay {*}$core_outside -max 500 [get_ports {front_valid* front_vertex* front_distance*}]
set_output_delay {*}$core_outside -min 0 [get_ports {front_valid* front_vertex* front_distance*}]

# ROUND HANDSHAKE AND CORE RESET (north)
set_input_delay {*}$core_outside -max 450 [get_ports {round_start_valid round_end_valid rst_n}]
set_input_delay {*}$core_outside -min 0 [get_ports {round_start_valid round_end_valid rst_n}]
set_output_delay {*}$core_outside -max 450 [get_ports {round_start_ready round_end_ready}]
set_output_delay {*}$core_outside -min 0 [get_ports {round_start_ready round_end_ready}]

# REGISTER PORT (north, reg_clk)
set register_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$register_outside -max 4000 $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set_output_delay {*}$register_outside -max 4000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register_outside -min 0 [get_ports {reg_ack reg_rdata*}]

# SCAN (south)
# Chains 0 to 14 are on clk and chain 15 on reg_clk.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 500 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_input_delay {*}$register_outside -max 500 [get_ports {scan_in[15]}]
set_input_delay {*}$register_outside -min 0 [get_ports {scan_in[15]}]
# scan_en is timed against reg_clk, and reaches the clk flops through the crossing bound
# below. Counted from the core clock's mean arrival, the 500 ps budget, the buffer tree from
# the south edge and the 1,000 ps bound to the register port's flops at the north edge
# could not all be met.
set_input_delay {*}$register_outside -max 500 [get_ports scan_en]
set_input_delay {*}$register_outside -min 0 [get_ports scan_en]
set_output_delay {*}$core_outside -max 500 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_output_delay {*}$register_outside -max 500 [get_ports {scan_out[15]}]
set_output_delay {*}$register_outside -min 0 [get_ports {scan_out[15]}]

# CLOCK CROSSINGS
# reg_clk and clk are asynchronous. Every crossing goes through a two-flop synchronizer or is
# data held stable by the four-phase handshake, so each path is bounded to one core period
# and has no hold check.
# The request level, its address and write data, and scan_en, bounded to one core period
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The acknowledge level and the read data, bounded to one core period
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Hold between asynchronous clocks has no fixed phase to be checked against.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
