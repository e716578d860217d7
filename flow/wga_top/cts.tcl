# Top clock tree
set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/common/libraries.tcl
source $flow_dir/common/reports.tcl
read_liberty -corner ss $::env(TILE_SS_LIB)
read_liberty -corner ff $::env(TILE_FF_LIB)
read_db $::env(RESULTS_DIR)/3_place.odb
source $flow_dir/common/settings.tcl
source $flow_dir/wga_top/fences.tcl
source $flow_dir/wga_top/clocks.tcl

# Price clock wires on M5, the middle of the layers that the tree uses.
set_wire_rc -clock -layer M5

# Build core_clk's trunk by hand, so that the twelve tile clock pins are
# reached through equal paths, and the drain strip through repeaters, in
# the channels between tile rows.
build_core_clock_trunk

# Build the strips' trees and the cfg_clk tree from LVT buffers. The skew
# bound keeps the registers on port paths close to the mean arrival that
# the port budgets count from.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -clk_nets {clock_strip_out clock_drain_strip_out cfg_clk} -buf_list $clock_buffers \
  -root_buf BUFx12f_ASAP7_75t_L -max_skew 20 -max_slew 45
set_propagated_clock [all_clocks]
join_fences cts
detailed_placement

# Read the constraints again, so that the port budgets count from the mean
# arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Clock the strips' registers and the tiles' ones together, each tile by
# the insertion delay of its view, and keep the trunk out of repair.
balance_core_clock
detailed_placement
foreach name $::clock_trunk_cells {
  set_dont_touch [get_cells $name]
  set_dont_touch [get_nets -of_objects [get_pins $name/Y]]
}
estimate_parasitics -placement
report_tile_clocks 4_cts_tree

# Repair setup with a margin of 75 ps, as in the tile, to keep the
# regeneration stages within the stage balance once routed, then hold with a
# margin of 16 ps, since sign-off reads the stream inputs 2 ps worse than the
# flow. The hold cells are freed for the hold repair alone.
set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -setup -setup_margin 75
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 16
set_dont_use $hold_cells

# Legalize, and connect the supplies of the new cells
join_fences cts
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
source $flow_dir/wga_top/stages.tcl
report_stage 4_cts $stage_groups
report_tile_clocks 4_cts
write_db $::env(RESULTS_DIR)/4_cts.odb
write_def $::env(RESULTS_DIR)/4_cts.def
