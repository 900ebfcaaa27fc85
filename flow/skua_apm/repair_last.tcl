# sixth post-route round, on the fifth (threshold voltage) round's database: rebuilds the trees of
# static test ports, mends what the extraction still reads over the slew limit, and routes only the
# changed nets again.
# reads REPAIR_INPUT (a routed database in the results folder) with its extraction (REPAIR_SPEF) and
# the constraints written on its tree at SS (5_1_grt.sdc), and writes REPAIR_ODB.
# - static test ports' trees (REPAIR_LAST_TREES): rebuilt from the port's buffer as a spine of
#   repeaters along its row, branches and leaves.
# - slew: the loads over the limit on one net get one buffer (REPAIR_LAST_BUFFER), placed halfway
#   between the net's driver and those loads' centre, which halves both the wire that the driver
#   sees and the wire to the loads. in R22 two nets that round 3's slew repair had buffered read
#   384 ps and 373 ps at 12 pins once routed, at every corner alike (their wires, 54 fF and 42 fF
#   of up to 100 um each, set the slew, not their drivers), where the repair's placement estimate
#   had read them under 320 ps.
# - setup: the last net of a path under the margin, where it has many loads, is split in two.
# every edit is made by the database, since the resizer stops with EST-0104 (inconsistent parasitics
# state) once the trees are rebuilt so; setup is left to the threshold voltage round after this one.
# in R22 this round's first form also repaired setup by size, on the test_mode tree, which read -23.8
# ps at sign-off before and -32.6 ps after, once the resized cells' nets were routed.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(BLOCK_DIR)/setup.tcl
source $::env(BLOCK_DIR)/post_route.tcl
source $::env(BLOCK_DIR)/footprint.tcl
load_design $::env(REPAIR_INPUT) 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(BLOCK_DIR)/final.tcl

set block [ord::get_db_block]
puts "repair_last: on $::env(REPAIR_INPUT)"

# each net's pins and each cell's master and place, before the edits
array set old_pins {}
foreach net [$block getNets] {
  set old_pins([$net getName]) [net_pins $net]
}
array set old_cell {}
foreach inst [$block getInsts] {
  set old_cell([$inst getName]) [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]
}

# the stored routes are loaded, as in the repair rounds; a changed net is estimated from its
# placement, every other net keeps its extracted parasitics
global_route -start_incremental
if {![grt::have_routes]} {
  utl::error FLW 940 "repair_last: the database holds no global routes"
}
estimate_parasitics -placement
read_corner_parasitics $::env(REPAIR_SPEF)
report_post_route repair_last "routed, before the round"

