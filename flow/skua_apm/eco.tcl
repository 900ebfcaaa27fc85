source $::env(SCRIPTS_DIR)/load.tcl
source $::env(BLOCK_DIR)/setup.tcl
source $::env(BLOCK_DIR)/post_route.tcl
source $::env(BLOCK_DIR)/eco_netlist.tcl
source $::env(BLOCK_DIR)/footprint.tcl
load_design 5_0_eco_base.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(BLOCK_DIR)/final.tcl

set db [ord::get_db]
set block [ord::get_db_block]

proc eco_slack {} {
  return [format "setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
}

array set old_pins {}
foreach net [$block getNets] {
  set old_pins([$net getName]) [net_pins $net]
}
array set old_cell {}
foreach inst [$block getInsts] {
  set old_cell([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# held cells that the repair gave a master of another footprint
array set eco_reshaped {}

# nets whose pins changed, or whose cells are new, moved or of another footprint
proc changed_nets {} {
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {![info exists ::old_pins($name)] || $::old_pins($name) ne [net_pins $net]} {
      lappend changed $net
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![info exists ::old_cell([$inst getName])] || [lindex $::old_cell([$inst getName]) 1] ne [$inst getLocation]
          || [info exists ::eco_reshaped([$inst getName])]} {
        lappend changed $net
        break
      }
    }
  }
  return $changed
}

# the base's extraction. an empty ECO_SPEF leaves every net on its placement estimate, for a trial
# of the stage up to its route on a database that is not routed (ECO_STOP_BEFORE_ROUTE)
proc read_base_parasitics {} {
  if {$::env(ECO_SPEF) ne ""} {
    read_corner_parasitics $::env(ECO_SPEF)
  }
}

# extracted parasitics for the nets that kept their pins and places, estimated ones for the others.
# edits made outside the resizer leave the estimates stale, so all nets are estimated first.
proc eco_parasitics {} {
  estimate_parasitics -placement
  read_base_parasitics
  set changed [changed_nets]
  foreach net $changed {
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL" || $sta_net eq ""} {
      utl::error FLW 925 "eco: net [$net getName] is not in the timing graph"
    }
    est::estimate_parasitic_net $sta_net
  }
  return [llength $changed]
}

# the stored routes are loaded from the database's guides here, and followed from now on
global_route -start_incremental
if {![grt::have_routes]} {
  utl::error FLW 920 "eco: the database holds no global routes"
}
estimate_parasitics -placement
read_base_parasitics
report_post_route eco "base, routed"
set slack_before [eco_slack]

# functional patch
# flow/skua_apm/eco_patch.py compares this database with the patched RTL's synthesis and writes the
# new registers and gates, the nets that take a new driver and the connections
set base_netlist $::env(RESULTS_DIR)/eco_base.tsv
set patch_file $::env(RESULTS_DIR)/eco_patch.tcl
eco_write_netlist $base_netlist
exec python3 $::env(BLOCK_DIR)/eco_patch.py $base_netlist $::env(ECO_SYNTH_NETLIST) $::env(PLATFORM_DIR) \
  $patch_file >@ stdout 2>@ stderr
source $patch_file

array set new_cell {}
# a register starts at its anchor, as a gate does: one left at the origin drew the counters' own
# gates 40 um towards it in E15, and their nets went over the slew limit
foreach entry $eco_registers {
  lassign $entry name master x y
  set twin [plan_scan_twin $master]
  if {$twin eq ""} {
    utl::error FLW 921 "eco: register $name is a $master, which has no scan twin"
  }
  set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
  $inst setLocation $x $y
  set new_cell($name) $inst
}
foreach entry $eco_gates {
  lassign $entry name master x y
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation $x $y
  set new_cell($name) $inst
}
foreach entry $eco_nets {
  odb::dbNet_create $block [lindex $entry 0]
}
foreach entry $eco_substitutions {
  lassign $entry name source_name
  set net [$block findNet $name]
  set source [odb::dbNet_create $block $source_name]
  set driver [$net getFirstOutput]
  $driver disconnect
  $driver connect $source
}
foreach entry [concat $eco_connections $eco_rewired] {
  lassign $entry inst_name pin net_name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [$block findNet $net_name]
}
foreach entry $eco_removed {
  odb::dbInst_destroy [$block findInst [lindex $entry 0]]
}
puts "eco: [llength $eco_registers] registers and [llength $eco_gates] gates added, [llength $eco_substitutions]\
  nets driven anew, [llength $eco_rewired] pins rewired, [llength $eco_removed] gates removed"

# first places
# each new cell moves to the mean of the cells it connects, over a few rounds so that chains of new
# gates settle between their ends
set core [$block getCoreArea]
proc net_neighbours {inst} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend places [[$other getInst] getLocation]
      }
    }
  }
  return $places
}
for {set round 0} {$round < 6} {incr round} {
  foreach name [array names new_cell] {
    set places [net_neighbours $new_cell($name)]
    if {[llength $places] == 0} {
      continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}]
    set y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]
    $new_cell($name) setLocation [expr {max([$core xMin], min([$core xMax], $x))}] \
      [expr {max([$core yMin], min([$core yMax], $y))}]
  }
}

