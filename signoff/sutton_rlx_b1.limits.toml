# Stepping B1 (release 1.4): stepping B0's layout with a register change made from its spare
# cells by metal only, held to release 1.0's targets at 1.0 GHz.
kind = "block"
kit = "asap7"
cells = 100000                  # ceiling over the 64,925 cells of the frozen synthesis

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 5.0   # each SRAM reading and writing every cycle

[timing]
max_delay_ns = 1.0              # crossings between reg_clk and clk, one core period

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORTS
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["upd_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["front_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["round_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_sustained_updates_per_cycle"
min = 4.5

[[goal]]
figure = "bench_peak_updates_per_cycle"
min = 8.0

[[goal]]
figure = "bench_ingress_to_write_cycles"
max = 10

# OUTLINE
# Fixed at RTL freeze: 161.784 x 159.84 um die around a 157.464 x 155.52 um core, 47%
# utilization of the frozen synthesis with scan flops, taps and the eight SRAMs.
[[goal]]
figure = "die_area_um2"
max = 25860
