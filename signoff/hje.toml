# Hash join engine sign-off
include = "signoff/hje.limits.toml"
design = "design.json"
patience = 4

# One run for each revision: base, or r2 with -D rev=r2
name = "hje-$rev"

# Clocks of a fixed phase
# axi_clk is divided from clk outside the engine, with its rising edges on every
# second clk edge, and the SDC times the two together.
related_clocks = [["axi_clk", "clk"]]

[vars]
rev = "base"
layout = "build/hje/$rev/final"

[files]
synth = "build/hje/$rev/synth.v"
odb = "$layout.odb"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/clocks.sdc", "constraints/engine_ports.sdc", "constraints/axi_ports.sdc", "constraints/test_ports.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/clocks.sdc", "constraints/engine_ports.sdc", "constraints/axi_ports.sdc", "constraints/test_ports.sdc"]

# Response codes
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (0) or SLVERR (2), so bit 0 of a response is always 0"

# Byte address bits
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words, so address bits 1:0 are ignored as the interface specification states"

# Port drivers and loads
# A neighbour's port flop drives through a buffer of about this size, and 5 fF
# is a short wire into one flop.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Resets, synchronous to axi_clk
[[timing.port]]
name = "*rst_n"
input_ns = [0.0, 0.25]

# Scan ports, the probe link's budget in both modes
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

# Functional ports during shift, with their functional budgets
[[timing.port]]
name = "probe_*"
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "result_*"
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "load_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.91]
output_ns = [0.0, 0.91]

# Project models of the kit macros
# The kit's own model ORs a write into the stored word.
[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# Sticky STATUS bits across rst_n, beside the locked bench
[[extra_bench]]
top = "hje_reset_sticky_tb"
files = ["tests/reset_sticky/hje_reset_sticky_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=reset_sticky"]

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after synthesis and stitched by location after global placement"

# Committed hand-off views, written by make views and copied by make copy-views
[[rebuilt]]
committed = "views/$rev/hje.lef"
built = "build/hje/$rev/views/hje.lef"

[[rebuilt]]
committed = "views/$rev/hje_*.lib"
built = "build/hje/$rev/views/hje_*.lib"

[power]
workload = "test=workload"
