# Scan insertion

# Replace each plain flop by its scan twin, keeping name, place and nets, and
# join the scan enable. The scan input stays open until the chains are stitched.
proc swap_scan_flops {twins enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set flops {}
  foreach inst [$block getInsts] {
    if {[dict exists $twins [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  foreach inst $flops {
    set name [$inst getName]
    set twin [$db findMaster [dict get $twins [[$inst getMaster] getName]]]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $enable_net
  }
  return [llength $flops]
}

# Stitch the placed scan flops into chains by location. The flops are cut
# into equal bands from south to north, one chain a band, and each band is
# walked west to east in strips, up one strip and down the next. Each chain
# ends in a lockup latch that passes data on the low clock phase.
proc stitch_scan_chains {in_ports out_ports clock_port latch_master} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set clock_net [[$block findBTerm $clock_port] getNet]

  # collect scan flops with their centres
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set flops [lsort -integer -index 2 $flops]
  set chain_count [llength $in_ports]
  set flop_count [llength $flops]

  # give the southmost band to the chain whose scan input is southmost
  set chains {}
  foreach in_port $in_ports out_port $out_ports {
    lassign [[$block findBTerm $in_port] getFirstPinLocation] found x y
    lappend chains [list $in_port $out_port $y]
  }
  set chains [lsort -integer -index 2 $chains]

  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $flop_count / $chain_count}]
    set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
    set band [lsort -integer -index 1 [lrange $flops $first $last]]

    # order the band in strips
    set strip_size [expr {max(1, int(round(sqrt([llength $band]))))}]
    set order {}
    for {set start 0} {$start < [llength $band]} {incr start $strip_size} {
      set strip [lsort -integer -index 2 [lrange $band $start [expr {$start + $strip_size - 1}]]]
      if {($start / $strip_size) % 2} {
        set strip [lreverse $strip]
      }
      lappend order {*}$strip
    }

    # link scan_in, the flops and the latch
    lassign [lindex $chains $chain] in_port out_port
    set net [[$block findBTerm $in_port] getNet]
    foreach entry $order {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
        $output connect $net
      }
    }
    regexp {\[([0-9]+)\]} $in_port -> index
    set latch [odb::dbInst_create $block [$db findMaster $latch_master] "scan_lockup_$index"]
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect $clock_net
    set tail [lindex $order end 0]
    $latch setLocation {*}[$tail getLocation]
    $latch setPlacementStatus PLACED

    # drive scan_out from the latch in place of its tie cell
    set out_net [[$block findBTerm $out_port] getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie [$iterm getInst]
        $iterm disconnect
        odb::dbInst_destroy $tie
      }
    }
    [$latch findITerm Q] connect $out_net
    dict set lengths $in_port [llength $order]
  }
  return $lengths
}
