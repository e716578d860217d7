# Flat timing across the hierarchy

# A timing session reports its failure to the session that started it.
set worker [info exists ::env(FLAT_CORNER)]
proc fail {reason} {
  if {$::worker} {
    puts "flat_timing: error: $reason"
  } else {
    puts "CHECK flat_timing FAIL: $reason"
  }
  exit 1
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# tile array
set rows 3
set columns 4

# mean of the early and late clock arrival at a clock pin
proc clock_arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  return [expr {($late + $early) / 2.0}]
}

# mean clock arrival over registers
proc mean_arrival {cells} {
  set sum 0.0
  foreach cell $cells {
    set sum [expr {$sum + [clock_arrival [get_pins -of_objects $cell -filter "is_clock"]]}]
  }
  return [expr {$sum / [llength $cells]}]
}

# Time the worst register path between two groups and print a BOUNDARY
# line. Also return the cells at both ends of the boundary.
proc time_boundary {name sources targets} {
  set paths [find_timing_paths -from $sources -to $targets -path_delay min \
    -group_path_count 100000 -endpoint_path_count 100 -unique_paths_to_endpoint]
  if {![llength $paths]} {
    fail "boundary $name has no timed register path"
  }
  # worst slack and the registers at both ends of the boundary
  set worst ""
  set starts {}
  set ends {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_path $path
    }
    set start [get_cells -of_objects [get_property $path startpoint]]
    set end [get_cells -of_objects [get_property $path endpoint]]
    dict set starts [get_full_name $start] $start
    dict set ends [get_full_name $end] $end
  }
  set start [get_full_name [get_property $worst_path startpoint]]
  set end [get_full_name [get_property $worst_path endpoint]]
  puts [format "BOUNDARY %s %.1f %d %d %s %s" $name $worst [dict size $starts] [dict size $ends] $start $end]
  return [list [dict values $starts] [dict values $ends]]
}

# Time the flat design at one corner and mode, and print its figures.
# This part runs in a session of its own, because one session holds one
# corner.
proc measure {corner mode} {
  global rows columns

  # read libraries and netlists
  foreach file $::env(${corner}_LIB_FILES) {
    read_liberty $file
  }
  read_verilog $::env(FLAT_TILE_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design wga_top

  # read parasitics of the top and of every tile
  read_spef $::env(FLAT_TOP_SPEF)
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      read_spef -path u_tile_r${row}_c${column} $::env(FLAT_TILE_SPEF)
    }
  }

  # constraints with a built tree
  set ::clock_tree_built 1
  read_sdc $::env(FLAT_SDC)
  set_propagated_clock [all_clocks]
  puts "flat_timing: $corner $mode, [llength [get_cells -hierarchical *]] cells read"

  # whole design
  set setup_worst [sta::worst_slack_cmd max]
  set hold_worst [sta::worst_slack_cmd min]
  set setup_total [sta::total_negative_slack_cmd max]
  set hold_total [sta::total_negative_slack_cmd min]
  puts [format "DESIGN setup %.1f %.1f" [sta::time_sta_ui $setup_worst] [sta::time_sta_ui $setup_total]]
  puts [format "DESIGN hold %.1f %.1f" [sta::time_sta_ui $hold_worst] [sta::time_sta_ui $hold_total]]

  # sort core_clk registers into tiles and strips
  set groups {}
  set clock_pins [all_registers -clock core_clk -edge_triggered -clock_pins]
  if {![llength $clock_pins]} {
    fail "no core_clk register found"
  }
  set arrivals {}
  foreach pin $clock_pins {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    lappend arrivals [list [clock_arrival $pin] $name]
    if {[regexp {^(u_tile_r\d+_c\d+)/} $name -> tile]} {
      dict lappend groups $tile $cell
    } elseif {[regexp {^u_drain_align[./]} $name]} {
      dict lappend groups drain $cell
    } elseif {![string match scan_retime* $name]} {
      dict lappend groups control $cell
    }
  }
  foreach group {control drain} {
    if {![dict exists $groups $group]} {
      fail "no $group strip register found"
    }
  }

  # skew across the hierarchy
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] low low_cell
  lassign [lindex $arrivals end] high high_cell
  puts [format "SKEW flat %.1f %d %s %s" [expr {$high - $low}] [llength $arrivals] $low_cell $high_cell]

  # tile and strip boundaries
  set control [dict get $groups control]
  set drain [dict get $groups drain]
  for {set row 0} {$row < $rows} {incr row} {
    set tiles {}
    for {set column 0} {$column < $columns} {incr column} {
      set tile u_tile_r${row}_c${column}
      if {![dict exists $groups $tile]} {
        fail "no core_clk register found in $tile"
      }
      lappend tiles [dict get $groups $tile]
    }
    time_boundary control-r${row}_c0 $control [lindex $tiles 0]
    for {set column 0} {$column < $columns - 1} {incr column} {
      set next [expr {$column + 1}]
      set name r${row}_c${column}-r${row}_c${next}
      lassign [time_boundary $name [lindex $tiles $column] [lindex $tiles $next]] starts ends
      set difference [expr {[mean_arrival $ends] - [mean_arrival $starts]}]
      puts [format "SKEW %s %.1f" $name $difference]
    }
    time_boundary r${row}_c3-drain [lindex $tiles end] $drain
  }
  puts "FLAT_DONE $corner $mode"
}

