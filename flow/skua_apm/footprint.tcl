# routing layer shapes of a master: its size, its pins' shapes and its obstructions on routing and
# cut layers. a threshold voltage swap keeps these, so the cell keeps its place and its wires.
proc master_footprint {master} {
  if {[info exists ::footprint($master)]} {
    return $::footprint($master)
  }
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
      lappend shapes [list OBS [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set ::footprint($master) [lsort $shapes]
  return $::footprint($master)
}
