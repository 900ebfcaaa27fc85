# usage: CHECK_ODB=db CHECK_SDC=sdc CHECK_CORNER=slow|fast [CHECK_SPEF=spef | CHECK_GLOBAL_ROUTE=1]
#   [CHECK_BOUND_PS=30] [CHECK_LIST=N]
#   openroad -exit -no_init flow/check_clocks.tcl
# CHECK_LIST lists the N port registers of each clock farthest from its mean, with their clock nets
set odb_file $::env(CHECK_ODB)
set sdc_file $::env(CHECK_SDC)
set corner $::env(CHECK_CORNER)
set spef_file [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set bound_ps [expr {[info exists ::env(CHECK_BOUND_PS)] ? double($::env(CHECK_BOUND_PS)) : 30.0}]
set list_count [expr {[info exists ::env(CHECK_LIST)] ? int($::env(CHECK_LIST)) : 0}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7
set_thread_count 2

# liberty of one corner
# the file lists are the flow's own, read from the platform through the block's configuration
set corner_lists {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}
if {![dict exists $corner_lists $corner]} {
  utl::error CHK 1 "CHECK_CORNER is $corner, not slow or fast"
}
set list_name [dict get $corner_lists $corner]
set config [file normalize [file join [file dirname [info script]] skua_apm config.mk]]
set printed [exec make -s -C $flow_home DESIGN_CONFIG=$config print-$list_name 2>@stderr]
if {![regexp -line "^$list_name: (.*)$" $printed -> lib_files] || [llength $lib_files] == 0} {
  utl::error CHK 2 "no $list_name from the flow's configuration"
}
lappend lib_files $platform_dir/lib/NLDM/fakeram_256x128.lib $platform_dir/lib/NLDM/fakeram7_256x34.lib
source $platform_dir/liberty_suppressions.tcl
foreach lib_file $lib_files {
  read_liberty $lib_file
}

# database and parasitics
read_db $odb_file
if {$spef_file ne ""} {
  read_spef $spef_file
  set parasitics "extracted, $spef_file"
} elseif {[info exists ::env(CHECK_GLOBAL_ROUTE)] && $::env(CHECK_GLOBAL_ROUTE)} {
  # a database after global route, read with the routes' parasitics
  source [file join [file dirname [info script]] skua_apm rc.tcl]
  if {![grt::have_routes]} {
    utl::error CHK 8 "CHECK_GLOBAL_ROUTE is set, but [file tail $odb_file] holds no global routes"
  }
  estimate_parasitics -global_routing
  set parasitics "global route estimate (estimate_parasitics -global_routing)"
} else {
  source [file join [file dirname [info script]] skua_apm rc.tcl]
  estimate_parasitics -placement
  set parasitics "placement estimate (estimate_parasitics -placement)"
}

# constraints with propagated clocks
set ::clock_tree_built 1
read_sdc $sdc_file
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    utl::error CHK 3 "[get_full_name $clock] is not propagated"
  }
}

# the latencies below are read from the timing graph, so it is brought up to date first
worst_slack -max

# latency of a sink's active edge in ps, midway between early and late, as the port budgets count it.
# the kit's falling-edge flops and low-transparent latches are DFFL, SDFL and DLL. every other sink
# takes the rising edge.
proc sink_latency {pin master} {
  set edge [expr {[regexp {^(S?DFFL|DLL)} $master] ? "fall" : "rise"}]
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> clock mark]} {
        set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]
        dict lappend times $clock [sta::time_sta_ui $time]
      }
    }
    $paths finish
  }
  set latencies {}
  dict for {clock values} $times {
    dict set latencies $clock [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
  }
  return $latencies
}

# macro masters
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}

# port registers
# scan_en and test_mode reach every scan flop and clock gate, and the reset pins are bounded from the
# pin with clock latency ignored, so none of them makes a port register
set excluded_ports {scan_en test_mode core_rst_n cfg_rst_n}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni $clock_ports && $name ni $excluded_ports} {
    lappend data_inputs $port
  }
}
set port_instances {}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
  if {![get_property -object_type pin $pin is_port]} {
    dict set port_instances [get_full_name [get_cells -of_objects $pin]] 1
  }
}
set data_outputs {}
foreach port [all_outputs] {
  if {[get_full_name $port] ni $excluded_ports} {
    lappend data_outputs $port
  }
}
foreach pin [get_fanin -to $data_outputs -startpoints_only -flat] {
  if {![get_property -object_type pin $pin is_port]} {
    dict set port_instances [get_full_name [get_cells -of_objects $pin]] 1
  }
}

# latency of every sink, by clock and group
set clocks {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set instance [get_cells -of_objects $pin]
  set name [get_full_name $instance]
  set master [get_property $instance ref_name]
  set latencies [sink_latency $pin $master]
  if {![dict size $latencies]} {
    lappend unclocked $name
  }
  dict for {clock latency} $latencies {
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    if {$master in $macro_masters} {
      lappend sinks($clock,macros) [list $latency $name]
      continue
    }
    lappend sinks($clock,registers) [list $latency $name]
    if {[dict exists $port_instances $name]} {
      lappend sinks($clock,ports) [list $latency $name]
    }
  }
}

