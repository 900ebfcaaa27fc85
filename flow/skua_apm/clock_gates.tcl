# clock gate balance
# the tree builder hangs the clock gates on a shallow tree of their own, and the registers behind a
# gate came up to 250 ps after the free registers of their clock. each gate's clock pin moves up its
# path towards the root until it is early enough, and a chain of buffers then brings its registers
# to the free registers' mean, at the slow corner. needs the constraints read with the tree built.
set block [ord::get_db_block]
set gate_tolerance 12.0
set delay_cell BUFx4_ASAP7_75t_L

# the arrivals are read from the timing graph, which is brought up to date first
proc slow_latency {pin} {
  sta::worst_slack_cmd max
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
    if {[dict exists $corners slow]} {
      return [list $clock [sta::time_sta_ui [dict get $corners slow]]]
    }
  }
  return {}
}

# nearest clock gate above a clock net, through buffers
proc gate_above {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# registers by gate, and the free registers' mean by clock
proc gate_latencies {} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set latency [slow_latency $pin]
    if {![llength $latency]} {
      continue
    }
    lassign $latency clock time
    set gate [gate_above [$iterm getNet]]
    dict lappend found [expr {$gate eq "" ? "free $clock" : [$gate getName]}] $time
  }
  return $found
}

set latencies [gate_latencies]
set gate_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == CLK"] {
  set gate [[sta::sta_to_db_pin $pin] getInst]
  if {[dict exists $latencies [$gate getName]]} {
    dict set gate_pins [$gate getName] $pin
  }
}

# move each late gate up the tree
set moved 0
set gate_nets {}
dict for {name pin} $gate_pins {
  dict set gate_nets $name [[[sta::sta_to_db_pin $pin] getNet] getName]
}
dict for {name pin} $gate_pins {
  lassign [slow_latency $pin] clock arrival
  set target [expr {[mean [dict get $latencies "free $clock"]] - ([mean [dict get $latencies $name]] - $arrival)}]
  if {$arrival <= $target + $gate_tolerance} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set upper [[$driver findITerm A] getNet]
    $iterm disconnect
    $iterm connect $upper
    set net $upper
    lassign [slow_latency $pin] clock arrival
    if {$arrival <= $target + $gate_tolerance} {
      break
    }
  }
  incr moved
}

# moved gates on buffers of their own
# a gate moved up joins the net of a branch buffer beside that buffer's other loads: in run R9, 28
# gates and 16 buffers on one BUFx12 saw up to 261 ps of clock slew at TT at global
# route, and registers behind those gates up to 199 ps. the moved gates of a net that a buffer
# drives are fed instead by new buffers of the same cell from the same input net, so that they keep
# the level they were moved to; each new buffer takes at most gate_group gates within gate_span
# (width and height of their box together).
set ::gate_group 6
set ::gate_span [ord::microns_to_dbu 40.0]

# groups of at most gate_group items {iterm x y} within gate_span, halving the longer side
proc split_gate_pins {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $::gate_group && $width + $height <= $::gate_span} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_gate_pins [lrange $sorted 0 [expr {$half - 1}]]] \
    [split_gate_pins [lrange $sorted $half end]]]
}

set moved_by_net {}
dict for {name pin} $gate_pins {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[$iterm getNet] getName] ne [dict get $gate_nets $name]} {
    lassign [[$iterm getInst] getLocation] x y
    dict lappend moved_by_net [[$iterm getNet] getName] [list $iterm $x $y]
  }
}
set gate_feeds 0
set at_root 0
dict for {net_name items} $moved_by_net {
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  if {[llength [$net getBTerms]] || $driver eq "NULL" ||
      ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    incr at_root [llength $items]
    continue
  }
  set branch [$driver getInst]
  set input [[$branch findITerm A] getNet]
  foreach group [split_gate_pins $items] {
    set buffer [odb::dbInst_create $block [$branch getMaster] clkgate_feed_buf_$gate_feeds]
    set feed [odb::dbNet_create $block clkgate_feed_net_$gate_feeds]
    incr gate_feeds
    $feed setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $feed
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $feed
    }
    set count [llength $group]
    set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / $count}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}
puts "clock: moved gates fed by $gate_feeds buffers of their own, $at_root left on a clock port's net"

# delay chains in front of the early gates
proc delay_gates {gate_pins latencies tolerance cell} {
  set added 0
  dict for {name pin} $gate_pins {
    lassign [slow_latency $pin] clock arrival
    set target [expr {[mean [dict get $latencies "free $clock"]] - ([mean [dict get $latencies $name]] - $arrival)}]
    set gate [[sta::sta_to_db_pin $pin] getInst]
    lassign [$gate getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    while {$arrival < $target - $tolerance && $added < 2000} {
      insert_buffer -buffer_cell $cell -load_pins $pin -location $location \
        -buffer_name clock_gate_delay_$added -net_name clock_gate_delay_net_$added
      incr added
      lassign [slow_latency $pin] clock arrival
    }
  }
  return $added
}
estimate_parasitics -placement
set added [delay_gates $gate_pins $latencies $gate_tolerance $delay_cell]
estimate_parasitics -placement

# result
set latencies [gate_latencies]
set worst 0.0
dict for {name pin} $gate_pins {
  lassign [slow_latency $pin] clock arrival
  set offset [expr {[mean [dict get $latencies $name]] - [mean [dict get $latencies "free $clock"]]}]
  set worst [expr {max($worst, abs($offset))}]
}
puts [format "clock: %d of %d clock gates moved up the tree, %d delay buffers, worst gate %.1f ps from its free registers" \
  $moved [dict size $gate_pins] $added $worst]
