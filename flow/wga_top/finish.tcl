# Top final checks and views
set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/common/libraries.tcl
source $flow_dir/common/reports.tcl
read_liberty -corner ss $::env(TILE_SS_LIB)
read_liberty -corner ff $::env(TILE_FF_LIB)
read_db $::env(RESULTS_DIR)/5_route.odb
set ::clock_tree_built 1
source $flow_dir/common/settings.tcl
source $flow_dir/wga_top/clocks.tcl
source $flow_dir/wga_top/stages.tcl
set_propagated_clock [all_clocks]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports

# Check the placement, the routes and the antennas.
check_placement
set block [ord::get_db_block]
set open_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open_nets [$net getName]
  }
}
detailed_route -check_only -output_drc $reports/6_final_drc.rpt
set violations 0
set drc_report [open $reports/6_final_drc.rpt]
while {[gets $drc_report line] >= 0} {
  if {[string match "violation type*" $line]} {
    incr violations
  }
}
close $drc_report
set antennas [check_antennas -report_file $reports/6_final_antennas.rpt]
puts "finish: [llength $open_nets] unrouted nets, $violations router violations, $antennas antenna violations"
if {[llength $open_nets] || $violations || $antennas} {
  error "finish: the routed top is not clean: [lrange $open_nets 0 9]"
}

# Write the database, the DEF and the netlist without fill and taps.
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $results/6_final.v

# Merge the cells' layouts into the GDS, with the routed tile as a child cell.
set platform $::env(PLATFORM_DIR)
set cell_gds [lmap vt {L SL R} {file join $platform gds asap7sc7p5t_28_${vt}_220121a.gds}]
exec $::env(PYTHON_EXE) $flow_dir/common/merge_gds.py --def $results/6_final.def --top $::env(DESIGN_NAME) \
  --tech $platform/KLayout/asap7.lyt --lef $::env(TECH_LEF) {*}$::env(SC_LEF) $::env(TILE_LEF) \
  --gds {*}$cell_gds $::env(TILE_GDS) --out $results/6_final.gds >@ stdout 2>@ stderr

# Time the extracted wires at both corners, and keep the parasitics.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef
report_stage 6_final $stage_groups
report_tile_clocks 6_final
write_sdc $results/6_final.sdc
