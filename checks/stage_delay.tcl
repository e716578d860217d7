# Arithmetic stage delays

# endpoint registers of each stage, by unit and name prefix
set stage_table {
  regen {
    fixed     {fixed_}
    delta     {delta}
    scale     {scaled_}
    power     {power_}
    interp    {interp_}
    mantissa  {mantissa}
    normalize {norm_}
    round     {lane_g g_token}
  }
  lse {
    fixed     {lse_}
  }
  lane {
    multiply_1 {u_mul.stage_}
    multiply_2 {u_mul.product_}
    prepare    {u_prepare.}
    align      {u_align.}
    add        {u_add.}
    normalize  {u_normalize.}
    round      {g_word*.accumulator g_word*.shadow}
  }
}

# unit index and register name of each kind
set unit_patterns {
  regen {^u_regen_r(\d+)\.(.+)$}
  lse   {^u_unpacker\.()(lse_.+)$}
  lane  {^g_lane\[(\d+)\]\.u_lane\.(.+)$}
}

# Token control of a lane is no arithmetic stage. Any other register of a
# unit that fits no stage fails the check, so that a new stage is not missed.
set control_prefixes {
  regen {}
  lse   {}
  lane  {valid_ step_ select_1 first_1 last_ read_select shifting shadow_valid}
}

# A timing session reports its failure to the session that started it. The
# table file, once open, gets the verdict too.
set worker [info exists ::env(STAGE_LEVEL)]
set table ""
proc fail {reason} {
  if {$::worker} {
    puts "stage_delay: error: $reason"
  } else {
    emit "CHECK stage_delay FAIL: $reason"
    close_table
  }
  exit 1
}

# Print a line of the table, and copy it to the table file if one is open.
proc emit {line} {
  puts $line
  if {$::table ne ""} {
    puts $::table $line
  }
}

# Close the table file, since the timer's exit does not flush it.
proc close_table {} {
  if {$::table ne ""} {
    close $::table
    set ::table ""
  }
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Fail if a driver with loads has no parasitics, which a SPEF of another
# view of the design would leave.
proc check_annotation {level spef} {
  with_output_to_variable report {
    report_parasitic_annotation -report_unannotated
  }
  set missing {}
  foreach line [split $report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
      set driver [get_ports -quiet $name]
    }
    if {![llength $driver]} {
      fail "cannot read the annotation report of $level: $line"
    }
    set net [get_nets -quiet -of_objects $driver]
    if {![llength $net]} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] ||
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    fail "[llength $missing] loaded drivers of $level have no parasitics in $spef, such as [lindex $missing 0]"
  }
}

