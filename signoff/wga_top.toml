include = "signoff/wga_top.limits.toml"
design = "design.json"

[files]
synth = "build/wga_top/1_synth.v"
def = "build/wga_top/6_final.def"
gds = "build/wga_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wga_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wga_top.shift.sdc"]

[[macro]]
name = "wga_tile"
lef = "build/wga_tile/abstract/wga_tile.lef"
gds = "build/wga_tile/6_final.gds"
lib = { slow = "build/wga_tile/abstract/wga_tile.ss.lib", fast = "build/wga_tile/abstract/wga_tile.ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the re-register flops are added after synthesis"
