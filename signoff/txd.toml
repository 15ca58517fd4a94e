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
# The chip's bumps form a checkerboard of 16 um pads at a 30.6 um pitch, VDD and VSS alternating, so that each
# net has one bump every 43.3 um. The array is centred on the block, 12.3 um from the west and east edges and 13.5 um
# from the south and north edges. Each pad is fed at five points 3.6 um apart along every M9 strap of its net under it.
sources.VDD = [
  ["M9", 9.36, 6.255], ["M9", 9.36, 9.855], ["M9", 9.36, 13.455], ["M9", 9.36, 17.055], ["M9", 9.36, 20.655],
  ["M9", 74.16, 6.255], ["M9", 74.16, 9.855], ["M9", 74.16, 13.455], ["M9", 74.16, 17.055], ["M9", 74.16, 20.655],
  ["M9", 128.16, 6.255], ["M9", 128.16, 9.855], ["M9", 128.16, 13.455], ["M9", 128.16, 17.055], ["M9", 128.16, 20.655], ["M9", 138.96, 6.255], ["M9", 138.96, 9.855], ["M9", 138.96, 13.455], ["M9", 138.96, 17.055], ["M9", 138.96, 20.655],
  ["M9", 192.96, 6.255], ["M9", 192.96, 9.855], ["M9", 192.96, 13.455], ["M9", 192.96, 17.055], ["M9", 192.96, 20.655],
  ["M9", 41.76, 36.855], ["M9", 41.76, 40.455], ["M9", 41.76, 44.055], ["M9", 41.76, 47.655], ["M9", 41.76, 51.255],
  ["M9", 106.56, 36.855], ["M9", 106.56, 40.455], ["M9", 106.56, 44.055], ["M9", 106.56, 47.655], ["M9", 106.56, 51.255],
  ["M9", 160.56, 36.855], ["M9", 160.56, 40.455], ["M9", 160.56, 44.055], ["M9", 160.56, 47.655], ["M9", 160.56, 51.255], ["M9", 171.36, 36.855], ["M9", 171.36, 40.455], ["M9", 171.36, 44.055], ["M9", 171.36, 47.655], ["M9", 171.36, 51.255],
  ["M9", 225.36, 36.855], ["M9", 225.36, 40.455], ["M9", 225.36, 44.055], ["M9", 225.36, 47.655], ["M9", 225.36, 51.255],
  ["M9", 9.36, 67.455], ["M9", 9.36, 71.055], ["M9", 9.36, 74.655], ["M9", 9.36, 78.255], ["M9", 9.36, 81.855],
  ["M9", 74.16, 67.455], ["M9", 74.16, 71.055], ["M9", 74.16, 74.655], ["M9", 74.16, 78.255], ["M9", 74.16, 81.855],
  ["M9", 128.16, 67.455], ["M9", 128.16, 71.055], ["M9", 128.16, 74.655], ["M9", 128.16, 78.255], ["M9", 128.16, 81.855], ["M9", 138.96, 67.455], ["M9", 138.96, 71.055], ["M9", 138.96, 74.655], ["M9", 138.96, 78.255], ["M9", 138.96, 81.855],
  ["M9", 192.96, 67.455], ["M9", 192.96, 71.055], ["M9", 192.96, 74.655], ["M9", 192.96, 78.255], ["M9", 192.96, 81.855],
  ["M9", 41.76, 98.055], ["M9", 41.76, 101.655], ["M9", 41.76, 105.255], ["M9", 41.76, 108.855], ["M9", 41.76, 112.455],
  ["M9", 106.56, 98.055], ["M9", 106.56, 101.655], ["M9", 106.56, 105.255], ["M9", 106.56, 108.855], ["M9", 106.56, 112.455],
  ["M9", 160.56, 98.055], ["M9", 160.56, 101.655], ["M9", 160.56, 105.255], ["M9", 160.56, 108.855], ["M9", 160.56, 112.455], ["M9", 171.36, 98.055], ["M9", 171.36, 101.655], ["M9", 171.36, 105.255], ["M9", 171.36, 108.855], ["M9", 171.36, 112.455],
  ["M9", 225.36, 98.055], ["M9", 225.36, 101.655], ["M9", 225.36, 105.255], ["M9", 225.36, 108.855], ["M9", 225.36, 112.455],
  ["M9", 9.36, 128.655], ["M9", 9.36, 132.255], ["M9", 9.36, 135.855], ["M9", 9.36, 139.455], ["M9", 9.36, 143.055],
  ["M9", 74.16, 128.655], ["M9", 74.16, 132.255], ["M9", 74.16, 135.855], ["M9", 74.16, 139.455], ["M9", 74.16, 143.055],
  ["M9", 128.16, 128.655], ["M9", 128.16, 132.255], ["M9", 128.16, 135.855], ["M9", 128.16, 139.455], ["M9", 128.16, 143.055], ["M9", 138.96, 128.655], ["M9", 138.96, 132.255], ["M9", 138.96, 135.855], ["M9", 138.96, 139.455], ["M9", 138.96, 143.055],
  ["M9", 192.96, 128.655], ["M9", 192.96, 132.255], ["M9", 192.96, 135.855], ["M9", 192.96, 139.455], ["M9", 192.96, 143.055],
]
sources.VSS = [
  ["M9", 38.56, 6.255], ["M9", 38.56, 9.855], ["M9", 38.56, 13.455], ["M9", 38.56, 17.055], ["M9", 38.56, 20.655], ["M9", 49.36, 6.255], ["M9", 49.36, 9.855], ["M9", 49.36, 13.455], ["M9", 49.36, 17.055], ["M9", 49.36, 20.655],
  ["M9", 103.36, 6.255], ["M9", 103.36, 9.855], ["M9", 103.36, 13.455], ["M9", 103.36, 17.055], ["M9", 103.36, 20.655],
  ["M9", 168.16, 6.255], ["M9", 168.16, 9.855], ["M9", 168.16, 13.455], ["M9", 168.16, 17.055], ["M9", 168.16, 20.655],
  ["M9", 222.16, 6.255], ["M9", 222.16, 9.855], ["M9", 222.16, 13.455], ["M9", 222.16, 17.055], ["M9", 222.16, 20.655], ["M9", 232.96, 6.255], ["M9", 232.96, 9.855], ["M9", 232.96, 13.455], ["M9", 232.96, 17.055], ["M9", 232.96, 20.655],
  ["M9", 6.16, 36.855], ["M9", 6.16, 40.455], ["M9", 6.16, 44.055], ["M9", 6.16, 47.655], ["M9", 6.16, 51.255], ["M9", 16.96, 36.855], ["M9", 16.96, 40.455], ["M9", 16.96, 44.055], ["M9", 16.96, 47.655], ["M9", 16.96, 51.255],
  ["M9", 70.96, 36.855], ["M9", 70.96, 40.455], ["M9", 70.96, 44.055], ["M9", 70.96, 47.655], ["M9", 70.96, 51.255],
  ["M9", 135.76, 36.855], ["M9", 135.76, 40.455], ["M9", 135.76, 44.055], ["M9", 135.76, 47.655], ["M9", 135.76, 51.255],
  ["M9", 189.76, 36.855], ["M9", 189.76, 40.455], ["M9", 189.76, 44.055], ["M9", 189.76, 47.655], ["M9", 189.76, 51.255], ["M9", 200.56, 36.855], ["M9", 200.56, 40.455], ["M9", 200.56, 44.055], ["M9", 200.56, 47.655], ["M9", 200.56, 51.255],
  ["M9", 38.56, 67.455], ["M9", 38.56, 71.055], ["M9", 38.56, 74.655], ["M9", 38.56, 78.255], ["M9", 38.56, 81.855], ["M9", 49.36, 67.455], ["M9", 49.36, 71.055], ["M9", 49.36, 74.655], ["M9", 49.36, 78.255], ["M9", 49.36, 81.855],
  ["M9", 103.36, 67.455], ["M9", 103.36, 71.055], ["M9", 103.36, 74.655], ["M9", 103.36, 78.255], ["M9", 103.36, 81.855],
  ["M9", 168.16, 67.455], ["M9", 168.16, 71.055], ["M9", 168.16, 74.655], ["M9", 168.16, 78.255], ["M9", 168.16, 81.855],
  ["M9", 222.16, 67.455], ["M9", 222.16, 71.055], ["M9", 222.16, 74.655], ["M9", 222.16, 78.255], ["M9", 222.16, 81.855], ["M9", 232.96, 67.455], ["M9", 232.96, 71.055], ["M9", 232.96, 74.655], ["M9", 232.96, 78.255], ["M9", 232.96, 81.855],
  ["M9", 6.16, 98.055], ["M9", 6.16, 101.655], ["M9", 6.16, 105.255], ["M9", 6.16, 108.855], ["M9", 6.16, 112.455], ["M9", 16.96, 98.055], ["M9", 16.96, 101.655], ["M9", 16.96, 105.255], ["M9", 16.96, 108.855], ["M9", 16.96, 112.455],
  ["M9", 70.96, 98.055], ["M9", 70.96, 101.655], ["M9", 70.96, 105.255], ["M9", 70.96, 108.855], ["M9", 70.96, 112.455],
  ["M9", 135.76, 98.055], ["M9", 135.76, 101.655], ["M9", 135.76, 105.255], ["M9", 135.76, 108.855], ["M9", 135.76, 112.455],
  ["M9", 189.76, 98.055], ["M9", 189.76, 101.655], ["M9", 189.76, 105.255], ["M9", 189.76, 108.855], ["M9", 189.76, 112.455], ["M9", 200.56, 98.055], ["M9", 200.56, 101.655], ["M9", 200.56, 105.255], ["M9", 200.56, 108.855], ["M9", 200.56, 112.455],
  ["M9", 38.56, 128.655], ["M9", 38.56, 132.255], ["M9", 38.56, 135.855], ["M9", 38.56, 139.455], ["M9", 38.56, 143.055], ["M9", 49.36, 128.655], ["M9", 49.36, 132.255], ["M9", 49.36, 135.855], ["M9", 49.36, 139.455], ["M9", 49.36, 143.055],
  ["M9", 103.36, 128.655], ["M9", 103.36, 132.255], ["M9", 103.36, 135.855], ["M9", 103.36, 139.455], ["M9", 103.36, 143.055],
  ["M9", 168.16, 128.655], ["M9", 168.16, 132.255], ["M9", 168.16, 135.855], ["M9", 168.16, 139.455], ["M9", 168.16, 143.055],
  ["M9", 222.16, 128.655], ["M9", 222.16, 132.255], ["M9", 222.16, 135.855], ["M9", 222.16, 139.455], ["M9", 222.16, 143.055], ["M9", 232.96, 128.655], ["M9", 232.96, 132.255], ["M9", 232.96, 135.855], ["M9", 232.96, 139.455], ["M9", 232.96, 143.055],
]