# Time one level and print a STAGE line for each unit and stage. This part
# runs in its own session, because one session holds one layout.
proc measure_level {level} {
  global stage_table unit_patterns control_prefixes
  set design $::env(STAGE_DESIGN)
  set spef [env_or STAGE_SPEF ""]
  set sdc $::env(STAGE_SDC)
  set paths_file [env_or STAGE_PATHS ""]

  # read libraries and design
  foreach file $::env(SS_LIB_FILES) {
    read_liberty $file
  }
  foreach file [env_or STAGE_MACRO_LIBS ""] {
    read_liberty $file
  }
  if {[string match *.def $design]} {
    read_lef $::env(TECH_LEF)
    foreach file [concat $::env(SC_LEF) [env_or STAGE_MACRO_LEFS ""]] {
      read_lef $file
    }
    read_def $design
  } else {
    read_verilog $design
    link_design $level
  }

  # Propagate the clock once a tree is built, and tell the port constraints.
  set ::clock_tree_built 0
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet core_clk] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set ::clock_tree_built 1
    }
  }
  read_sdc $sdc
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
    set clock "propagated"
  } else {
    set clock "ideal"
  }

  # parasitics
  if {$spef ne ""} {
    if {!$::clock_tree_built} {
      fail "parasitics given for $level, but its core_clk has no tree"
    }
    read_spef $spef
    check_annotation $level $spef
    set wires "extracted"
  } elseif {[string match *.def $design]} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    set wires "estimated from placement"
  } else {
    set wires "none"
  }
  puts "stage_delay: $level, clock $clock, wires $wires"
  puts "STAGE_VIEW [list $level $clock $wires]"

  # sort registers into units and stages
  set groups {}
  set unsorted {}
  foreach cell [all_registers -cells -edge_triggered] {
    set name [get_full_name $cell]
    dict for {kind pattern} $unit_patterns {
      if {![regexp $pattern $name -> index rest]} continue
      set sorted 0
      dict for {stage prefixes} [dict get $stage_table $kind] {
        foreach prefix $prefixes {
          if {[string match $prefix* $rest]} {
            if {$sorted} {
              fail "register $name of $level fits two stages"
            }
            dict lappend groups [list $kind$index $stage] $cell
            set sorted 1
          }
        }
      }
      foreach prefix [dict get $control_prefixes $kind] {
        if {[string match $prefix* $rest]} {
          set sorted 1
        }
      }
      if {!$sorted} {
        lappend unsorted $name
      }
    }
  }
  if {[llength $unsorted]} {
    fail "[llength $unsorted] registers of $level fit no stage, such as [lindex $unsorted 0]"
  }
  if {![dict size $groups]} {
    fail "no stage register found in $level"
  }

  # data pins of each stage
  set ends {}
  set stage_of {}
  set stage_ends {}
  dict for {key cells} $groups {
    foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] eq "D"} {
        lappend ends $pin
        dict set stage_of [get_full_name $pin] $key
        dict lappend stage_ends $key $pin
      }
    }
  }

  # Find the latest register paths into every data pin in one search. The
  # timer ranks them by slack, so a few are taken, and the one with the
  # longest delay from its own launching clock pin wins below. Read every
  # path before asking for a pin's arrival, which can search again and free
  # the paths.
  set count [env_or STAGE_PATH_COUNT 8]
  set paths [find_timing_paths -from [all_registers -clock_pins] -to $ends -path_delay max \
    -group_path_count [expr {$count * [llength $ends]}] -endpoint_path_count $count -unique_paths_to_endpoint]
  set found {}
  foreach path $paths {
    set start_cell [get_cells -of_objects [get_property $path startpoint]]
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    set edge [sta::time_sta_ui [lindex [[get_property $path startpoint_clock] waveform] 0]]
    lappend found [list $start_cell [get_property $path endpoint] $arrival $edge]
  }

  # Take the worst delay into each stage, from the launching clock pin's
  # arrival to the data pin.
  set worst {}
  foreach entry $found {
    lassign $entry start_cell end_pin arrival edge
    set key [dict get $stage_of [get_full_name $end_pin]]
    set launch $edge
    if {$::clock_tree_built} {
      set clock_pin [get_pins -of_objects $start_cell -filter "is_clock"]
      set launch [get_property $clock_pin arrival_max_rise]
    }
    set delay [expr {$arrival - $launch}]
    if {![dict exists $worst $key] || $delay > [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $delay $launch $arrival $start_cell $end_pin]
    }
  }

  dict for {key cells} $groups {
    lassign $key unit stage
    if {![dict exists $worst $key]} {
      fail "$level $unit $stage has no timed register path"
    }
    lassign [dict get $worst $key] delay launch arrival start_cell end_pin
    set start_name [get_full_name $start_cell]
    set end_name [get_full_name [get_cells -of_objects $end_pin]]
    puts "STAGE [list $unit $stage [format %.1f $delay] [format %.1f $launch] [format %.1f $arrival] \
      [llength [dict get $stage_ends $key]] $start_name $end_name]"

    # full path
    if {$paths_file ne ""} {
      set channel [open $paths_file a]
      puts $channel [format "%s %s: %.1f ps from %s to %s\n" $unit $stage $delay $start_name $end_name]
      close $channel
      report_checks -from $start_cell -to $end_pin -path_delay max -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 >> $paths_file
    }
  }
  puts "STAGE_DONE $level"
}

