# ces_top: the specification's limits for the TDM circuit-emulation clock-recovery block
kind = "block"
kit = "sky130hd"
cells = 74000                  # ceiling: twice the planned 37,000 instances

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 3.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 3.0

# Clocks in functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 12.0
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = ["tdm_ref"]
modes = ["func"]
period_ns = 15.258
uncertainty_ns = [0.05, 0.45]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Forwarded tributary clocks, generated from tdm_ref; E1 is the faster rate
[[timing.clock]]
name = ["trib_clk*"]
modes = ["func"]
period_ns = 488.28
uncertainty_ns = [0.05, 0.45]
optional = true

# Scan shift
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# Every port: neighbour's driver and load
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# West: GEM stream and PON timing, core_clk
[[timing.port]]
name = ["gem_*", "pon_*"]
modes = ["func"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 5.4]

# North: AHB-Lite, hclk
[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 10.0]

# South: interrupt to the fabric, hclk
[[timing.port]]
name = ["irq"]
modes = ["func"]
output_ns = [0.0, 10.0]

# East: tributaries, tdm_ref
[[timing.port]]
name = ["trib_*"]
modes = ["func"]
output_ns = [0.0, 7.6]

# Scan shift: every port against scan_clk
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Throughput: one GEM word per core_clk cycle at line rate
[[goal]]
figure = "bench_ingress_words_per_kcycle"
min = 1000

# Outline at RTL freeze: a rectangle 1.4 times as wide as tall at 46%
# starting utilization of the frozen RTL's scan-mapped cells, taps and
# seven macros gives a die of 2635.3 x 1882.2 um (4,960,300 um2)
[[goal]]
figure = "die_area_um2"
max = 4965000
