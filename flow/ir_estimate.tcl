# static drop of each rail on a placed database, fed at the sign-off configuration's bump points,
# for judging a grid before routing. sign-off's own figure comes from the workload's power on the
# final database; this one uses an input activity of 0.2 and placement parasitics.
# env: IR_ODB, IR_SDC, IR_OUT (folder for NET.voltage.csv), IR_PDN (optional grid script that
# replaces the database's grid), IR_CONFIG (default signoff/skua_apm.toml)
source [file join [file dirname [info script]] corner_libraries.tcl]
read_corners SS
read_db $::env(IR_ODB)
read_sdc $::env(IR_SDC)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# feed points
set config [expr {[info exists ::env(IR_CONFIG)] ? $::env(IR_CONFIG) : "signoff/skua_apm.toml"}]
set stream [open $config]
set text [read $stream]
close $stream
foreach net_name {VDD VSS} {
  if {![regexp -line "^sources\\.$net_name = \\\[(.*)\\\]$" $text -> entries]} {
    utl::error HND 11 "no sources.$net_name in $config"
  }
  set sources($net_name) [regexp -all -inline {\["M9", [-0-9.]+, [-0-9.]+\]} $entries]
  if {[llength $sources($net_name)] == 0} {
    utl::error HND 12 "sources.$net_name in $config holds no M9 point"
  }
}

if {[info exists ::env(IR_PDN)] && $::env(IR_PDN) ne ""} {
  source $::env(IR_PDN)
  pdngen -ripup
  pdngen
}

# sign-off's resistances for the layers the kit leaves at zero
foreach {layer ohms} {M8 0.401 M9 0.401 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

# the input activity is set only after a first power report, since set earlier it gave infinite
# or undefined switching power
estimate_parasitics -placement
report_power
set_power_activity -input -activity 0.2
report_power

set m9 [$tech findLayer M9]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set_pdnsim_net_voltage -net VDD -voltage 0.63
  set_pdnsim_net_voltage -net VSS -voltage 0

  # the solver feeds a net over all its pins, so the pins become wires and the feed points the pin
  set wire [odb::dbSWire_create $net ROUTED]
  set centres {}
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m9} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]

  # each point sits on the strap of its net nearest to it, as flow/power_sources.py places them
  foreach point $sources($net_name) {
    lassign [string map {[ {} ] {} , {}} $point] layer x y
    set best [lindex $centres 0]
    foreach centre $centres {
      if {abs($centre - $x) < abs($best - $x)} {
        set best $centre
      }
    }
    odb::dbBox_create $pin $m9 [expr {round(($best - 0.8) * $dbu)}] [expr {round(($y - 1.0) * $dbu)}] \
      [expr {round(($best + 0.8) * $dbu)}] [expr {round(($y + 1.0) * $dbu)}]
  }
  $pin setPlacementStatus FIRM
  analyze_power_grid -net $net_name -voltage_file $::env(IR_OUT)/$net_name.voltage.csv
}
