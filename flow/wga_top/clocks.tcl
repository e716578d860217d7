# Top clock structure

# Give the rising clock arrival at a pin at a corner, midway between its
# early and late times.
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clocks: no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Read the tile's insertion delay from its timing view: the rising minimum
# and maximum clock tree path at a clock pin slew, interpolated in the table.
proc view_insertion {lib_file slew} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set templates {}
  foreach {match name index} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{[^\}]*?index_1\("([^"]*)"\)} $text] {
    dict set templates $name [split $index ,]
  }
  set start [string first {pin("core_clk")} $text]
  if {$start < 0} {
    error "clocks: no core_clk pin in $lib_file"
  }
  set result {}
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path" $text $start]
    if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]} {
      error "clocks: no ${kind}_clock_tree_path at core_clk in $lib_file"
    }
    set index [dict get $templates $template]
    set values [split $values ,]
    set delay [lindex $values end]
    for {set i 1} {$i < [llength $index]} {incr i} {
      if {$slew <= [lindex $index $i]} {
        set x0 [lindex $index [expr {$i - 1}]]
        set x1 [lindex $index $i]
        set y0 [lindex $values [expr {$i - 1}]]
        set y1 [lindex $values $i]
        set delay [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
        break
      }
    }
    lappend result $delay
  }
  return $result
}

# Measure core_clk at a corner: the top's own registers in each strip, and
# each tile's registers as its clock pin's arrival plus the view's insertion
# delay. Returns a dict of the figures.
proc measure_core_clock {corner lib_file} {
  set block [ord::get_db_block]
  set drain_west [[lindex [[$block findRegion drain] getBoundaries] 0] xMin]
  set control {}
  set drain {}
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[lindex [$inst getLocation] 0] >= $drain_west} {
      lappend drain [clock_arrival $pin $corner]
    } else {
      lappend control [clock_arrival $pin $corner]
    }
  }
  set top [concat $control $drain]
  set tiles {}
  set tile_low {}
  set tile_high {}
  foreach pin [get_pins u_tile_r*_c*/core_clk] {
    set arrival [clock_arrival $pin $corner]
    lassign [view_insertion $lib_file [get_property $pin slew_max]] low high
    dict set tiles [get_name [$pin instance]] $arrival
    lappend tile_low [expr {$arrival + $low}]
    lappend tile_high [expr {$arrival + $high}]
  }
  set tile_arrivals [dict values $tiles]
  return [dict create \
    control [list [tcl::mathfunc::min {*}$control] [tcl::mathfunc::max {*}$control]] \
    control_mean [expr {[tcl::mathop::+ {*}$control] / [llength $control]}] \
    drain [list [tcl::mathfunc::min {*}$drain] [tcl::mathfunc::max {*}$drain]] \
    drain_mean [expr {[tcl::mathop::+ {*}$drain] / [llength $drain]}] \
    top_mean [expr {[tcl::mathop::+ {*}$top] / [llength $top]}] \
    top [list [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top]] \
    tiles $tiles \
    tile_pin_mean [expr {[tcl::mathop::+ {*}$tile_arrivals] / [llength $tile_arrivals]}] \
    tile_registers [list [tcl::mathfunc::min {*}$tile_low] [tcl::mathfunc::max {*}$tile_high]] \
    tile_register_mean [expr {([tcl::mathop::+ {*}$tile_low] + [tcl::mathop::+ {*}$tile_high]) / (2.0 * [llength $tile_low])}]]
}

