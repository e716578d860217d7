# Release 1.4 of the tile, 1.6 GHz grade, built from the release's copy of the
# sources with the grid designed for electromigration
include = "signoff/wga_tile_1g6_r14.limits.toml"
design = "build/1g6_r14/src/wga_tile_1g6_r14.json"

[files]
synth = "build/1g6_r14/wga_tile/1_synth.v"
def = "build/1g6_r14/wga_tile/6_final.def"
gds = "build/1g6_r14/wga_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["build/1g6_r14/src/constraints/wga_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/1g6_r14/src/constraints/wga_tile.shift.sdc"]

# tile ports, registered on both sides
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [-0.040, 0.3125]
output_ns = [0.0, 0.3125]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# scan_out leaves a lockup latch on the falling edge, so half of the shift
# cycle is left, split evenly with the east neighbour's scan_in
[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_pct = [0.0, 25.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends in a lockup latch, open in the low clock phase, so that scan_out holds through the east tile's shift edge"

[[allow]]
what = "constant_output"
names = ["h_out[48]", "h_out[49]", "h_out[50]", "h_out[51]", "h_out[52]", "h_out[53]", "h_out[54]", "h_out[55]",
  "h_out[56]", "h_out[57]", "h_out[58]", "h_out[59]", "h_out[60]", "h_out[61]", "h_out[62]", "h_out[63]"]
reason = "the tile forwards h shifted down by one hidden value, so the top one leaves as zero"