if {$worker} {
  measure $::env(FLAT_CORNER) $::env(FLAT_MODE)
  exit 0
}

# Run each corner and mode in a session of its own and collect the lines.
set skew_limit [env_or FLAT_SKEW_LIMIT 120]
set boundary_skew_limit [env_or FLAT_BOUNDARY_SKEW_LIMIT 40]
set corners [env_or FLAT_CORNERS "SS FF"]
set modes [env_or FLAT_MODES "func"]
foreach variable {FLAT_TOP_NETLIST FLAT_TILE_NETLIST FLAT_TOP_SPEF FLAT_TILE_SPEF} {
  set file [env_or $variable ""]
  if {$file eq "" || ![file exists $file]} {
    fail "no input for $variable"
  }
}
set results {}
foreach mode $modes {
  set sdc constraints/wga_top.$mode.sdc
  if {![file exists $sdc]} {
    fail "no constraints $sdc"
  }
  foreach corner $corners {
    if {[env_or ${corner}_LIB_FILES ""] eq ""} {
      fail "no Liberty files for $corner (set ${corner}_LIB_FILES)"
    }
    set ::env(FLAT_CORNER) $corner
    set ::env(FLAT_MODE) $mode
    set ::env(FLAT_SDC) $sdc
    # The timer runs this script again as one session a corner and mode:
    # FLAT_TIMER names its command line, and OpenSTA stands in without it.
    set command [list {*}[env_or FLAT_TIMER "sta -no_init -no_splash"] -threads [env_or FLAT_THREADS 4] \
      -exit [info script]]
    puts "flat_timing: timing $corner $mode"
    set started [clock seconds]

    # keep the child's whole log, and its figures and errors here
    set done 0
    set error ""
    set log [open [file join [env_or FLAT_LOG_DIR build/checks] flat_timing_${corner}_$mode.log] w]
    set channel [open "|$command 2>@1" r]
    while {[gets $channel line] >= 0} {
      puts $log $line
      if {[regexp {^(DESIGN|BOUNDARY|SKEW) } $line]} {
        dict lappend results "$corner $mode" $line
      } elseif {$line eq "FLAT_DONE $corner $mode"} {
        set done 1
      } elseif {[regexp {^(flat_timing: error: (.*)|Error.*)$} $line -> error]} {
        puts $line
      } elseif {[string match "flat_timing:*" $line]} {
        puts $line
      }
    }
    close $log
    if {[catch {close $channel}]} {
      fail "timing session for $corner $mode ended with an error: $error"
    }
    if {!$done} {
      fail "timing session for $corner $mode did not finish"
    }
    puts "flat_timing: $corner $mode took [expr {[clock seconds] - $started}] s"
  }
}

# tables and verdict
set failures {}
dict for {key lines} $results {
  lassign $key corner mode
  set boundaries 0
  set pairs 0
  puts ""
  puts "$corner $mode"
  puts [format "  %-20s %10s %10s" check worst_ps total_ps]
  foreach line $lines {
    switch [lindex $line 0] {
      DESIGN {
        lassign $line - kind worst total
        puts [format "  %-20s %10.1f %10.1f" $kind $worst $total]
        if {$worst < 0} {
          lappend failures "$corner $mode $kind slack $worst ps"
        }
      }
    }
  }
  puts [format "  %-20s %10s %8s %8s  %s" boundary hold_ps starts ends "worst path"]
  foreach line $lines {
    if {[lindex $line 0] ne "BOUNDARY"} continue
    lassign $line - name slack starts ends start end
    incr boundaries
    puts [format "  %-20s %10.1f %8d %8d  %s -> %s" $name $slack $starts $ends $start $end]
    if {$slack < 0} {
      lappend failures "$corner $mode hold $slack ps on $name"
    }
  }
  puts [format "  %-20s %10s %10s" skew ps limit_ps]
  foreach line $lines {
    if {[lindex $line 0] ne "SKEW"} continue
    set name [lindex $line 1]
    set skew [lindex $line 2]
    if {$name eq "flat"} {
      set limit $skew_limit
      puts [format "  %-20s %10.1f %10s  %s registers, %s to %s" $name $skew $limit {*}[lrange $line 3 end]]
    } else {
      set limit $boundary_skew_limit
      incr pairs
      puts [format "  %-20s %10.1f %10s" $name $skew $limit]
    }
    if {abs($skew) > $limit} {
      lappend failures "$corner $mode skew [format %.1f $skew] ps on $name, above $limit ps"
    }
  }
  if {$boundaries != 15 || $pairs != 9} {
    lappend failures "$corner $mode reported $boundaries boundaries and $pairs tile pairs, expected 15 and 9"
  }
}
if {[dict size $results] != [llength $corners] * [llength $modes]} {
  fail "[dict size $results] of [expr {[llength $corners] * [llength $modes]}] sessions gave figures"
}

puts ""
foreach failure $failures {
  puts "flat_timing: $failure"
}
if {[llength $failures]} {
  fail "[llength $failures] figures out of bounds, first: [lindex $failures 0]"
}
puts "CHECK flat_timing PASS"