# Write the clock figures of a stage at both corners: insertion delays,
# skew across the hierarchy, and the skew between tiles that pass data.
proc report_tile_clocks {name} {
  set file [open $::env(REPORTS_DIR)/${name}_tiles.rpt w]
  foreach corner {ss ff} lib_file [list $::env(TILE_SS_LIB) $::env(TILE_FF_LIB)] {
    set figures [measure_core_clock $corner $lib_file]
    set tiles [dict get $figures tiles]
    puts $file "corner $corner"
    foreach {label key} {"control strip registers" control "drain strip registers" drain "tile registers" tile_registers} {
      lassign [dict get $figures $key] low high
      puts $file [format "  %-24s %7.1f to %7.1f ps" $label $low $high]
    }
    lassign [dict get $figures top] top_low top_high
    lassign [dict get $figures tile_registers] tile_low tile_high
    set hierarchy [expr {max($top_high, $tile_high) - min($top_low, $tile_low)}]
    puts $file [format "  %-24s %7.1f ps" "skew across hierarchy" $hierarchy]

    # neighbours along each row, and the strips beside the end columns
    set worst 0.0
    foreach tile [lsort [dict keys $tiles]] {
      regexp {u_tile_r(\d)_c(\d)} $tile -> row column
      set arrival [dict get $tiles $tile]
      set line [format "  %-14s pin %7.1f ps" $tile $arrival]
      if {$column < 3} {
        set east [dict get $tiles u_tile_r${row}_c[expr {$column + 1}]]
        set skew [expr {$east - $arrival}]
        set worst [expr {max($worst, abs($skew))}]
        append line [format ", east neighbour %+6.1f ps" $skew]
      }
      puts $file $line
    }
    puts $file [format "  %-24s %7.1f ps" "worst adjacent tiles" $worst]
    puts [format "%s: %s top registers %.1f to %.1f ps, tile pins %.1f mean, tile registers %.1f to %.1f ps, across hierarchy %.1f ps, adjacent tiles %.1f ps" \
      $name $corner $top_low $top_high [dict get $figures tile_pin_mean] $tile_low $tile_high $hierarchy $worst]
  }
  close $file
}

