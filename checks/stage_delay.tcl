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

# A timing session reports its failure to the session that started it.
set worker [info exists ::env(STAGE_LEVEL)]
proc fail {reason} {
  if {$::worker} {
    puts "stage_delay: error: $reason"
  } else {
    puts "CHECK stage_delay FAIL: $reason"
  }
  exit 1
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Time one level and print a STAGE line for each unit and stage. This part
# runs in its own session, because one session holds one layout.
proc measure_level {level} {
  global stage_table unit_patterns control_prefixes
  set design $::env(STAGE_DESIGN)
  set spef [env_or STAGE_SPEF ""]
  set sdc $::env(STAGE_SDC)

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
  }

  # parasitics
  if {$spef ne ""} {
    read_spef $spef
    set wires "extracted"
  } elseif {[string match *.def $design]} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    set wires "estimated from placement"
  } else {
    set wires "none"
  }
  puts "stage_delay: $level, clock tree [expr {$::clock_tree_built ? {built} : {ideal}}], wires $wires"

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

  # worst delay into each stage, from the launching clock pin
  set sources [all_registers -clock_pins]
  dict for {key cells} $groups {
    lassign $key unit stage
    set ends {}
    foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] eq "D"} {
        lappend ends $pin
      }
    }
    set paths [find_timing_paths -from $sources -to $ends -path_delay max \
      -group_path_count [llength $ends] -endpoint_path_count 1]
    if {![llength $paths]} {
      fail "$level $unit $stage has no timed register path"
    }
    set worst -1
    foreach path $paths {
      set start [get_property $path startpoint]
      set launch [launch_arrival $start [get_property $path startpoint_clock]]
      set delay [expr {[sta::time_sta_ui [[$path path] arrival]] - $launch}]
      if {$delay > $worst} {
        set worst $delay
        set worst_start [get_full_name $start]
        set worst_end [get_full_name [get_property $path endpoint]]
      }
    }
    puts [format "STAGE %s %s %.1f %d %s %s" $unit $stage $worst [llength $ends] $worst_start $worst_end]
  }
  puts "STAGE_DONE $level"
}

# clock arrival at the register that launches from this pin
proc launch_arrival {start clock} {
  if {$::clock_tree_built} {
    set clock_pin [get_pins -of_objects [get_cells -of_objects $start] -filter "is_clock"]
    return [get_property $clock_pin arrival_max_rise]
  }
  return [sta::time_sta_ui [lindex [$clock waveform] 0]]
}

if {$worker} {
  measure_level $::env(STAGE_LEVEL)
  exit 0
}

# Run each level in a session of its own, netlists in the timer and
# layouts in OpenROAD, and collect their STAGE lines.
set spread_limit [env_or STAGE_SPREAD_LIMIT 143]
set logic_limit [env_or STAGE_LOGIC_LIMIT 584]
set levels {
  wga_tile STAGE_TILE constraints/wga_tile.func.sdc
  wga_top  STAGE_TOP  constraints/wga_top.func.sdc
}
set rows {}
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
  set ::env(STAGE_LEVEL) $level
  set ::env(STAGE_DESIGN) $design
  set ::env(STAGE_SDC) $sdc
  set ::env(STAGE_SPEF) $spef
  set ::env(STAGE_MACRO_LEFS) ""
  set ::env(STAGE_MACRO_LIBS) ""
  if {[string match *.def $design]} {
    set ::env(STAGE_MACRO_LEFS) [env_or ${variable}_MACRO_LEFS ""]
    set ::env(STAGE_MACRO_LIBS) [env_or ${variable}_MACRO_LIBS ""]
    set command [list openroad -no_init -no_splash -threads 4 -exit [info script]]
  } else {
    set command [list sta -no_init -no_splash -threads 4 -exit [info script]]
  }
  puts "stage_delay: timing $level from $design"

  # keep the child's progress and STAGE lines
  set done 0
  set error ""
  set channel [open "|$command 2>@1" r]
  while {[gets $channel line] >= 0} {
    if {[string match "STAGE *" $line]} {
      lappend rows [lrange $line 1 end]
    } elseif {$line eq "STAGE_DONE $level"} {
      set done 1
    } elseif {[regexp {^(stage_delay: error: (.*)|Error.*)$} $line -> error]} {
      puts $line
    } elseif {[string match "stage_delay:*" $line]} {
      puts $line
    }
  }
  if {[catch {close $channel}]} {
    fail "timing session for $level ended with an error: $error"
  }
  if {!$done} {
    fail "timing session for $level did not finish"
  }
}

# table
puts ""
puts [format "%-8s %-11s %9s %6s  %s" unit stage delay_ps ends "worst path"]
set delays {}
set over {}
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
foreach row $rows {
  lassign $row unit stage delay ends start end
  puts [format "%-8s %-11s %9.1f %6d  %s -> %s" $unit $stage $delay $ends $start $end]
  lappend delays [list $delay "$unit $stage"]
  if {$delay > $logic_limit} {
    lappend over "$unit $stage"
  }
}
set delays [lsort -real -index 0 $delays]
lassign [lindex $delays 0] low low_stage
lassign [lindex $delays end] high high_stage
set spread [expr {$high - $low}]
puts ""
puts [format "slowest  %7.1f ps  %s" $high $high_stage]
puts [format "fastest  %7.1f ps  %s" $low $low_stage]
puts [format "spread   %7.1f ps  (limit %s ps)" $spread $spread_limit]
puts [format "stages   %d, above %s ps of logic: %d" [llength $rows] $logic_limit [llength $over]]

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
  lappend reasons "[llength $over] of [llength $rows] stages above $logic_limit ps, worst $high_stage at [format %.1f $high] ps"
}
if {$spread > $spread_limit} {
  lappend reasons [format "spread %.1f ps above %s ps (%s against %s)" $spread $spread_limit $high_stage $low_stage]
}
if {[llength $reasons]} {
  fail [join $reasons "; "]
}
puts "CHECK stage_delay PASS"