# table
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
puts ""
puts "clock trees at the $corner corner: [file tail $odb_file]"
puts "parasitics: $parasitics"
puts "latency: clock arrival at the sink's active edge, midway between early and late, in ps"
puts "from mean: largest distance from the mean of the clock's registers"
puts ""
puts [format "%-9s %-15s %6s %8s %8s %8s %8s %10s" clock group count min mean max spread "from mean"]
set register_mean {}
set farthest {}
foreach clock [lsort $clocks] {
  if {![info exists sinks($clock,registers)]} {
    utl::error CHK 4 "$clock reaches no register"
  }
  if {![info exists sinks($clock,ports)]} {
    utl::error CHK 5 "$clock reaches no port register"
  }
  set reference [mean [lmap sink $sinks($clock,registers) {lindex $sink 0}]]
  dict set register_mean $clock $reference
  foreach {group label} {registers registers ports "port registers" macros macros} {
    if {![info exists sinks($clock,$group)]} {
      puts [format "%-9s %-15s %6d" $clock $label 0]
      continue
    }
    set ranked [lsort -real -index 0 $sinks($clock,$group)]
    set low [lindex $ranked 0 0]
    set high [lindex $ranked end 0]
    set distance [expr {max($high - $reference, $reference - $low)}]
    puts [format "%-9s %-15s %6d %8.1f %8.1f %8.1f %8.1f %10.1f" $clock $label [llength $ranked] \
      $low [mean [lmap sink $ranked {lindex $sink 0}]] $high [expr {$high - $low}] $distance]
    if {$group eq "ports"} {
      set name [lindex $ranked [expr {$high - $reference > $reference - $low ? "end" : 0}] 1]
      dict set farthest $clock [list $distance $name]
    }
  }
}

# port registers farthest from the mean, on request
if {$list_count > 0} {
  foreach clock [lsort $clocks] {
    set reference [dict get $register_mean $clock]
    set ranked [lsort -real -decreasing -index 0 [lmap sink $sinks($clock,ports) {
      list [expr {abs([lindex $sink 0] - $reference)}] {*}$sink
    }]]
    puts ""
    puts "$clock port registers farthest from the mean ([format %.1f $reference] ps):"
    foreach entry [lrange $ranked 0 [expr {$list_count - 1}]] {
      lassign $entry distance latency name
      set clock_net "-"
      foreach pin [get_pins -quiet -of_objects [get_cells $name]] {
        if {[get_property $pin lib_pin_name] eq "CLK"} {
          set clock_net [get_full_name [get_nets -of_objects $pin]]
        }
      }
      puts [format "  %8.1f %8.1f  %s  (%s)" [expr {$latency - $reference}] $latency $name $clock_net]
    }
  }
}

# port registers against the mean
puts ""
set failures {}
if {[llength $unclocked]} {
  puts "registers without a propagated clock: [llength $unclocked], first [lindex $unclocked 0]"
  lappend failures "[llength $unclocked] registers without a propagated clock"
}
dict for {clock worst} $farthest {
  lassign $worst distance name
  puts [format "%s port register farthest from the mean: %s, %.1f ps, bound %.1f ps" $clock $name $distance $bound_ps]
  if {$distance > $bound_ps} {
    lappend failures [format "%s port register %s is %.1f ps from the mean" $clock $name $distance]
  }
}

# balance of the two trees
# cfg_clk is core_clk divided by two outside the block with rising edges aligned, and the transfers
# between the two are one-cycle paths, so both trees need the same insertion at their registers
foreach clock {core_clk cfg_clk} {
  if {![dict exists $register_mean $clock]} {
    utl::error CHK 6 "no register latency for $clock"
  }
  set sink_count [llength $sinks($clock,registers)]
  if {[info exists sinks($clock,macros)]} {
    incr sink_count [llength $sinks($clock,macros)]
  }
  puts [format "%s: %d sinks, insertion %.1f ps as the mean at the registers (mean_clock_arrival %.1f ps)" \
    $clock $sink_count [dict get $register_mean $clock] [mean_clock_arrival $clock]]
}
set difference [expr {abs([dict get $register_mean core_clk] - [dict get $register_mean cfg_clk])}]
puts [format "core_clk and cfg_clk insertion differ by %.1f ps, bound %.1f ps" $difference $bound_ps]
if {$difference > $bound_ps} {
  lappend failures [format "core_clk and cfg_clk insertion differ by %.1f ps" $difference]
}

# verdict
puts ""
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  utl::error CHK 7 "[llength $failures] clock bound(s) missed at the $corner corner"
}
puts "PASS clock trees at the $corner corner"
