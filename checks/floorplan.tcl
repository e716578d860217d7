# Floorplan and scan targets

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop {reason} {
  puts "CHECK floorplan_$::level FAIL: $reason"
  exit 1
}

# Keep one table row per target: item, figure, bar, verdict.
set results {}
proc result {item figure bar passed} {
  lappend ::results [list $item $figure $bar [expr {$passed ? "pass" : "FAIL"}]]
}

set level [env_or FLOOR_LEVEL ""]
set def_file [env_or FLOOR_DEF ""]
if {$level ni {wga_tile wga_top}} {
  stop "FLOOR_LEVEL must be wga_tile or wga_top"
}
if {$def_file eq "" || ![file exists $def_file]} {
  stop "no layout for $level (set FLOOR_DEF)"
}

# specification's figures
set limits {
  wga_tile {utilization 70.0 layer M6 chains 4}
  wga_top  {utilization 66.0 layer M7 chains 16}
}
set utilization_target [dict get $limits $level utilization]
set utilization_tolerance [env_or FLOOR_UTILIZATION_TOLERANCE 2.0]
set layer_limit [dict get $limits $level layer]
set chain_count [dict get $limits $level chains]
set aspect 1.5
set aspect_tolerance 0.02
set channel_limit 10.0
set halo_minimum [env_or FLOOR_HALO 0.54]

# read the kit and the layout
read_lef $::env(TECH_LEF)
foreach file [concat $::env(SC_LEF) [env_or FLOOR_MACRO_LEFS ""]] {
  read_lef $file
}
foreach file $::env(SS_LIB_FILES) {
  read_liberty $file
}
read_def $def_file
puts "floorplan: read $def_file"

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc microns {value} {
  expr {double($value) / $::dbu}
}

proc area_microns {value} {
  expr {double($value) / $::dbu / $::dbu}
}

proc master_area {master} {
  expr {double([$master getWidth]) * [$master getHeight]}
}

# sort instances into classes
set flops {}
set latches {}
set buffers {}
foreach cell [all_registers -cells -edge_triggered] {
  dict set flops [[sta::sta_to_db_inst $cell] getName] 1
}
foreach cell [all_registers -cells -level_sensitive] {
  dict set latches [[sta::sta_to_db_inst $cell] getName] 1
}
foreach cell [get_cells *] {
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    dict set buffers [[sta::sta_to_db_inst $cell] getName] 1
  }
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
puts "floorplan: $level, [llength [$block getInsts]] instances, [dict size $flops] flops, [llength $macros] macros"

# Tell on which edge a pin lies, from its shapes.
proc pin_sides {bterm} {
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set side inside
      if {[$box xMin] <= [$::die xMin]} {
        set side west
      } elseif {[$box xMax] >= [$::die xMax]} {
        set side east
      } elseif {[$box yMin] <= [$::die yMin]} {
        set side south
      } elseif {[$box yMax] >= [$::die yMax]} {
        set side north
      }
      lappend sides [list $side [[$box getTechLayer] getName]]
    }
  }
  return $sides
}

# Check a set of ports against an edge and, if given, a set of layers.
proc check_pins {item patterns edge layers} {
  set count 0
  set wrong {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if {$name eq $pattern || [string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} continue
    incr count
    set sides [pin_sides $bterm]
    if {![llength $sides]} {
      lappend wrong "$name unplaced"
      continue
    }
    foreach shape $sides {
      lassign $shape side layer
      if {$side ne $edge || ([llength $layers] && $layer ni $layers)} {
        lappend wrong "$name $side $layer"
      }
    }
  }
  set figure "$count ports, [llength $wrong] misplaced"
  if {[llength $wrong]} {
    append figure " ([lindex $wrong 0])"
  }
  set bar "$edge edge"
  if {[llength $layers]} {
    append bar " on [join $layers /]"
  }
  result $item $figure $bar [expr {$count > 0 && ![llength $wrong]}]
}

# Tell a filler or decap, which a routed layout adds in the gaps.
proc filler {master} {
  expr {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]}
}

# Sum the standard cell area, taps included, whose origin lies in a box.
# Fillers and decaps are left out, so that a routed layout gives the
# placement's figure. The taps' share is kept in ::tap_area.
proc cell_area_in {llx lly urx ury} {
  set area 0.0
  set ::tap_area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [filler $master]} continue
    lassign [$inst getLocation] x y
    if {$x >= $llx && $x < $urx && $y >= $lly && $y < $ury} {
      set area [expr {$area + [master_area $master]}]
      if {[$master getType] eq "CORE_WELLTAP"} {
        set ::tap_area [expr {$::tap_area + [master_area $master]}]
      }
    }
  }
  return $area
}

