# Tile clock tree
set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/common/libraries.tcl
source $flow_dir/common/reports.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $flow_dir/common/settings.tcl

# Price clock wires on M5, where the tree is routed. The platform's value
# is close to M2's resistance and overstates the insertion delay.
set_wire_rc -clock -layer M5

# Build the tree from LVT buffers. The skew bound covers all sinks, so the
# boundary registers stay close to the mean arrival that the port budgets
# count from. The 32 clock gates stay single and get a branch each, balanced
# against the free registers. The lockup latches are sinks like the flops.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L \
  -max_skew 20 -max_slew 45 -no_gate_clones
set_propagated_clock [all_clocks]

# Read the constraints again, so that the port budgets count from the mean
# arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1

# Repair setup with a margin of 75 ps, so that no arithmetic stage ends
# more than the specification's 143 ps above the fastest once routed. At a
# margin of 10 ps routing left the slowest stages at 648 ps against a
# fastest of 466 ps.
#
# Repair hold with a margin of 12 ps, since sign-off reads hold about 2 ps
# worse than the flow, and a tile's boundary paths read a few ps worse again
# in flat timing at the top. Inputs may change 40 ps before the mean edge,
# so each boundary input needs about 80 ps of delay at FF. The platform bars the hold cells
# (HB*xp67) along with its smallest cells. They are freed for this repair
# alone, because they give the most delay for their area.
set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -setup -setup_margin 75
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 12
set_dont_use $hold_cells
detailed_placement
check_placement

estimate_parasitics -placement
source $flow_dir/wga_tile/stages.tcl
report_stage 4_cts $stage_groups
write_db $::env(RESULTS_DIR)/4_cts.odb
write_def $::env(RESULTS_DIR)/4_cts.def
