# Top floorplan
set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/common/libraries.tcl
source $flow_dir/common/scan.tcl

# Read the kit, the tile abstract and the netlist
read_liberty -corner ss $::env(TILE_SS_LIB)
read_liberty -corner ff $::env(TILE_FF_LIB)
read_lef $::env(TECH_LEF)
foreach file [concat $::env(SC_LEF) $::env(TILE_LEF)] {
  read_lef $file
}
read_verilog $::env(RESULTS_DIR)/1_synth.v
link_design $::env(DESIGN_NAME)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc to_dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

proc snap_up {value grid} {
  return [expr {int(ceil(double($value) / $grid)) * $grid}]
}

proc lcm {a b} {
  set x $a
  set y $b
  while {$y != 0} {
    set t [expr {$x % $y}]
    set x $y
    set y $t
  }
  return [expr {$a / $x * $b}]
}

# Swap each flop for its scan twin first, so that the strips are sized for
# the cells that will be placed. The scan inputs stay open until stitching.
set scan_twins {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set swapped [swap_scan_flops $scan_twins scan_en]
puts "floorplan: $swapped flops swapped to scan flops"

# Re-register each tile-row chain on a rising edge before its scan_out. The
# east tile's chain leaves a lockup latch on the falling edge, which a port
# budget of half a period cannot take. D and SI both follow the chain, so
# the flop shifts in either mode.
set core_clock_net [[$block findBTerm core_clk] getNet]
set enable_net [[$block findBTerm scan_en] getNet]
set retime_master [$db findMaster SDFHx1_ASAP7_75t_L]
for {set chain 0} {$chain < 12} {incr chain} {
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set tile_pin ""
  foreach iterm [$port_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isOutputSignal]} {
      set tile_pin $iterm
    }
  }
  if {$tile_pin eq ""} {
    error "floorplan: scan_out\[$chain\] is not driven by a tile"
  }
  set chain_net [odb::dbNet_create $block "scan_retime_in_$chain"]
  $tile_pin disconnect
  $tile_pin connect $chain_net
  set flop [odb::dbInst_create $block $retime_master "scan_retime_$chain"]
  [$flop findITerm D] connect $chain_net
  [$flop findITerm SI] connect $chain_net
  [$flop findITerm CLK] connect $core_clock_net
  [$flop findITerm SE] connect $enable_net
  [$flop findITerm QN] connect $port_net
}
puts "floorplan: 12 tile-row chains re-registered before scan_out\[11:0\]"

# Query the tile outline and the site
set tile_master [$db findMaster wga_tile]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]
foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]

# Put tile origins on the site grid in x, and in y on the pitch of both pin layers
set tech [$db getTech]
set pin_pitch_m4 [[$tech findLayer M4] getPitch]
set pin_pitch_m6 [[$tech findLayer M6] getPitch]
set tile_grid_x $site_width
set tile_grid_y [lcm $pin_pitch_m4 $pin_pitch_m6]

# Planned margins
set core_margin [to_dbu 1.08]
set channel_planned [to_dbu 5.0]
set halo [to_dbu 0.54]
set drain_width_planned [to_dbu 3.0]
set control_density 0.66

# Allow for what placement, the clock tree, hold repair and repair on the
# global routes add to the cells, 16% as measured on this design through
# routing, so that the routed strip meets its density.
set repair_growth 0.16

# Assign each cell by its module: a regeneration pipeline's to its own fence,
# the drain aligner's to the drain strip, the rest to the control strip. The
# reset tree's leaves go where the cells they reset are, like unnamed gates.
set fence_of [dict create]
set unnamed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp {^u_regen_r(\d)\.} $name -> row]} {
    dict set fence_of $inst regen_r$row
  } elseif {[string match u_drain_align.* $name]} {
    dict set fence_of $inst drain
  } elseif {[regexp {^_\d+_$} $name] || [string match u_reset_tree.* $name]} {
    lappend unnamed $inst
  } else {
    dict set fence_of $inst control
  }
}

# Add any register that re-times a tile row's chain before scan_out[11:0]
for {set chain 0} {$chain < 12} {incr chain} {
  foreach iterm [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm isOutputSignal] && [$master isSequential] && ![$master isBlock]} {
      dict set fence_of $inst drain
    }
  }
}

