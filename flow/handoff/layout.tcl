# Hand-off abstract and supply netlist
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Write the outline, pins and blocked layers
set lef $::env(HANDOFF_LEF)
write_abstract_lef -bloat_occupied_layers $lef

# Find the layers above the signal routing, which carry only the grid
set top_level [[$tech findLayer $::env(HANDOFF_MAX_LAYER)] getRoutingLevel]
set grid_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
    lappend grid_layers [$layer getName]
  }
}

# Collect the supply straps on those layers
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer in $grid_layers} {
        set rect [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
          format %.3f [expr {$value / double($dbu)}]
        }]
        dict lappend straps [$net getName] $layer $rect
      }
    }
  }
}

# Leave the grid layers open, and make each strap on them a pin of its
# supply. A pin keeps the shapes that it already has on a layer.
set file [open $lef]
set lines [split [string trimright [read $file] \n] \n]
close $file
set result {}
set section ""
set port_layers {}
set skip 0
foreach line $lines {
  set words [string map {";" ""} [string trim $line]]
  switch -- [lindex $words 0] {
    PIN {
      set section [lindex $words 1]
      set port_layers {}
    }
    OBS {
      set section OBS
    }
    LAYER {
      set skip [expr {$section eq "OBS" && [lindex $words 1] in $grid_layers}]
      lappend port_layers [lindex $words 1]
    }
    END {
      set skip 0

      # Add the straps ahead of the end of the supply pin's first port
      if {[llength $words] == 1 && [dict exists $straps $section] && ![info exists added($section)]} {
        set added($section) 1
        foreach layer $grid_layers {
          if {$layer in $port_layers} {
            continue
          }
          set rects [lmap {name rect} [dict get $straps $section] {
            if {$name ne $layer} continue
            set rect
          }]
          if {[llength $rects]} {
            lappend result "      LAYER $layer ;"
            foreach rect $rects {
              lappend result "        RECT  [join $rect " "] ;"
            }
          }
        }
      }
    }
  }
  if {!$skip} {
    lappend result $line
  }
}
set file [open $lef w]
puts $file [join $result \n]
close $file
puts "layout: wrote $lef, grid layers [expr {[llength $grid_layers] ? $grid_layers : "none"}] open"

# Write the netlist with supply pins. Leave out the fill cells, which hold
# no device. Taps and decaps stay.
write_verilog -include_pwr_gnd -remove_cells {FILLER*} $::env(HANDOFF_PG_NETLIST)
puts "layout: wrote $::env(HANDOFF_PG_NETLIST)"
