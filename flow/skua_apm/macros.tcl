source $::env(BLOCK_DIR)/setup.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

lassign [plan_master_size av] av_width macro_height
lassign [plan_master_size tpl] tpl_width
lassign [plan_master_size st] st_width
lassign [plan_master_size gid] gid_width

# channels share the width left over by the macros, the west strip and the gaps
set fixed [expr {$::plan_west_strip + $::plan_banks * ($av_width + $tpl_width) + $gid_width \
  + ($::plan_banks - 1) * $::plan_group_gap}]
set channel [expr {($core_right - $core_left - $fixed) / ($::plan_banks + 1)}]
if {$channel < $::plan_channel_min} {
  utl::error FLW 904 [format "channel %.2f um is under %.2f um" $channel $::plan_channel_min]
}

# the north band is as tall as the ST macros need, the south band of transmit registers and lanes
# takes the rest
set band_bottom [expr {$core_top - $::plan_north_min - $macro_height}]
set south_band [expr {$band_bottom - $core_bottom}]

proc put_macro {inst x y orientation} {
  set x [expr {floor($x / 0.054) * 0.054}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  puts [format "plan: %-24s %-4s at %8.3f %8.3f" [$inst getName] $orientation $x $y]
}

# bank groups, west to east
# AV pins face east and TPL pins west, into the channel that holds the bank's arbiters and muxes.
# read data leaves the low third of both macros, towards the south band. ST stands in the north
# band on top of AV, flush with its east edge and mirrored, so that its pins face the open mouth of
# the channel. Standing on the mouth itself, it left two 3.6 um gaps for the channel's wiring north
# and global route overflowed at its foot.
set x [expr {$core_left + $::plan_west_strip}]
for {set bank 0} {$bank < $::plan_banks} {incr bank} {
  put_macro [plan_macro av $bank] $x $band_bottom MY
  set x [expr {$x + $av_width}]
  put_macro [plan_macro st $bank] [expr {$x - $st_width}] [expr {$band_bottom + $macro_height}] MY
  set x [expr {$x + $channel}]
  put_macro [plan_macro tpl $bank] $x $band_bottom R0
  set x [expr {$x + $tpl_width + $::plan_group_gap}]
}

# GID flush with the east edge, pins west into its own channel, mirrored so that read data
# leaves its top towards the receive check in the north band
put_macro [plan_macro gid] [expr {$core_right - $gid_width}] $band_bottom MX

puts [format "plan: channels %.2f um, south band %.2f um, north band %.2f um" $channel $south_band \
  [expr {$core_top - $band_bottom - $macro_height}]]
