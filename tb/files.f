rtl/wga_pkg.sv
rtl/wga_bf16_mul.sv
rtl/wga_clock_gate.sv
rtl/wga_csa_tree.sv
rtl/wga_drain_align.sv
rtl/wga_fixed_point.sv
rtl/wga_fp32_add.sv
rtl/wga_fp32_align.sv
rtl/wga_fp32_normalize.sv
rtl/wga_fp32_prepare.sv
rtl/wga_fp32_round.sv
rtl/wga_lane.sv
rtl/wga_regen.sv
rtl/wga_reg_port.sv
rtl/wga_reset_sync.sv
rtl/wga_reset_tree.sv
rtl/wga_sequencer.sv
rtl/wga_sync.sv
rtl/wga_tile.sv
rtl/wga_top.sv
rtl/wga_unpacker.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/wga_tb.sv