# A flat netlist names only registers by their module. Give each unnamed
# gate the fence of the cells it drives where they all agree, pass by pass
# back through the logic cones, so that a gate sits with the registers that
# capture its result. A gate that drives no fenced cell takes the fence of
# the cells that drive it, if they agree. Gates whose neighbours never agree
# stay in the control strip.
proc neighbour_fences {inst side} {
  set fences {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {($side eq "loads") != [$iterm isOutputSignal]} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [dict exists $::fence_of $neighbour]} {
        lappend fences [dict get $::fence_of $neighbour]
      }
    }
  }
  return [lsort -unique $fences]
}

set pending $unnamed
foreach side {loads drivers} {
  while {[llength $pending] > 0} {
    set left {}
    foreach inst $pending {
      set fences [neighbour_fences $inst $side]
      if {[llength $fences] == 1} {
        dict set fence_of $inst [lindex $fences 0]
      } else {
        lappend left $inst
      }
    }
    if {[llength $left] == [llength $pending]} {
      break
    }
    set pending $left
  }
}
foreach inst $pending {
  dict set fence_of $inst control
}
puts "floorplan: [expr {[llength $unnamed] - [llength $pending]}] of [llength $unnamed] unnamed gates and reset leaves follow their neighbours' fence"

# Sum the cell area of each fence
set fence_area [dict create control 0.0 drain 0.0 regen_r0 0.0 regen_r1 0.0 regen_r2 0.0]
set fence_insts [dict create control {} drain {} regen_r0 {} regen_r1 {} regen_r2 {}]
dict for {inst fence} $fence_of {
  set master [$inst getMaster]
  dict set fence_area $fence [expr {[dict get $fence_area $fence] + double([$master getWidth]) * [$master getHeight]}]
  dict lappend fence_insts $fence $inst
}
set drain_area [dict get $fence_area drain]
set control_area 0.0
foreach fence {control regen_r0 regen_r1 regen_r2} {
  set control_area [expr {$control_area + [dict get $fence_area $fence]}]
}
set top_area [expr {$control_area + $drain_area}]

# Derive the die height from three tile rows
set core_lly $core_margin
set tile_y0 [snap_up [expr {$core_lly + $halo}] $tile_grid_y]
set tile_pitch_y [snap_up [expr {$tile_height + $channel_planned}] $tile_grid_y]
set channel_y [expr {$tile_pitch_y - $tile_height}]
set array_top [expr {$tile_y0 + 2 * $tile_pitch_y + $tile_height}]
set core_ury [expr {$core_lly + [snap_up [expr {$array_top + $halo - $core_lly}] $row_height]}]
set core_height [expr {$core_ury - $core_lly}]
set die_height [expr {$core_ury + $core_margin}]

# Size the control strip at its density over the full core height
set core_llx $core_margin
set control_width_planned [expr {$control_area * (1 + $repair_growth) / ($control_density * $core_height)}]
set tile_pitch_x [snap_up [expr {$tile_width + $channel_planned}] $tile_grid_x]
set channel_x [expr {$tile_pitch_x - $tile_width}]
set tile_x0 [snap_up [expr {$core_llx + $control_width_planned + $channel_x}] $tile_grid_x]
set control_east [expr {$tile_x0 - $channel_x}]
set control_width [expr {$control_east - $core_llx}]

# Derive the die width, with the drain strip along the east edge
set array_east [expr {$tile_x0 + 3 * $tile_pitch_x + $tile_width}]
set drain_west [expr {$array_east + $channel_x}]
set core_urx [expr {$core_llx + [snap_up [expr {$drain_west + $drain_width_planned - $core_llx}] $site_width]}]
set drain_width [expr {$core_urx - $drain_west}]
set die_width [expr {$core_urx + $core_margin}]

puts [format "floorplan: tile %.3f x %.3f um, channels %.3f (x) and %.3f (y) um" \
  [expr {$tile_width / double($dbu)}] [expr {$tile_height / double($dbu)}] \
  [expr {$channel_x / double($dbu)}] [expr {$channel_y / double($dbu)}]]
