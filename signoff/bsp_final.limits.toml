# KATAHDIN-BSP, final revision: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# planned about 32,500 placed instances; a ceiling at twice that
cells = 65000

# static drop on each rail: the block's share of the chip's 3%, since the chip grid's drop adds to it
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock, 115 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

# AXI clock, core clock divided by two outside the block
[[timing.clock]]
name = ["aclk"]
modes = ["func"]
period_ns = 17.391
uncertainty_ns = [0.05, 0.26]

# scan shift, 25 MHz on both clock ports
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# AXI4-Lite and its reset and interrupt, south edge, far fabric
[[timing.port]]
name = ["s_axi_*", "aresetn", "irq"]
modes = ["func"]
input_ns = [0.0, 9.6]
output_ns = [0.0, 9.6]
driver = "sg13g2_buf_4"
load_ff = 20.0

# peak stream, east edge, point-cloud packer
[[timing.port]]
name = ["pk_*"]
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 10.0

# sample stream and core reset, west edge, decimator abuts
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 10.0

# scan shift, test access
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# record time, from the bench's sustained workload run (FIGURE record_cycles)
[[goal]]
figure = "bench_record_cycles"
max = 9216

# last sample to last peak word, at most the record time plus 768 (FIGURE latency_cycles)
[[goal]]
figure = "bench_latency_cycles"
max = 9984

[[goal]]
figure = "latency_over_record_cycles"
value = "bench_latency_cycles - bench_record_cycles"
max = 768

# outline fixed at RTL freeze: 51% utilization with the base netlist, die 2,366.40 x 1,479.24 um (1.6:1)
[[goal]]
figure = "die_area_um2"
max = 3500474
