# post-route repair on the detailed route, one round
# reads REPAIR_INPUT (a routed database in the results folder) with extracted parasitics at both
# corners, splits nets of very many loads, moves the clock drivers of pins over the clock slew bound
# at TT, buffers the ports that meet a cell other than a buffer, delays the early registers' clocks,
# repairs slew, setup and hold within a bounded number of changes, legalizes only the new, resized
# and moved cells, routes again only the nets whose pins changed or moved, and writes REPAIR_ODB.
# the flow's fill and final steps then run on the last round's result.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(BLOCK_DIR)/setup.tcl
source $::env(BLOCK_DIR)/post_route.tcl
source $::env(BLOCK_DIR)/footprint.tcl
load_design $::env(REPAIR_INPUT) 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(BLOCK_DIR)/final.tcl

set block [ord::get_db_block]
# names of the cells and nets that a round adds; the first round's names stand as R17r gave them
set round $::env(REPAIR_ROUND)
set tag [expr {$round == 1 ? "repair" : "repair$round"}]
puts "repair: round $round on $::env(REPAIR_INPUT)"

# each net's pins, each cell's master and place, and each wire's encoding, before the edits
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set length [$wire length]
  set signature $length
  for {set index 0} {$index < $length} {incr index} {
    append signature " [$wire getOpcode $index] [$wire getData $index]"
  }
  return [zlib crc32 $signature]
}

array set old_pins {}
array set old_wire {}
foreach net [$block getNets] {
  set name [$net getName]
  set old_pins($name) [net_pins $net]
  set old_wire($name) [wire_signature $net]
}
array set old_cell {}
foreach inst [$block getInsts] {
  set old_cell([$inst getName]) [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]
}



# the global routes are followed incrementally from here. the repair estimates the nets it changes
# from their placement; every other net keeps its extracted parasitics
global_route -start_incremental
# the stored routes are loaded from the database's guides here; without them the repair builds its
# trees from empty routes and stops (RSZ-0074)
if {![grt::have_routes]} {
  utl::error FLW 911 "repair: the database holds no global routes"
}
# nets of very many loads
# a net of more than REPAIR_SPLIT_LOADS loads gets a copy of its driver, fed from the same net, for
# the loads east of the loads' median. on R16r's database one net passed the bound, the receive
# check registers' scan enable (103 loads on a BUFx24), whose loads saw 322 to 341 ps of slew and
# whose path from scan_en missed setup by 15 ps at sign-off. the edits come after the global routes
# are loaded and before the parasitics estimator starts, which would list the nets as invalid and
# stop the repairs after (EST-0104).
set split_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= $::env(REPAIR_SPLIT_LOADS) || $driver eq "" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver_inst [$driver getInst]
  set master [$driver_inst getMaster]
  set inputs {}
  foreach iterm [$driver_inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1 || ![string match BUF* [$master getName]]} {
    puts "repair: net [$net getName] has [llength $loads] loads, but its driver [$driver_inst getName] is no buffer"
    continue
  }
  set order [lsort -integer -index 1 [lmap iterm $loads {list $iterm [lindex [[$iterm getInst] getLocation] 0]}]]
  set east [lmap entry [lrange $order [expr {[llength $order] / 2}] end] {lindex $entry 0}]
  set copy [odb::dbInst_create $block $master ${tag}_split_buf_$split_nets]
  set copy_net [odb::dbNet_create $block ${tag}_split_net_$split_nets]
  [$copy findITerm [[[lindex $inputs 0] getMTerm] getName]] connect [[lindex $inputs 0] getNet]
  [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
  set xs {}
  set ys {}
  foreach iterm $east {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $copy setPlacementStatus PLACED
  puts "repair: net [$net getName] of [llength $loads] loads split, [llength $east] of them on [$copy getName]"
  incr split_nets
}
puts "repair: $split_nets nets split"

estimate_parasitics -placement
read_corner_parasitics $::env(REPAIR_SPEF)
report_post_route repair "routed, before repair"

# clock drivers
# REPAIR_CLOCK_DRIVERS lists the cells that drive clock pins over sign-off's clock slew bound at TT,
# as flow/clock_slew.tcl finds them on the routed database. each moves to the centre of its sinks'
# extent when that shortens its longest wire by 5 um or more; the legalization below places it. its
# two nets keep their extracted parasitics until the final report extracts the block again, a few ps
# at its sinks, within the margins of the setup and hold repair that follows.
array set clock_moved {}
if {[env_var_exists_and_non_empty REPAIR_CLOCK_DRIVERS]} {
  set file [open $::env(REPAIR_CLOCK_DRIVERS)]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  foreach line $lines {
    if {$line eq ""} {
      continue
    }
    lassign $line name pin_count
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 913 "repair: no clock driver $name in the database"
    }
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net eq ""} {
      utl::error FLW 914 "repair: clock driver $name drives no net"
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set box [$inst getBBox]
    set old_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set old_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set new_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set new_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set old_reach 0
    set new_reach 0
    foreach x $xs y $ys {
      set old_reach [expr {max($old_reach, abs($x - $old_x) + abs($y - $old_y))}]
      set new_reach [expr {max($new_reach, abs($x - $new_x) + abs($y - $new_y))}]
    }
    if {$old_reach - $new_reach < [ord::microns_to_dbu 5.0]} {
      puts [format "repair: clock driver %s (%d pins over) kept, longest wire %.1f um, %.1f um from the centre" \
        $name $pin_count [ord::dbu_to_microns $old_reach] [ord::dbu_to_microns $new_reach]]
      continue
    }
    $inst setLocation [expr {$new_x - [$box getDX] / 2}] [expr {$new_y - [$box getDY] / 2}]
    $inst setPlacementStatus PLACED
    set clock_moved($name) 1
    puts [format "repair: clock driver %s (%d pins over) moved by %.1f, %.1f um, longest wire %.1f to %.1f um" \
      $name $pin_count [ord::dbu_to_microns [expr {$new_x - $old_x}]] [ord::dbu_to_microns [expr {$new_y - $old_y}]] \
      [ord::dbu_to_microns $old_reach] [ord::dbu_to_microns $new_reach]]
  }
}
puts "repair: [array size clock_moved] clock drivers moved"

