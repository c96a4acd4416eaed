# Ring and accumulator macros

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
read_db $build_dir/floorplan.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / 1000.0}]
set core_right [expr {[$core xMax] / 1000.0}]
set core_top [expr {[$core yMax] / 1000.0}]
set core_middle [expr {($core_left + $core_right) / 2.0}]

# Macro pins are on M4, so each macro's origin goes on the M4 pitch, below
# the north edge by less than one pitch.
set pin_pitch [expr {[[[ord::get_db_tech] findLayer $macro_pin_layer] getPitch] / 1000.0}]

# Each pair is mirrored so that both pin edges face the channel between
# them. The macros' pins sit on their west edge in R0, so the western
# macro of a pair is flipped (MY). The backs of the two pairs abut.
proc place_pairs {instances left} {
    global pin_channel_width core_top pin_pitch
    set x $left
    foreach inst $instances orientation {MY R0 MY R0} {
        set master [$inst getMaster]
        set width [expr {[$master getWidth] / 1000.0}]
        set height [expr {[$master getHeight] / 1000.0}]
        set y [expr {floor(($core_top - $height) / $pin_pitch) * $pin_pitch}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        set x [expr {$x + $width}]
        if {$orientation eq "MY"} {
            set x [expr {$x + $pin_channel_width}]
        }
    }
    return $x
}

# Ring: the west half, from the west core edge
set rings [macro_instances $ring_master]
if {[llength $rings] != 4} {
    fail "expected four $ring_master macros, found [llength $rings]"
}
set ring_end [place_pairs $rings $core_left]
if {$ring_end > $core_middle} {
    fail "the ring row ends at $ring_end um, past the middle of the core ($core_middle um)"
}

# Accumulator banks: the middle of the east half
set banks [macro_instances $bank_master]
if {[llength $banks] != 4} {
    fail "expected four $bank_master macros, found [llength $banks]"
}
set bank_width [expr {[[[lindex $banks 0] getMaster] getWidth] / 1000.0}]
set bank_row [expr {4 * $bank_width + 2 * $pin_channel_width}]
set bank_start [expr {$core_middle + ($core_right - $core_middle - $bank_row) / 2.0}]
place_pairs $banks $bank_start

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
# A 2 um halo keeps rows off the macro edges. The rows in the pin
# channels get their own taps.
tapcell -distance $tap_distance -tapcell_master $TAP_CELL_NAME -endcap_master $TAP_CELL_NAME \
    -halo_width_x $MACRO_ROWS_HALO_X -halo_width_y $MACRO_ROWS_HALO_Y

foreach inst $macros {
    set box [$inst getBBox]
    puts [format "%-50s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}

write_db $build_dir/macros.odb
