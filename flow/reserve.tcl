# M7 tracks kept for the top level's fronthaul buses

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
read_db $build_dir/pdn.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set layer [$tech findLayer $reserved_layer]
set grid [$block findTrackGrid $layer]
set track_xs [$grid getGridX]
set track_pitch [expr {[lindex $track_xs 1] - [lindex $track_xs 0]}]
set half_width [expr {[$layer getWidth] / 2}]
set spacing [$layer getSpacing]
set die [$block getDieArea]

# Supply shapes on the layer
# The grid's own shapes are the only ones allowed on a reserved track, so
# each obstruction stops short of them.
proc via_boxes {sbox layer_name} {
    set via [$sbox getTechVia]
    if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
    }
    lassign [$sbox getViaXY] x y
    set boxes {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq $layer_name} {
            lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
    }
    return $boxes
}

set blocked [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set boxes [via_boxes $sbox $reserved_layer]
            } elseif {[[$sbox getTechLayer] getName] eq $reserved_layer} {
                set boxes [list [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
            } else {
                continue
            }
            foreach box $boxes {
                lassign $box x_min y_min x_max y_max
                # A track at exactly the minimum spacing from the shape stays open.
                set left [expr {$x_min - $spacing - $half_width}]
                set right [expr {$x_max + $spacing + $half_width}]
                set first [expr {int(floor(double($left - [lindex $track_xs 0]) / $track_pitch)) + 1}]
                set last [expr {int(ceil(double($right - [lindex $track_xs 0]) / $track_pitch)) - 1}]
                for {set index $first} {$index <= $last} {incr index} {
                    if {$index % $reserved_track_step == 0} {
                        dict lappend blocked $index [list [expr {$y_min - $spacing}] [expr {$y_max + $spacing}]]
                    }
                }
            }
        }
    }
}

# Obstructions
set reserved_count 0
set segment_count 0
set blocked_length 0
set min_length [expr {4 * [$layer getWidth]}]
for {set index 0} {$index < [llength $track_xs]} {incr index $reserved_track_step} {
    set x [lindex $track_xs $index]
    incr reserved_count
    set bottom [$die yMin]
    set intervals {}
    if {[dict exists $blocked $index]} {
        set intervals [lsort -integer -index 0 [dict get $blocked $index]]
    }
    lappend intervals [list [$die yMax] [$die yMax]]
    foreach interval $intervals {
        lassign $interval low high
        if {$low - $bottom >= $min_length} {
            odb::dbObstruction_create $block $layer [expr {$x - $half_width}] $bottom [expr {$x + $half_width}] $low
            incr segment_count
        }
        if {$high > $bottom} {
            set blocked_length [expr {$blocked_length + min($high, [$die yMax]) - max($low, $bottom)}]
            set bottom $high
        }
    }
}

set share [expr {100.0 * $blocked_length / ($reserved_count * [$die dy])}]
puts [format "reserved %s tracks: %d of %d, %d obstructions, %.2f%% of their length under supply stacks" \
    $reserved_layer $reserved_count [llength $track_xs] $segment_count $share]

write_db $build_dir/reserve.odb