# fill in windows around the new cells is taken out so that they have sites to land on, and put back
# after routing wherever they left it free
set fill_masters $::env(FILL_CELLS)
set removed_fill {}
proc remove_fill {insts half_width half_height} {
  set window_x [ord::microns_to_dbu $half_width]
  set window_y [ord::microns_to_dbu $half_height]
  set windows {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend windows [list [expr {$x - $window_x}] [expr {$y - $window_y}] [expr {$x + $window_x}] [expr {$y + $window_y}]]
  }
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::fill_masters} {
      continue
    }
    set box [$inst getBBox]
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        lappend ::removed_fill [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
        incr count
        break
      }
    }
  }
  return $count
}
set new_insts {}
foreach name [array names new_cell] {
  lappend new_insts $new_cell($name)
}
remove_fill $new_insts 6.0 1.5
puts "eco: [llength $removed_fill] fill cells taken out around the new cells"

# legalize only new cells and held cells of another footprint: the others are locked meanwhile
proc eco_legalize {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[info exists ::old_cell([$inst getName])] && ![info exists ::eco_reshaped([$inst getName])]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } elseif {![info exists ::old_cell([$inst getName])]} {
      $inst setPlacementStatus PLACED
      # a site free on either side of each new cell: in E9 and E11 the new gates stood side by side
      # beside the arbiters, and every routing violation of the revision lay among them
      dpl::set_padding_inst $inst 1 1
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
eco_legalize

# clock leaf and scan chain of each new register
source $::env(BLOCK_DIR)/eco_scan.tcl

puts "eco: [eco_parasitics] nets estimated"
report_post_route eco "patched, placed, changed nets estimated"
set slack_placed [eco_slack]
set new_pins [get_pins -of_objects [get_cells eco_gate_*]]
report_checks -path_delay max -through $new_pins -group_path_count 4 -fields {slew cap fanout}
report_checks -path_delay min -through $new_pins -group_path_count 4 -fields {slew cap fanout}

# timing repair on the new cells alone, by size and threshold voltage: every other cell is held, and
# a buffer would rewire the held cells' pins
foreach inst [$block getInsts] {
  if {[info exists old_cell([$inst getName])]} {
    $inst setDoNotTouch 1
  }
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -skip_last_gasp -verbose
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
# then threshold voltage swaps on any cell of the data paths: a swap keeps the cell's place and
# footprint, and so its wires, and spends nothing of the budget of added and moved cells. on R13's
# database (E2) sizing the new cells alone left setup at -201.9 ps, 95 ps below the base. a sizing
# pass on every cell follows, without buffers: the write grants' buffer trees into the memories'
# write data carry the new gates' delay (E5 on R15: -131.1 ps after the swaps, 172 ps in one
# buffer of that tree). a held cell of another footprint is legalized like a new cell and routed
# again, and counts as moved if it moves; those beyond the cell budget take their old masters again.
# the resizer estimates the nets that it touches from their placement, and legalization moves
# cells: the repair therefore runs in rounds, each from the extraction of the unchanged nets and the
# estimates of the changed ones (E7 on R15: +0.6 ps by the resizer's figures, -93.1 ps after).
set reshaped_insts {}
set reverted 0
set budget [expr {$::env(ECO_MAX_CELLS) - [array size new_cell]}]
for {set round 1} {$round <= 3} {incr round} {
  repair_timing -setup -sequence vt_swap -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -skip_pin_swap -skip_last_gasp -verbose
  set swapped 0
  set sized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists old_cell($name)] || [info exists eco_reshaped($name)]} {
      continue
    }
    set old_master [$db findMaster [lindex $old_cell($name) 0]]
    set master [$inst getMaster]
    if {$master eq $old_master} {
      continue
    }
    if {[master_footprint $master] eq [master_footprint $old_master]} {
      incr swapped
      continue
    }
    if {[llength $reshaped_insts] < $budget} {
      set eco_reshaped($name) 1
      lappend reshaped_insts $inst
      lappend sized $inst
      continue
    }
    if {![replace_cell [sta::find_instance $name] [$old_master getName]]} {
      utl::error FLW 926 "eco: held cell $name cannot take its master [$old_master getName] again"
    }
    incr reverted
  }
  # a sized cell stands among held cells, so its window is wider: in E6 a buffer of the grant tree
  # found no site within 6 um (DPL-0036)
  set fill_out [remove_fill $sized 20.0 5.0]
  eco_legalize
  eco_parasitics
  puts [format "eco: round %d: %d held cells in another threshold voltage, %d more sized (%d fill cells out), %d sized beyond the budget reverted, setup %.1f ps" \
    $round $swapped [llength $sized] $fill_out $reverted [sta::worst_slack -max]]
  if {[sta::worst_slack -max] >= $::env(ECO_SETUP_MARGIN) || [llength $reshaped_insts] >= $budget} {
    break
  }
}

