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

# extracted parasitics for the nets that kept their pins and places, estimated ones for the others.
# edits made outside the resizer leave the estimates stale, so all nets are estimated first.
proc eco_parasitics {} {
  estimate_parasitics -placement
  read_corner_parasitics $::env(ECO_SPEF)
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
read_corner_parasitics $::env(ECO_SPEF)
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
# a leaf is free when no clock gate stands above it
proc free_leaf {net} {
  set name [$net getName]
  if {[info exists ::free_leaves($name)]} {
    return $::free_leaves($name)
  }
  set free 0
  if {[llength [$net getBTerms]]} {
    set free 1
  } else {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        set input [[$inst findITerm A] getNet]
        if {$input ne "NULL"} {
          set free [free_leaf $input]
        }
      }
    }
  }
  set ::free_leaves($name) $free
  return $free
}

# the clock port above a clock net, through buffers, inverters and clock gates
proc leaf_port {net} {
  if {[llength [$net getBTerms]]} {
    return [[lindex [$net getBTerms] 0] getName]
  }
  set inst [[$net getFirstOutput] getInst]
  set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
  return [leaf_port [[$inst findITerm $input] getNet]]
}

# places and distances in database units, from the centres of cells
proc place_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# the worst slew at the loads of a clock net, by the timing graph
proc leaf_slew {net_name} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets $net_name]] {
    if {[get_property $pin direction] eq "input"} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

set free_flops {}
foreach inst [$block getInsts] {
  if {[info exists new_cell([$inst getName])] || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock ne "NULL" && [free_leaf $clock]} {
    lappend free_flops [list $inst [place_of $inst] [leaf_port $clock] $clock]
  }
}

# the leaf: among the free leaves of the twelve free registers nearest to the new one, on the clock
# port of the nearest, the one whose loads see the least slew with the new register on it, each
# tried with its net estimated from placement. in E17 the new register took the leaf of the nearest
# free register alone, which reached it over a long wire: 89.9 ps at TT against 60 on that leaf.
array set register_port {}
foreach entry $eco_registers {
  set name [lindex $entry 0]
  set inst $new_cell($name)
  set point [place_of $inst]
  set ranked [lsort -real -index 0 [lmap flop $free_flops {list [distance [lindex $flop 1] $point] {*}$flop}]]
  set port [lindex $ranked 0 3]
  set candidates {}
  foreach flop [lrange $ranked 0 11] {
    set leaf [lindex $flop 4]
    if {[lindex $flop 3] eq $port && $leaf ni $candidates} {
      lappend candidates $leaf
    }
  }
  set clock_pin [$inst findITerm CLK]
  set best ""
  foreach leaf $candidates {
    $clock_pin connect $leaf
    est::estimate_parasitic_net [sta::find_net [$leaf getName]]
    set slew [leaf_slew [$leaf getName]]
    $clock_pin disconnect
    est::estimate_parasitic_net [sta::find_net [$leaf getName]]
    if {$best eq "" || $slew < [lindex $best 1]} {
      set best [list $leaf $slew]
    }
  }
  lassign $best leaf slew
  $clock_pin connect $leaf
  est::estimate_parasitic_net [sta::find_net [$leaf getName]]
  set register_port($name) $port
  puts [format "eco: %s on leaf %s of %s (%d sinks), estimated clock slew %.1f ps, %d leaves tried" $name [$leaf getName] \
    $port [expr {[llength [$leaf getITerms]] - 1}] $slew [llength $candidates]]
}

# scan chains, each traced from its scan input port through buffers to each register's scan input
array set chain_of {}
array set chain_flops {}
array set chain_port {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set chain_flops($chain) {}
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    # breadth first through buffers to the next scan input
    set frontier [list $net]
    set next "NULL"
    for {set depth 0} {$depth < 16 && $next eq "NULL" && [llength $frontier]} {incr depth} {
      set following {}
      foreach candidate $frontier {
        foreach iterm [$candidate getITerms] {
          if {[$iterm isOutputSignal]} {
            continue
          }
          set load [$iterm getInst]
          set master [[$load getMaster] getName]
          if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
            set next $load
            break
          }
          if {[regexp {^(BUF|HB)} $master]} {
            foreach output [$load getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend following [$output getNet]
              }
            }
          }
        }
        if {$next ne "NULL"} {
          break
        }
      }
      set frontier $following
    }
    if {$next eq "NULL" || [info exists chain_of([$next getName])]} {
      break
    }
    set chain_of([$next getName]) $chain
    if {![info exists chain_port($chain)]} {
      set chain_port($chain) [leaf_port [[$next findITerm CLK] getNet]]
    }
    lappend chain_flops($chain) [$next getName]
    set net [[$next findITerm QN] getNet]
  }
}
puts "eco: scan chain lengths traced: [lmap chain [lsort -integer [array names chain_flops]] {llength $chain_flops($chain)}]"