# port buffers
# scan chains are stitched after the flow's port buffers, so a chain end can meet its port directly.
# every signal port whose net meets a cell other than a buffer gets one next to its pin.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {core_clk cfg_clk}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }
  # a constant output from a tie cell does not switch
  set buffered 1
  foreach iterm $iterms {
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match TIE* $master]} {
      set buffered 0
    }
  }
  if {$buffered} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L -location [list $x $y] \
    -buffer_name ${tag}_port_buf_$port_buffers -net_name ${tag}_port_net_$port_buffers
  puts "repair: port buffer on [$bterm getName]"
  incr port_buffers
}
puts "repair: $port_buffers port buffers"

# early registers
# REPAIR_EARLY lists, for each clock net, the register clock pins on it that core_clk reaches more
# than EARLY_BOUND_PS before the mean arrival at SS, as flow/clock_early.tcl finds them on the routed
# database. sign-off bounds every register on a port path to 58.8 ps from the mean. those pins get
# one buffer of the tree's own cell between them and their clock net, next to their centre, which
# adds the delay of one tree level (about 25 ps at SS). on R17r's database 70 registers on six
# clock nets were more than 50 ps early (lane 2's offer_av registers, 73 ps, and two leaves of the
# receive check, 60 ps), and the latest register was 58 ps late, so one level keeps them all inside
# the bound. timing around them is repaired below.
set early_buffers 0
if {[env_var_exists_and_non_empty REPAIR_EARLY]} {
  set file [open $::env(REPAIR_EARLY)]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  foreach line $lines {
    if {$line eq ""} {
      continue
    }
    set pins [lrange $line 1 end]
    set xs {}
    set ys {}
    foreach name $pins {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        utl::error FLW 917 "repair: no clock pin $name in the database"
      }
      set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
    set y [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins $pins] -location [list $x $y] \
      -buffer_name ${tag}_clock_delay_$early_buffers -net_name ${tag}_clock_delay_net_$early_buffers
    puts [format "repair: clock delay buffer on %d early pins of %s at (%.1f, %.1f) um" [llength $pins] [lindex $line 0] $x $y]
    incr early_buffers
  }
}
puts "repair: $early_buffers clock delay buffers for early registers"


