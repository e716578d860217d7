# Threshold voltage share

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set design [env_or VT_DESIGN ""]
set level [env_or VT_LEVEL ""]
set limit [env_or VT_SLVT_LIMIT 25.0]

proc fail {reason} {
  puts "CHECK vt_share_$::level FAIL: $reason"
  exit 1
}

if {$level eq ""} {
  fail "no level (set VT_LEVEL)"
}
if {$design eq "" || ![file exists $design]} {
  fail "no design for $level (set VT_DESIGN)"
}

# read libraries and design
foreach file $::env(SS_LIB_FILES) {
  read_liberty $file
}
if {[string match *.def $design]} {
  if {[info commands read_def] eq ""} {
    fail "a DEF needs OpenROAD"
  }
  read_lef $::env(TECH_LEF)
  foreach file [concat $::env(SC_LEF) [env_or VT_MACRO_LEFS ""]] {
    read_lef $file
  }
  read_def $design
} else {
  read_verilog $design
  link_design $level
}
puts "vt_share: read $design"

# Count the level's own logic cells by the master's suffix. Taps, fillers
# and decaps are physical only, and a macro is counted at its own level.
set counts {L 0 SL 0 R 0}
set physical 0
set other {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    incr physical
  } elseif {[regexp {_ASAP7_75t_(L|SL|R)$} $master -> vt]} {
    dict incr counts $vt
  } else {
    dict incr other $master
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {!$total} {
  fail "no standard cell in $design"
}

# table
puts ""
puts [format "%-6s %8s %7s" vt cells share]
foreach {vt label} {L LVT SL SLVT R RVT} {
  set count [dict get $counts $vt]
  puts [format "%-6s %8d %6.1f%%" $label $count [expr {100.0 * $count / $total}]]
}
puts [format "%-6s %8d" total $total]
puts "physical cells left out: $physical"
dict for {master count} $other {
  puts "other masters left out: $count $master"
}

# verdict
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit} {
  fail [format "SLVT %.1f%% of %d cells, above %s%%" $share $total $limit]
}
puts [format "CHECK vt_share_%s PASS" $level]
