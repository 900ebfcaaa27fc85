# a clock tree database with the tx0_rsp_valid register taken off its leaf and clocked straight from
# the core_clk pin, which flow/check_clocks.tcl must fail on. run from the project root after the
# clock tree stage:
#   openroad -exit -no_init tests/cases/clock_skew_bad.tcl
#   CHECK_ODB=build/clockcheck/clock_skew_bad.odb CHECK_SDC=constraints/skua_apm_func.sdc \
#     CHECK_CORNER=slow openroad -exit -no_init flow/check_clocks.tcl
set built build/flow/results/asap7/skua_apm/base/4_cts.odb
set output build/clockcheck
file mkdir $output
read_db $built
set block [ord::get_db_block]

# register behind the pin, through output buffers
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] has no driver"
}
set register [driver [[$block findBTerm tx0_rsp_valid] getNet]]
while {[$register findITerm CLK] eq "NULL"} {
  set register [driver [[$register findITerm A] getNet]]
}

# its clock pin onto the clock port net
set clock_pin [$register findITerm CLK]
set leaf [$clock_pin getNet]
$clock_pin disconnect
$clock_pin connect [[$block findBTerm core_clk] getNet]
puts "[$register getName] moved from [$leaf getName] to core_clk"

write_db $output/clock_skew_bad.odb
