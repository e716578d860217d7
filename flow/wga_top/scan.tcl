# Top scan chains

# Order scan elements in strips across the group's longer side, turning at
# the end of each strip, from the strip nearest the height start_y. An
# element is {flops x y}, where flops are one flop or a synchronizer's two
# stages in their order.
proc serpentine {elements start_y} {
  if {![llength $elements]} {
    return {}
  }
  set xs [lmap element $elements {lindex $element 1}]
  set ys [lmap element $elements {lindex $element 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set across [expr {$height >= $width ? 2 : 1}]
  set along [expr {3 - $across}]

  # begin at the end nearest start_y
  set sorted [lsort -integer -index $across $elements]
  if {$across == 2 && abs([tcl::mathfunc::max {*}$ys] - $start_y) < abs([tcl::mathfunc::min {*}$ys] - $start_y)} {
    set sorted [lreverse $sorted]
  }

  set strip_size [expr {max(1, int(round(sqrt([llength $sorted]))))}]
  set order {}
  for {set start 0} {$start < [llength $sorted]} {incr start $strip_size} {
    set strip [lsort -integer -index $along [lrange $sorted $start [expr {$start + $strip_size - 1}]]]
    if {($start / $strip_size) % 2} {
      set strip [lreverse $strip]
    }
    lappend order {*}$strip
  }
  return $order
}

# Link flops from a scan_in port to a scan_out port, each QN into the next
# SI, and drive the port from the last flop in place of its tie cell.
proc link_chain {in_port out_port flops} {
  set block [ord::get_db_block]
  set in_bterm [$block findBTerm $in_port]
  set net [$in_bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $in_port]
    $in_bterm connect $net
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
      $output connect $net
    }
  }

  set out_bterm [$block findBTerm $out_port]
  set old_net [$out_bterm getNet]
  if {$old_net ne "NULL"} {
    foreach iterm [$old_net getITerms] {
      set tie [$iterm getInst]
      if {![string match TIE* [[$tie getMaster] getName]]} {
        error "scan: $out_port is driven by [$tie getName], not a tie cell"
      }
      $iterm disconnect
      set used 0
      foreach other [$tie getITerms] {
        if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $tie
      }
    }
    $out_bterm disconnect
    odb::dbNet_destroy $old_net
  }
  $out_bterm connect $net
}

# Stitch the top's own flops into three core_clk chains and one cfg_clk
# chain by location. Each synchronizer's first stage is followed by its own
# second stage, so that no chain ends on a first stage and no first stage
# feeds a foreign scan input.
proc stitch_top_chains {core_chains cfg_chain} {
  set block [ord::get_db_block]
  set core_net [[$block findBTerm core_clk] getNet]
  set cfg_net [[$block findBTerm cfg_clk] getNet]
  set drain_west [[lindex [[$block findRegion drain] getBoundaries] 0] xMin]

  # collect the flops whose scan input is open
  set free {}
  foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SI]
    if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
      dict set free [$inst getName] $inst
    }
  }

  # pair each synchronizer's stages
  set second_stages {}
  set pairs {}
  dict for {name inst} $free {
    if {[regexp {^(.*)\.capture\$} $name -> prefix]} {
      set partners [lsearch -all -inline -glob [dict keys $free] "$prefix.data_out\$*"]
      if {[llength $partners] != 1} {
        error "scan: synchronizer stage $name has [llength $partners] second stages"
      }
      dict set pairs $name [dict get $free [lindex $partners 0]]
      dict set second_stages [lindex $partners 0] 1
    }
  }

  # sort the elements by clock, the core ones into the strips
  set core_elements {}
  set cfg_elements {}
  dict for {name inst} $free {
    if {[dict exists $second_stages $name]} {
      continue
    }
    set flops [list $inst]
    if {[dict exists $pairs $name]} {
      lappend flops [dict get $pairs $name]
    }
    lassign [$inst getLocation] x y
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq $core_net} {
      lappend core_elements [list $flops $x $y]
    } elseif {$clock_net eq $cfg_net} {
      lappend cfg_elements [list $flops $x $y]
    } else {
      error "scan: $name is clocked by neither core_clk nor cfg_clk"
    }
  }

  # Cut the core flops into bands from south to north, one chain a band.
  # A band walks the control strip away from its ports and visits its drain
  # strip flops halfway, so that both long crossings lie between flops and
  # neither on a port's path.
  set core_elements [lsort -integer -index 2 $core_elements]
  set count [llength $core_elements]
  set chain_count [llength $core_chains]
  set lengths {}
  for {set band 0} {$band < $chain_count} {incr band} {
    lassign [lindex $core_chains $band] in_port out_port
    lassign [[$block findBTerm $in_port] getFirstPinLocation] found port_x port_y
    set members [lrange $core_elements [expr {$band * $count / $chain_count}] \
      [expr {($band + 1) * $count / $chain_count - 1}]]
    set control {}
    set drain {}
    foreach element $members {
      if {[lindex $element 1] >= $drain_west} {
        lappend drain $element
      } else {
        lappend control $element
      }
    }
    set order [serpentine $control $port_y]
    set half [expr {[llength $order] / 2}]
    set drain [lsort -integer -index 2 $drain]
    if {$half > 0 && [llength $drain] &&
        abs([lindex $drain 0 2] - [lindex $order $half 2]) > abs([lindex $drain end 2] - [lindex $order $half 2])} {
      set drain [lreverse $drain]
    }
    set order [concat [lrange $order 0 [expr {$half - 1}]] $drain [lrange $order $half end]]
    set flops [concat {*}[lmap element $order {lindex $element 0}]]
    link_chain $in_port $out_port $flops
    dict set lengths $in_port [llength $flops]
  }

  # one chain of the cfg_clk flops
  lassign $cfg_chain in_port out_port
  lassign [[$block findBTerm $in_port] getFirstPinLocation] found port_x port_y
  set flops [concat {*}[lmap element [serpentine $cfg_elements $port_y] {lindex $element 0}]]
  link_chain $in_port $out_port $flops
  dict set lengths $in_port [llength $flops]
  return $lengths
}
