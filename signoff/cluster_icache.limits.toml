kind = "block"
kit = "asap7"
cells = 74000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 4.0

# clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# functional ports: fetch and south edge, then response and l2
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "resp*"
modes = ["func"]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]

# scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# throughput and latency from the bench
[[goal]]
figure = "bench_fetches_per_kcycle"
min = 4000

[[goal]]
figure = "bench_max_latency_cycles"
max = 7

# a0 outline, fixed at rtl freeze
[[goal]]
figure = "die_area_um2"
max = 29257.4
