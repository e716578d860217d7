# Release 1.4 of the top, 1.6 GHz grade, laid out whole from release 1.1's RTL
# with release 1.4's lane and short-chunk mends, twelve tiles of the release
# and the grid designed for electromigration
include = "signoff/wga_top_1g6_r14.limits.toml"
design = "build/1g6_r14/src/wga_top_1g6_r14.json"

[files]
synth = "build/1g6_r14/wga_top/1_synth.v"
def = "build/1g6_r14/wga_top/6_final.def"
gds = "build/1g6_r14/wga_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["build/1g6_r14/src/constraints/wga_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/1g6_r14/src/constraints/wga_top.shift.sdc"]

[[macro]]
name = "wga_tile"
report = "build/signoff/wga_tile_1g6_r14/report.json"
lef = "build/1g6_r14/wga_tile/abstract/wga_tile.lef"
gds = "build/1g6_r14/wga_tile/6_final.gds"
lib = { slow = "build/1g6_r14/wga_tile/abstract/wga_tile.ss.lib", typical = "build/1g6_r14/wga_tile/abstract/wga_tile.tt.lib", fast = "build/1g6_r14/wga_tile/abstract/wga_tile.ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the re-register flops are added after synthesis"

[[allow]]
what = "unread_input"
names = ["reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]",
  "stream_data[176]", "stream_data[177]", "stream_data[178]", "stream_data[179]", "stream_data[180]", "stream_data[181]", "stream_data[182]", "stream_data[183]", "stream_data[184]", "stream_data[185]", "stream_data[186]", "stream_data[187]", "stream_data[188]", "stream_data[189]", "stream_data[190]"]
reason = "SLICE_BASE keeps 17 bits, so writes to the upper data bits are ignored, and stream bits 190 to 176 are zero in every beat and not read"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.u_sync.capture"]
reason = "the core reset passes a two-flop synchronizer in core_clk"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.u_sync.capture", "u_cfg_reset_core_sync.u_sync.capture"]
reason = "the cfg reset passes a two-flop synchronizer in each clock's domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_launch", "u_reg_port.ack_core"]
reason = "the register port's request level enters core_clk, and its acknowledge level returns to cfg_clk, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.write_hold", "u_reg_port.address_hold", "u_reg_port.wdata_hold"]
reason = "the request is held in cfg_clk registers from its request edge until the acknowledge, and the core reads it only in the access that the synchronized request starts"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.read_data"]
reason = "the read data stays still from its access until the next request, and cfg_clk loads it only as the synchronized acknowledge rises"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan inputs are read only while scan_en is 1, and in the functional mode every scan flop takes its data input"

[[crossing]]
scheme = "static"
from = ["u_tile_r*_c*.h_out[48]", "u_tile_r*_c*.h_out[49]", "u_tile_r*_c*.h_out[50]", "u_tile_r*_c*.h_out[51]", "u_tile_r*_c*.h_out[52]", "u_tile_r*_c*.h_out[53]", "u_tile_r*_c*.h_out[54]", "u_tile_r*_c*.h_out[55]", "u_tile_r*_c*.h_out[56]", "u_tile_r*_c*.h_out[57]", "u_tile_r*_c*.h_out[58]", "u_tile_r*_c*.h_out[59]", "u_tile_r*_c*.h_out[60]", "u_tile_r*_c*.h_out[61]", "u_tile_r*_c*.h_out[62]", "u_tile_r*_c*.h_out[63]"]
reason = "a tile forwards h shifted down by one hidden value and drives the top one as zero, so the east tile's top h input never changes"