# distribution trees of static test ports (REPAIR_LAST_TREES), rebuilt from the port's own buffer:
# the repair rounds grow such a net into chains that wander over the block, and in R22 the test_mode
# tree reached the clock gates beside its own port, on the west edge, through ten buffers by way of
# the block's middle (410 ps from the port), where the gates' clock comes 140 ps before the mean
# register arrival that the port budget counts from: -32.6 ps at sign-off on 31 endpoints. the
# sinks are grouped by squares of REPAIR_LAST_LEAF um, each group with one buffer at its centre;
# those buffers hang on branch buffers fed from a spine of buffers along the port buffer's row
# (below). every buffer of the old tree goes.
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# a buffer of master_name called name at (x, y) in dbu, fed by the net of the load pins (iterms,
# all on one net), which it then drives on a net of its own. made by the database: once the trees
# are rebuilt so, insert_buffer stops with EST-0104
proc buffer_loads {iterms master_name name x y} {
  set block [ord::get_db_block]
  set net [[lindex $iterms 0] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set buffer_net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $buffer_net
  }
  [output_iterm $buffer] connect $buffer_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc rebuild_tree {port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 946 "repair_last: no port $port"
  }
  set port_loads [[$bterm getNet] getITerms]
  if {[llength $port_loads] != 1 || ![string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
    utl::error FLW 947 "repair_last: port $port does not meet one buffer alone"
  }
  set root [[output_iterm [[lindex $port_loads 0] getInst]] getNet]

  # the tree's buffers and its sinks, every cell pin it reaches that is not a buffer's
  set buffers {}
  set sinks {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend nets [[output_iterm $inst] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }

  foreach iterm $sinks {
    $iterm disconnect
  }
  foreach inst $buffers {
    set net [[output_iterm $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }

  # leaf groups by squares of REPAIR_LAST_LEAF um, each with a buffer at its sinks' centre
  set leaf [ord::microns_to_dbu $::env(REPAIR_LAST_LEAF)]
  array set group {}
  foreach iterm $sinks {
    lassign [pin_centre $iterm] x y
    lappend group([expr {$x / $leaf}],[expr {$y / $leaf}]) $iterm
  }
  set leaf_master [$db findMaster $::env(REPAIR_LAST_LEAF_BUFFER)]
  set spine_master [$db findMaster $::env(REPAIR_LAST_SPINE_BUFFER)]
  set strip [ord::microns_to_dbu $::env(REPAIR_LAST_STRIP)]
  set rows [lmap row $::env(REPAIR_LAST_SPINE_ROWS) {ord::microns_to_dbu $row}]
  set core [$block getCoreArea]
  lassign [pin_centre [lindex $port_loads 0]] port_x port_y
  array set branch {}
  set index 0
  foreach key [lsort [array names group]] {
    set sum_x 0
    set sum_y 0
    foreach iterm $group($key) {
      lassign [pin_centre $iterm] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $group($key)]
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set name ${port}_leaf_$index
    set inst [odb::dbInst_create $block $leaf_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [output_iterm $inst] connect $net
    foreach iterm $group($key) {
      $iterm connect $net
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    # the nearest spine row
    set row 0
    for {set candidate 1} {$candidate < [llength $rows]} {incr candidate} {
      if {abs($y - [lindex $rows $candidate]) < abs($y - [lindex $rows $row])} {
        set row $candidate
      }
    }
    lappend branch([expr {($x - [$core xMin]) / $strip}],$row) [list $inst $x $y]
    incr index
  }

  # the spines: along each row of REPAIR_LAST_SPINE_ROWS um, a buffer at the middle of each strip of
  # REPAIR_LAST_STRIP um from the port's strip to the row's farthest leaf, each fed by its neighbour
  # towards the port, the first by the port's buffer. a strip's leaves nearest a row hang on a branch
  # buffer on that row, below their centre, which the strip's spine buffer drives. the rows lie in
  # the free bands south and north of the macro row, where a long net is neither legalized nor
  # routed around a macro. R22's first rebuild drove four quadrant buffers straight from the port's
  # buffer: routed, that net of 71 fF across the block reached 588 ps of slew (-94.4 ps of setup);
  # the second ran one spine along the port's row, across the macro row, whose buffers the
  # legalizer put into the channels between the memories and whose nets took 40 to 92 ps each
  # (-123.1 ps), where the placement estimates had read +249 and +219.6 ps.
  set port_strip [expr {($port_x - [$core xMin]) / $strip}]
  set spines 0
  set branches 0
  for {set row 0} {$row < [llength $rows]} {incr row} {
    set strips [lmap key [array names branch *,$row] {lindex [split $key ,] 0}]
    if {[llength $strips] == 0} {
      continue
    }
    set first [::tcl::mathfunc::min $port_strip {*}$strips]
    set last [::tcl::mathfunc::max $port_strip {*}$strips]
    array unset spine
    array unset spine_inst
    for {set column $first} {$column <= $last} {incr column} {
      set name ${port}_spine_${row}_$column
      set inst [odb::dbInst_create $block $spine_master $name]
      set spine($column) [odb::dbNet_create $block ${name}_net]
      [output_iterm $inst] connect $spine($column)
      $inst setLocation [expr {[$core xMin] + $column * $strip + $strip / 2}] [lindex $rows $row]
      $inst setPlacementStatus PLACED
      set spine_inst($column) $inst
      incr spines
    }
    for {set column $first} {$column <= $last} {incr column} {
      if {$column == $port_strip} {
        set feed $root
      } elseif {$column > $port_strip} {
        set feed $spine([expr {$column - 1}])
      } else {
        set feed $spine([expr {$column + 1}])
      }
      [$spine_inst($column) findITerm A] connect $feed
    }
    foreach key [lsort [array names branch *,$row]] {
      set column [lindex [split $key ,] 0]
      set sum_x 0
      foreach entry $branch($key) {
        incr sum_x [lindex $entry 1]
      }
      set name ${port}_branch_$branches
      set inst [odb::dbInst_create $block $leaf_master $name]
      set net [odb::dbNet_create $block ${name}_net]
      [output_iterm $inst] connect $net
      [$inst findITerm A] connect $spine($column)
      foreach entry $branch($key) {
        [[lindex $entry 0] findITerm A] connect $net
      }
      $inst setLocation [expr {$sum_x / [llength $branch($key)]}] [lindex $rows $row]
      $inst setPlacementStatus PLACED
      incr branches
    }
  }
  puts "repair_last: $port: [llength $sinks] sinks, [llength $buffers] buffers of the old tree removed,\
    $index leaf, $branches branch and $spines spine buffers"
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach port $::env(REPAIR_LAST_TREES) {
  rebuild_tree $port
}
global_connect
report_post_route repair_last "trees rebuilt, their nets estimated"

# hold through a rebuilt tree: a sink whose clock comes late (a clock gate behind the tree's delay
# buffers) gets buffers of REPAIR_LAST_HOLD_BUFFER in front of it, one at a time, up to four, until
# its hold slack at SS reaches REPAIR_LAST_HOLD_MARGIN ps, which stands for the fast corner that
# this session does not load. the new tree of R22 gave four such gates -15.6 to -5.9 ps at SS,
# where the old tree's wandering chains had hidden their lateness.
set hold_buffers 0
foreach port $::env(REPAIR_LAST_TREES) {
  # the endpoints by name, since each edit leaves the timer's path objects behind
  set names [lmap path_end [find_timing_paths -path_delay min -from [get_ports $port] -group_path_count 10000 \
                              -endpoint_path_count 1 -slack_max $::env(REPAIR_LAST_HOLD_MARGIN)] {
    get_full_name [get_property $path_end endpoint]
  }]
  foreach name $names {
    set pin [get_pins $name]
    for {set count 0} {$count < 4} {incr count} {
      set slack [get_property [lindex [find_timing_paths -path_delay min -to $pin] 0] slack]
      if {$slack >= $::env(REPAIR_LAST_HOLD_MARGIN)} {
        break
      }
      set iterm [sta::sta_to_db_pin $pin]
      buffer_loads [list $iterm] $::env(REPAIR_LAST_HOLD_BUFFER) ${port}_hold_$hold_buffers {*}[pin_centre $iterm]
      incr hold_buffers
    }
    set path_end [lindex [find_timing_paths -path_delay min -to $pin] 0]
    puts [format "repair_last: %s: %d hold buffers, hold %.1f ps, setup %.1f ps" $name $count \
      [get_property $path_end slack] [get_property [lindex [find_timing_paths -path_delay max -to $pin] 0] slack]]
  }
}
puts "repair_last: $hold_buffers hold buffers on the rebuilt trees"
global_connect

# load pins over their slew limit, by net, as the timer's own report lists them
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
array set over {}
foreach line [split $report "\n"] {
  if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    utl::error FLW 941 "repair_last: no pin $name, as the slew report names it"
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {[$iterm getIoType] ne "INPUT"} {
    continue
  }
  set net [$iterm getNet]
  if {[$net getSigType] eq "CLOCK"} {
    utl::error FLW 942 "repair_last: clock pin $name over its slew limit; this round buffers no clock net"
  }
  if {![info exists over([$net getName])] || $name ni $over([$net getName])} {
    lappend over([$net getName]) $name
  }
}
puts "repair_last: [array size over] nets with loads over their slew limit"

set buffered 0
foreach net_name [lsort [array names over]] {
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 943 "repair_last: net $net_name has no driving cell pin"
  }
  # the loads over the limit, and every load farther than REPAIR_LAST_SLEW_REACH um from the driver:
  # in R22 the buffer for the one far load over the limit left another far load of the same net,
  # 99 um from the driver in the other direction, at 396 ps once the net was routed again
  lassign [pin_centre $driver] driver_x driver_y
  set reach [ord::microns_to_dbu $::env(REPAIR_LAST_SLEW_REACH)]
  set loads [lmap name $over($net_name) {sta::sta_to_db_pin [get_pins $name]}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || $iterm in $loads} {
      continue
    }
    lassign [pin_centre $iterm] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
      lappend loads $iterm
    }
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [pin_centre $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $loads]
  set x [expr {($driver_x + $sum_x / $count) / 2}]
  set y [expr {($driver_y + $sum_y / $count) / 2}]
  set name repair_last_slew_$buffered
  buffer_loads $loads $::env(REPAIR_LAST_BUFFER) $name $x $y
  puts [format "repair_last: %s at (%.2f, %.2f) um drives %d loads of %s (driver %s)" $name \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $count $net_name [[$driver getInst] getName]]
  incr buffered
}

# setup endpoints under REPAIR_LAST_SETUP_MARGIN ps whose last net has REPAIR_LAST_SPLIT_LOADS loads
# or more: that net's loads are split in two halves along its longer side, each half behind a
# buffer (REPAIR_LAST_BUFFER) at its centre. in R22 three scan_en paths missed setup by 1.9 ps at
# sign-off, 71 ps of it in the wire of one BUFx6f net of 35 scan enable pins.
set split 0
set names [lmap path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                            -slack_max $::env(REPAIR_LAST_SETUP_MARGIN)] {
  get_full_name [get_property $path_end endpoint]
}]
# the nets first, so that a net that a split makes is not split again
array set split_net {}
set to_split {}
foreach name $names {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  if {$iterm eq "NULL" || $iterm eq ""} {
    continue
  }
  set net [$iterm getNet]
  if {[$net getName] ni [lmap entry $to_split {lindex $entry 0}] && [$net getSigType] ne "CLOCK"} {
    lappend to_split [list [$net getName] $name]
  }
}
foreach entry $to_split {
  lassign $entry net_name name
  set net [$block findNet $net_name]
  set loads {}
  foreach load [$net getITerms] {
    if {![$load isOutputSignal]} {
      lappend loads $load
    }
  }
  if {[llength $loads] < $::env(REPAIR_LAST_SPLIT_LOADS) || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set split_net([$net getName]) 1
  set xs [lmap load $loads {lindex [pin_centre $load] 0}]
  set ys [lmap load $loads {lindex [pin_centre $load] 1}]
  set axis [expr {[::tcl::mathfunc::max {*}$xs] - [::tcl::mathfunc::min {*}$xs] >= \
                  [::tcl::mathfunc::max {*}$ys] - [::tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set ordered [lsort -integer -index 1 [lmap load $loads {list $load [lindex [pin_centre $load] $axis]}]]
  set half [expr {[llength $ordered] / 2}]
  foreach part [list [lrange $ordered 0 [expr {$half - 1}]] [lrange $ordered $half end]] {
    set members [lmap entry $part {lindex $entry 0}]
    set sum_x 0
    set sum_y 0
    foreach load $members {
      lassign [pin_centre $load] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    buffer_loads $members $::env(REPAIR_LAST_BUFFER) repair_last_split_$split \
      [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    incr split
  }
  puts "repair_last: [$net getName] ([llength $loads] loads, on the path to $name) split in two behind 2 buffers"
}
puts "repair_last: [array size split_net] nets split for setup"

global_connect

# legalize only new, resized and moved cells: the others are locked meanwhile
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists old_cell($name)] || [lindex $old_cell($name) 0] ne [$inst getMaster]} {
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
# routed again; a threshold voltage swap keeps its cell's wires
array set changed_cell {}
set moved 0
set swapped 0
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
  } elseif {$master ne [$inst getMaster]} {
    if {[master_footprint $master] ne [master_footprint [$inst getMaster]]} {
      set changed_cell($name) 1
    } else {
      incr swapped
    }
  }
}
puts "repair_last: [array size changed_cell] cells new, moved or with other pin shapes ($moved moved),\
  $swapped in another threshold voltage only"

set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set changed [expr {![info exists old_pins($name)] || $old_pins($name) ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {$changed} {
      break
    }
    set changed [info exists changed_cell([[$iterm getInst] getName])]
  }
  if {$changed} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "repair_last: $touched nets to route again"
if {$touched > $::env(REPAIR_MAX_NETS)} {
  utl::error FLW 944 "repair_last: $touched nets to route again, more than $::env(REPAIR_MAX_NETS)"
}
if {$touched > 0} {
  puts "repair_last: detailed route [route_changed_nets repair_last] s"
} else {
  global_route -end_incremental -allow_congestion
  puts "repair_last: no net to route again, no detailed route"
}
if {![design_is_routed]} {
  utl::error FLW 945 "repair_last: the design has unrouted nets"
}

write_db $::env(REPAIR_ODB)

# estimated figures of the changed nets; the threshold voltage round after this one extracts again
report_post_route repair_last "after the round and its route, changed nets estimated"
