source $::env(BLOCK_DIR)/setup.tcl

# cell and macro area
# plain flops are counted at the size of their scan twins, which replace them after the floorplan
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [plan_master_area $master]}]
    continue
  }
  set twin [plan_scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [plan_master_area $master]}]
}

# core from the macro row and the aspect
# the macro row fixes the width, and the height follows from the aspect. at 50% utilization the core
# would be 1.70:1, and the ST macros would stand straight on their channel mouths, where global
# routing overflowed. the height is never less than the utilization, the south band, the macro band
# and the north band need.
set site_width 0.054
set row_height 0.270
lassign [plan_master_size av] av_width macro_height
set core_area [expr {($cell_area + $macro_area) / $::plan_utilization}]
set core_width [expr {max([plan_row_width], sqrt($::plan_aspect * $core_area))}]
set core_height [expr {max($core_area / $core_width, $core_width / $::plan_aspect, \
  $::plan_south_min + $macro_height + $::plan_north_min)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

set margin $::plan_die_margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin $core_right $core_top]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$core_right + $margin}] [expr {$core_top + $margin}]]

puts [format "plan: cells %.0f um2, macros %.0f um2, macro row %.2f um" $cell_area $macro_area [plan_row_width]]
puts [format "plan: core %.3f x %.3f um, aspect %.2f, utilization %.1f%%, die %s" $core_width $core_height \
  [expr {$core_width / $core_height}] [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  $::env(DIE_AREA)]
