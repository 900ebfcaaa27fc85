# trial of the ECO's clock leaf and scan chain choice (flow/skua_apm/eco_scan.tcl) on a database of the
# base revision alone, with no patch: three new registers beside each of the four bank arbiters, at
# the driver of each AV memory's chip enable, each picking its leaf and chain, and the chains balanced
# again. writes the result to TRIAL_OUT, for flow/check_floorplan.py's chain check, and is never part
# of the flow.
#   make -C $FLOW_HOME ... run RUN_SCRIPT=flow/skua_apm/eco_scan_trial.tcl TRIAL_ODB=4_cts.odb \
#     TRIAL_SDC=4_cts.sdc TRIAL_OUT=/tmp/trial.odb [TRIAL_BREAK='u_rx.bank_req$$_SDFF_PP0_']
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
  # flat synthesis keeps no arbiter names: the driver of the AV memory's chip enable stands for it
  set memory [$block findInst "u_xbar.u_av${bank}.u_mem"]
  if {$memory eq "NULL"} {
    utl::error FLW 940 "eco_scan_trial: no memory u_xbar.u_av${bank}.u_mem"
  }
  set driver [[[$memory findITerm ce_in] getNet] getFirstOutput]
  lassign [[$driver getInst] getLocation] x y
  puts [format "eco_scan_trial: arbiter %d at (%.1f, %.1f) um, by %s" $bank [ord::dbu_to_microns $x] \
    [ord::dbu_to_microns $y] [[$driver getInst] getName]]
  for {set bit 0} {$bit < 3} {incr bit} {
    set name "trial_lost_count_${bank}_$bit"
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {$x + $bit * [$master getWidth]}] $y
    $inst setPlacementStatus PLACED
    # a net on the output, as the patch gives each register
    [$inst findITerm QN] connect [odb::dbNet_create $block "${name}_q"]
    lappend eco_registers [list $name]
    set new_cell($name) $inst
  }
}

# TRIAL_BREAK names a register whose output moves to a net of its own first, as a substitution of that
# output that left its scan load behind would: the trace must then stop the trial (FLW-948)
if {[info exists ::env(TRIAL_BREAK)]} {
  set register [$block findInst $::env(TRIAL_BREAK)]
  if {$register eq "NULL"} {
    utl::error FLW 949 "eco_scan_trial: no register $::env(TRIAL_BREAK)"
  }
  set output [$register findITerm QN]
  $output disconnect
  $output connect [odb::dbNet_create $block trial_break]
}

source $::env(BLOCK_DIR)/eco_scan.tcl

# the registers' data inputs stay open: the chain check reads only the scan connections
write_db $::env(TRIAL_OUT)
