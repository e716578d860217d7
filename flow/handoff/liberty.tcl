# Hand-off timing view

# Load one corner alone, since a second one leaks its clock-to-output into
# the view. The constraints give the clocks no driving cell, which would
# count into every arc.
set corner $::env(HANDOFF_CORNER)
foreach file [concat $::env([string toupper $corner]_LIB_FILES) $::env(HANDOFF_MACRO_LIBS)] {
  read_liberty $file
}
read_db $::env(HANDOFF_ODB)
read_sdc $::env(HANDOFF_VIEW_SDC)
set_propagated_clock [all_clocks]

# Take the wires from the hand-off SPEF, or else extract them as the tile's
# abstract does. The top was signed off with that abstract, and a view
# timed on the SPEF differs from it by up to 5 ps (the tile's scan_en).
if {$::env(HANDOFF_SPEF) ne ""} {
  read_spef $::env(HANDOFF_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}

# Write the view
set level $::env(HANDOFF_LEVEL)
write_timing_model -library_name ${level}_$corner -cell_name $level $::env(HANDOFF_LIB)
puts "liberty: wrote $::env(HANDOFF_LIB)"
