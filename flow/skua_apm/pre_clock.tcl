# memory clocks off the tree builder
# the builder puts the memories on a tree of their own, clocked well ahead of the registers, so
# their clock pins leave the net here and join the register tree once it is built
set block [ord::get_db_block]
set ::memory_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set ports [[$pin getNet] getBTerms]
  if {[llength $ports] != 1} {
    utl::error FLW 908 "[$inst getName] is not clocked straight from a clock port"
  }
  lappend ::memory_clock_pins [list $inst [[lindex $ports 0] getName]]
  $pin disconnect
}
puts "clock: [llength $::memory_clock_pins] memory clock pins held off the tree"

# wire parasitics correlated to the extraction, for this stage and its timing repair
source $::env(BLOCK_DIR)/rc.tcl

# clock wires on the upper layers
# the platform estimates clock wires at the average of every layer, nearly three times the
# resistance of M5, where the router puts the trunks
set_wire_rc -clock -layer M5

# leaf clusters
# with the tree builder's default leaf diameter of 50 um, the farthest registers of some leaves saw
# over 120 ps of clock slew at TT (run R6, global route). the smaller bound is added to the tree's
# arguments here, with the stage that uses it.
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -sink_clustering_max_diameter 25"

# clock gate strength
# the RTL instantiates the kit's smallest gate, ICGx1, which drove the first buffer of its own tree
# with a 55 ps slew and took 95 ps from its clock pin on the worst hold path of run R5 at global
# route. the tree is built behind the three times stronger gate of the same function.
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_L"} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "clock: $gates clock gates sized up to [$gate_master getName]"

# clock gate cloning
# a clock gate of the RTL drives up to a few hundred registers spread over much of the core, and the
# tree builder built a deep tree of its own behind each gate. its long nets came out up to 114 ps
# later at global route than the placement estimate that balanced them (run R5, walker lane
# gates), the largest source of skew and of the hold misses that repair could not mend. each gate
# is therefore split into clones of the same inputs, one for each group of nearby registers, placed
# at the group's centre; the main tree then reaches every clone, with one short net behind it.
# a group is also split while its box spans more than clone_span (width and height together): in
# run R6, split by count alone, clones of 16 registers spanned up to 188 um, and the far registers
# of their leaves saw up to 164 ps of clock slew at TT against the 60 ps limit (global route).
# at 60 um the tree builder still put a buffer 53 um from some of a clone's registers, which gave
# lane 3's offer registers 85 ps at TT in R13's sign-off and 171 ps in R14 at global route; at 40 um
# no clock pin was over 60 ps and the tree stage needed 2,835 hold buffers instead of 5,458 (C15).
set ::clone_group 24
set ::clone_span [ord::microns_to_dbu 40.0]

# groups of at most clone_group sinks within clone_span, by halving the longer side of their box
# at the median
proc split_sinks {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $::clone_group && $width + $height <= $::clone_span} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]]] [split_sinks [lrange $sorted $half end]]]
}

proc group_centre {sinks} {
  set count [llength $sinks]
  set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / $count}]
  return [list $x $y]
}

set clones 0
set split_gates 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  set groups [split_sinks $sinks]
  # the gate itself keeps the first group and moves to its centre
  $gate setLocation {*}[group_centre [lindex $groups 0]]
  if {[llength $groups] < 2} {
    continue
  }
  incr split_gates
  foreach group [lrange $groups 1 end] {
    set clone [odb::dbInst_create $block [$gate getMaster] clkgate_clone_$clones]
    set net [odb::dbNet_create $block clkgate_clone_net_$clones]
    incr clones
    $net setSigType CLOCK
    foreach pin_name {CLK ENA SE} {
      set input [[$gate findITerm $pin_name] getNet]
      if {$input eq "NULL"} {
        utl::error FLW 913 "[$gate getName]/$pin_name is not connected"
      }
      [$clone findITerm $pin_name] connect $input
    }
    [$clone findITerm GCLK] connect $net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation {*}[group_centre $group]
    $clone setPlacementStatus PLACED
  }
}
puts [format "clock: %d clock gates split into %d more clones of at most %d registers within %.0f um" \
  $split_gates $clones $::clone_group [ord::dbu_to_microns $::clone_span]]
