# layout picture of a database, run as
# QT_QPA_PLATFORM=offscreen IMAGE_ODB=... IMAGE_FILE=....png [IMAGE_ROUTING=1] openroad -gui -no_init flow/skua_apm/image.tcl
# with IMAGE_ROUTING=1 the signal wires are drawn too, as on a routed database
read_db $::env(IMAGE_ODB)

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
if {![info exists ::env(IMAGE_ROUTING)] || $::env(IMAGE_ROUTING) ne "1"} {
  gui::set_display_controls "Shape Types/Routing/*" visible false
}
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# the view needs an explicit area when no window has been shown
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 1600 $::env(IMAGE_FILE)
exit
