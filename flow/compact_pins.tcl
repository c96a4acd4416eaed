# Block pins of the compact derivative, in release 1.x's order

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
read_db $build_dir/macros.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Release 1.x's pins
# Each signal pin of the abstract gives its edge, layer, shape and place
# along the edge.
set channel [open $pin_order_source]
set lef [read $channel]
close $channel
if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $lef -> old_width old_height]} {
    fail "$pin_order_source has no SIZE"
}
set old_pins [dict create]
set name ""
foreach line [split $lef "\n"] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        set use ""
        set layer ""
    } elseif {$name eq ""} {
        continue
    } elseif {[regexp {^\s*USE\s+(\S+)} $line -> use]} {
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {[regexp {^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> x0 y0 x1 y1]} {
        if {$use ne "SIGNAL" || [dict exists $old_pins $name]} continue
        if {$x0 <= 0.0} {
            set edge left
            set place [expr {($y0 + $y1) / 2.0}]
        } elseif {$x1 >= $old_width} {
            set edge right
            set place [expr {($y0 + $y1) / 2.0}]
        } elseif {$y0 <= 0.0} {
            set edge bottom
            set place [expr {($x0 + $x1) / 2.0 * $die_width / $old_width}]
        } else {
            fail "pin $name of $pin_order_source is on no west, east or south edge"
        }
        dict set old_pins $name [list $edge $layer [expr {$x1 - $x0}] [expr {$y1 - $y0}] $place]
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> ended] && $ended eq $name} {
        set name ""
    }
}
if {![dict size $old_pins]} {
    fail "$pin_order_source has no signal pins"
}

# Ranges along each edge
# The IQ pins stay below the ring macros, as in release 1.x.
set ring_bottom $die_height
foreach inst [macro_instances $ring_master] {
    set ring_bottom [expr {min($ring_bottom, [[$inst getBBox] yMin] / double($dbu))}]
}
set ranges [dict create \
    left [list $pin_corner_avoidance [expr {$ring_bottom - $MACRO_ROWS_HALO_Y}]] \
    right [list $pin_corner_avoidance [expr {$die_height - $pin_corner_avoidance}]] \
    bottom [list $pin_corner_avoidance [expr {$die_width - $pin_corner_avoidance}]]]

# Order along each edge
set edge_pins [dict create left {} right {} bottom {}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {![dict exists $old_pins $name]} {
        fail "port $name is not in $pin_order_source"
    }
    lassign [dict get $old_pins $name] edge layer width height place
    dict lappend edge_pins $edge [list $place $name]
}

# Tracks
# Each pin keeps its release 1.x place where it can, the south pins scaled
# to the narrower edge. Pins that would leave the edge's range or come
# closer than the minimum pitch are pushed along, keeping their order.
proc edge_tracks {edge layer} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set dbu [[ord::get_db_block] getDefUnits]
    set values [expr {$edge eq "bottom" ? [$grid getGridX] : [$grid getGridY]}]
    return [lmap value $values {expr {$value / double($dbu)}}]
}

set placed 0
dict for {edge entries} $edge_pins {
    set entries [lsort -real -index 0 $entries]
    set layer [lindex [dict get $old_pins [lindex $entries 0 1]] 1]
    set tracks [edge_tracks $edge $layer]
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set step [expr {int(ceil($pin_pitch_min / $pitch - 1e-6))}]
    lassign [dict get $ranges $edge] low high
    set first [expr {int(ceil(($low - [lindex $tracks 0]) / $pitch))}]
    set last [expr {int(floor(($high - [lindex $tracks 0]) / $pitch))}]

    # An edge whose pins end above its range moves down as a whole.
    set shift [expr {min(0.0, $high - [lindex $entries end 0])}]
    set indices {}
    set previous [expr {$first - $step}]
    foreach entry $entries {
        set index [expr {max(round(([lindex $entry 0] + $shift - [lindex $tracks 0]) / $pitch), $previous + $step)}]
        lappend indices $index
        set previous $index
    }
    set following [expr {$last + $step}]
    for {set position [expr {[llength $indices] - 1}]} {$position >= 0} {incr position -1} {
        set index [expr {min([lindex $indices $position], $following - $step)}]
        lset indices $position $index
        set following $index
    }
    if {[lindex $indices 0] < $first} {
        fail "[llength $entries] pins do not fit the $edge edge between $low and $high um"
    }

    foreach entry $entries index $indices {
        set name [lindex $entry 1]
        lassign [dict get $old_pins $name] edge layer width height place
        set along [lindex $tracks $index]
        switch $edge {
            left   { set location [list [expr {$width / 2.0}] $along] }
            right  { set location [list [expr {$die_width - $width / 2.0}] $along] }
            bottom { set location [list $along [expr {$height / 2.0}]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $height]
        incr placed
    }
    puts [format "%-6s %3d pins from %8.3f to %8.3f um" $edge [llength $entries] \
        [lindex $tracks [lindex $indices 0]] [lindex $tracks [lindex $indices end]]]
}

# Check
dict for {edge entries} $edge_pins {
    foreach entry $entries {
        set name [lindex $entry 1]
        set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
        switch $edge {
            left   { set ok [expr {[$box xMin] == [$die xMin]}] }
            right  { set ok [expr {[$box xMax] == [$die xMax]}] }
            bottom { set ok [expr {[$box yMin] == [$die yMin]}] }
        }
        if {!$ok} {
            fail "port $name is not on the $edge edge"
        }
    }
}
puts "$placed pins placed"

write_db $build_dir/pins.odb
