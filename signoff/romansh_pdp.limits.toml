# ROMANSH-PDP limits, from the requirements (Targets, Function, Scope)

kind = "block"
kit = "sky130hd"
cells = 74000                   # ceiling: twice the estimate of 37,000 cells

[limits]
ir_drop_pct = 3.0               # static drop on each rail

[routing]
top_layer = "met4"              # signals on met1 to met4
top_supply_layer = "met5"       # met5 carries the grid only

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

# Clocks: functional periods, then scan at 25 MHz

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 12.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

[[timing.clock]]
name = ["pclk", "hclk"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.60]

# Port budgets, from the mean clock arrival

[[timing.port]]
name = ["ct_*", "fire_*"]
modes = ["func"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 5.4]

[[timing.port]]
name = ["line_start"]
modes = ["func"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hreadyout", "hresp", "hrdata", "irq"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["ct_*", "fire_*", "line_start", "hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hreadyout", "hresp", "hrdata", "irq"]
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Throughput: mean cycles per line over a 64-line band

[[goal]]
figure = "bench_line_cycles"
max = 640

# Outline: the base's frozen die, 42% utilization at about 1.6:1
# (core 2,644.08 x 1,653.76 um, die 2,664.32 x 1,675.52 um)

[[goal]]
figure = "die_area_um2"
max = 4470000
