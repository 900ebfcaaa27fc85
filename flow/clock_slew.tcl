# usage: SLEW_ODB=db [SLEW_SPEF=spef] [SLEW_LIST=16] [SLEW_BOUND_PS=60] [SLEW_DRIVERS=file]
#   openroad -exit -no_init flow/clock_slew.tcl
# clock slew at TT at the clock pins of the registers and clock gates, with the func-mode
# constraints and propagated clocks. parasitics come from SLEW_SPEF, or else from the global routes
# or, without them, from placement. lists the worst SLEW_LIST pins and counts those over the bound.
# SLEW_DRIVERS names a file for the cells that drive pins over the bound, one a line with the count
# of those pins (the post-route repair moves them, flow/skua_apm/repair_route.tcl).
source [file join [file dirname [info script]] corner_libraries.tcl]
set list_count [expr {[info exists ::env(SLEW_LIST)] ? int($::env(SLEW_LIST)) : 16}]
set bound_ps [expr {[info exists ::env(SLEW_BOUND_PS)] ? double($::env(SLEW_BOUND_PS)) : 60.0}]
set sdc_file [file normalize [file join [file dirname [info script]] .. constraints skua_apm_func.sdc]]

read_corners TT
read_db $::env(SLEW_ODB)
if {[info exists ::env(SLEW_SPEF)]} {
  read_spef $::env(SLEW_SPEF)
  set parasitics "extracted, $::env(SLEW_SPEF)"
} else {
  source [file join [file dirname [info script]] skua_apm rc.tcl]
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "global route estimate"
  } else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
}
set ::clock_tree_built 1
read_sdc $sdc_file

set pins {}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set kind [expr {[string match ICG* $cell] ? "gate" : "register"}]
  lappend pins [list [get_property $pin slew_max_rise] $kind [get_full_name $pin]]
}
if {![llength $pins]} {
  utl::error SLW 1 "no clock pins in [file tail $::env(SLEW_ODB)]"
}
set pins [lsort -real -decreasing -index 0 $pins]
set over [dict create gate 0 register 0]
set count [dict create gate 0 register 0]
foreach pin $pins {
  lassign $pin slew kind
  dict incr count $kind
  if {$slew > $bound_ps} {
    dict incr over $kind
  }
}
puts ""
puts "clock slew at TT: [file tail $::env(SLEW_ODB)], parasitics: $parasitics"
foreach kind {register gate} {
  puts [format "%-8s clock pins %5d, over %.0f ps: %d" $kind [dict get $count $kind] $bound_ps [dict get $over $kind]]
}
foreach pin [lrange $pins 0 [expr {$list_count - 1}]] {
  lassign $pin slew kind name
  puts [format "  %7.1f ps  %-8s %s" $slew $kind $name]
}

if {[info exists ::env(SLEW_DRIVERS)]} {
  set drivers [dict create]
  foreach pin $pins {
    lassign $pin slew kind name
    if {$slew <= $bound_ps} {
      break
    }
    set driver [[[sta::sta_to_db_pin [get_pins $name]] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error SLW 2 "$name: its clock net has no driving cell"
    }
    dict incr drivers [[$driver getInst] getName]
  }
  set file [open $::env(SLEW_DRIVERS) w]
  dict for {driver count} $drivers {
    puts $file "$driver $count"
  }
  close $file
  puts "[dict size $drivers] drivers of clock pins over $bound_ps ps in $::env(SLEW_DRIVERS)"
}
