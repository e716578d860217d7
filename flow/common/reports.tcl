# Stage reports

# Write the timing, stage, cell and area reports of a saved stage, and print
# its main figures on one line.
proc report_stage {name stage_groups} {
  set folder $::env(REPORTS_DIR)
  file mkdir $folder

  # timing at the slow corner
  report_checks -path_delay max -corner ss -group_path_count 20 -format end > $folder/${name}_ends.rpt
  report_checks -path_delay max -corner ss -group_path_count 5 -digits 1 \
    -fields {slew capacitance fanout} > $folder/${name}_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/${name}_limits.rpt
  check_setup -verbose > $folder/${name}_check.rpt
  set wns [worst_slack -max -corner ss]
  set tns [total_negative_slack -max -corner ss]

  # hold at both corners
  report_checks -path_delay min -corner ff -group_path_count 20 -format end > $folder/${name}_hold_ends.rpt
  report_checks -path_delay min -corner ff -group_path_count 5 -digits 1 > $folder/${name}_hold_paths.rpt
  set hold_ff [worst_slack -min -corner ff]
  set hold_ss [worst_slack -min -corner ss]
  set hold_tns [expr {[total_negative_slack -min -corner ff] + [total_negative_slack -min -corner ss]}]

  # clock tree, once it is built
  set clock_line ""
  if {[get_property [lindex [all_clocks] 0] is_propagated]} {
    set file [open $folder/${name}_clock.rpt w]
    foreach corner {ss ff} {
      with_output_to_variable latency {report_clock_latency -corner $corner -digits 1}
      with_output_to_variable skew {report_clock_skew -corner $corner -digits 1}
      puts $file "corner $corner\n$latency\n$skew"
    }
    close $file
    set clock_line ", clock tree in $folder/${name}_clock.rpt"
  }

  # worst path of each stage
  set table [open $folder/${name}_stages.rpt w]
  puts $table [format "%-12s %9s %9s  %s" stage arrival slack "start -> end"]
  foreach {stage pattern} $stage_groups {
    set ends [get_pins -hierarchical $pattern/D]
    set path [lindex [find_timing_paths -to $ends -path_delay max -corner ss] 0]
    puts $table [format "%-12s %9.1f %9.1f  %s -> %s" $stage \
      [get_property $path arrival] [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  close $table
  foreach {stage pattern} $stage_groups {
    report_checks -to [get_pins -hierarchical $pattern/D] -path_delay max -corner ss -digits 1 \
      >> $folder/${name}_stage_paths.rpt
  }

  # cells by threshold voltage, and utilization without fill
  set block [ord::get_db_block]
  set counts {}
  set area 0.0
  set core [$block getCoreArea]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    set vt other
    if {![string match *TAP* [$master getType]] && ![$master isEndCap]} {
      regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> vt
    }
    dict incr counts $vt
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set total 0
  foreach vt {L SL R} {
    if {[dict exists $counts $vt]} {
      incr total [dict get $counts $vt]
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set figures [open $folder/${name}_cells.rpt w]
  foreach {vt label} {L LVT SL SLVT R RVT other taps} {
    set count [expr {[dict exists $counts $vt] ? [dict get $counts $vt] : 0}]
    puts $figures [format "%-8s %8d %6.1f%%" $label $count [expr {100.0 * $count / $total}]]
  }
  puts $figures [format "%-8s %8d  (without taps)" total $total]
  puts $figures [format "area %.1f um2, core %.1f um2, utilization %.1f%%" [expr {$area / $dbu / $dbu}] \
    [expr {double([$core area]) / $dbu / $dbu}] [expr {100.0 * $area / [$core area]}]]
  close $figures
  report_design_area

  set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
  puts [format "%s: WNS %.1f ps, TNS %.1f ps at ss, hold %.1f ps at ff, %.1f ps at ss, hold TNS %.1f ps, %d cells, SLVT %.1f%%, utilization %.1f%%%s" \
    $name $wns $tns $hold_ff $hold_ss $hold_tns $total [expr {100.0 * $slvt / $total}] \
    [expr {100.0 * $area / [$core area]}] $clock_line]
}
