# trial of the ECO's clock leaf and scan chain choice (flow/skua_apm/eco_scan.tcl) on a database of the
# base revision alone, with no patch: three new registers beside each of the four bank arbiters, at
# the mean place of the arbiter's own cells, each picking its leaf and chain, and the chains balanced
# again. writes the result to TRIAL_OUT, for flow/check_floorplan.py's chain check, and is never part
# of the flow.
#   make -C $FLOW_HOME ... run RUN_SCRIPT=flow/skua_apm/eco_scan_trial.tcl TRIAL_ODB=4_cts.odb \
#     TRIAL_SDC=4_cts.sdc TRIAL_OUT=/tmp/trial.odb
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(BLOCK_DIR)/setup.tcl
load_design $::env(TRIAL_ODB) $::env(TRIAL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set db [ord::get_db]
set block [ord::get_db_block]
set eco_registers {}
array set new_cell {}
set master [$db findMaster [plan_scan_twin DFFHQNx1_ASAP7_75t_R]]
for {set bank 0} {$bank < 4} {incr bank} {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match "u_xbar.u_arbiter${bank}.*" [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    utl::error FLW 940 "eco_scan_trial: no cell of u_xbar.u_arbiter$bank"
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  puts [format "eco_scan_trial: arbiter %d at (%.1f, %.1f) um, %d cells" $bank [ord::dbu_to_microns $x] \
    [ord::dbu_to_microns $y] [llength $xs]]
  for {set bit 0} {$bit < 3} {incr bit} {
    set name "trial_lost_count_${bank}_$bit"
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {$x + $bit * [$master getWidth]}] $y
    $inst setPlacementStatus PLACED
    lappend eco_registers [list $name]
    set new_cell($name) $inst
  }
}

source $::env(BLOCK_DIR)/eco_scan.tcl

# the registers' data inputs stay open: the chain check reads only the scan connections
write_db $::env(TRIAL_OUT)
