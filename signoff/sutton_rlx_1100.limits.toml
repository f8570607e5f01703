kind = "block"
kit = "asap7"
cells = 100000                  # ceiling over the frozen synthesis, which the grade keeps

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 5.5   # each SRAM reading and writing every cycle of 1.1 GHz

[timing]
max_delay_ns = 0.909            # crossings between reg_clk and clk, one core period

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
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
# Core-clock budgets keep their share of the period: 40% for the lanes, 45% for the round
# handshake, 50% for the frontier and scan.
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["upd_*"]
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]

[[timing.port]]
name = ["front_*"]
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = ["round_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.409]
output_ns = [0.0, 0.409]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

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
# The released outline: 161.784 x 159.84 um die around a 157.464 x 155.52 um core.
[[goal]]
figure = "die_area_um2"
max = 25860
