kind = "block"
kit = "ihp-sg13g2"
cells = 33000                  # the planned cell count

[limits]
ir_drop_pct = 2.0              # static drop on each supply net

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # grid on Metal5 and TopMetal1; TopMetal2 is the chip's

[timing]
max_delay_ns = 8.0             # longest bound on a crossing or an asynchronous input

# clocks, by mode: the 125 MHz grade of the core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# west: despreader symbols
[[timing.port]]
name = ["sym_*"]
modes = ["func"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]
load_ff = 50

# north: burst descriptors
[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# north: APB4 on pclk
[[timing.port]]
name = ["apb_*", "irq"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# east: decoded bytes
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# south: scan ports
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# drivers and loads, every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# throughput and latency from the workload run
[[goal]]
figure = "bench_frame_drain_cycles"
max = 4399

[[goal]]
figure = "bench_rs_latency_cycles"
max = 150

# thirteen SRAMs
[[goal]]
figure = "macro_area_um2"
min = 2990000

# the base outline, fixed at RTL freeze, unchanged for the grade
[[goal]]
figure = "die_area_um2"
max = 9040000