# Hold utilization to the specification's figure, within a tolerance
# for the row and site grid and the repair's growth, so that a core sized
# far too large fails as well as one that is too full.
proc target_text {} {
  format "%.1f%% within %.1f points" $::utilization_target $::utilization_tolerance
}

proc near_target {utilization} {
  expr {abs($utilization - $::utilization_target) <= $::utilization_tolerance}
}

# outline and utilization
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
if {$level eq "wga_tile"} {
  set cell_area [cell_area_in [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set all_area 0.0
  foreach inst [$block getInsts] {
    if {[filler [$inst getMaster]]} continue
    set all_area [expr {$all_area + [master_area [$inst getMaster]]}]
  }
  if {$all_area > $cell_area} {
    result "cells outside the core" [format "%.2f um2" [area_microns [expr {$all_area - $cell_area}]]] "none" 0
  }
  set utilization [expr {100.0 * $cell_area / [$core area]}]
  result "utilization" [format "%.1f%% (%.1f of %.1f um2, taps %.1f)" $utilization [area_microns $cell_area] \
    [area_microns [$core area]] [area_microns $::tap_area]] [target_text] [near_target $utilization]
  set ratio [expr {$die_height / $die_width}]
  result "outline" [format "%.3f x %.3f um, %.3f:1" $die_width $die_height $ratio] \
    "$aspect:1 taller than wide, within [expr {100 * $aspect_tolerance}]%" \
    [expr {abs($ratio / $aspect - 1.0) <= $aspect_tolerance}]
}

# tile pins
if {$level eq "wga_tile"} {
  set inputs {}
  set outputs {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getIoType] eq "INPUT"} {
      lappend inputs [$bterm getName]
    } else {
      lappend outputs [$bterm getName]
    }
  }
  check_pins "input pins" $inputs west {M4 M6}
  check_pins "output pins" $outputs east {M4 M6}
  check_pins "clock pin" core_clk west {M4 M6}
}

# tiles, strips and channels of the top
if {$level eq "wga_top"} {
  if {![llength $macros]} {
    stop "no tile instance in the layout"
  }
  set wrong {}
  set array_west [$die xMax]
  set array_east [$die xMin]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0" || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
    set array_west [expr {min($array_west, [$box xMin])}]
    set array_east [expr {max($array_east, [$box xMax])}]
  }
  result "tile instances" "[llength $macros] tiles, [llength $wrong] turned or outside" \
    "12, R0, inside the die" [expr {[llength $macros] == 12 && ![llength $wrong]}]

  # Take the strips from the fences west and east of the tile array.
  set control_east ""
  set drain_west ""
  foreach region [$block getRegions] {
    set west [$die xMax]
    set east [$die xMin]
    foreach box [$region getBoundaries] {
      set west [expr {min($west, [$box xMin])}]
      set east [expr {max($east, [$box xMax])}]
    }
    if {$east <= $array_west} {
      set control_east [expr {$control_east eq "" ? $east : max($control_east, $east)}]
    } elseif {$west >= $array_east} {
      set drain_west [expr {$drain_west eq "" ? $west : min($drain_west, $west)}]
    }
  }
  if {$control_east eq "" || $drain_west eq ""} {
    stop "no fence west or east of the tiles to mark the control and drain strips"
  }
  set strip_area [expr {double($control_east - [$core xMin]) * [$core dy]}]
  set strip_cells [cell_area_in [$core xMin] [$core yMin] $control_east [$core yMax]]
  set utilization [expr {100.0 * $strip_cells / $strip_area}]
  result "control strip utilization" [format "%.1f%% (%.1f of %.1f um2, taps %.1f, %.2f um wide)" $utilization \
    [area_microns $strip_cells] [area_microns $strip_area] [area_microns $::tap_area] \
    [microns [expr {$control_east - [$core xMin]}]]] \
    [target_text] [near_target $utilization]
  set drain_area [expr {double([$core xMax] - $drain_west) * [$core dy]}]
  set drain_cells [cell_area_in $drain_west [$core yMin] [$core xMax] [$core yMax]]
  result "drain strip utilization" [format "%.1f%% (%.1f of %.1f um2, %.2f um wide)" \
    [expr {100.0 * $drain_cells / $drain_area}] [area_microns $drain_cells] [area_microns $drain_area] \
    [microns [expr {[$core xMax] - $drain_west}]]] "reported" 1

  # Measure each tile's gap to its east and north neighbours and to the strips.
  set channels {}
  foreach inst $macros {
    set box [$inst getBBox]
    set east_gap ""
    set north_gap ""
    foreach other $macros {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      if {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin] && [$other_box xMin] >= [$box xMax]} {
        set gap [expr {[$other_box xMin] - [$box xMax]}]
        set east_gap [expr {$east_gap eq "" ? $gap : min($east_gap, $gap)}]
      }
      if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] && [$other_box yMin] >= [$box yMax]} {
        set gap [expr {[$other_box yMin] - [$box yMax]}]
        set north_gap [expr {$north_gap eq "" ? $gap : min($north_gap, $gap)}]
      }
    }
    if {$east_gap eq ""} {
      set east_gap [expr {$drain_west - [$box xMax]}]
    }
    if {[$box xMin] == $array_west} {
      lappend channels [list [microns [expr {[$box xMin] - $control_east}]] "control strip to [$inst getName]"]
    }
    lappend channels [list [microns $east_gap] "east of [$inst getName]"]
    if {$north_gap ne ""} {
      lappend channels [list [microns $north_gap] "north of [$inst getName]"]
    }
  }
  set channels [lsort -real -index 0 $channels]
  lassign [lindex $channels end] widest widest_name
  lassign [lindex $channels 0] narrowest narrowest_name
  result "channels" [format "%d, %.2f to %.2f um (widest %s)" [llength $channels] $narrowest $widest $widest_name] \
    "at most $channel_limit um" [expr {$widest <= $channel_limit && $narrowest >= 0}]

  # keep-outs
  set halos {}
  set bare {}
  foreach inst $macros {
    set box [$inst getBBox]
    set best ""
    foreach blockage [$block getBlockages] {
      set keep [$blockage getBBox]
      if {[$keep xMin] <= [$box xMin] && [$keep yMin] <= [$box yMin] &&
          [$keep xMax] >= [$box xMax] && [$keep yMax] >= [$box yMax]} {
        set halo [expr {min([$box xMin] - [$keep xMin], [$box yMin] - [$keep yMin],
          [$keep xMax] - [$box xMax], [$keep yMax] - [$box yMax])}]
        set best [expr {$best eq "" ? $halo : max($best, $halo)}]
      }
    }
    if {$best eq ""} {
      lappend bare [$inst getName]
    } else {
      lappend halos [microns $best]
    }
  }
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach blockage [$block getBlockages] {
      set keep [$blockage getBBox]
      if {[$box xMin] < [$keep xMax] && [$box xMax] > [$keep xMin] &&
          [$box yMin] < [$keep yMax] && [$box yMax] > [$keep yMin]} {
        incr intruders
        break
      }
    }
  }
  set smallest [expr {[llength $halos] ? [tcl::mathfunc::min {*}$halos] : 0}]
  result "keep-outs" [format "%d tiles without one, smallest halo %.2f um, %d cells inside" \
    [llength $bare] $smallest $intruders] "every tile, halo at least $halo_minimum um, empty" \
    [expr {![llength $bare] && $smallest >= $halo_minimum - 1e-6 && !$intruders}]

  # top pins
  check_pins "stream pins" {stream_*} west {}
  check_pins "register port pins" {reg_*} west {}
  check_pins "drain pins" {drain_*} east {}
  check_pins "clock pins" {core_clk cfg_clk} west {}
}

