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
reason = "outside reset pins, each taken through a two-stage synchronizer into ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_delay*", "ring_rst_delay*", "u_sync_core_rst.stage_last*", "u_sync_ring_rst_core.stage_last*"]
modes = ["func"]
reason = "each reset from the ring node's view into clk, and from the core side back to the node, each through a two-stage synchronizer"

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
from = ["*.access_request*", "*.access_ack*", "*.access_write*", "*.access_address*", "*.access_data*", "*.access_rdata*", "core_rst_delay*", "ring_rst_delay*", "u_sync_core_rst.stage_last*", "u_sync_ring_rst_core.stage_last*"]
modes = ["shift", "capture"]
reason = "the tester drives clk and ring_clk from one 100 MHz source in the scan modes, so these paths are timed as ordinary paths between related clocks"

# FAULTS
# Each patch breaks the logic behind one case of the design review, the victim test, the header cache or the
# descriptor registers, and the run named must then fail (tb/README.rst, Faults).
[[fault]]
patch = "tests/cases/faults/row15_owed_read_kept.patch"
fails = "bench:run/test=core_reset,seed=7"

[[fault]]
patch = "tests/cases/faults/row17_invalidate_keeps_header_lines.patch"
fails = "bench:run/test=invalidate,seed=10"

[[fault]]
patch = "tests/cases/faults/t_entry1_not_excluded.patch"
fails = "bench:run/test=evict,seed=5"

[[fault]]
patch = "tests/cases/faults/t_entry3_not_excluded.patch"
fails = "bench:run/test=evict,seed=5"

[[fault]]
patch = "tests/cases/faults/t_hits_combined_by_xor.patch"
fails = "bench:run/test=evict,seed=5"

[[fault]]
patch = "tests/cases/faults/t_hits_combined_by_parity.patch"
fails = "bench:run/test=evict,seed=5"

[[fault]]
patch = "tests/cases/faults/line_fill_validates_another.patch"
fails = "bench:run/test=invalidate,seed=10"

[[fault]]
patch = "tests/cases/faults/t_entries_1_3_combined_by_parity.patch"
fails = "bench:run/test=evict,seed=5"

[[fault]]
patch = "tests/cases/faults/t_entries_combined_by_parity.patch"
fails = "bench:run/test=evict,seed=5"

[[fault]]
patch = "tests/cases/faults/t_next_slot_not_excluded.patch"
fails = "bench:run/test=evict,seed=5"

[[fault]]
patch = "tests/cases/faults/t_entries_lowest_pixel_only.patch"
fails = "bench:run/test=evict,seed=5"

[[fault]]
patch = "tests/cases/faults/t_entries_highest_pixel_only.patch"
fails = "bench:run/test=evict,seed=5"

[[fault]]
patch = "tests/cases/faults/t_excluded_only_while_valid.patch"
fails = "bench:run/test=evict,seed=5"

[[fault]]
patch = "tests/cases/faults/s_t_slot_compare_shared.patch"
fails = "bench:run/test=evict,seed=5"

[[fault]]
patch = "tests/cases/faults/t_slot_compare_five_bits.patch"
fails = "bench:run/test=evict,seed=5"

[[fault]]
patch = "tests/cases/faults/s_slot_compare_five_bits.patch"
fails = "bench:run/test=evict,seed=5"

[[fault]]
patch = "tests/cases/faults/victim_skip_limit_four.patch"
fails = "bench:run/test=evict,seed=5"

[[fault]]
patch = "tests/cases/faults/victim_skip_limit_eight.patch"
fails = "bench:run/test=evict,seed=5"

[[fault]]
patch = "tests/cases/faults/victim_skip_count_per_quad.patch"
fails = "bench:run/test=evict,seed=5"

[[fault]]
patch = "tests/cases/faults/t_first_pick_skips_ahead.patch"
fails = "bench:run/test=evict,seed=5"

[[fault]]
patch = "tests/cases/faults/victim_skip_limit_nine.patch"
fails = "bench:run/test=evict,seed=5"

[[fault]]
patch = "tests/cases/faults/victim_skip_limit_sixteen.patch"
fails = "bench:run/test=evict,seed=5"

[[fault]]
patch = "tests/cases/faults/victim_s_skip_limit_eight.patch"
fails = "bench:run/test=evict,seed=5"

[[fault]]
patch = "tests/cases/faults/victim_s_alone_skip_limit_fourteen.patch"
fails = "bench:run/test=evict,seed=5"

[[fault]]
patch = "tests/cases/faults/victim_later_pick_skip_limit_twenty_nine.patch"
fails = "bench:run/test=evict,seed=5"

[[fault]]
patch = "tests/cases/faults/victim_keeper_change_limit_thirty.patch"
fails = "bench:run/test=evict,seed=5"

[[fault]]
patch = "tests/cases/faults/line_valid_follows_fill.patch"
fails = "bench:run/test=invalidate,seed=10"

[[fault]]
patch = "tests/cases/faults/base_high_written_while_waiting.patch"
fails = "bench:run/test=registers,seed=9"

[[fault]]
patch = "tests/cases/faults/size_written_while_waiting.patch"
fails = "bench:run/test=registers,seed=9"

