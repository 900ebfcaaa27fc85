# an ECO database with 100 more of the base's cells moved by one site, which flow/eco_cells.tcl must
# fail on (E11's 114 cells added and moved then come to 214, against 200). run from the project root
# after make eco:
#   openroad -exit -no_init tests/cases/eco_cells_bad.tcl
#   CELLS_BASE=build/skua_apm/final.odb CELLS_ECO=build/ecocheck/eco_cells_bad.odb \
#     openroad -exit -no_init flow/eco_cells.tcl
set output build/ecocheck
file mkdir $output
read_db build/skua_apm_eco/final.odb
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set moved 0
foreach inst [$block getInsts] {
  if {$moved >= 100} {
    break
  }
  if {[[$inst getMaster] getType] ne "CORE" || [string match eco_* [$inst getName]] || [$inst isFixed]} {
    continue
  }
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $site_width}] $y
  incr moved
}
puts "eco_cells_bad: $moved cells moved by one site"
write_db $output/eco_cells_bad.odb
