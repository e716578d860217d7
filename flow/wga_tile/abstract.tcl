# Tile abstract
set flow_dir [file dirname [file dirname [info script]]]

# Load one corner alone, since a second one leaks its clock-to-output into
# the view. The flow's constraints give core_clk no driving cell, which would
# count into every arc.
set corner $::env(ABSTRACT_CORNER)
foreach file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $file
}
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).odb
source $flow_dir/common/settings.tcl
set_propagated_clock [all_clocks]

# Take wires from the routes if there are any, else from the placement
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# Write the timing view
set folder $::env(ABSTRACT_DIR)
file mkdir $folder
write_timing_model -library_name wga_tile_$corner -cell_name wga_tile $folder/wga_tile.$corner.lib
puts "abstract: wga_tile.$corner.lib from $::env(ABSTRACT_STAGE), [expr {$routed ? "extracted" : "placed"}] wires"

# Write the outline, pins and blocked layers with the slow corner
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $folder/wga_tile.lef
  puts "abstract: wga_tile.lef"
}
