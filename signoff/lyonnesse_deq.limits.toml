kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[[timing.clock]]
name = "clk_core"
modes = ["func_fast"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_core"
modes = ["func_slow"]
period_ns = 2.0345
uncertainty_ns = [0.008, 0.0611]

[[timing.clock]]
name = "clk_fast"
modes = ["func_fast", "func_slow"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_slow"
modes = ["func_fast", "func_slow"]
period_ns = 2.0345
uncertainty_ns = [0.008, 0.0611]

[[timing.clock]]
name = "clk_up"
modes = ["func_fast", "func_slow"]
period_ns = 2.56
uncertainty_ns = [0.008, 0.0768]

[[timing.clock]]
name = "clk_dn"
modes = ["func_fast", "func_slow"]
period_ns = 2.56
uncertainty_ns = [0.008, 0.0768]

[[timing.clock]]
name = "hclk"
modes = ["func_fast", "func_slow"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.12]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = "fe_*"
modes = ["func_fast", "func_slow"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "eq_*"
modes = ["func_fast", "func_slow"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "up_*"
modes = ["func_fast", "func_slow"]
input_ns = [0.0, 1.15]
output_ns = [0.0, 1.15]

[[timing.port]]
name = "dn_*"
modes = ["func_fast", "func_slow"]
input_ns = [0.0, 1.15]
output_ns = [0.0, 1.15]

[[timing.port]]
name = "ahb_*"
modes = ["func_fast", "func_slow"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.2]

[[timing.port]]
name = "rst_ahb_n"
modes = ["func_fast", "func_slow"]
input_ns = [0.0, 2.0]

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 1.2
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeregfile_128x64 = 1.0

[[goal]]
figure = "bench_cycles_per_tone"
max = 8.0

[[goal]]
figure = "bench_passthrough_fast_ns"
max = 24.0

[[goal]]
figure = "bench_passthrough_slow_ns"
max = 32.0

# Outline frozen at RTL freeze: die 240.95 x 232.74 um (core 236.63 x 228.42 um
# at 56% utilization of the routed cells, taps and macros; aspect 1.04).
[[goal]]
figure = "die_area_um2"
max = 56080.0
