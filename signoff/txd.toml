include = "signoff/txd.limits.toml"
design = "design.json"

[vars]
results = "build/flow/results/asap7/txd/base"

[files]
synth = "build/synth/txd.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/txd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txd_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/txd_capture.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

# SCAN PORT BUDGETS IN FUNCTIONAL MODE
# The specification budgets the scan ports only in the scan modes. In func the chains stand still, but scan_in
# still reaches the first SI pin of each chain and the chain's last register drives scan_out, so the ports get the
# scan modes' share of 40% of the func clock period, and no endpoint is left untimed.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after global placement, so the synthesized netlist has neither"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain passes from ring_clk to clk registers; they are transparent while the launching clock is low and carry data only in shift"

# CROSSINGS IN FUNCTIONAL MODE
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside reset pins, each taken through a two-stage synchronizer into clk and another into ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["*.access_request*", "*.access_ack*"]
modes = ["func"]
reason = "request and acknowledge of the four-phase register access handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["*.access_write*", "*.access_address*", "*.access_data*", "*.access_rdata*"]
modes = ["func"]
reason = "held access and read data, stable from before the synchronized request or acknowledge rises until after it falls"

# CROSSINGS IN THE SCAN MODES
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode passes each raw reset pin around its synchronizers, so that the tester controls reset"

[[crossing]]
scheme = "other"
from = ["*.access_request*", "*.access_ack*", "*.access_write*", "*.access_address*", "*.access_data*", "*.access_rdata*"]
modes = ["shift", "capture"]
reason = "the tester drives clk and ring_clk from one 100 MHz source in the scan modes, so these paths are timed as ordinary paths between related clocks"

# POWER
# The chip's bumps land on every second M9 strap of each rail, 43.2 um apart along x, in three rows 43.2 um apart
# about the die's centre line, with the VSS columns set between the VDD columns. Feeding every strap would not
# model the chip.
[power]
workload = "test=workload,seed=1"
sources.VDD = [
  ["M9", 9.36, 31.5], ["M9", 52.56, 31.5], ["M9", 95.76, 31.5], ["M9", 138.96, 31.5], ["M9", 182.16, 31.5], ["M9", 225.36, 31.5],
  ["M9", 9.36, 74.7], ["M9", 52.56, 74.7], ["M9", 95.76, 74.7], ["M9", 138.96, 74.7], ["M9", 182.16, 74.7], ["M9", 225.36, 74.7],
  ["M9", 9.36, 117.9], ["M9", 52.56, 117.9], ["M9", 95.76, 117.9], ["M9", 138.96, 117.9], ["M9", 182.16, 117.9], ["M9", 225.36, 117.9],
]
sources.VSS = [
  ["M9", 27.76, 31.5], ["M9", 70.96, 31.5], ["M9", 114.16, 31.5], ["M9", 157.36, 31.5], ["M9", 200.56, 31.5],
  ["M9", 27.76, 74.7], ["M9", 70.96, 74.7], ["M9", 114.16, 74.7], ["M9", 157.36, 74.7], ["M9", 200.56, 74.7],
  ["M9", 27.76, 117.9], ["M9", 70.96, 117.9], ["M9", 114.16, 117.9], ["M9", 157.36, 117.9], ["M9", 200.56, 117.9],
]