# routing layers from the settings
set top_level [[$tech findLayer $layer_limit] getRoutingLevel]
set setting [env_or FLOOR_MAX_LAYER ""]
if {$setting eq ""} {
  result "routing layer setting" "not given" "up to $layer_limit" 0
} else {
  set setting_layer [$tech findLayer $setting]
  result "routing layer setting" "up to $setting" "up to $layer_limit" \
    [expr {$setting_layer ne "NULL" && [$setting_layer getRoutingLevel] <= $top_level}]
}

# Read the wire layers from the DEF text, since only it keeps the routes
# apart from the nets' other data. Supply straps above the limit are the
# top's grid and are allowed there.
set wire_layers {}
set strap_layers {}
set section ""
set channel [open $def_file r]
while {[gets $channel line] >= 0} {
  if {[regexp {^(NETS|SPECIALNETS)\s} $line -> name]} {
    set section $name
  } elseif {[regexp {^END (NETS|SPECIALNETS)} $line]} {
    set section ""
  } elseif {$section ne ""} {
    foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)} $line] {
      if {$section eq "NETS"} {
        dict incr wire_layers $layer
      } else {
        dict incr strap_layers $layer
      }
    }
  }
}
close $channel
set above {}
foreach layer [dict keys $wire_layers] {
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer eq "NULL" || [$tech_layer getRoutingLevel] > $top_level} {
    lappend above $layer
  }
}
if {![dict size $wire_layers]} {
  result "signal wire layers" "not routed" "up to $layer_limit" 1
} else {
  result "signal wire layers" [join [lsort -dictionary [dict keys $wire_layers]] " "] "up to $layer_limit" \
    [expr {![llength $above]}]
}
if {$level eq "wga_tile"} {
  set above {}
  foreach layer [dict keys $strap_layers] {
    if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
      lappend above $layer
    }
  }
  result "supply wire layers" [join [lsort -dictionary [dict keys $strap_layers]] " "] "up to $layer_limit" \
    [expr {![llength $above]}]
}

