# usage: CELLS_BASE=db CELLS_ECO=db [CELLS_MAX=200] openroad -exit -no_init flow/eco_cells.tcl
# standard cells of CELLS_ECO that CELLS_BASE does not have (added) or has in another place or
# orientation (moved), and cells of the base that are gone; fill and tap cells are left out, since
# the fill step places fill anew. fails when added, moved and removed come to more than CELLS_MAX.
set limit [expr {[info exists ::env(CELLS_MAX)] ? int($::env(CELLS_MAX)) : 200}]

proc placed_cells {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set chip [$db getChip]
  if {$chip eq "NULL"} {
    utl::error ECC 1 "$file holds no design"
  }
  set cells [dict create]
  foreach inst [[$chip getBlock] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      continue
    }
    dict set cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
  }
  odb::dbDatabase_destroy $db
  return $cells
}

set base [placed_cells $::env(CELLS_BASE)]
set eco [placed_cells $::env(CELLS_ECO)]
set added 0
set moved 0
set resized 0
dict for {name entry} $eco {
  if {![dict exists $base $name]} {
    incr added
    continue
  }
  lassign [dict get $base $name] master location orient
  if {$location ne [lindex $entry 1] || $orient ne [lindex $entry 2]} {
    incr moved
  } elseif {$master ne [lindex $entry 0]} {
    incr resized
  }
}
set removed 0
dict for {name entry} $base {
  if {![dict exists $eco $name]} {
    incr removed
  }
}
puts "eco cells: [file tail $::env(CELLS_ECO)] against [file tail $::env(CELLS_BASE)]:\
  $added added, $moved moved, $resized resized in place, $removed removed; added, moved and removed\
  [expr {$added + $moved + $removed}], at most $limit"
if {$added + $moved + $removed > $limit} {
  utl::error ECC 2 "[expr {$added + $moved + $removed}] cells added, moved and removed, more than $limit"
}
