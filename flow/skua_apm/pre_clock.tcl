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

# clock wires on the upper layers
# the platform estimates clock wires at the average of every layer, nearly three times the
# resistance of M5, where the router puts the trunks
set_wire_rc -clock -layer M5
