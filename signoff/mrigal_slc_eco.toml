include = "signoff/mrigal_slc_eco.limits.toml"
design = "design_eco.json"
patience = 4

# cfg_clk is clk divided by two outside the block, one phase, timed together
related_clocks = [["clk", "cfg_clk"]]

[vars]
flow = "build/eco/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan ports in functional use, held idle by scan_en = 0; half a clk cycle each way
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

# every port in shift mode, against the 10 ns tester clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[macro]]
name = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement, so the RTL ties scan_out low and leaves scan_in unread"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each through a two-flop synchroniser in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronisers so that the tester drives the resets directly"

# the reordering revision is made on the signed-off routed database of the base
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "V8", "M9"]
except = ["*newest_tag_low*"]
reason = "the four newest-miss flops of identifier bits 12:9 are new sinks on existing clock leaves; every other clock cell, place and sink, the pins and the M8 and M9 grid stay as signed off"

[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_moved"
max = 400

[[goal]]
figure = "cells_removed"
max = 0

[power]
mode = "func"
workload = "test=workload"

# AXI4-Lite responses are OKAY or SLVERR, so bit 0 of each response is always 0
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY (2'b00) and SLVERR (2'b10), so bit 0 of BRESP and RRESP is tied low"

# registers are 32-bit words, so the two low address bits select nothing
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "every register is a 32-bit word at a word-aligned address, so the byte offset bits are not decoded"