# cells at supply shorts
# a short between a signal net and a supply net that the detailed route left, where a supply via
# stack stands on a cell's pin access, does not go by routing again: R15's route and R16r's left the
# same short of _10172_ to a VDD via stack at (72.81, 123.39) um. the cell of that net whose pin is
# nearest the marker moves two sites away from it, and the legalization below places it.
array set nudged {}
if {[env_var_exists_and_non_empty REPAIR_DRC_REPORT]} {
  set file [open $::env(REPAIR_DRC_REPORT)]
  set lines [split [read $file] "\n"]
  close $file
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  for {set index 0} {$index + 2 < [llength $lines]} {incr index} {
    if {![string match "*violation type: Short*" [lindex $lines $index]]} {
      continue
    }
    set sources [regexp -all -inline {net:\S+} [lindex $lines [expr {$index + 1}]]]
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [lindex $lines [expr {$index + 2}]] \
          -> x0 y0 x1 y1]} {
      utl::error FLW 916 "repair: no box in the route report after [lindex $lines $index]"
    }
    set names [lmap source $sources {string range $source 4 end}]
    set supply [lsearch -all -inline -regexp $names {^(VDD|VSS)$}]
    set signal [lsearch -all -inline -not -regexp $names {^(VDD|VSS)$}]
    if {[llength $supply] != 1 || [llength $signal] != 1} {
      continue
    }
    set net [$block findNet [lindex $signal 0]]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ ""} [lindex $signal 0]]]
    }
    if {$net eq "NULL"} {
      continue
    }
    set marker_x [ord::microns_to_dbu [expr {($x0 + $x1) / 2.0}]]
    set marker_y [ord::microns_to_dbu [expr {($y0 + $y1) / 2.0}]]
    set best ""
    set best_distance 0
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $marker_x) + abs(([$box yMin] + [$box yMax]) / 2 - $marker_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $iterm
        set best_distance $distance
      }
    }
    set inst [$best getInst]
    if {[info exists nudged([$inst getName])]} {
      continue
    }
    set box [$best getBBox]
    set step [expr {([$box xMin] + [$box xMax]) / 2 < $marker_x ? -2 * $site_width : 2 * $site_width}]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $step}] $y
    $inst setPlacementStatus PLACED
    set nudged([$inst getName]) 1
    puts [format "repair: %s of net %s, short to %s at (%.3f, %.3f) um, moved %.3f um" [$inst getName] [$net getName] \
      [lindex $supply 0] [ord::dbu_to_microns $marker_x] [ord::dbu_to_microns $marker_y] [ord::dbu_to_microns $step]]
  }
}
puts "repair: [array size nudged] cells moved away from supply shorts"

# repair with the extracted parasitics; nets that the repair creates are estimated. the buffer
# limit keeps the change, and so the detailed route, to a few hundred nets. a repair that reaches
# it stops with RSZ-0060 and keeps the buffers it placed, so the stage goes on with those.
proc repair_bounded {args} {
  if {[catch {repair_timing {*}$args -max_buffer_percent $::env(REPAIR_BUFFER_PERCENT)} message]} {
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    puts "repair: buffer limit reached"
  }
}

repair_design -verbose
# setup first by threshold voltage alone: a swap keeps the cell's footprint and so its wires, and
# needs no new route. on R13's routed database this pass took setup from -107.4 to -47.0 ps with 86
# swaps and left 5 endpoints. the pass after it may resize and buffer what is left, but removes no
# buffer, so that no hold buffer goes.
repair_bounded -setup -sequence vt_swap -setup_margin $::env(REPAIR_SETUP_MARGIN) -verbose
repair_bounded -setup -skip_buffer_removal -setup_margin $::env(REPAIR_SETUP_MARGIN) -verbose
repair_bounded -hold -hold_margin $::env(REPAIR_HOLD_MARGIN) -max_iterations 800 -verbose

