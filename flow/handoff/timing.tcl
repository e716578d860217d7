# Hand-off timing read-back

# Read the views of one corner, as the chip team will
set corner $::env(HANDOFF_CORNER)
foreach file [concat $::env(${corner}_LIB_FILES) $::env(HANDOFF_MACRO_LIBS)] {
  read_liberty $file
}
foreach netlist $::env(HANDOFF_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(HANDOFF_LEVEL)
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)

# Count the loaded nets that the SPEF leaves without wires
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  error "timing: no parasitic annotation report"
}
set missing 0
foreach line [lrange [split $annotation \n] 1 end] {
  set pin [get_pins -quiet [string trim $line]]
  if {[llength $pin] && [llength [get_nets -quiet -of_objects $pin]]} {
    set net [get_nets -of_objects $pin]
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] ||
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      incr missing
    }
  }
}

# worst slack of every check
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "SLACK %s %s setup %.3f hold %.3f unannotated %d" $::env(HANDOFF_MODE) $corner $setup $hold $missing]
