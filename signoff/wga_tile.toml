include = "signoff/wga_tile.limits.toml"
design = "designs/wga_tile.json"

[files]
synth = "build/wga_tile/1_synth.v"
def = "build/wga_tile/6_final.def"
gds = "build/wga_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wga_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wga_tile.shift.sdc"]

# tile ports, registered on both sides
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [-0.040, 0.357]
output_ns = [0.0, 0.357]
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