# legalize only new, resized and moved cells: the others are locked meanwhile
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists old_cell($name)] || [lindex $old_cell($name) 0] ne [$inst getMaster] \
        || [info exists clock_moved($name)] || [info exists nudged($name)]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of nets whose pins changed, or whose cells are new, moved or have other pin shapes, are
# routed again
set moved 0
array set changed_cell {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists old_cell($name)]} {
    set changed_cell($name) 1
    continue
  }
  lassign $old_cell($name) master location orient
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    set changed_cell($name) 1
    incr moved
  } elseif {$master ne [$inst getMaster] && [master_footprint $master] ne [master_footprint [$inst getMaster]]} {
    set changed_cell($name) 1
  }
}
puts "repair: [array size changed_cell] cells new, moved or with other pin shapes, $moved of them moved"

array set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set changed [expr {![info exists old_pins($name)] || $old_pins($name) ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[info exists changed_cell([[$iterm getInst] getName])]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set rerouted($name) 1
  }
}
# nets of the violations that the detailed route left (its report, REPAIR_DRC_REPORT) lose their
# wires as well, so that the route takes them up again from their global routes. R15's route ended at
# its pass limit with 154 violations on 95 nets, most at one channel's end; the supply nets keep
# their wires.
set drc_nets 0
set drc_missing 0
if {[env_var_exists_and_non_empty REPAIR_DRC_REPORT]} {
  set file [open $::env(REPAIR_DRC_REPORT)]
  set report [read $file]
  close $file
  foreach line [split $report "\n"] {
    if {![regexp {^\s*srcs:} $line]} {
      continue
    }
    foreach source [regexp -all -inline {net:\S+} $line] {
      # the report writes brackets inside a name escaped, as the database holds them; a name
      # without them is tried as well
      set name [string range $source 4 end]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ ""} $name]]
      }
      if {$net eq "NULL"} {
        # a net that the repair took out has no wires left to route
        puts "repair: net $name of the route report is no longer in the database"
        incr drc_missing
        continue
      }
      set name [$net getName]
      if {[$net getSigType] in {POWER GROUND} || [info exists rerouted($name)]} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      set rerouted($name) 1
      incr drc_nets
    }
  }
}
if {$drc_missing > 0 && $drc_nets == 0} {
  utl::error FLW 915 "repair: no net of the route report $::env(REPAIR_DRC_REPORT) is in the database"
}
puts "repair: $drc_nets nets of the route's remaining violations to route again, $drc_missing gone"

set touched [array size rerouted]
puts "repair: $touched nets to route again"
if {$touched > $::env(REPAIR_MAX_NETS)} {
  utl::error FLW 912 "repair: $touched nets to route again, more than $::env(REPAIR_MAX_NETS)"
}

# with no net to route again the wires stand as they are, and the detailed route, which passes over
# the whole block even for one net, is left out
if {$touched > 0} {
  puts "repair: detailed route [route_changed_nets repair] s"
} else {
  global_route -end_incremental -allow_congestion
  puts "repair: no net to route again, no detailed route"
}
if {![design_is_routed]} {
  utl::error FLW 910 "repair: the design has unrouted nets"
}

# nets outside the repair whose wires the route changed
set rewired 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[info exists rerouted($name)] || ![info exists old_wire($name)]} {
    continue
  }
  if {$old_wire($name) ne [wire_signature $net]} {
    incr rewired
  }
}
puts "repair: $rewired nets outside the repair with changed wires"

write_db $::env(REPAIR_ODB)

# estimated figures of the repaired nets; the flow's final report extracts the whole block again
report_post_route repair "after repair and routing, repaired nets estimated"
