# Rate control and mode decision block, 1.1 GHz speed grade: the specification's limits.
kind = "block"
kit = "asap7"
cells = 104000                      # twice the planned 52,000 placed cells; the size check allows 1.5 times this

[limits]
ir_drop_pct = 3.0                   # static drop per rail

[routing]
top_layer = "M7"                    # signals on M1 to M7

[power]
macro_mw.fakeregfile_128x64 = 4.4   # each histogram SRAM: 4 mW at 1.0 GHz, scaled with the clock
macro_mw.fakeram_256x64 = 3.3       # the row SRAM: 3 mW at 1.0 GHz, scaled with the clock

[timing]
max_delay_ns = 0.909                # crossings and asynchronous inputs, one core period

# Functional mode: core clock 1.1 GHz, fabric clock 500 MHz, asynchronous.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

# Scan shift: both clocks at 100 MHz.
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.060]

# Functional port budgets, by edge: the same times as at 1.0 GHz.
[[timing.port]]
name = ["coef_*", "blk_*"]          # west: coefficients and descriptors
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["la_*"]                     # north: lookahead stream
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["md_*", "rq_*"]             # east: decisions and row QP
modes = ["func"]
output_ns = [0.0, 0.40]
load_ff = 5.0

[[timing.port]]
name = ["h*"]                       # south: AHB-Lite on the fabric clock
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_*", "test_mode"]      # south: scan access
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]                        # every other port in shift, against the 100 MHz clocks
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]                        # any port not named above, held to the core budgets
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Sustained 8Kp60 workload, from the bench's FIGURE lines.
[[goal]]
figure = "bench_coef_per_cycle"
min = 7.9

[[goal]]
figure = "bench_max_rowqp_latency_cycles"
max = 176

# The outline of the 1.0 GHz grade: 1.4:1, die 187.87 x 134.19 um.
[[goal]]
figure = "die_area_um2"
max = 25210