if {$worker} {
  measure_level $::env(STAGE_LEVEL)
  exit 0
}

# Run each level in a session of its own, netlists in the timer and
# layouts in OpenROAD, and collect their STAGE lines.
set spread_limit [env_or STAGE_SPREAD_LIMIT 143]
set logic_limit [env_or STAGE_LOGIC_LIMIT 584]
set threads [env_or STAGE_THREADS 4]
set levels {
  wga_tile STAGE_TILE constraints/wga_tile.func.sdc
  wga_top  STAGE_TOP  constraints/wga_top.func.sdc
}
set rows {}
set inputs {}
foreach {level variable default_sdc} $levels {
  set design [env_or $variable ""]
  if {$design eq "" || ![file exists $design]} {
    fail "no design for $level (set $variable)"
  }
  set sdc [env_or ${variable}_SDC $default_sdc]
  if {![file exists $sdc]} {
    fail "no constraints $sdc for $level"
  }
  set spef [env_or ${variable}_SPEF ""]
  if {$spef ne "" && ![file exists $spef]} {
    fail "no parasitics $spef for $level"
  }
  set macro_lefs [env_or ${variable}_MACRO_LEFS ""]
  set macro_libs [env_or ${variable}_MACRO_LIBS ""]
  foreach file [concat $macro_lefs $macro_libs] {
    if {![file exists $file]} {
      fail "no macro view $file for $level"
    }
  }
  set paths_file [env_or ${variable}_PATHS ""]
  if {$paths_file ne ""} {
    file mkdir [file dirname $paths_file]
    close [open $paths_file w]
  }
  set ::env(STAGE_LEVEL) $level
  set ::env(STAGE_DESIGN) $design
  set ::env(STAGE_SDC) $sdc
  set ::env(STAGE_SPEF) $spef
  set ::env(STAGE_MACRO_LEFS) $macro_lefs
  set ::env(STAGE_MACRO_LIBS) $macro_libs
  set ::env(STAGE_PATHS) $paths_file
  if {[string match *.def $design]} {
    set command [list openroad -no_init -no_splash -threads $threads -exit [info script]]
  } else {
    set command [list sta -no_init -no_splash -threads $threads -exit [info script]]
  }
  puts "stage_delay: timing $level from $design"
  set start [clock seconds]

  # Keep the child's progress and STAGE lines, and its last lines for an error.
  set done 0
  set view {}
  set tail {}
  set error ""
  set channel [open "|$command 2>@1" r]
  while {[gets $channel line] >= 0} {
    if {[string match "STAGE *" $line]} {
      lappend rows [lrange $line 1 end]
    } elseif {[string match "STAGE_VIEW *" $line]} {
      set view [lrange $line 2 end]
    } elseif {$line eq "STAGE_DONE $level"} {
      set done 1
    } elseif {[regexp {^(stage_delay:|Error|\[ERROR)} $line]} {
      puts $line
      regexp {^stage_delay: error: (.*)$} $line -> error
    }
    if {![regexp {STA-1212|^Warning 1212|^\[INFO|^\s*\d+# } $line]} {
      set tail [lrange [lappend tail $line] end-4 end]
    }
  }
  if {[catch {close $channel}] || !$done} {
    if {$error eq ""} {
      set error [join $tail " | "]
    }
    fail "timing session for $level ended early: $error"
  }
  puts "stage_delay: $level timed in [expr {[clock seconds] - $start}] s"
  if {$paths_file ne ""} {
    puts "stage_delay: full paths of $level in $paths_file"
  }
  lappend inputs [list $level $design $spef $sdc [concat $macro_lefs $macro_libs] {*}$view]
}

# Order the rows by unit, then by stage along the pipeline.
set order {}
dict for {kind stages} $stage_table {
  set index 0
  foreach stage [dict keys $stages] {
    dict set order $kind $stage [incr index]
  }
}
set keyed {}
foreach row $rows {
  regexp {^([a-z]+)} [lindex $row 0] -> kind
  lappend keyed [list [lindex $row 0] [dict get $order $kind [lindex $row 1]] $row]
}
set rows [lmap entry [lsort -dictionary -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
if {![llength $rows]} {
  fail "no stage was timed"
}

# slowest and fastest stage
set delays [lsort -real -index 2 $rows]
lassign [lindex $delays 0] low_unit low_stage low - - - low_start low_end
lassign [lindex $delays end] high_unit high_stage high - - - high_start high_end
set spread [expr {$high - $low}]

# Write the table to the file that STAGE_TABLE names, as well as to the log.
set table_file [env_or STAGE_TABLE ""]
if {$table_file ne ""} {
  file mkdir [file dirname $table_file]
  set table [open $table_file w]
}

# inputs
emit ""
emit "Inputs"
foreach entry $inputs {
  lassign $entry level design spef sdc macros clock wires
  emit [format "  %-9s %-12s %s" $level design $design]
  if {$spef ne ""} {
    emit [format "  %-9s %-12s %s" "" parasitics $spef]
  }
  emit [format "  %-9s %-12s %s" "" constraints $sdc]
  if {[llength $macros]} {
    emit [format "  %-9s %-12s %s" "" "tile views" [join $macros " "]]
  }
  emit [format "  %-9s %-12s %s" "" timing "SS Liberty of the kit, clock $clock, wires $wires"]
}

# table
emit ""
emit "The delay runs from the launching clock pin's arrival to the data pin's\
  arrival, at SS with the 5% late derate. Spread is the widest gap from the\
  stage to any other, against $spread_limit ps."
emit ""
emit [format "%-7s %-11s %5s %9s %10s %8s %7s  %s" unit stage ends launch_ps arrival_ps delay_ps spread \
  "worst path (start register -> end register)"]
set over {}
foreach row $rows {
  lassign $row unit stage delay launch arrival ends start end
  set gap [expr {max($delay - $low, $high - $delay)}]
  emit [format "%-7s %-11s %5d %9.1f %10.1f %8.1f %7.1f  %s -> %s" $unit $stage $ends $launch $arrival \
    $delay $gap $start $end]
  if {$delay > $logic_limit} {
    lappend over "$unit $stage"
  }
}
emit ""
emit [format "slowest  %7.1f ps  %s %s, %s -> %s" $high $high_unit $high_stage $high_start $high_end]
emit [format "fastest  %7.1f ps  %s %s, %s -> %s" $low $low_unit $low_stage $low_start $low_end]
emit [format "spread   %7.1f ps  (limit %s ps)" $spread $spread_limit]
emit [format "stages   %d, above %s ps: %d%s" [llength $rows] $logic_limit [llength $over] \
  [expr {[llength $over] ? " ([join $over {, }])" : ""}]]

# verdict
foreach {kind needed} {regen 3 lane 2 lse 1} {
  set units {}
  foreach row $rows {
    if {[regexp "^$kind\\d*\$" [lindex $row 0]]} {
      dict lappend units [lindex $row 0] [lindex $row 1]
    }
  }
  if {[dict size $units] < $needed} {
    fail "found [dict size $units] $kind units, expected at least $needed"
  }
  dict for {unit stages} $units {
    foreach stage [dict keys [dict get $stage_table $kind]] {
      if {$stage ni $stages} {
        fail "$unit has no $stage registers"
      }
    }
  }
}
set reasons {}
if {[llength $over]} {
  lappend reasons "[llength $over] of [llength $rows] stages above $logic_limit ps, worst $high_unit $high_stage at [format %.1f $high] ps"
}
if {$spread > $spread_limit} {
  lappend reasons [format "spread %.1f ps above %s ps (%s %s against %s %s)" $spread $spread_limit \
    $high_unit $high_stage $low_unit $low_stage]
}
if {[llength $reasons]} {
  fail [join $reasons "; "]
}
emit "CHECK stage_delay PASS"
close_table
