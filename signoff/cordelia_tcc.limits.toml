kind = "block"
kit = "sky130hd"
cells = 166000                   # ceiling: twice the 83,000-cell estimate

[limits]
ir_drop_pct = 3                  # static drop per rail

[routing]
top_layer = "met4"               # signals and clocks on met1 to met4
top_supply_layer = "met5"        # grid on met4 and met5

[power]
macro_mw = { sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0 }   # per SRAM, for IR analysis

# CLOCKS
[[timing.clock]]
name = "clk_core"                # 120.24 MHz
modes = ["func"]
period_ns = 8.3167
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_ring"                # 10 MHz register ring, asynchronous to clk_core
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

[[timing.clock]]
name = "clk_scan"                # 25 MHz, shift only
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# PORT BUDGETS
[[timing.port]]
name = ["link_*"]                # link words and valids from the receiver block
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["frame_*"]               # 192-bit frame and strobe to the serializers
modes = ["func"]
output_ns = [0.0, 3.7]

[[timing.port]]
name = ["ring_*"]                # daisy-chained register ring
modes = ["func"]
input_ns = [0.0, 45.0]
output_ns = [0.0, 45.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# GOALS
[[goal]]
figure = "bench_max_cycles_per_crossing"    # sustained workload, any occupancy
max = 3.0

[[goal]]
figure = "bench_max_empty_latency_cycles"   # last input word to first frame word, empty buffer
max = 18

[[goal]]
figure = "die_area_um2"          # outline at 54% utilization of 3.36 mm2 of cells and macros as placed
max = 6360000