# Place a clock buffer at x, y in microns on the net input, legalized later,
# and return its output net.
proc add_clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $cell $name]
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x * $dbu - [$cell getWidth] / 2.0)}] \
    [expr {round($y * $dbu - [$cell getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  lappend ::clock_trunk_cells $name
  return $output
}

# Build core_clk's trunk. A root buffer at the port drives three branches.
# The control strip's root drives a net that the tree builder takes. The
# drain strip's branch runs east along a channel between tile rows, in
# three repeated spans, to a root in the strip whose net the tree builder
# takes too. The tiles' branch is symmetric by construction: it climbs the
# channel west of tile column 0 to the channels between tile rows, runs
# east along them to the middle of each row, splits to the middle of each
# pair of columns and ends in one buffer beside each pin, in the channel
# west of its tile. Each row is fed from the channel nearest its pins.
proc build_core_clock_trunk {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set port [$block findBTerm core_clk]
  set port_net [$port getNet]
  lassign [$port getFirstPinLocation] found port_x port_y
  set ::clock_trunk_cells {}

  # Find the tile rows, the columns' west channels and the pins
  set row_boxes {}
  set column_west {}
  set column_east {}
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    regexp {u_tile_r(\d)_c(\d)} [$inst getName] -> row column
    set box [$inst getBBox]
    dict set row_boxes $row [list [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
    dict set column_west $column [expr {[$box xMin] / $dbu}]
    dict set column_east $column [expr {[$box xMax] / $dbu}]
    set pin [$inst findITerm core_clk]
    set pin_box [$pin getBBox]
    dict set pins $row $column [list $pin [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]]
  }
  set control_east 0.0
  foreach box [[$block findRegion control] getBoundaries] {
    set control_east [expr {max($control_east, [$box xMax] / $dbu)}]
  }
  set lanes {}
  foreach column [lsort -integer [dict keys $column_west]] {
    set west_edge [expr {$column == 0 ? $control_east : [dict get $column_east [expr {$column - 1}]]}]
    dict set lanes $column [expr {($west_edge + [dict get $column_west $column]) / 2.0}]
  }
  set channels {}
  foreach row [lsort -integer [dict keys $row_boxes]] {
    if {[dict exists $row_boxes [expr {$row + 1}]]} {
      lappend channels [expr {([lindex [dict get $row_boxes $row] 1] + [lindex [dict get $row_boxes [expr {$row + 1}]] 0]) / 2.0}]
    }
  }
  set lane_x [dict values $lanes]
  set row_x [expr {[tcl::mathop::+ {*}$lane_x] / [llength $lane_x]}]
  set half_x [list [expr {([dict get $lanes 0] + [dict get $lanes 1]) / 2.0}] \
    [expr {([dict get $lanes 2] + [dict get $lanes 3]) / 2.0}]]

  # Take the registers off the port net, by strip
  set drain_box [lindex [[$block findRegion drain] getBoundaries] 0]
  set control_pins {}
  set drain_pins {}
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[lindex [$inst getLocation] 0] >= [$drain_box xMin]} {
      lappend drain_pins $iterm
    } else {
      lappend control_pins $iterm
    }
    $iterm disconnect
  }

  # Drive the control strip's root from the root
  set root [add_clock_buffer clock_root BUFx12f_ASAP7_75t_L [expr {$port_x / $dbu + 1.0}] [expr {$port_y / $dbu}] $port_net]
  set strip [add_clock_buffer clock_strip BUFx12f_ASAP7_75t_L [expr {$port_x / $dbu + 2.0}] [expr {$port_y / $dbu}] $root]
  foreach iterm $control_pins {
    $iterm connect $strip
  }

  # Run the drain strip's branch along the channel nearest the port
  set drain_channel ""
  foreach y $channels {
    if {$drain_channel eq "" || abs($y - $port_y / $dbu) < abs($drain_channel - $port_y / $dbu)} {
      set drain_channel $y
    }
  }
  set drain_x [expr {([$drain_box xMin] + [$drain_box xMax]) / 2.0 / $dbu}]
  set span [expr {($drain_x - [dict get $lanes 0]) / 3.0}]
  set drain [add_clock_buffer clock_drain BUFx12f_ASAP7_75t_L [dict get $lanes 0] $drain_channel $root]
  foreach repeat {1 2} {
    set drain [add_clock_buffer clock_drain_$repeat BUFx12f_ASAP7_75t_L \
      [expr {[dict get $lanes 0] + $repeat * $span}] $drain_channel $drain]
  }
  set drain [add_clock_buffer clock_drain_strip BUFx12f_ASAP7_75t_L $drain_x $drain_channel $drain]
  foreach iterm $drain_pins {
    $iterm connect $drain
  }

  # Build the tiles' tree
  set tiles [add_clock_buffer clock_tiles BUFx12f_ASAP7_75t_L [dict get $lanes 0] [expr {$port_y / $dbu}] $root]
  foreach row [lsort -integer [dict keys $pins]] {
    set pin_y [lindex [dict get $pins $row 0] 1]
    set channel_y ""
    foreach y $channels {
      if {$channel_y eq "" || abs($y - $pin_y) < abs($channel_y - $pin_y)} {
        set channel_y $y
      }
    }
    set feed [add_clock_buffer clock_feed_r$row BUFx12f_ASAP7_75t_L [dict get $lanes 0] $channel_y $tiles]
    set middle [add_clock_buffer clock_row_r$row BUFx12f_ASAP7_75t_L $row_x $channel_y $feed]
    foreach side {west east} x $half_x columns {{0 1} {2 3}} {
      set half [add_clock_buffer clock_half_r${row}_$side BUFx12f_ASAP7_75t_L $x $channel_y $middle]
      foreach column $columns {
        lassign [dict get $pins $row $column] pin y
        $pin disconnect
        $pin connect [add_clock_buffer clock_leaf_r${row}_c$column BUFx6f_ASAP7_75t_L \
          [dict get $lanes $column] $y $half]
      }
    }
  }
  puts [format "clocks: trunk of %d buffers, tile rows fed from channels at y %s um, rows split at x %.2f um" \
    [llength $::clock_trunk_cells] [join [lmap y $channels {format %.2f $y}] " and "] $row_x]
}

# Delay the earlier branches behind clock_root, one buffer at a time, until
# the control strip's, the drain strip's and the tiles' registers are
# clocked within about half a buffer of each other at the slow corner. A
# buffer adds about 25 ps, so no branch overshoots by more than the bound.
proc balance_core_clock {} {
  for {set step 0} {$step < 12} {incr step} {
    estimate_parasitics -placement
    set figures [measure_core_clock ss $::env(TILE_SS_LIB)]
    set means [dict create clock_strip [dict get $figures control_mean] \
      clock_drain [dict get $figures drain_mean] clock_tiles [dict get $figures tile_register_mean]]
    puts [format "clocks: control strip %.1f ps, drain strip %.1f ps, tiles %.1f ps" {*}[dict values $means]]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set lag 0.0
    dict for {branch mean} $means {
      if {$latest - $mean > $lag} {
        set lag [expr {$latest - $mean}]
        set earliest $branch
      }
    }
    if {$lag < 15.0} {
      break
    }
    set delay [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $earliest/A] \
      -buffer_name clock_delay -net_name clock_delayed]
    lappend ::clock_trunk_cells [get_name $delay]
  }
}