puts [format "floorplan: top cell area %.1f um2, control strip %.1f um2, drain strip %.1f um2" \
  [expr {$top_area / $dbu / $dbu}] [expr {$control_area / $dbu / $dbu}] [expr {$drain_area / $dbu / $dbu}]]
puts [format "floorplan: control strip %.3f um wide (%.3f at %.2f with %.0f%% growth), drain strip %.3f um wide" \
  [expr {$control_width / double($dbu)}] [expr {$control_width_planned / $dbu}] $control_density \
  [expr {100 * $repair_growth}] \
  [expr {$drain_width / double($dbu)}]]
puts [format "floorplan: die %.3f x %.3f um" [expr {$die_width / double($dbu)}] [expr {$die_height / double($dbu)}]]

# Make the die and rows
initialize_floorplan \
  -die_area [list 0 0 [expr {$die_width / double($dbu)}] [expr {$die_height / double($dbu)}]] \
  -core_area [list [expr {$core_llx / double($dbu)}] [expr {$core_lly / double($dbu)}] \
    [expr {$core_urx / double($dbu)}] [expr {$core_ury / double($dbu)}]] \
  -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Place the tiles, all R0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tile_master} {
    continue
  }
  if {![regexp {^u_tile_r(\d+)_c(\d+)$} [$inst getName] -> row column]} {
    error "floorplan: tile instance [$inst getName] has no row and column in its name"
  }
  set x [expr {$tile_x0 + $column * $tile_pitch_x}]
  set y [expr {$tile_y0 + $row * $tile_pitch_y}]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# Keep cells off the tiles and their halos
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tile_master} {
    continue
  }
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Cut rows around the tiles and place taps
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x [expr {$halo / double($dbu)}] \
  -halo_width_y [expr {$halo / double($dbu)}]

proc make_fence {name boxes insts} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  set cell_area 0.0
  foreach inst $insts {
    $group addInst $inst
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  set fence_area 0.0
  foreach box $boxes {
    lassign $box llx lly urx ury
    set fence_area [expr {$fence_area + double($urx - $llx) * ($ury - $lly)}]
  }
  puts [format "floorplan: fence %s holds %d cells, %.1f of %.1f um2 (%.1f%%)" $name [llength $insts] \
    [expr {$cell_area / $::dbu / $::dbu}] [expr {$fence_area / $::dbu / $::dbu}] [expr {100 * $cell_area / $fence_area}]]
}

# Fence the drain strip
make_fence drain [list [list $drain_west $core_lly $core_urx $core_ury]] [dict get $fence_insts drain]

# Fence each regeneration pipeline on the east side of the strip, beside
# its tile row and as tall as the tile, at the strip's density. The rest of
# the strip, a column along the west pins and the bands level with the
# channels, is the control fence.
set control_boxes {}
set control_floor $core_lly
for {set row 0} {$row < 3} {incr row} {
  set regen_lly [expr {$core_lly + ($tile_y0 + $row * $tile_pitch_y - $core_lly) / $row_height * $row_height}]
  set regen_ury [expr {$core_lly + [snap_up [expr {$tile_y0 + $row * $tile_pitch_y + $tile_height - $core_lly}] $row_height]}]
  set regen_width [snap_up [expr {[dict get $fence_area regen_r$row] * (1 + $repair_growth) / ($control_density * ($regen_ury - $regen_lly))}] $site_width]
  set regen_llx [expr {max($core_llx, $control_east - $regen_width)}]
  make_fence regen_r$row [list [list $regen_llx $regen_lly $control_east $regen_ury]] [dict get $fence_insts regen_r$row]
  lappend control_boxes [list $core_llx $control_floor $control_east $regen_lly]
  if {$regen_llx > $core_llx} {
    lappend control_boxes [list $core_llx $regen_lly $regen_llx $regen_ury]
  }
  set control_floor $regen_ury
}
lappend control_boxes [list $core_llx $control_floor $control_east $core_ury]
make_fence control $control_boxes [dict get $fence_insts control]

# Place the pins and build the grid
source $flow_dir/wga_top/pins.tcl
source $flow_dir/wga_top/pdn.tcl

write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def
