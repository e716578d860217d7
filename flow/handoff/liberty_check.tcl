# Hand-off timing view read-back
read_liberty $::env(HANDOFF_LIB)
set level $::env(HANDOFF_LEVEL)
set cell [get_lib_cells -quiet */$level]
if {[llength $cell] != 1} {
  error "liberty: [llength $cell] cells named $level in $::env(HANDOFF_LIB)"
}
puts "CELL [get_full_name $cell]"

# Count the arcs by kind, and the arcs at each pin
set roles {}
set arcs {}
foreach arc_set [$cell timing_arc_sets] {
  dict incr roles [string map {" " _} [$arc_set role]]
  set ends {}
  foreach port [list [$arc_set from] [$arc_set to]] {
    if {$port ne "NULL"} {
      lappend ends [get_name $port]
    }
  }
  foreach name [lsort -unique $ends] {
    dict incr arcs $name
  }
}
dict for {role count} $roles {
  puts "ARCS $role $count"
}

# List the pins with their direction and arcs
foreach pin [get_lib_pins -of_objects $cell] {
  if {[$pin is_bus] || [$pin is_pwr_gnd]} {
    continue
  }
  set name [get_name $pin]
  set count [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : 0}]
  puts "PIN $name [get_property $pin direction] $count"
}
