# Picture of the placed or the final layout

source [file join [file dirname [info script]] settings.tcl]

set stage [expr {[info exists ::env(FLOW_PICTURE)] ? $::env(FLOW_PICTURE) : "placed"}]

foreach lef [concat [list $TECH_LEF] $SC_LEF $ADDITIONAL_LEFS] {
    read_lef $lef
}
read_def $build_dir/$stage.def

# The supply mesh would cover the signal wires of a routed layout.
set options {}
if {$stage ne "placed"} {
    lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
}

# The pictures of whole layouts are drawn coarser, to keep the committed file small.
set resolution [expr {[info exists ::env(FLOW_PICTURE_RESOLUTION)] ? $::env(FLOW_PICTURE_RESOLUTION) : 0.25}]
set output [expr {[info exists ::env(FLOW_PICTURE_OUTPUT)] ? $::env(FLOW_PICTURE_OUTPUT) : "$build_dir/$stage.png"}]
save_image -resolution $resolution {*}$options $output