array set place {}
foreach chain [array names chain_flops] {
  foreach flop_name $chain_flops($chain) {
    set place($flop_name) [place_of [$block findInst $flop_name]]
  }
}

# the place of whatever drives a register's scan input, or "" for a port
proc scan_source {inst} {
  set driver [[[$inst findITerm SI] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [place_of [$driver getInst]]
}

# the cheapest place for a register in a chain: just before one of its registers, by the wire that
# the scan links gain
proc best_insertion {point chain} {
  set best ""
  foreach flop_name $::chain_flops($chain) {
    set source [scan_source [[ord::get_db_block] findInst $flop_name]]
    if {$source eq ""} {
      continue
    }
    set cost [expr {[distance $source $point] + [distance $point $::place($flop_name)] - [distance $source $::place($flop_name)]}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $flop_name]
    }
  }
  return $best
}

# a register joins a chain just before one of its registers
proc join_before {inst next_name} {
  set block [ord::get_db_block]
  set next [$block findInst $next_name]
  set chain $::chain_of($next_name)
  if {[[$inst findITerm SE] getNet] eq "NULL"} {
    [$inst findITerm SE] connect [[$next findITerm SE] getNet]
  }
  set shift_in [$next findITerm SI]
  set previous [$shift_in getNet]
  $shift_in disconnect
  [$inst findITerm SI] connect $previous
  $shift_in connect [[$inst findITerm QN] getNet]
  set index [lsearch -exact $::chain_flops($chain) $next_name]
  set ::chain_flops($chain) [linsert $::chain_flops($chain) $index [$inst getName]]
  set ::chain_of([$inst getName]) $chain
}

# a register leaves its chain: the register after it takes its scan input
proc leave_chain {inst} {
  set name [$inst getName]
  set chain $::chain_of($name)
  set index [lsearch -exact $::chain_flops($chain) $name]
  set next [[ord::get_db_block] findInst [lindex $::chain_flops($chain) [expr {$index + 1}]]]
  set source [[$inst findITerm SI] getNet]
  set shift_in [$next findITerm SI]
  $shift_in disconnect
  [$inst findITerm SI] disconnect
  $shift_in connect $source
  set ::chain_flops($chain) [lreplace $::chain_flops($chain) $index $index]
  unset ::chain_of($name)
}

# the wire that a register's leaving its chain saves (a negative cost), or "" where it cannot leave:
# the last of a chain, the first, and one whose scan output reaches the next register through a
# buffer stay
proc leaving_cost {name} {
  set chain $::chain_of($name)
  set index [lsearch -exact $::chain_flops($chain) $name]
  if {$index == 0 || $index == [llength $::chain_flops($chain)] - 1} {
    return ""
  }
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set next_name [lindex $::chain_flops($chain) [expr {$index + 1}]]
  set next [$block findInst $next_name]
  if {[[$next findITerm SI] getNet] ne [[$inst findITerm QN] getNet]} {
    return ""
  }
  set source [scan_source $inst]
  if {$source eq ""} {
    return ""
  }
  return [expr {[distance $source $::place($next_name)] - [distance $source $::place($name)]
    - [distance $::place($name) $::place($next_name)]}]
}

# each new register joins the chain of its clock port where its scan links add the least wire. the
# chains of a port were balanced within one register (flow/check_floorplan.py), and the new registers
# lie together beside the arbiters, so that balance alone sent 6 of E17's 12 loss counters over 40 um
# from their scan neighbours, whose functional outputs then drove those wires. the chains are
# balanced again by registers that pass to the neighbouring chain, one band of rows up or down, each
# the one whose move adds the least wire.
foreach entry $eco_registers {
  set name [lindex $entry 0]
  set inst $new_cell($name)
  set place($name) [place_of $inst]
  set best ""
  foreach chain [array names chain_flops] {
    if {$chain_port($chain) ne $register_port($name)} {
      continue
    }
    set option [best_insertion $place($name) $chain]
    if {$option ne "" && ($best eq "" || [lindex $option 0] < [lindex $best 0])} {
      set best [list {*}$option $chain]
    }
  }
  if {$best eq ""} {
    utl::error FLW 927 "eco: no scan chain of $register_port($name) to join for $name"
  }
  lassign $best cost next_name chain
  join_before $inst $next_name
  puts [format "eco: %s joins chain %d before %s, %.2f um of scan wire added" $name $chain $next_name [ord::dbu_to_microns $cost]]
}

array set moved_flop {}
foreach port [lsort -unique [lmap chain [array names chain_port] {set chain_port($chain)}]] {
  set chains {}
  foreach chain [lsort -integer [array names chain_port]] {
    if {$chain_port($chain) eq $port} {
      lappend chains $chain
    }
  }
  if {[llength $chains] < 2} {
    continue
  }
  # the chains in the order of their bands, by the mean height of their registers
  set banded {}
  foreach chain $chains {
    set total 0
    foreach flop_name $chain_flops($chain) {
      set total [expr {$total + [lindex $place($flop_name) 1]}]
    }
    lappend banded [list $chain [expr {double($total) / [llength $chain_flops($chain)]}]]
  }
  set order [lmap item [lsort -real -index 1 $banded] {lindex $item 0}]
  set count [llength $order]
  set lengths [lmap chain $order {llength $chain_flops($chain)}]
  set total [tcl::mathop::+ {*}$lengths]
  set floor [expr {$total / $count}]
  set longer [expr {$total % $count}]
  # which chains end one register longer: the choice that moves the fewest registers between
  # neighbouring bands, by the sum over the boundaries of the registers that cross each. dp_cost(i,k)
  # counts those up to band i with k longer chains among bands 0 to i.
  set prefix 0
  unset -nocomplain dp_cost dp_choice
  set dp_cost(-1,0) 0
  for {set i 0} {$i < $count} {incr i} {
    set prefix [expr {$prefix + [lindex $lengths $i]}]
    for {set k 0} {$k <= min($i + 1, $longer)} {incr k} {
      foreach step {0 1} {
        set before "[expr {$i - 1}],[expr {$k - $step}]"
        if {![info exists dp_cost($before)]} {
          continue
        }
        set crossing [expr {abs($prefix - ($i + 1) * $floor - $k)}]
        set option [expr {$dp_cost($before) + ($i < $count - 1 ? $crossing : 0)}]
        if {![info exists dp_cost($i,$k)] || $option < $dp_cost($i,$k)} {
          set dp_cost($i,$k) $option
          set dp_choice($i,$k) $step
        }
      }
    }
  }
  set targets {}
  set k $longer
  for {set i [expr {$count - 1}]} {$i >= 0} {incr i -1} {
    set targets [linsert $targets 0 [expr {$floor + $dp_choice($i,$k)}]]
    set k [expr {$k - $dp_choice($i,$k)}]
  }
  puts "eco: chains of $port in band order $order, lengths $lengths, balanced to $targets"
  # registers cross each boundary, from the band with too many below it to the other
  set excess 0
  for {set i 0} {$i < $count - 1} {incr i} {
    set excess [expr {$excess + [lindex $lengths $i] - [lindex $targets $i]}]
    if {$excess == 0} {
      continue
    }
    if {$excess > 0} {
      set from [lindex $order $i]
      set to [lindex $order [expr {$i + 1}]]
    } else {
      set from [lindex $order [expr {$i + 1}]]
      set to [lindex $order $i]
    }
    for {set move 0} {$move < abs($excess)} {incr move} {
      # the twenty registers of the giving chain nearest to the other chain are tried in full
      set near {}
      foreach flop_name $chain_flops($from) {
        if {[info exists new_cell($flop_name)] || [info exists moved_flop($flop_name)]} {
          continue
        }
        set leaving [leaving_cost $flop_name]
        if {$leaving eq ""} {
          continue
        }
        set reach 1e18
        foreach other $chain_flops($to) {
          set reach [expr {min($reach, [distance $place($flop_name) $place($other)])}]
        }
        lappend near [list $reach $flop_name $leaving]
      }
      set best ""
      foreach item [lrange [lsort -real -index 0 $near] 0 19] {
        lassign $item reach flop_name leaving
        set option [best_insertion $place($flop_name) $to]
        set option_cost [expr {$leaving + [lindex $option 0]}]
        if {$best eq "" || $option_cost < [lindex $best 0]} {
          set best [list $option_cost $flop_name [lindex $option 1]]
        }
      }
      if {$best eq ""} {
        utl::error FLW 928 "eco: no register of chain $from can pass to chain $to"
      }
      lassign $best option_cost flop_name next_name
      set flop [$block findInst $flop_name]
      leave_chain $flop
      join_before $flop $next_name
      set moved_flop($flop_name) 1
      puts [format "eco: %s passes from chain %d to chain %d before %s, %.2f um of scan wire added" $flop_name \
        $from $to $next_name [ord::dbu_to_microns $option_cost]]
    }
  }
  puts "eco: chains of $port now [lmap chain $order {llength $chain_flops($chain)}]"
}
puts "eco: [array size moved_flop] registers passed to another chain"
puts "eco: [eco_parasitics] nets estimated"
report_post_route eco "patched, placed, changed nets estimated"
set slack_placed [eco_slack]
set new_pins [get_pins -of_objects [get_cells eco_gate_*]]
report_checks -path_delay max -through $new_pins -group_path_count 4 -fields {slew cap fanout}
report_checks -path_delay min -through $new_pins -group_path_count 4 -fields {slew cap fanout}
# ECO_STOP_PLACED=1 ends the stage here, writing nothing, to judge a change at placement
if {[info exists ::env(ECO_STOP_PLACED)] && $::env(ECO_STOP_PLACED)} {
  puts "eco: stopped after placement (ECO_STOP_PLACED)"
  exit 0
}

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
