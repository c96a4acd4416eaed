# Routing of the changed nets alone, in a scratch session, every other wire held

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# The patched layout, with the hold buffers of the timing step, is read
# from its DEF, since routing held nets this way on the database stops
# the router.
foreach lef [concat [list $TECH_LEF] $SC_LEF $ADDITIONAL_LEFS] {
    read_lef $lef
}
read_def $build_dir/timed.def
set block [ord::get_db_block]
file mkdir $build_dir/reports

set channel [open $build_dir/timed_nets.txt]
set changed [dict create]
set changed_plain [dict create]
foreach name [split [string trim [read $channel]] \n] {
    if {[$block findNet $name] eq "NULL"} {
        fail "changed net $name is missing from the timed layout"
    }
    dict set changed $name 1
    dict set changed_plain [string map {\\ {}} $name] 1
}
close $channel

# Held nets
# Every other signal net becomes special, with its wires as special
# wires, so that the router takes them as fixed shapes and routes none.
set iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set held 0
set held_shapes 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set point [$path_shape cget -point]
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    odb::dbSBox_create $special $via [$point getX] [$point getY] NONE
                } else {
                    odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                }
                incr held_shapes
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "spare route: $held nets held with $held_shapes shapes, [dict size $changed] nets to route"

# Route
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENTS {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $congestion_iterations
detailed_route -output_drc $build_dir/reports/spare_route_drc.rpt -droute_end_iter $droute_end_iter -verbose 1

set unrouted {}
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted $name
    }
}
if {[llength $unrouted]} {
    fail "the router left [llength $unrouted] changed nets without wires: [lrange $unrouted 0 9]"
}
# The router's last check also counts the held wires, which it reads as
# separate special shapes: short pieces fall under the minimum area, and
# corners of two held nets meet. Only violations on a changed net count
# here. The final stage checks the whole spliced layout.
set violations 0
set held_violations 0
set channel [open $build_dir/reports/spare_route_drc.rpt]
foreach line [split [read $channel] \n] {
    if {![string match "srcs:*" [string trim $line]]} continue
    set on_changed 0
    foreach source [lrange [string trim $line] 1 end] {
        if {[string match net:* $source] && [dict exists $changed_plain [string map {\\ {}} [string range $source 4 end]]]} {
            set on_changed 1
        }
    }
    if {$on_changed} {
        incr violations
    } else {
        incr held_violations
    }
}
close $channel
puts "spare route: $violations violations on changed nets, $held_violations among held wires alone"
if {$violations} {
    fail "the router left $violations violations on changed nets, see $build_dir/reports/spare_route_drc.rpt"
}

write_def $build_dir/routed.def
