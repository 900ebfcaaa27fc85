# usage: CLASS_ODB=db CLASS_SDC=sdc [CLASS_SPEF=spef] [CLASS_COUNT=200] [CLASS_CHECK=setup|hold]
#   [CLASS_FUNC=1] openroad -exit -no_init flow/endpoint_classes.tcl
# the worst endpoints, setup at the slow corner or hold at the fast one, sorted into classes by the
# units of their start and end points. parasitics come from CLASS_SPEF or else from the global
# routes. CLASS_FUNC holds scan_en and test_mode low, as the func mode of sign-off does.
set count [expr {[info exists ::env(CLASS_COUNT)] ? $::env(CLASS_COUNT) : 200}]
set check [expr {[info exists ::env(CLASS_CHECK)] ? $::env(CLASS_CHECK) : "setup"}]
set checks {setup {WC_NLDM_LIB_FILES max} hold {BC_NLDM_LIB_FILES min}}
if {![dict exists $checks $check]} {
  utl::error CLS 4 "CLASS_CHECK is $check, not setup or hold"
}
lassign [dict get $checks $check] list_name path_delay
set platform_dir /opt/orfs/flow/platforms/asap7
set config [file normalize [file join [file dirname [info script]] skua_apm config.mk]]
set printed [exec make -s -C /opt/orfs/flow DESIGN_CONFIG=$config print-$list_name 2>@stderr]
if {![regexp -line "^$list_name: (.*)\$" $printed -> lib_files]} {
  utl::error CLS 1 "no $list_name from the flow's configuration"
}
lappend lib_files $platform_dir/lib/NLDM/fakeram_256x128.lib $platform_dir/lib/NLDM/fakeram7_256x34.lib
source $platform_dir/liberty_suppressions.tcl
foreach lib_file $lib_files {
  read_liberty $lib_file
}
read_db $::env(CLASS_ODB)
if {[info exists ::env(CLASS_SPEF)]} {
  read_spef $::env(CLASS_SPEF)
} else {
  source [file join [file dirname [info script]] skua_apm rc.tcl]
  if {![grt::have_routes]} {
    utl::error CLS 2 "[file tail $::env(CLASS_ODB)] holds no global routes"
  }
  estimate_parasitics -global_routing
}
set ::clock_tree_built 1
read_sdc $::env(CLASS_SDC)
if {[info exists ::env(CLASS_FUNC)] && $::env(CLASS_FUNC)} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# unit of a path end: a port by its interface, a memory, or the first two levels of the instance
proc unit {pin} {
  set name [get_full_name $pin]
  if {[llength [get_ports -quiet $name]]} {
    regexp {^(tx[0-3]|rx|s_axi|[a-z]+)} $name -> prefix
    return "port $prefix"
  }
  if {[string match *u_mem/* $name]} {
    regexp {u_(av|tpl|st|gid)[0-3]?\.u_mem} $name -> role
    return "memory $role"
  }
  set parts [split [lindex [split $name /] 0] .]
  if {[llength $parts] > 2} {
    set parts [lrange $parts 0 1]
  } elseif {[llength $parts] == 2} {
    set parts [lrange $parts 0 0]
  }
  return [regsub -all {\[[0-9]+\]|[0-9]+$} [join $parts .] ""]
}

set paths [find_timing_paths -path_delay $path_delay -group_path_count $count -endpoint_path_count 1 \
  -sort_by_slack]
if {[llength $paths] == 0} {
  utl::error CLS 3 "no $check paths found"
}
set classes {}
foreach path $paths {
  set slack [get_property $path slack]
  set class "[unit [get_property $path startpoint]] -> [unit [get_property $path endpoint]]"
  if {![dict exists $classes $class]} {
    dict set classes $class [list 0 $slack]
  }
  lassign [dict get $classes $class] number worst
  dict set classes $class [list [incr number] [expr {min($worst, $slack)}]]
}
puts [format "%-60s %9s %11s" "class, start -> end" endpoints "worst, ps"]
foreach class [lsort -command {apply {{a b} {expr {[lindex [dict get $::classes $a] 1] < [lindex [dict get $::classes $b] 1] ? -1 : 1}}}} [dict keys $classes]] {
  lassign [dict get $classes $class] number worst
  puts [format "%-60s %9d %11.1f" $class $number $worst]
}
puts "endpoints: [llength $paths]"
