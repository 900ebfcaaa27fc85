# parasitics from flow/skua_apm/repair_extract.tcl, one read for each corner, or the fast corner
# keeps the slow one's
proc read_corner_parasitics {spef} {
  set corners [sta::scenes]
  if {[llength $corners] > 1} {
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
}

proc report_post_route {stage label} {
  puts "$stage: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# incremental global route of the nets whose wires were destroyed, then the detailed route, which
# routes the nets without wires; returns the detailed route's time in seconds
proc route_changed_nets {stage} {
  # the clock tree's nets carry a non-default rule of double spacing. the router checks their stored
  # wires against it even at their drivers' pins, beside the rails, which it cannot change: on R13's
  # database the repair's route ended with 3,446 markers, most of them of this kind on M1 and M2 at
  # the clock root nets' drivers, which the route before it had left clean. the rule is taken off, so
  # that the stored wires, drawn at double spacing, are checked at the default one; a clock net routed
  # again here gets the default rule.
  set ndr_nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr ndr_nets
    }
  }
  puts "$stage: non-default rule taken off $ndr_nets nets"
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/5_4_${stage}_congestion.rpt

  set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_${stage}_drc.rpt -verbose 1 \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
  if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} {
    lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
  }
  if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} {
    lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
  }
  set route_start [clock seconds]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    # the router can stop at a pin of an untouched net that it finds no access point for
    # (DRT-1231): the wires of every net on that pin's cell are then routed again as well. R16r's
    # route met it twice, at scan enable pins of two lane registers, and passed on the third attempt
    if {$attempt >= 6 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin_name]} {
      error $message
    }
    set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
      error "$message: no cell $inst_name"
    }
    set freed 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr freed
      }
    }
    puts "$stage: no access point at $pin_name, the wires of $freed nets on its cell are routed again"
  }
  return [expr {[clock seconds] - $route_start}]
}