# slew at the new cells' loads: a new cell whose loads see more than ECO_SLEW_TARGET ps by the
# estimates takes the next larger drive of its function, up to three steps. E17's worst slew at
# sign-off was 441 ps, at eco_gate_60/A2 on a two-pin net from the new AND3x1 eco_gate_62, which no
# round had sized; sign-off's limit is 320 ps at SS.
proc larger_drive {master} {
  if {![regexp {^(.+)x([0-9]+)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> function drive suffix]} {
    return ""
  }
  set best ""
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {[regexp {^(.+)x([0-9]+)(_ASAP7_75t_[A-Z]+)$} [$other getName] -> other_function other_drive other_suffix]
          && $other_function eq $function && $other_suffix eq $suffix && $other_drive > $drive
          && ($best eq "" || $other_drive < [lindex $best 0])} {
        set best [list $other_drive $other]
      }
    }
  }
  return [lindex $best 1]
}
proc load_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects [sta::find_net [$net getName]]] {
    if {[get_property $pin direction] eq "input"} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}
for {set step 1} {$step <= 3} {incr step} {
  set sized {}
  foreach name [lsort [array names new_cell]] {
    set inst $new_cell($name)
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set slew [load_slew [$iterm getNet]]
      if {$slew <= $::env(ECO_SLEW_TARGET)} {
        continue
      }
      set larger [larger_drive [$inst getMaster]]
      if {$larger ne "" && [replace_cell [sta::find_instance $name] [$larger getName]]} {
        puts [format "eco: %s to %s for %.1f ps at the loads of %s" $name [$larger getName] $slew [[$iterm getNet] getName]]
        lappend sized $inst
      }
      break
    }
  }
  if {[llength $sized] == 0} {
    break
  }
  remove_fill $sized 20.0 5.0
  eco_legalize
  eco_parasitics
}

eco_legalize
check_placement -verbose
puts "eco: [eco_parasitics] nets estimated"
report_post_route eco "after repair, changed nets estimated"
report_checks -path_delay max -through $new_pins -group_path_count 4 -fields {slew cap fanout}
set slack_repaired [eco_slack]

# cells added and moved
set added 0
set moved 0
set resized 0
array set changed_cell {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists old_cell($name)]} {
    set changed_cell($name) 1
    incr added
    continue
  }
  lassign $old_cell($name) master location orient
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    set changed_cell($name) 1
    incr moved
  } elseif {$master ne [[$inst getMaster] getName]} {
    set changed_cell($name) 1
    incr resized
  }
}
puts "eco: $added cells added, $moved moved, $resized resized"
if {$added + $moved > $::env(ECO_MAX_CELLS)} {
  utl::error FLW 923 "eco: $added cells added and $moved moved, more than $::env(ECO_MAX_CELLS)"
}

# ECO_STOP_BEFORE_ROUTE=1 ends the stage here, writing nothing, to judge a change before its route
if {[info exists ::env(ECO_STOP_BEFORE_ROUTE)] && $::env(ECO_STOP_BEFORE_ROUTE)} {
  puts "eco: stopped before the route (ECO_STOP_BEFORE_ROUTE): $slack_placed placed, $slack_repaired repaired"
  exit 0
}

# wires of nets whose pins changed, or whose cells are new or moved, are routed again
array set rerouted {}
foreach net [changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set rerouted([$net getName]) 1
}
puts "eco: [array size rerouted] nets to route again"

set route_time [route_changed_nets eco]
if {![design_is_routed]} {
  utl::error FLW 924 "eco: the design has unrouted nets"
}

# the fill stays out: the post-route round that follows places its own cells, and the flow's fill
# step then fills every free site
puts "eco: [llength $removed_fill] fill cells left out for the flow's fill step"
remove_fillers

write_db $::env(ECO_ODB)

report_post_route eco "after routing, rerouted nets estimated"
puts "eco: summary"
puts "eco:   cells added $added, moved $moved, resized $resized"
puts "eco:   nets routed again [array size rerouted], detailed route $route_time s"
puts "eco:   slack of the base, extracted: $slack_before"
puts "eco:   slack patched and placed, estimated: $slack_placed"
puts "eco:   slack after repair, estimated: $slack_repaired"
puts "eco:   slack after routing, estimated: [eco_slack]"
