# Tile floorplan
set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/common/libraries.tcl
source $flow_dir/common/scan.tcl

read_lef $::env(TECH_LEF)
foreach file $::env(SC_LEF) {
  read_lef $file
}
read_verilog $::env(RESULTS_DIR)/1_synth.v
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc master_area {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Size the core from the synthesized cells and what scan adds: each flop
# grows to its scan twin, and each chain gains a lockup latch.
set scan_twins {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set lockup_latch DLLx1_ASAP7_75t_R
set chain_count 4
set db [ord::get_db]
set cell_area 0.0
set scan_growth [expr {$chain_count * [master_area [$db findMaster $lockup_latch]]}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[dict exists $scan_twins [$master getName]]} {
    set twin [$db findMaster [dict get $scan_twins [$master getName]]]
    set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
  }
}

# Fill the core to 70% in whole rows and sites, with a margin of two rows
# for the edge pins, and make the outline 1.5 times as tall as wide. Taps,
# port buffers, the clock tree and hold buffers add 7.7% to the cells
# through routing, so the core is sized for the routed tile.
set utilization 0.70
set growth 0.08
set aspect 1.5
set site [[lindex [$db getLibs] 0] findSite asap7sc7p5t]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_margin [expr {2 * $row_height}]
set core_area [expr {($cell_area + $scan_growth) * (1.0 + $growth) / $utilization}]
set sites [expr {int(ceil(sqrt($core_area / $aspect) / $site_width))}]
set die_width [expr {$sites * $site_width + 2 * $core_margin}]
set rows [expr {int(ceil(($aspect * $die_width - 2 * $core_margin) / $row_height))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, scan growth %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $scan_growth $core_width $core_height $die_width $die_height]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
source $flow_dir/common/settings.tcl

# scan flops
set swapped [swap_scan_flops $scan_twins scan_en]
puts "floorplan: $swapped flops swapped to scan flops"

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# Build the grid from M1 and M2 rails, M5 and M6 straps, with the M6 straps
# as the block's power pins, where the top's M7 straps land.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

# Place the ports in data-flow order from north to south, inputs on the
# west edge and outputs on the east edge, each output at the height of its
# input so that the wires between neighbouring tiles run straight. Slots
# alternate between M4 and M6 and leave one free slot between groups.
set pin_groups {
  g_in g_out
  core_clk {}
  h_in h_out
  ctl_in ctl_out
  rst_in rst_out
  drain_in drain_out
  scan_en {}
  scan_in scan_out
}
set slots {}
foreach {west east} $pin_groups {
  set inputs [lsort -dictionary [lmap port [get_ports $west*] {get_name $port}]]
  set outputs {}
  if {$east ne ""} {
    set outputs [lsort -dictionary [lmap port [get_ports $east*] {get_name $port}]]
  }
  foreach input $inputs output [lrange $outputs 0 [expr {[llength $inputs] - 1}]] {
    lappend slots [list $input $output]
  }
  lappend slots {}
}
set slots [lrange [lreverse $slots] 1 end]
set slot_pitch [expr {$core_height / [llength $slots]}]
set pin_layers {M4 M6}
set tracks {}
foreach layer $pin_layers {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  lassign [[$block findTrackGrid $tech_layer] getGridPatternY 0] origin count step
  set width [expr {double([$tech_layer getWidth]) / $dbu}]
  dict set tracks $layer [list [expr {double($origin) / $dbu}] [expr {double($step) / $dbu}] $width]
}
set pin_length 0.192
set index 0
foreach slot $slots {
  set layer [lindex $pin_layers [expr {$index % 2}]]
  lassign [dict get $tracks $layer] offset pitch width
  set target [expr {$core_margin + ($index + 0.5) * $slot_pitch}]
  set y [expr {$offset + round(($target - $offset) / $pitch) * $pitch}]
  lassign $slot input output
  if {$input ne ""} {
    place_pin -pin_name $input -layer $layer -location [list [expr {$pin_length / 2}] $y] \
      -pin_size [list $pin_length $width]
  }
  if {$output ne ""} {
    place_pin -pin_name $output -layer $layer -location [list [expr {$die_width - $pin_length / 2}] $y] \
      -pin_size [list $pin_length $width]
  }
  incr index
}

write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def
