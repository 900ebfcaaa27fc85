# clock leaf and scan chain of each new register of the ECO: sourced by flow/skua_apm/eco.tcl, and by
# flow/skua_apm/eco_scan_trial.tcl to try it on a database alone. reads $block, the registers in
# $eco_registers (name first) and their cells in the array new_cell, placed and legal.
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

# a chain that the trace leaves early would be balanced as a short one
set scan_flops 0
foreach inst [$block getInsts] {
  if {![info exists new_cell([$inst getName])] && [string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {[array size chain_of] != $scan_flops} {
  utl::error FLW 948 "eco: the scan trace reached [array size chain_of] of $scan_flops scan flops"
}

array set scan_place {}
foreach chain [array names chain_flops] {
  foreach flop_name $chain_flops($chain) {
    set scan_place($flop_name) [place_of [$block findInst $flop_name]]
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

# the clock leaf of a register, and the cost of a change of leaf between neighbours in a chain, in
# database units of scan wire: a scan input clocked from another leaf than the register before it
# needed hold buffers far more often (runs/scan_by_leaf.rst)
proc leaf_of {name} {
  return [[[[ord::get_db_block] findInst $name] findITerm CLK] getNet]
}
set leaf_change_cost [ord::microns_to_dbu 5.0]
proc leaf_changes {args} {
  set changes 0
  foreach {a b} $args {
    if {$a ne "" && $b ne "" && [leaf_of $a] ne [leaf_of $b]} {
      incr changes
    }
  }
  return $changes
}

# the register before another in its chain, or "" for the first
proc chain_before {name} {
  set chain $::chain_of($name)
  set index [lsearch -exact $::chain_flops($chain) $name]
  return [expr {$index > 0 ? [lindex $::chain_flops($chain) [expr {$index - 1}]] : ""}]
}

# the cheapest place for a register in a chain: just before one of its registers, by the wire that
# the scan links gain and the leaf changes they add
proc best_insertion {name point chain} {
  set best ""
  foreach flop_name $::chain_flops($chain) {
    set source [scan_source [[ord::get_db_block] findInst $flop_name]]
    if {$source eq ""} {
      continue
    }
    set cost [expr {[distance $source $point] + [distance $point $::scan_place($flop_name)] - [distance $source $::scan_place($flop_name)]}]
    # a move can at best take one leaf change away
    if {$best ne "" && $cost - $::leaf_change_cost >= [lindex $best 0]} {
      continue
    }
    set before [chain_before $flop_name]
    set cost [expr {$cost + $::leaf_change_cost * ([leaf_changes $before $name $name $flop_name] - [leaf_changes $before $flop_name])}]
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
  if {[[$inst findITerm QN] getNet] eq "NULL"} {
    utl::error FLW 929 "eco: register [$inst getName] has no net on its output to carry the chain"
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
  set before [chain_before $name]
  return [expr {[distance $source $::scan_place($next_name)] - [distance $source $::scan_place($name)]
    - [distance $::scan_place($name) $::scan_place($next_name)]
    + $::leaf_change_cost * ([leaf_changes $before $next_name] - [leaf_changes $before $name $name $next_name])}]
}

# each new register joins the chain of its clock port where its scan links add the least wire, with a
# change of clock leaf counted as 5 um of it. the chains of a port were balanced within one register
# (flow/check_floorplan.py), and the new registers lie together beside the arbiters, so that balance
# alone sent 6 of E17's 12 loss counters over 40 um from their scan neighbours, whose functional
# outputs then drove those wires. the chains are balanced again by registers that pass to the
# neighbouring chain, one band of rows up or down, each the one whose move adds the least wire.
foreach entry $eco_registers {
  set name [lindex $entry 0]
  set inst $new_cell($name)
  set scan_place($name) [place_of $inst]
  set best ""
  foreach chain [array names chain_flops] {
    if {$chain_port($chain) ne $register_port($name)} {
      continue
    }
    set option [best_insertion $name $scan_place($name) $chain]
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
      set total [expr {$total + [lindex $scan_place($flop_name) 1]}]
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
          set reach [expr {min($reach, [distance $scan_place($flop_name) $scan_place($other)])}]
        }
        lappend near [list $reach $flop_name $leaving]
      }
      set best ""
      foreach item [lrange [lsort -real -index 0 $near] 0 19] {
        lassign $item reach flop_name leaving
        set option [best_insertion $flop_name $scan_place($flop_name) $to]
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
