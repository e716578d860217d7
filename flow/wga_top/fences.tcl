# Top fences

# Add the cells that repair or the tree builder made to the fence they were
# put in, since new cells join no group. Cells in the channels stay free.
proc join_fences {stage} {
  set block [ord::get_db_block]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          [lindex [$region getGroups] 0] addInst $inst
          incr joined
          break
        }
      }
    }
  }
  puts "$stage: $joined new cells joined their fences"
}
