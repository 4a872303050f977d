# Hash join engine: limits from the specification
kind = "block"
kit = "asap7"

# Planned size corrected at first synthesis: about 30,000 cells with the
# queues at their full depth of 8; ceiling at twice that
cells = 60000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Macro power counted for static IR drop
[power]
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram7_256x32 = 2.5

# Functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.027]

# Scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# West probe link
[[timing.port]]
name = "probe_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

# East result link
[[timing.port]]
name = "result_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

# South table load, from DMA across the die
[[timing.port]]
name = "load_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# North AXI4-Lite, half of the axi_clk period
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.91]
output_ns = [0.0, 0.91]

# Throughput: 1.1 G tuples/s at one match per stage
[[goal]]
figure = "throughput_gtuples_per_s"
value = "bench_tuples_per_cycle / period_clk_ns"
min = 1.1

# Latency: probe to result, single matches, no backpressure
[[goal]]
figure = "bench_latency_cycles"
max = 21

# Outline fixed at RTL freeze: base die 216.216 x 88.560 um, which the
# second revision's die lies within
[[goal]]
figure = "die_area_um2"
max = 19150
