# BELPER-FPE specification limits: the flat block belper_fpe in IHP SG13G2.
kind = "block"
kit = "ihp-sg13g2"
cells = 230000                 # ceiling: twice the planned 115,000 cells

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # grid on Metal5 and TopMetal1; TopMetal2 belongs to the chip

# CORE CLOCK
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.25               # 160 MHz
uncertainty_ns = [0.05, 0.19]  # hold, setup

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz on the core clock pin
uncertainty_ns = [0.05, 0.19]

# FUNCTIONAL MODE PORTS
[[timing.port]]
name = ["tone_valid", "tone_header*", "tone_data*", "res_ready"]
modes = ["func"]
input_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["tone_ready", "res_valid", "res_data*"]
modes = ["func"]
output_ns = [0.0, 2.8]
load_ff = 20

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 20

# SCAN SHIFT MODE PORTS
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_pct = [0, 40]            # 40% of the shift period on the scan pins
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["tone_valid", "tone_header*", "tone_data*", "res_ready"]
modes = ["shift"]
input_pct = [0, 40]            # the functional budgets, as shares of the period
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["tone_ready", "res_valid", "res_data*"]
modes = ["shift"]
output_pct = [0, 44.8]
load_ff = 20

# CLOCK AND RESET PINS
[[timing.port]]
name = ["clk", "rst_n"]
modes = ["func", "shift"]
driver = "sg13g2_buf_4"

# THROUGHPUT: a 72-channel, four-path procedure resolves within 12,000 cycles of its
# last tone at four lanes, plus 1,000 for each lane removed.
[[goal]]
figure = "solve_cycles_at_four_lanes"
value = "bench_solve_cycles - 1000 * (4 - bench_lanes)"
max = 12000

# One 64-bit tone word per cycle. The bench counts the cycles in which a word is offered
# while a slot can take it; only the interface's short bubbles (a freed slot's refill, a
# non-tone word near the 287th tone) keep the share below 1.
[[goal]]
figure = "bench_tone_words_per_cycle"
min = 0.99

[[goal]]
figure = "bench_lanes"
min = 2
max = 4

# Rotator lane latency, register to register
[[goal]]
figure = "bench_lane_latency"
max = 15

# OUTLINE: frozen with the RTL of release 2.0. The 3:2 core of 1,740.48 x 2,611.98 um
# holds 63% with scan flops and spare cells; the die is 1,760.64 x 2,634.66 um
# (4,638,688 um2). Releases 1.0 and 1.1 froze a die of 1,930.08 x 2,887.92 um.
[[goal]]
figure = "die_area_um2"
min = 4638000
max = 4639500
