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

proc fail {reason} {
  puts "CHECK fanout_$::level FAIL: $reason"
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

# table
puts ""
puts [format "%5s  %s" loads register]
foreach row [lrange $counts 0 19] {
  puts [format "%5d  %s" {*}$row]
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
puts ""
puts [format "registers %d, mean %.2f loads, largest %d, above %d: %d" [llength $counts] \
  [expr {double($total) / [llength $counts]}] [lindex $counts 0 0] $limit [llength $over]]

# verdict
if {[llength $over]} {
  lassign [lindex $over 0] loads name
  fail "[llength $over] registers above $limit flop loads, largest $name with $loads"
}
puts "CHECK fanout_$level PASS"
