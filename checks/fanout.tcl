# Register fan-out


proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set design [env_or FANOUT_DESIGN ""]
set level [env_or FANOUT_LEVEL ""]
set limit [env_or FANOUT_LIMIT 24]
set clock_name [env_or FANOUT_CLOCK core_clk]

# The table file, once open, gets the verdict too.
set table ""
proc emit {line} {
  puts $line
  if {$::table ne ""} {
    puts $::table $line
  }
}

# Close the table file, since the timer's exit does not flush it.
proc close_table {} {
  if {$::table ne ""} {
    close $::table
    set ::table ""
  }
}

proc fail {reason} {
  emit "CHECK fanout_$::level FAIL: $reason"
  close_table
  exit 1
}

if {$level eq ""} {
  fail "no level (set FANOUT_LEVEL)"
}
if {$design eq "" || ![file exists $design]} {
  fail "no design for $level (set FANOUT_DESIGN)"
}

# read libraries and design
foreach file $::env(SS_LIB_FILES) {
  read_liberty $file
}
if {[string match *.def $design]} {
  if {[info commands read_def] eq ""} {
    fail "a DEF needs OpenROAD"
  }
  read_lef $::env(TECH_LEF)
  foreach file $::env(SC_LEF) {
    read_lef $file
  }
  read_def $design
} else {
  foreach file [env_or FANOUT_NETLISTS ""] {
    read_verilog $file
  }
  read_verilog $design
  link_design $level
}
puts "fanout: read $design"

# Give the clock a definition, so that its registers can be found through
# the clock gates. No other constraint matters here.
if {[llength [get_ports -quiet $clock_name]] != 1} {
  fail "no port $clock_name"
}
create_clock -name $clock_name -period 1000 [get_ports $clock_name]

# register and clock gate classes
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set sources [all_registers -cells -edge_triggered -clock [get_clocks $clock_name]]
if {![llength $sources]} {
  fail "no register on $clock_name"
}
puts "fanout: [llength $sources] registers on $clock_name, [dict size $registers] registers and latches in all"

# Collect the flop loads behind a driver pin. Buffers and inverters are
# passed freely, one other combinational cell at most. A clock gate's
# enable counts as one load, the scan pins of a flop count as none.
proc collect_loads {driver spare} {
  upvar loads loads
  upvar visited visited
  upvar unknown unknown
  set iterator [$driver connected_pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {![$pin is_leaf] || ![$pin is_load] || [$pin is_top_level_port]} continue
    set key "[get_full_name $pin] $spare"
    if {[dict exists $visited $key]} continue
    dict set visited $key 1
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set port [get_property $pin lib_pin_name]
    if {[get_property $cell is_clock_gate]} {
      if {$port eq "ENA"} {
        dict set loads $name 1
      }
    } elseif {[dict exists $::registers $name]} {
      if {$port eq "D"} {
        dict set loads $name 1
      }
    } elseif {[get_property $cell liberty_cell] eq "" || [get_property $cell is_macro]} {
      dict set unknown $name 1
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        collect_loads $output $spare
      }
    } elseif {$spare} {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        collect_loads $output 0
      }
    }
  }
  $iterator finish
}

# count every register
set counts {}
set unknown {}
foreach cell $sources {
  set loads {}
  set visited {}
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    collect_loads $output 1
  }
  lappend counts [list [dict size $loads] [get_full_name $cell]]
}
if {[dict size $unknown]} {
  fail "loads in [dict size $unknown] cells without a netlist or timing view, such as [lindex [dict keys $unknown] 0]"
}
set counts [lsort -integer -decreasing -index 0 $counts]

# Write the table to the file that FANOUT_TABLE names, as well as to the log.
set table_file [env_or FANOUT_TABLE ""]
if {$table_file ne ""} {
  file mkdir [file dirname $table_file]
  set table [open $table_file w]
}
emit "$level, registers on $clock_name"
emit "  netlist     $design"
foreach file [env_or FANOUT_NETLISTS ""] {
  emit "  inside it   $file"
}
emit ""

# table
set shown [env_or FANOUT_ROWS 20]
emit [format "%5s  %s" loads register]
foreach row [lrange $counts 0 [expr {$shown - 1}]] {
  emit [format "%5d  %s" {*}$row]
}

set over {}
foreach row $counts {
  if {[lindex $row 0] > $limit} {
    lappend over $row
  }
}
set total 0
foreach row $counts {
  incr total [lindex $row 0]
}
emit ""
emit [format "registers %d, mean %.2f loads, largest %d, above %d: %d" [llength $counts] \
  [expr {double($total) / [llength $counts]}] [lindex $counts 0 0] $limit [llength $over]]

# Show the level's own registers apart when the other level's netlist is
# read inside it.
set own [lsearch -all -inline -not -index 1 -glob $counts */*]
if {[llength $own] < [llength $counts]} {
  emit ""
  emit [format "%5s  %s" loads "register of $level's own logic"]
  foreach row [lrange $own 0 [expr {$shown - 1}]] {
    emit [format "%5d  %s" {*}$row]
  }
  emit ""
  emit [format "own registers %d, largest %d" [llength $own] [lindex $own 0 0]]
}

# verdict
if {[llength $over]} {
  lassign [lindex $over 0] loads name
  fail "[llength $over] registers above $limit flop loads, largest $name with $loads"
}
emit "CHECK fanout_$level PASS"
close_table
