# Picture of the placed layout

source [file join [file dirname [info script]] settings.tcl]

foreach lef [concat [list $TECH_LEF] $SC_LEF $ADDITIONAL_LEFS] {
    read_lef $lef
}
read_def $build_dir/placed.def

save_image -resolution 0.25 $build_dir/placed.png
