# usage: VT_INPUT=db VT_SWAPS=file VT_OUTPUT=db openroad -exit -no_init flow/skua_apm/repair_vt_apply.tcl
# the threshold voltage swaps that flow/skua_apm/repair_vt.tcl found, made on the routed database by
# the database alone: each cell takes its new master in place, the masters share their layout, and
# every wire stands. fails on a cell or master it does not find, on a swap between footprints, and
# on a net that has lost its wire.
source [file join [file dirname [info script]] footprint.tcl]
read_db $::env(VT_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]
proc wired_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}
set wired [wired_nets $block]

set file [open $::env(VT_SWAPS)]
set lines [split [string trim [read $file]] "\n"]
close $file
set swapped 0
foreach line $lines {
  if {$line eq ""} {
    continue
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 935 "repair_vt_apply: no cell $name or no master $master_name"
  }
  if {[master_footprint $master] ne [master_footprint [$inst getMaster]]} {
    utl::error FLW 936 "repair_vt_apply: $name and $master_name differ in footprint"
  }
  $inst swapMaster $master
  incr swapped
}
if {[wired_nets $block] != $wired} {
  utl::error FLW 937 "repair_vt_apply: [expr {$wired - [wired_nets $block]}] nets lost their wires"
}
puts "repair_vt_apply: $swapped cells in another threshold voltage, $wired nets keep their wires"
write_db $::env(VT_OUTPUT)
