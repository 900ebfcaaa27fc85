# last round of the post-route repair: threshold voltage alone, at one corner
# reads REPAIR_INPUT with extracted parasitics (REPAIR_SPEF) and the constraints written on its
# tree, swaps cells to a faster threshold voltage of the same footprint until setup has
# REPAIR_VT_MARGIN ps, gives the driver of each pin over its slew limit the fastest threshold
# voltage of its footprint, and writes the swaps to REPAIR_VT_SWAPS, one cell and its new master a
# line. flow/skua_apm/repair_vt_apply.tcl then makes them on the routed database. no cell changes
# its footprint or place, so every wire stands and the timing here is the extracted one: a round
# that resizes or buffers judges the nets it changes from placement, and R18's fifth round read
# +20.1 ps where the route then gave -21.0 ps.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(BLOCK_DIR)/setup.tcl
source $::env(BLOCK_DIR)/post_route.tcl
source $::env(BLOCK_DIR)/footprint.tcl
load_design $::env(REPAIR_INPUT) 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(BLOCK_DIR)/final.tcl

set db [ord::get_db]
set block [ord::get_db_block]
array set old_master {}
foreach inst [$block getInsts] {
  set old_master([$inst getName]) [$inst getMaster]
}

# the stored routes are loaded, since a swap marks its nets for the global router, which stops on
# a database whose routes it did not load (signal 11 in addDirtyNet). the resizer takes the wires of
# the nets on the cells it swaps (R18's first run of this round wrote its database here and left
# the 28 nets of its swapped cells open at sign-off), so this session only finds the swaps
global_route -start_incremental
estimate_parasitics -placement
read_corner_parasitics $::env(REPAIR_SPEF)
report_post_route repair_vt "routed, before the threshold voltage round"

# hold, where the round is asked to guard it (REPAIR_VT_HOLD_MARGIN, in a session that loads the
# fast corner too): a faster threshold voltage speeds a cell's paths up at every corner, and E17's
# last ECO round, at SS alone, swapped 159 cells after the FF round had repaired hold, which sign-off
# then read at -13.2 ps at FF. the floor is the margin, or the hold slack before the round where that
# is lower.
set hold_guard [env_var_exists_and_non_empty REPAIR_VT_HOLD_MARGIN]
if {$hold_guard} {
  set hold_floor [expr {min([sta::worst_slack -min], $::env(REPAIR_VT_HOLD_MARGIN))}]
  puts [format "repair_vt: hold guarded at %.1f ps" $hold_floor]
}

# swapped cells on the paths whose hold slack fell under the floor
proc hold_offenders {floor} {
  set offenders {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $floor -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      if {[catch {sta::sta_to_db_pin [get_property $point pin]} iterm] || $iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set inst [$iterm getInst]
      if {$::old_master([$inst getName]) ne [$inst getMaster] && $inst ni $offenders} {
        lappend offenders $inst
      }
    }
  }
  return $offenders
}

# setup by threshold voltage alone
repair_timing -setup -sequence vt_swap -setup_margin $::env(REPAIR_VT_MARGIN) -verbose

# the pass can still size a cell up (an INVx1 in E15, six cells in E17's last ECO round), which this
# round cannot route. such a cell takes its master again and is held, as is a swapped cell on a path
# under the hold floor, and the pass runs again, so that the round's figure counts only the swaps it
# keeps: E17's read +5.3 ps with its six size changes left out, and sign-off then gave -25.4 ps.
for {set pass 1} {$pass <= 3} {incr pass} {
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists old_master($name)] && $old_master($name) ne [$inst getMaster]
        && [master_footprint $old_master($name)] ne [master_footprint [$inst getMaster]]} {
      lappend resized $inst
    }
  }
  set slowed {}
  if {$hold_guard} {
    set slowed [hold_offenders $hold_floor]
  }
  if {[llength $resized] + [llength $slowed] == 0} {
    break
  }
  foreach inst [concat $resized $slowed] {
    set name [$inst getName]
    if {![replace_cell [sta::find_instance $name] [$old_master($name) getName]]} {
      utl::error FLW 934 "repair_vt: $name cannot take its master [$old_master($name) getName] again"
    }
    $inst setDoNotTouch 1
  }
  puts "repair_vt: pass $pass: [llength $resized] cells sized up and [llength $slowed] swapped on paths under the hold\
    floor take their masters again and are held"
  repair_timing -setup -sequence vt_swap -setup_margin $::env(REPAIR_VT_MARGIN) -verbose
}
if {$hold_guard} {
  puts [format "repair_vt: hold %.1f ps after the passes" [sta::worst_slack -min]]
}

# slew: the driver of a pin over its limit takes the fastest threshold voltage of its footprint
# (the kit's L, R and SL flavours share their layouts). on R18's fourth round two loads of one
# BUFx5 net of 20 loads and 38 fF of wire stood 0.5 and 1.1 ps over the 320 ps limit at SS, where
# repair_design left them.
# the pins over their limit, as the timer's own report lists them
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
set over {}
foreach line [split $report "\n"] {
  if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
    lappend over $name
  }
}
puts "repair_vt: [llength $over] pins over their slew limit"
set swapped_for_slew 0
foreach name $over {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    utl::error FLW 933 "repair_vt: no pin $name, as the slew report names it"
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} [$master getName] -> base]} {
    continue
  }
  set fastest [$db findMaster ${base}_ASAP7_75t_SL]
  if {$fastest eq "NULL" || $fastest eq $master || [master_footprint $fastest] ne [master_footprint $master]} {
    continue
  }
  if {[replace_cell [sta::find_instance [$inst getName]] [$fastest getName]]} {
    puts "repair_vt: [$inst getName] [$master getName] to [$fastest getName] for the slew at $name"
    incr swapped_for_slew
  }
}
puts "repair_vt: $swapped_for_slew drivers swapped for slew"

# every change keeps its footprint and place. a cell that the passes above still sized up after
# their third is left out of the swaps.
set swaps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists old_master($name)]} {
    utl::error FLW 930 "repair_vt: new cell $name"
  }
  if {$old_master($name) ne [$inst getMaster]} {
    if {[master_footprint $old_master($name)] ne [master_footprint [$inst getMaster]]} {
      puts "repair_vt: $name [[$inst getMaster] getName] left out, since its footprint differs from [$old_master($name) getName]"
      continue
    }
    lappend swaps [list $name [[$inst getMaster] getName]]
  }
}
if {[llength [$block getInsts]] != [array size old_master]} {
  utl::error FLW 932 "repair_vt: cells were removed"
}
set file [open $::env(REPAIR_VT_SWAPS) w]
foreach swap $swaps {
  puts $file $swap
}
close $file
puts "repair_vt: [llength $swaps] cells in another threshold voltage, in $::env(REPAIR_VT_SWAPS)"
report_post_route repair_vt "after the threshold voltage round, extracted"
