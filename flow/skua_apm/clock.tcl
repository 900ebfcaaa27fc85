# clock gates level with the free registers
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC_FILE)
estimate_parasitics -placement
source $::env(BLOCK_DIR)/clock_gates.tcl

# memories onto the register tree
# each memory clock pin joins the leaf net of the nearest register that hangs on a tree buffer
# of its own clock port with no clock gate between, so that the memory is clocked with the
# registers around it
proc tree_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set block [ord::get_db_block]
foreach entry $::memory_clock_pins {
  lassign $entry memory port
  set pin [$memory findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e12
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance >= $best_distance || [tree_root $net] ne $port} {
      continue
    }
    set best_distance $distance
    set best $net
  }
  if {$best eq ""} {
    utl::error FLW 907 "no register leaf of $port near [$memory getName]"
  }
  $pin connect $best
  puts [format "clock: %-24s on %s, %.1f um away" [$memory getName] [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}

# tree balance
# cfg_clk is divided from core_clk outside the block with rising edges aligned at the pins, but its
# own tree is a fraction of the core tree's depth. a chain of buffers at its root brings its mean
# arrival at the registers to within a buffer of the core tree's, at the slow corner.
estimate_parasitics -placement
set core_mean [mean_clock_arrival core_clk slow]
set cfg_pin [lindex [[lindex [[$block findBTerm cfg_clk] getBPins] 0] getBoxes] 0]
set delay_location [list 2.0 [ord::dbu_to_microns [expr {([$cfg_pin yMin] + [$cfg_pin yMax]) / 2}]]]
set delays 0
while {[mean_clock_arrival cfg_clk slow] < $core_mean - 10.0 && $delays < 40} {
  insert_buffer -net cfg_clk -buffer_cell BUFx4_ASAP7_75t_L -location $delay_location \
    -buffer_name cfg_clk_delay_$delays
  estimate_parasitics -placement
  incr delays
}
puts [format "clock: %d buffers at the cfg_clk root, mean arrival %.1f ps against core_clk %.1f ps" \
  $delays [mean_clock_arrival cfg_clk slow] $core_mean]

# port budgets after the tree
# the constraints count port delays from the mean clock arrival at the registers, which exists only
# once the tree is built, so they are read again here before timing repair. the stage has no
# SDC_FILE any more, hence the block's own variable.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC_FILE)
estimate_parasitics -placement

repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