# Follow the scan path from a net to the next scan element, through
# buffers and inverters: a flop's SI, a latch's D, a tile's scan_in or a
# scan_out port.
proc scan_targets {net} {
  set targets {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend targets [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    set pin [[$iterm getMTerm] getName]
    if {[dict exists $::buffers $name]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend targets {*}[scan_targets [$output getNet]]
        }
      }
    } elseif {[dict exists $::flops $name] && $pin eq "SI"} {
      lappend targets [list flop $name]
    } elseif {[dict exists $::latches $name] && $pin eq "D"} {
      lappend targets [list latch $name]
    } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
      lappend targets [list tile $name $pin]
    }
  }
  return $targets
}

# Walk one chain from its scan_in port and return {elements end}.
proc walk_chain {port} {
  set net [[$::block findBTerm $port] getNet]
  set elements {}
  set seen {}
  while {1} {
    if {$net eq "NULL"} {
      return [list $elements "breaks: open after [lindex $elements end 1]"]
    }
    set targets [scan_targets $net]
    if {[llength $targets] != 1} {
      return [list $elements "breaks: [llength $targets] scan loads after [lindex $elements end 1]"]
    }
    set target [lindex $targets 0]
    lassign $target kind name pin
    if {$kind eq "port"} {
      return [list $elements $name]
    }
    if {[dict exists $seen "$name $pin"]} {
      return [list $elements "breaks: loop at $name"]
    }
    dict set seen "$name $pin" 1
    lappend elements $target
    set inst [$::block findInst $name]
    set net NULL
    if {$kind eq "tile"} {
      set net [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
        }
      }
    }
  }
}

# scan chains
set scan_flops 0
set stitched 0
foreach name [dict keys $flops] {
  set inst [$block findInst $name]
  set si [$inst findITerm SI]
  if {$si ne "NULL"} {
    incr scan_flops
    if {[$si getNet] ne "NULL"} {
      incr stitched
    }
  }
}
set chain_rows {}
if {!$stitched} {
  result "scan chains" "chains not stitched yet ($scan_flops of [dict size $flops] flops are scan flops)" \
    "$chain_count chains, every flop" 0
} else {
  set on_chain {}
  set broken {}
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]]} {
      lappend ports [$bterm getName]
    }
  }
  set ports [lsort -dictionary $ports]
  foreach port $ports {
    lassign [walk_chain $port] elements end
    set flop_total 0
    set tiles {}
    foreach element $elements {
      lassign $element kind name pin
      if {$kind eq "flop"} {
        incr flop_total
        dict incr on_chain $name
      } elseif {$kind eq "tile"} {
        lappend tiles "$name.$pin"
      }
    }
    set last [lindex $elements end 0]
    set expected [string map {scan_in scan_out} $port]
    set problem ""
    if {[string match breaks* $end]} {
      set problem $end
    } elseif {$end ne $expected} {
      set problem "ends at $end, not $expected"
    } elseif {$level eq "wga_tile" && $last ne "latch"} {
      set problem "ends in a $last, not a lockup latch"
    } elseif {$level eq "wga_top" && [llength $tiles] && [llength $tiles] != 4} {
      set problem "passes [llength $tiles] tiles"
    }
    if {$problem ne ""} {
      lappend broken "$port $problem"
    }
    lappend chain_rows [format "  %-12s %6d flops  %-6s %s" $port $flop_total \
      [expr {[llength $tiles] ? "[llength $tiles] tiles" : ""}] \
      [expr {$problem eq "" ? "ends in $last at $end" : $problem}]]
  }
  set missing [expr {[dict size $flops] - [dict size $on_chain]}]
  set twice 0
  dict for {name count} $on_chain {
    if {$count > 1} {
      incr twice
    }
  }
  result "scan chains" "[llength $ports] chains, [llength $broken] broken, $missing flops off, $twice twice" \
    "$chain_count chains, every flop" \
    [expr {[llength $ports] == $chain_count && ![llength $broken] && !$missing && !$twice}]
}

# table
puts ""
puts [format "%-26s %-6s %-40s %s" item result bar figure]
set failed {}
foreach row $results {
  lassign $row item figure bar verdict
  puts [format "%-26s %-6s %-40s %s" $item $verdict $bar $figure]
  if {$verdict eq "FAIL"} {
    lappend failed "$item: $figure"
  }
}
if {[llength $chain_rows]} {
  puts ""
  puts "scan chains:"
  puts [join $chain_rows "\n"]
}

# verdict
puts ""
if {[llength $failed]} {
  puts "CHECK floorplan_$level FAIL: [join $failed {; }]"
  exit 1
}
puts "CHECK floorplan_$level PASS"
