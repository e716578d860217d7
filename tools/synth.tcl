# Synthesis with gatesyn
set top $env(SYNTH_TOP)
set out_dir $env(SYNTH_OUT)
set report_dir $env(SYNTH_REPORTS)
file mkdir $report_dir
set_thread_count $env(SYNTH_THREADS)

# SS libraries: LVT first for units, flops and buffers, then SLVT, then RVT
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef $env(SYNTH_TECH_LEF)
foreach lef $env(SYNTH_CELL_LEFS) {
  read_lef $lef
}

# Keep RVT for the cells that the RTL and the constraints name, SLVT out of
# registers and clock cells, and plain flops to those with a scan twin.
set_dont_use [concat $env(SYNTH_DONT_USE) {
  *_ASAP7_75t_R
  DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL
  DFFHQx4_* DFFLQ* DFFASR* SDF* ICG* DHL* DLL*
}]

# Free the RTL's own clock gate cell. Clock gating is off, so no new gate
# is inferred.
unset_dont_use ICGx1_ASAP7_75t_R

# Aim below the full budget of the stage. With LVT scan flops at SS the
# register leaves 546 ps of the 714 ps cycle for logic, and the target is 500.
set period 714.0
set logic_budget 546.0
set logic_target 500.0
set aim [expr {1.0 - ($logic_budget - $logic_target) / $period}]

# Take a level's own aim where the Makefile gives one. The estimate reads
# the top's wide carry-save trees 60 to 90 ps shorter than the timer does.
if {[info exists ::env(SYNTH_AIM)] && $::env(SYNTH_AIM) ne ""} {
  set aim $::env(SYNTH_AIM)
}
set_layout_estimate -figures [list aim $aim]

# Give each constant output its own tie cell, so that scan stitching can
# take the scan outputs over.
set_tie_cells -per_port

# Keep the RTL's duplicate registers, which split fan-out on purpose.
set_register_policy keep
set_keep_registers

# sources
set blackboxes [expr {[info exists env(SYNTH_BLACKBOX)] ? $env(SYNTH_BLACKBOX) : ""}]
foreach box $blackboxes {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$env(SYNTH_RTL)
link_design $top
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Keep every clock gate of the wrapper, also one that is always enabled.
set clock_gates [get_cells -quiet -hierarchical *.u_cell]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# Keep the inner stages, which guide eqcheck from the RTL to the netlist.
synthesize -effort high -stages $out_dir/stages
report_results
write_netlist $out_dir/1_synth.v

# cell counts by threshold voltage
set counts [dict create LVT 0 SLVT 0 RVT 0]
set areas [dict create LVT 0.0 SLVT 0.0 RVT 0.0]
foreach cell [get_cells -hierarchical *] {
  set name [get_property $cell ref_name]
  if {[string match *_ASAP7_75t_SL $name]} {
    set vt SLVT
  } elseif {[string match *_ASAP7_75t_L $name]} {
    set vt LVT
  } elseif {[string match *_ASAP7_75t_R $name]} {
    set vt RVT
  } else {
    continue
  }
  dict incr counts $vt
  dict set areas $vt [expr {[dict get $areas $vt] + [get_property $cell area]}]
}
set total 0
set total_area 0.0
foreach vt {LVT SLVT RVT} {
  incr total [dict get $counts $vt]
  set total_area [expr {$total_area + [dict get $areas $vt]}]
}
set report [open $report_dir/synth_cells.txt w]
puts $report [format "%-6s %8s %10s %7s" vt cells area_um2 share]
foreach vt {LVT SLVT RVT} {
  puts $report [format "%-6s %8d %10.1f %6.1f%%" $vt [dict get $counts $vt] [dict get $areas $vt] \
    [expr {100.0 * [dict get $counts $vt] / max($total, 1)}]]
}
puts $report [format "%-6s %8d %10.1f" total $total $total_area]
close $report
report_cell_usage > $report_dir/synth_usage.txt
report_estimate > $report_dir/synth_estimate.txt

# worst path of each stage group
report_checks -path_count 20 -format end > $report_dir/synth_paths.txt
if {[info exists env(SYNTH_STAGES)] && $env(SYNTH_STAGES) ne ""} {
  source $env(SYNTH_STAGES)
  set report [open $report_dir/synth_stages.txt w]
  puts $report [format "%-12s %8s %6s  %s" stage slack_ps ends worst_end]
  foreach {stage pattern} $stage_groups {
    set pins [get_pins -hierarchical $pattern/D]
    set worst 1e30
    set worst_pin ""
    foreach pin $pins {
      set slack [get_property $pin slack_max]
      if {$slack < $worst} {
        set worst $slack
        set worst_pin [get_full_name $pin]
      }
    }
    puts $report [format "%-12s %8.1f %6d  %s" $stage $worst [llength $pins] $worst_pin]
  }
  close $report
  foreach {stage pattern} $stage_groups {
    report_checks -to [get_pins -hierarchical $pattern/D] -digits 1 >> $report_dir/synth_stage_paths.txt
  }
}
