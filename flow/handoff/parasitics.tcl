# Hand-off parasitics
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(HANDOFF_MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# Give the cuts the platform's via resistances. The technology LEF has none,
# and the extractor would take them as zero. setRC.tcl gives them in kohm.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set tech [ord::get_db_tech]
while {[gets $rc_file line] >= 0} {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohm]} {
    [$tech findLayer $cut] setResistance [expr {$kohm * 1000.0}]
    puts "parasitics: $cut [expr {$kohm * 1000.0}] ohm"
  }
}
close $rc_file

# Extract with the platform's one rule set
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
puts "parasitics: wrote $::env(HANDOFF_SPEF)"
