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

save_image -resolution 0.25 {*}$options $build_dir/$stage.png
