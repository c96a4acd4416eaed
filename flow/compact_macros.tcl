# Ring and accumulator macros of the compact derivative

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
read_db $build_dir/floorplan.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / 1000.0}]
set core_right [expr {[$core xMax] / 1000.0}]
set core_bottom [expr {[$core yMin] / 1000.0}]
set core_top [expr {[$core yMax] / 1000.0}]
set pin_pitch [expr {[[[ord::get_db_tech] findLayer $macro_pin_layer] getPitch] / 1000.0}]

# Mirrored pairs, pins facing the channel, backs abutting, as in release 1.x
proc place_pairs {instances left} {
    global pin_channel_width core_top pin_pitch
    set x $left
    foreach inst $instances orientation {MY R0 MY R0} {
        set master [$inst getMaster]
        set width [expr {[$master getWidth] / 1000.0}]
        set height [expr {[$master getHeight] / 1000.0}]
        set y [expr {floor(($core_top - $height) / $pin_pitch + 1e-6) * $pin_pitch}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        set x [expr {$x + $width}]
        if {$orientation eq "MY"} {
            set x [expr {$x + $pin_channel_width}]
        }
    }
    return $x
}

proc row_width {instances} {
    global pin_channel_width
    set width [expr {2 * $pin_channel_width}]
    foreach inst $instances {
        set width [expr {$width + [[$inst getMaster] getWidth] / 1000.0}]
    }
    return $width
}

# Ring row from the west core edge
set rings [macro_instances $ring_master]
set banks [macro_instances $bank_master]
if {[llength $rings] != 4 || [llength $banks] != 4} {
    fail "expected four $ring_master and four $bank_master macros, found [llength $rings] and [llength $banks]"
}
set ring_end [place_pairs $rings $core_left]

# Bank row east of the ring, in the middle of what the ring leaves
set bank_row [row_width $banks]
set room [expr {$core_right - $ring_end - $bank_row}]
if {$room < 2 * $MACRO_ROWS_HALO_X} {
    fail "the ring and bank rows need [format %.2f [expr {$ring_end - $core_left + $bank_row + 2 * $MACRO_ROWS_HALO_X}]] um, the core is [format %.2f [expr {$core_right - $core_left}]] um wide"
}
place_pairs $banks [expr {floor(($ring_end + $room / 2.0) / $pin_pitch) * $pin_pitch}]

# Legality
set macros [concat $rings $banks]
set grid [[ord::get_db_tech] getManufacturingGrid]
set flush_limit [expr {round($pin_pitch * 1000)}]
foreach inst $macros {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        fail "[$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "[$inst getName] is off the manufacturing grid"
    }
    if {[$core yMax] - [$box yMax] >= $flush_limit} {
        fail "[$inst getName] is not flush with the north edge"
    }
}
foreach first $macros {
    foreach second $macros {
        if {$first eq $second} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "[$first getName] overlaps [$second getName]"
        }
    }
}

# Rows and taps
tapcell -distance $tap_distance -tapcell_master $TAP_CELL_NAME -endcap_master $TAP_CELL_NAME \
    -halo_width_x $MACRO_ROWS_HALO_X -halo_width_y $MACRO_ROWS_HALO_Y

set ring_bottom $core_top
foreach inst $macros {
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq $ring_master} {
        set ring_bottom [expr {min($ring_bottom, [$box yMin] / 1000.0)}]
    }
    puts [format "%-50s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}
puts [format "strip below the ring macros: %.3f um, room beside the bank row: %.3f um a side" \
    [expr {$ring_bottom - $core_bottom}] [expr {$room / 2.0}]]

write_db $build_dir/macros.odb
