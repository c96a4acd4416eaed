# Endpoint slacks of a stage's database, in the table that path_groups.py reads

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

set stage $::env(FLOW_PATH_STAGE)
read_views {ss ff}
read_db $build_dir/$stage.odb
if {$stage ni {placed global}} {
    set ::clock_tree_built 1
}
read_constraints $::env(FLOW_SDC)
set_wire_values
if {$stage in {placed global cts}} {
    estimate_parasitics -placement
} else {
    estimate_parasitics -global_routing
}

# One row per endpoint, slack in ns
foreach {corner side folder} {ss max SS ff min FF} {
    set path $::env(FLOW_PATH_DIR)/func/$folder
    file mkdir $path
    set table [open $path/sta.tsv w]
    set count 0
    foreach path_end [find_timing_paths -corner $corner -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
        puts $table [join [list slack $side [$path_end check_role] - \
            [format %.6f [expr {[get_property $path_end slack] / 1000.0}]] \
            [get_full_name [get_property $path_end endpoint]] \
            [get_full_name [get_property $path_end startpoint]]] "\t"]
        incr count
    }
    close $table
    puts "$corner $side: $count endpoints"
}
