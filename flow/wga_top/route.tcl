# Top routing
set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/common/libraries.tcl
source $flow_dir/common/reports.tcl
read_liberty -corner ss $::env(TILE_SS_LIB)
read_liberty -corner ff $::env(TILE_FF_LIB)
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
source $flow_dir/common/settings.tcl
source $flow_dir/wga_top/fences.tcl
source $flow_dir/wga_top/clocks.tcl
source $flow_dir/wga_top/stages.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set reports $::env(REPORTS_DIR)
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_L]

# Route globally on M2 to M7, holding back a quarter of each layer for the
# detailed router. Over the tiles only M7 is free, so every west-to-east
# wire runs in the strips or the channels. Overflow stops the stage here.
set_global_routing_layer_adjustment $layers 0.25
global_route -congestion_report_file $reports/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_global $stage_groups
report_tile_clocks 5_global

# Repair on the global routes, then legalize and reroute what moved.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 70
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 16
set_dont_use $hold_cells
join_fences route
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_route_congestion_repair.rpt
estimate_parasitics -global_routing
report_stage 5_global_repair $stage_groups

# Repair antennas where the rules give any, with metal bridges.
set antennas [check_antennas -report_file $reports/5_route_antennas_global.rpt]
puts "route: $antennas antenna violations on the global routes"
if {$antennas > 0} {
  repair_antennas -jumper_only
}

# Route in detail.
detailed_route -output_drc $reports/5_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# Count the violations in a fresh check.
detailed_route -check_only -output_drc $reports/5_route_drc_check.rpt
set violations 0
set drc_report [open $reports/5_route_drc_check.rpt]
while {[gets $drc_report line] >= 0} {
  if {[string match "violation type*" $line]} {
    incr violations
  }
}
close $drc_report
puts "route: $violations violations after detailed routing"

# Fill the rows in each threshold voltage's own cells, so that every well,
# implant and rail runs through.
set fillers {}
foreach vt {L SL R} {
  foreach cell {FILLER FILLERxp5 DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement

# Save the routes before extraction, which drops the router's patches.
if {$violations > 0} {
  write_db $::env(RESULTS_DIR)/5_route_violations.odb
  error "route: $violations violations are left, see $reports/5_route_drc_check.rpt"
}
write_db $::env(RESULTS_DIR)/5_route.odb
write_def $::env(RESULTS_DIR)/5_route.def

# Time the extracted wires.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
report_stage 5_route $stage_groups
report_tile_clocks 5_route
