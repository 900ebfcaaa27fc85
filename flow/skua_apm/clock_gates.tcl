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
