# Hand-off constraints

# Time the routed design at every corner. The layout, not the netlist,
# tells the clock helper which cells are hardened blocks, whose clock pins
# it leaves out of the mean.
set level $::env(HANDOFF_LEVEL)
set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  set upper [string toupper $corner]
  foreach file [concat $::env(${upper}_LIB_FILES) $::env(HANDOFF_MACRO_LIBS_$upper)] {
    read_liberty -corner $corner $file
  }
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(HANDOFF_MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF_[string toupper $corner])
}

# Read the mode's constraints behind the built tree. Each port budget then
# counts from the register clock pin nearest the mean arrival at all corners.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]

# Write them with every value resolved, under a title and the units
set sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp $sdc
set file [open $sdc]
set text [read $file]
close $file
foreach word {source /opt at_mean_arrival mean_clock_arrival} {
  if {[string first $word $text] >= 0} {
    error "sdc: $sdc still holds '$word'"
  }
}
set file [open $sdc w]
puts $file "# $level, $::env(HANDOFF_MODE) mode, from [file tail $::env(HANDOFF_MODE_SDC)] on the routed design"
puts $file "set_units -time ps -capacitance fF"
puts -nonewline $file $text
close $file
puts "sdc: wrote $sdc"

# Record each clock's mean arrival at the registers and the arrival at its
# reference pin, per corner, in ps
proc rising_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "sdc: no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}
set budgets [open $::env(HANDOFF_BUDGETS) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pattern [string map [list CLOCK $name] {get_clocks \{CLOCK\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}}]
  set references [lsort -unique [lmap {match pin} [regexp -all -inline $pattern $text] {set pin}]]
  if {[llength $references] != 1} {
    error "sdc: $name has [llength $references] reference pins in $sdc"
  }
  set pin [get_pins [lindex $references 0]]
  foreach corner $corners {
    set mean [mean_clock_arrival $name $corner]
    set at [rising_arrival $pin $corner]
    puts $budgets [format "%-10s %-6s %-4s %10.1f %10.1f %8.1f  %s" $::env(HANDOFF_MODE) $name \
      [string toupper $corner] $mean $at [expr {$at - $mean}] [get_full_name $pin]]
  }
}
close $budgets
