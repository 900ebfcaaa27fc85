# hold repair with the kit's hold buffers
# the platform keeps every xp67 cell out of the netlist, and with them the HB hold buffers, so hold
# repair chained BUFx2 cells: 6,153 of them after the clock tree of the first pass. at the fast
# corner HB4xp67 gives about 2.5 times the delay of BUFx2 for 1.4 times its area. the HB cells are
# allowed for the hold pass alone, so that no other repair buffers with them.
proc with_hold_cells {args} {
  set cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
  if {![llength $cells]} {
    utl::error FLW 910 "no HB hold buffers in the libraries"
  }
  unset_dont_use $cells
  set failed [catch {uplevel 1 $args} message options]
  set_dont_use $cells
  return -options $options $message
}
