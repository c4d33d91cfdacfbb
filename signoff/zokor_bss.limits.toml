kind = "block"
kit = "sky130hd"
cells = 70000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 10.0

# CLOCKS
[[timing.clock]]
name = ["core_clk", "reg_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.4]

# PORT BUDGETS
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["stripe_*", "beat_*"]
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.7]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["line_trig", "rst_n", "pt_*"]
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20.0

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_cycles_per_line"
max = 8.0

[[goal]]
figure = "mdot_per_s"
value = "64.0 * 1000.0 / (bench_cycles_per_line * period_ns)"
min = 600.0

[[goal]]
figure = "bench_max_trigger_latency"
max = 10.0

# OUTLINE
# The base outline at 42% utilization of the placeable area, fixed at RTL freeze.
[[goal]]
figure = "die_area_um2"
max = 4100000.0
