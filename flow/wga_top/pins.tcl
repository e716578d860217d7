# Top pins

set pin_pitch 0.192
set group_gap 1.0
set mid_y [expr {$die_height / 2.0 / $dbu}]

proc bus_bits {name low high} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Size each pin layer's pins and find its tracks
foreach layer_name {M4 M6} {
  set layer [$tech findLayer $layer_name]
  set width [$layer getWidth]
  set length [expr {2 * int(ceil([$layer getArea] / double($width) / 2))}]
  lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count step
  set pin_shape($layer_name) [list $width $length $origin $step]
}

# Stack pins from y in steps, alternating M4 and M6 on their tracks, and return the next free y
proc stack_pins {edge names y step} {
  set index 0
  foreach name $names {
    if {[llength [get_ports $name]] != 1} {
      error "pins: no port $name"
    }
    set layer [expr {$index % 2 ? "M6" : "M4"}]
    lassign $::pin_shape($layer) width length origin pitch
    set track_y [expr {$origin + round(($y * $::dbu - $origin) / $pitch) * $pitch}]
    if {$edge eq "west"} {
      set x [expr {$length / 2}]
    } else {
      set x [expr {$::die_width - $length / 2}]
    }
    place_pin -pin_name $name -layer $layer \
      -location [list [expr {$x / double($::dbu)}] [expr {$track_y / double($::dbu)}]] \
      -pin_size [list [expr {$length / double($::dbu)}] [expr {$width / double($::dbu)}]]
    set y [expr {$y + $step}]
    incr index
  }
  return $y
}

proc center_pins {edge names center} {
  set start [expr {$center - ([llength $names] - 1) * $::pin_pitch / 2.0}]
  stack_pins $edge $names $start $::pin_pitch
}

# Find each tile row's height
set row_centers {}
for {set row 0} {$row < 3} {incr row} {
  lappend row_centers [expr {($tile_y0 + $row * $tile_pitch_y + $tile_height / 2.0) / $dbu}]
}

# Place each outer row's logits and scan inputs at its height
foreach row {0 2} {
  set names [concat \
    [bus_bits stream_data [expr {32 * $row}] [expr {32 * $row + 31}]] \
    [bus_bits scan_in [expr {4 * $row}] [expr {4 * $row + 3}]]]
  center_pins west $names [lindex $row_centers $row]
}

# Place core_clk at mid-height
stack_pins west core_clk $mid_y 0

# Stack the middle row's logits and the register port below the clock
set below [concat \
  [lreverse [bus_bits stream_data 32 63]] \
  [lreverse [bus_bits scan_in 4 7]]]
set register_port [concat \
  reg_req reg_write [bus_bits reg_addr 0 15] [bus_bits reg_wdata 0 31] \
  reg_ack [bus_bits reg_rdata 0 31] cfg_clk cfg_rst_n]
set y [stack_pins west $below [expr {$mid_y - $group_gap}] -$pin_pitch]
stack_pins west [lreverse $register_port] [expr {$y - $group_gap}] -$pin_pitch

# Stack the record's shared fields and the top's own chains above the clock
set above [concat \
  core_rst_n scan_en stream_valid stream_ready \
  [bus_bits stream_data 96 191] \
  [bus_bits scan_in 12 15] [bus_bits scan_out 12 15]]
stack_pins west $above [expr {$mid_y + $group_gap}] $pin_pitch

# Place each row's drain word and scan outputs east at its height
for {set row 0} {$row < 3} {incr row} {
  set names [concat \
    [bus_bits drain_data [expr {32 * $row}] [expr {32 * $row + 31}]] \
    [bus_bits scan_out [expr {4 * $row}] [expr {4 * $row + 3}]]]
  set top [center_pins east $names [lindex $row_centers $row]]
  if {$row == 1} {
    stack_pins east drain_valid [expr {$top + $group_gap}] 0
  }
}

# Check that every port has a pin
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "pins: [llength $unplaced] ports have no pin, such as [lindex $unplaced 0]"
}
puts "pins: [llength [$block getBTerms]] ports placed"
