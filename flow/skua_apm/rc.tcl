# wire parasitics of the estimates, correlated to the extraction
# the kit's per-layer values (setRC.tcl) came from other designs. on this block's routed database
# (run R13), the extraction that sign-off reads gave nets of 2 fF and more a median 9 to 15% more
# capacitance than the global-route estimate of the same nets, and 2 to 8% less resistance, and
# setup at sign-off was 110 ps worse than the estimate at global route had shown. the estimates
# here keep the kit's resistances and scale its signal capacitances by 1.12. the clock tree and
# global-route stages source this file, and so do the measurement scripts in flow/ when they estimate.
if {[info exists ::env(PLATFORM_DIR)]} {
  source $::env(PLATFORM_DIR)/setRC.tcl
} else {
  source [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7/setRC.tcl
}
set rc_cap_scale 1.12
foreach {layer resistance capacitance} {
  M2 4.62311E-02 1.84542E-01
  M3 3.63251E-02 1.53955E-01
  M4 2.03083E-02 1.89434E-01
  M5 1.93005E-02 1.71593E-01
  M6 1.18619E-02 1.76146E-01
  M7 1.25311E-02 1.47030E-01
} {
  set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $rc_cap_scale}]
}
set_wire_rc -signal -resistance 3.23151E-02 -capacitance [expr {1.73323E-01 * $rc_cap_scale}]
