# port register leaves near their clock's mean
# port budgets count from the mean clock arrival at the registers, and the registers on port paths
# are held within 5% of the period of it (58.8 ps) by sign-off and within 30 ps by
# flow/check_clocks.tcl. in run R9 at global route, the leaf of the receive entry registers stood
# 55.6 ps early and a leaf of transmit template registers 54.9 ps late, at the slow corner. each
# clock net that feeds port registers is brought within port_tolerance of its clock's mean: a late
# one is fed one level higher in the tree, an early one through delay buffers in front of its
# driver. needs the constraints read with the tree built, and slow_latency (clock_gates.tcl).
# run at global route (port_leaves_routed 1), each pass's edits are routed incrementally and timed
# with the global routes; otherwise they are timed with placement estimates.
set port_tolerance 12.0
set ::port_delay_cell BUFx4_ASAP7_75t_L
set port_excluded {scan_en test_mode core_rst_n cfg_rst_n}

# cells on port paths, as flow/check_clocks.tcl counts them
proc port_path_cells {excluded} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni $clock_ports && $name ni $excluded} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {[get_full_name $port] ni $excluded} {
      lappend outputs $port
    }
  }
  set cells {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                 [get_fanin -to $outputs -startpoints_only -flat]] {
    if {![get_property -object_type pin $pin is_port]} {
      dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  return $cells
}

# mean slow arrival of the port registers on one clock net
proc port_net_arrival {pins} {
  set times {}
  foreach pin $pins {
    lassign [slow_latency $pin] clock time
    lappend times $time
  }
  return [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
}

# the input pin through which a clock net's driver takes its clock
proc clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} {
    return [$inst findITerm A]
  }
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  return ""
}

set block [ord::get_db_block]
set port_cells [port_path_cells $port_excluded]
set port_nets {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock] || ![dict exists $port_cells [[$iterm getInst] getName]]} {
    continue
  }
  dict lappend port_nets [[$iterm getNet] getName] $pin
}

# all nets are measured and changed together in each pass, since every change of the tree needs a
# new timing update of the whole block; an early net takes one delay buffer for each
# port_buffer_delay it is early beyond the tolerance, and the next pass corrects the estimate.
# the edits are made in the database alone; at global route they fall between the start and the
# end of an incremental route, which routes them, and the pass is timed with the new routes.
set port_buffer_delay 15.0
if {![info exists ::port_leaves_routed]} {
  set ::port_leaves_routed 0
}
proc port_estimate {} {
  if {$::port_leaves_routed} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# a delay buffer in front of a driver's clock input
proc port_delay_buffer {input index} {
  set block [ord::get_db_block]
  set driver [$input getInst]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::port_delay_cell] port_leaf_delay_$index]
  set net [odb::dbNet_create $block port_leaf_delay_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$input getNet]
  [$buffer findITerm Y] connect $net
  $input disconnect
  $input connect $net
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
}

set raised 0
set delayed 0
set worst_before ""
set changes 0
port_estimate
for {set pass 0} {$pass < 6} {incr pass} {
  set late {}
  set early {}
  set worst_after 0.0
  dict for {net_name pins} $port_nets {
    lassign [slow_latency [lindex $pins 0]] clock time
    set offset [expr {[port_net_arrival $pins] - [mean_clock_arrival $clock slow]}]
    set worst_after [expr {max($worst_after, abs($offset))}]
    if {abs($offset) <= $port_tolerance} {
      continue
    }
    set driver [[$block findNet $net_name] getFirstOutput]
    if {$driver eq "NULL" || [set input [clock_input [$driver getInst]]] eq ""} {
      continue
    }
    if {$offset > 0} {
      lappend late $input
    } else {
      lappend early [list $input $offset]
    }
  }
  if {$worst_before eq ""} {
    set worst_before $worst_after
  }
  if {![llength $late] && ![llength $early]} {
    set changes 0
    break
  }
  if {$::port_leaves_routed} {
    global_route -start_incremental
  }
  set changes 0
  # late: the driver takes its clock from the net above, while that is a buffer's output
  foreach input $late {
    set upper_driver [[$input getNet] getFirstOutput]
    if {$upper_driver eq "NULL" || ![string match BUF* [[[$upper_driver getInst] getMaster] getName]]} {
      continue
    }
    $input disconnect
    $input connect [[[$upper_driver getInst] findITerm A] getNet]
    incr raised
    incr changes
  }
  # early: delay buffers in front of the driver
  foreach entry $early {
    lassign $entry input offset
    set count [expr {max(1, int((-$offset - $port_tolerance / 2.0) / $port_buffer_delay))}]
    for {set index 0} {$index < $count} {incr index} {
      port_delay_buffer $input $delayed
      incr delayed
    }
    incr changes
  }
  if {$::port_leaves_routed} {
    detailed_placement
    global_route -end_incremental
  }
  port_estimate
  if {$changes == 0} {
    break
  }
}
if {$changes} {
  # the last pass's edits, measured
  set worst_after 0.0
  dict for {net_name pins} $port_nets {
    lassign [slow_latency [lindex $pins 0]] clock time
    set offset [expr {[port_net_arrival $pins] - [mean_clock_arrival $clock slow]}]
    set worst_after [expr {max($worst_after, abs($offset))}]
  }
}
puts [format "clock: %d port register nets, %d fed a level higher, %d delay buffers in %d passes, worst net mean %.1f ps from its clock's mean (was %.1f ps)" \
  [dict size $port_nets] $raised $delayed [expr {$pass + 1}] $worst_after $worst_before]
