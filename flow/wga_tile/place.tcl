# Tile placement
set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/common/libraries.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/reports.tcl
read_db $::env(RESULTS_DIR)/2_floorplan.odb
source $flow_dir/common/settings.tcl

# Spread the cells a little wider than they fill the core.
set core [[ord::get_db_block] getCoreArea]
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set density [expr {$cell_area / [$core area] + 0.05}]

# Place once for wire length, then stitch the scan chains by location.
global_placement -density $density
set lengths [stitch_scan_chains [lsort -dictionary [lmap port [get_ports scan_in*] {get_name $port}]] \
  [lsort -dictionary [lmap port [get_ports scan_out*] {get_name $port}]] core_clk DLLx1_ASAP7_75t_R]
dict for {port length} $lengths {
  puts "place: chain from $port, $length flops"
}

# Buffer every port, so that no outside wire meets logic, the scan_out
# latches and the drain valid input included.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

# timing-driven placement and repair
global_placement -incremental -timing_driven -density $density
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

estimate_parasitics -placement
source $flow_dir/wga_tile/stages.tcl
report_stage 3_place $stage_groups
write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
