# Top placement
set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/common/libraries.tcl
source $flow_dir/common/reports.tcl
read_liberty -corner ss $::env(TILE_SS_LIB)
read_liberty -corner ff $::env(TILE_FF_LIB)
read_db $::env(RESULTS_DIR)/2_floorplan.odb
source $flow_dir/common/settings.tcl
source $flow_dir/wga_top/fences.tcl

set block [ord::get_db_block]

# Spread the cells to the control strip's density, with room for what
# timing-driven placement and repair add
set fence_area 0.0
set cell_area 0.0
foreach region [$block getRegions] {
  if {[$region getName] eq "drain"} {
    continue
  }
  foreach box [$region getBoundaries] {
    set fence_area [expr {$fence_area + double([$box getDX]) * [$box getDY]}]
  }
  foreach inst [[lindex [$region getGroups] 0] getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set density [expr {min(0.9, $cell_area / $fence_area + 0.10)}]
puts [format "place: control strip at %.1f%% before placement, density %.2f" [expr {100 * $cell_area / $fence_area}] $density]

# Place once for wire length, then stitch the top's own chains by location
global_placement -density $density
source $flow_dir/wga_top/scan.tcl
set lengths [stitch_top_chains {{scan_in[12] scan_out[12]} {scan_in[13] scan_out[13]} {scan_in[14] scan_out[14]}} \
  {scan_in[15] scan_out[15]}]
dict for {port length} $lengths {
  puts "place: chain from $port, $length flops"
}

# Buffer every port, so that no outside wire meets logic
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
join_fences place

# Place again, weighting late nets and sizing on the way
global_placement -incremental -timing_driven -density $density

# Repair slew, capacitance and fanout, which gives scan_en its buffer tree
estimate_parasitics -placement
repair_design

# Legalize
join_fences place
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
source $flow_dir/wga_top/stages.tcl
report_stage 3_place $stage_groups

proc strip_utilization {name llx lly urx ury} {
  set cell_area 0.0
  set tap_area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x < $llx || $x >= $urx || $y < $lly || $y >= $ury} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set strip_area [expr {double($urx - $llx) * ($ury - $lly)}]
  puts [format "place: %s strip %.1f um2, cells %.1f um2 (%.1f%%), taps %.1f um2" $name \
    [expr {$strip_area / $::dbu / $::dbu}] [expr {$cell_area / $::dbu / $::dbu}] \
    [expr {100.0 * $cell_area / $strip_area}] [expr {$tap_area / $::dbu / $::dbu}]]
}

# Report utilization over each strip
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach region [$block getRegions] {
  set name [$region getName]
  if {$name ni {control drain}} {
    continue
  }
  set llx [$core xMax]
  set urx [$core xMin]
  foreach box [$region getBoundaries] {
    set llx [expr {min($llx, [$box xMin])}]
    set urx [expr {max($urx, [$box xMax])}]
  }
  strip_utilization $name $llx [$core yMin] $urx [$core yMax]
}

# Check the grid and estimate its drop, with the extraction rules' resistance
# on M8 and M9, which the kit's LEF lacks
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD
check_power_grid -net VSS
analyze_power_grid -net VDD -corner ss
analyze_power_grid -net VSS -corner ss

write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