# POWER
[power]
workload = "test=workload,seed=1"
# The chip's bumps form a checkerboard of 16 um pads at a 30.6 um pitch, VDD and VSS alternating, so that each
# net has one bump every 43.3 um, centred on the block. Each pad is fed at five points 3.6 um apart along every M9
# strap of its net under it (doc/floorplan.rst, Bumps).
# Generated by scripts/bump_map.py for a die of 252.288 x 157.68 um: 8 x 5 pads at 30.6 um, the first at (19.044, 17.640) um.
sources.VDD = [
  ["M9", 20.16, 10.44], ["M9", 20.16, 14.04], ["M9", 20.16, 17.64], ["M9", 20.16, 21.24], ["M9", 20.16, 24.84],
  ["M9", 74.16, 10.44], ["M9", 74.16, 14.04], ["M9", 74.16, 17.64], ["M9", 74.16, 21.24], ["M9", 74.16, 24.84], ["M9", 84.96, 10.44], ["M9", 84.96, 14.04], ["M9", 84.96, 17.64], ["M9", 84.96, 21.24], ["M9", 84.96, 24.84],
  ["M9", 138.96, 10.44], ["M9", 138.96, 14.04], ["M9", 138.96, 17.64], ["M9", 138.96, 21.24], ["M9", 138.96, 24.84],
  ["M9", 203.76, 10.44], ["M9", 203.76, 14.04], ["M9", 203.76, 17.64], ["M9", 203.76, 21.24], ["M9", 203.76, 24.84],
  ["M9", 52.56, 41.04], ["M9", 52.56, 44.64], ["M9", 52.56, 48.24], ["M9", 52.56, 51.84], ["M9", 52.56, 55.44],
  ["M9", 106.56, 41.04], ["M9", 106.56, 44.64], ["M9", 106.56, 48.24], ["M9", 106.56, 51.84], ["M9", 106.56, 55.44], ["M9", 117.36, 41.04], ["M9", 117.36, 44.64], ["M9", 117.36, 48.24], ["M9", 117.36, 51.84], ["M9", 117.36, 55.44],
  ["M9", 171.36, 41.04], ["M9", 171.36, 44.64], ["M9", 171.36, 48.24], ["M9", 171.36, 51.84], ["M9", 171.36, 55.44],
  ["M9", 236.16, 41.04], ["M9", 236.16, 44.64], ["M9", 236.16, 48.24], ["M9", 236.16, 51.84], ["M9", 236.16, 55.44],
  ["M9", 20.16, 71.64], ["M9", 20.16, 75.24], ["M9", 20.16, 78.84], ["M9", 20.16, 82.44], ["M9", 20.16, 86.04],
  ["M9", 74.16, 71.64], ["M9", 74.16, 75.24], ["M9", 74.16, 78.84], ["M9", 74.16, 82.44], ["M9", 74.16, 86.04], ["M9", 84.96, 71.64], ["M9", 84.96, 75.24], ["M9", 84.96, 78.84], ["M9", 84.96, 82.44], ["M9", 84.96, 86.04],
  ["M9", 138.96, 71.64], ["M9", 138.96, 75.24], ["M9", 138.96, 78.84], ["M9", 138.96, 82.44], ["M9", 138.96, 86.04],
  ["M9", 203.76, 71.64], ["M9", 203.76, 75.24], ["M9", 203.76, 78.84], ["M9", 203.76, 82.44], ["M9", 203.76, 86.04],
  ["M9", 52.56, 102.24], ["M9", 52.56, 105.84], ["M9", 52.56, 109.44], ["M9", 52.56, 113.04], ["M9", 52.56, 116.64],
  ["M9", 106.56, 102.24], ["M9", 106.56, 105.84], ["M9", 106.56, 109.44], ["M9", 106.56, 113.04], ["M9", 106.56, 116.64], ["M9", 117.36, 102.24], ["M9", 117.36, 105.84], ["M9", 117.36, 109.44], ["M9", 117.36, 113.04], ["M9", 117.36, 116.64],
  ["M9", 171.36, 102.24], ["M9", 171.36, 105.84], ["M9", 171.36, 109.44], ["M9", 171.36, 113.04], ["M9", 171.36, 116.64],
  ["M9", 236.16, 102.24], ["M9", 236.16, 105.84], ["M9", 236.16, 109.44], ["M9", 236.16, 113.04], ["M9", 236.16, 116.64],
  ["M9", 20.16, 132.84], ["M9", 20.16, 136.44], ["M9", 20.16, 140.04], ["M9", 20.16, 143.64], ["M9", 20.16, 147.24],
  ["M9", 74.16, 132.84], ["M9", 74.16, 136.44], ["M9", 74.16, 140.04], ["M9", 74.16, 143.64], ["M9", 74.16, 147.24], ["M9", 84.96, 132.84], ["M9", 84.96, 136.44], ["M9", 84.96, 140.04], ["M9", 84.96, 143.64], ["M9", 84.96, 147.24],
  ["M9", 138.96, 132.84], ["M9", 138.96, 136.44], ["M9", 138.96, 140.04], ["M9", 138.96, 143.64], ["M9", 138.96, 147.24],
  ["M9", 203.76, 132.84], ["M9", 203.76, 136.44], ["M9", 203.76, 140.04], ["M9", 203.76, 143.64], ["M9", 203.76, 147.24],
]
sources.VSS = [
  ["M9", 49.36, 10.44], ["M9", 49.36, 14.04], ["M9", 49.36, 17.64], ["M9", 49.36, 21.24], ["M9", 49.36, 24.84],
  ["M9", 114.16, 10.44], ["M9", 114.16, 14.04], ["M9", 114.16, 17.64], ["M9", 114.16, 21.24], ["M9", 114.16, 24.84],
  ["M9", 168.16, 10.44], ["M9", 168.16, 14.04], ["M9", 168.16, 17.64], ["M9", 168.16, 21.24], ["M9", 168.16, 24.84], ["M9", 178.96, 10.44], ["M9", 178.96, 14.04], ["M9", 178.96, 17.64], ["M9", 178.96, 21.24], ["M9", 178.96, 24.84],
  ["M9", 232.96, 10.44], ["M9", 232.96, 14.04], ["M9", 232.96, 17.64], ["M9", 232.96, 21.24], ["M9", 232.96, 24.84],
  ["M9", 16.96, 41.04], ["M9", 16.96, 44.64], ["M9", 16.96, 48.24], ["M9", 16.96, 51.84], ["M9", 16.96, 55.44],
  ["M9", 81.76, 41.04], ["M9", 81.76, 44.64], ["M9", 81.76, 48.24], ["M9", 81.76, 51.84], ["M9", 81.76, 55.44],
  ["M9", 135.76, 41.04], ["M9", 135.76, 44.64], ["M9", 135.76, 48.24], ["M9", 135.76, 51.84], ["M9", 135.76, 55.44], ["M9", 146.56, 41.04], ["M9", 146.56, 44.64], ["M9", 146.56, 48.24], ["M9", 146.56, 51.84], ["M9", 146.56, 55.44],
  ["M9", 200.56, 41.04], ["M9", 200.56, 44.64], ["M9", 200.56, 48.24], ["M9", 200.56, 51.84], ["M9", 200.56, 55.44],
  ["M9", 49.36, 71.64], ["M9", 49.36, 75.24], ["M9", 49.36, 78.84], ["M9", 49.36, 82.44], ["M9", 49.36, 86.04],
  ["M9", 114.16, 71.64], ["M9", 114.16, 75.24], ["M9", 114.16, 78.84], ["M9", 114.16, 82.44], ["M9", 114.16, 86.04],
  ["M9", 168.16, 71.64], ["M9", 168.16, 75.24], ["M9", 168.16, 78.84], ["M9", 168.16, 82.44], ["M9", 168.16, 86.04], ["M9", 178.96, 71.64], ["M9", 178.96, 75.24], ["M9", 178.96, 78.84], ["M9", 178.96, 82.44], ["M9", 178.96, 86.04],
  ["M9", 232.96, 71.64], ["M9", 232.96, 75.24], ["M9", 232.96, 78.84], ["M9", 232.96, 82.44], ["M9", 232.96, 86.04],
  ["M9", 16.96, 102.24], ["M9", 16.96, 105.84], ["M9", 16.96, 109.44], ["M9", 16.96, 113.04], ["M9", 16.96, 116.64],
  ["M9", 81.76, 102.24], ["M9", 81.76, 105.84], ["M9", 81.76, 109.44], ["M9", 81.76, 113.04], ["M9", 81.76, 116.64],
  ["M9", 135.76, 102.24], ["M9", 135.76, 105.84], ["M9", 135.76, 109.44], ["M9", 135.76, 113.04], ["M9", 135.76, 116.64], ["M9", 146.56, 102.24], ["M9", 146.56, 105.84], ["M9", 146.56, 109.44], ["M9", 146.56, 113.04], ["M9", 146.56, 116.64],
  ["M9", 200.56, 102.24], ["M9", 200.56, 105.84], ["M9", 200.56, 109.44], ["M9", 200.56, 113.04], ["M9", 200.56, 116.64],
  ["M9", 49.36, 132.84], ["M9", 49.36, 136.44], ["M9", 49.36, 140.04], ["M9", 49.36, 143.64], ["M9", 49.36, 147.24],
  ["M9", 114.16, 132.84], ["M9", 114.16, 136.44], ["M9", 114.16, 140.04], ["M9", 114.16, 143.64], ["M9", 114.16, 147.24],
  ["M9", 168.16, 132.84], ["M9", 168.16, 136.44], ["M9", 168.16, 140.04], ["M9", 168.16, 143.64], ["M9", 168.16, 147.24], ["M9", 178.96, 132.84], ["M9", 178.96, 136.44], ["M9", 178.96, 140.04], ["M9", 178.96, 143.64], ["M9", 178.96, 147.24],
  ["M9", 232.96, 132.84], ["M9", 232.96, 136.44], ["M9", 232.96, 140.04], ["M9", 232.96, 143.64], ["M9", 232.96, 147.24],
]
