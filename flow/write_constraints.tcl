# usage: VIEW_ODB=db VIEW_SPEF=spef VIEW_SDC=sdc VIEW_OUT=sdc [VIEW_CORNERS="SS TT FF"]
#   openroad -exit -no_init flow/write_constraints.tcl
source [file join [file dirname [info script]] corner_libraries.tcl]

# every corner by default, so that the reference register of each port budget is the one nearest
# the mean clock arrival at all of them. the post-route repair's rounds of one corner take that
# corner alone, as sign-off times each corner
read_corners [expr {[info exists ::env(VIEW_CORNERS)] ? $::env(VIEW_CORNERS) : {SS TT FF}}]
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# the mode's constraints on the built tree, written out with the budgets resolved to their
# reference registers
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_sdc -no_timestamp $::env(VIEW_OUT)
