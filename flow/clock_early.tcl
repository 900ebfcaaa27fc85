# usage: EARLY_ODB=db EARLY_SPEF=spef [EARLY_BOUND_PS=50] [EARLY_FILE=file]
#   openroad -exit -no_init flow/clock_early.tcl
# clock arrival at SS at the clock pins of the core_clk registers, with the func-mode constraints,
# propagated clocks and extracted parasitics. lists the registers that the clock reaches more than
# EARLY_BOUND_PS before the mean arrival of all its registers, as sign-off's port budgets count it
# (every register but the memories sits on a port path, since scan_en reaches them all). EARLY_FILE
# names a file for them: one line a clock net, its name and the clock pins on it that are early
# (the post-route repair gives those pins a delay buffer, flow/skua_apm/repair_route.tcl).
source [file join [file dirname [info script]] corner_libraries.tcl]
set bound_ps [expr {[info exists ::env(EARLY_BOUND_PS)] ? double($::env(EARLY_BOUND_PS)) : 50.0}]
set sdc_file [file normalize [file join [file dirname [info script]] .. constraints skua_apm_func.sdc]]

read_corners SS
read_db $::env(EARLY_ODB)
read_spef $::env(EARLY_SPEF)
set ::clock_tree_built 1
read_sdc $sdc_file

set clock [sta::find_clock core_clk]
if {$clock eq "NULL"} {
  utl::error ERL 1 "no clock core_clk"
}
set arrivals {}
foreach pin [all_registers -clock_pins -clock core_clk] {
  set cell [get_cells -of_objects $pin]
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock] || [string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} {
    utl::error ERL 2 "[get_full_name $pin] has no arrival of core_clk"
  }
  lappend arrivals [list $arrival [get_full_name $pin]]
}
if {[llength $arrivals] == 0} {
  utl::error ERL 3 "no register of core_clk in [file tail $::env(EARLY_ODB)]"
}
set total 0.0
foreach entry $arrivals {
  set total [expr {$total + [lindex $entry 0]}]
}
set mean [expr {$total / [llength $arrivals]}]
set arrivals [lsort -real -index 0 $arrivals]
set earliest [expr {[lindex $arrivals 0 0] - $mean}]
set latest [expr {[lindex $arrivals end 0] - $mean}]

set early [dict create]
set count 0
foreach entry $arrivals {
  lassign $entry arrival name
  if {$mean - $arrival <= $bound_ps} {
    break
  }
  set net [[[sta::sta_to_db_pin [get_pins $name]] getNet] getName]
  dict lappend early $net $name
  incr count
}
puts ""
puts "core_clk arrival at SS: [file tail $::env(EARLY_ODB)], parasitics $::env(EARLY_SPEF)"
puts [format "registers %d, mean %.1f ps, earliest %.1f ps and latest %+.1f ps from it" \
  [llength $arrivals] $mean $earliest $latest]
puts [format "registers more than %.1f ps before the mean: %d on %d clock nets" $bound_ps $count [dict size $early]]
dict for {net pins} $early {
  puts [format "  %-40s %3d pins, first %s" $net [llength $pins] [lindex $pins 0]]
}
if {[info exists ::env(EARLY_FILE)]} {
  set file [open $::env(EARLY_FILE) w]
  dict for {net pins} $early {
    puts $file [list $net {*}$pins]
  }
  close $file
}
