# Hand-off views: abstract and netlists

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
read_db $build_dir/final.odb

set views_dir [expr {[info exists ::env(FLOW_VIEWS_DIR)] ? $::env(FLOW_VIEWS_DIR) : "$build_dir/views"}]
file mkdir $views_dir
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set units [$block getDbUnitsPerMicron]

# Rectangles that are left of a list once one rectangle is cut out
proc cut_box {boxes cut} {
    lassign $cut cut_x0 cut_y0 cut_x1 cut_y1
    set pieces {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$cut_x0 >= $x1 || $cut_x1 <= $x0 || $cut_y0 >= $y1 || $cut_y1 <= $y0} {
            lappend pieces $box
            continue
        }
        if {$cut_x0 > $x0} {
            lappend pieces [list $x0 $y0 $cut_x0 $y1]
        }
        if {$cut_x1 < $x1} {
            lappend pieces [list $cut_x1 $y0 $x1 $y1]
        }
        set middle_x0 [expr {max($x0, $cut_x0)}]
        set middle_x1 [expr {min($x1, $cut_x1)}]
        if {$cut_y0 > $y0} {
            lappend pieces [list $middle_x0 $y0 $middle_x1 $cut_y0]
        }
        if {$cut_y1 < $y1} {
            lappend pieces [list $middle_x0 $cut_y1 $middle_x1 $y1]
        }
    }
    return $pieces
}

proc microns {value} {
    global units
    return [format %.3f [expr {double($value) / $units}]]
}

proc lef_rect {box} {
    return "RECT [join [lmap value $box {microns $value}]] ;"
}

proc inside {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other other_x0 other_y0 other_x1 other_y1
        if {$x0 >= $other_x0 && $y0 >= $other_y0 && $x1 <= $other_x1 && $y1 <= $other_y1} {
            return 1
        }
    }
    return 0
}

# Pins
# Signal and supply pins are copied from the block's terminals. The
# supply terminals also have the ends of the M7 and M8 straps, which are
# left to the obstructions, so that the top level connects on M9 alone.
set supply_pin_layer M9
set pin_shapes [dict create]
set pin_text {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set name [$bterm getName]
    set use [$bterm getSigType]
    lappend pin_text "  PIN $name" "    DIRECTION [$bterm getIoType] ;" "    USE $use ;" "    PORT"
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer_name [[$box getTechLayer] getName]
            if {$use in {POWER GROUND} && $layer_name ne $supply_pin_layer} continue
            lappend boxes [list $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {![llength $boxes]} {
        fail "pin $name has no shape"
    }
    set boxes [lsort -integer -index 1 [lsort -integer -index 2 [lsort -unique $boxes]]]
    set last_layer ""
    foreach box [lsort -index 0 $boxes] {
        set layer [lindex $box 0]
        if {$layer ne $last_layer} {
            lappend pin_text "      LAYER $layer ;"
            set last_layer $layer
        }
        lappend pin_text "        [lef_rect [lrange $box 1 end]]"
        if {$use ni {POWER GROUND}} {
            dict lappend pin_shapes $layer [lrange $box 1 end]
        }
    }
    lappend pin_text "    END" "  END $name"
}

# Obstructions on M1 to M6
# These layers are closed over the whole block. Each signal pin keeps a
# window of the layer's spacing beside it and behind it, so that a wire
# of the top level can land on the pin without meeting the obstruction.
set obstruction_text {}
foreach layer_name {M1 M2 M3 M4 M5 M6} {
    set layer [$tech findLayer $layer_name]
    set spacing [$layer getSpacing]
    set boxes [list $die_box]
    if {[dict exists $pin_shapes $layer_name]} {
        foreach box [dict get $pin_shapes $layer_name] {
            lassign $box x0 y0 x1 y1
            set window [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
            set boxes [cut_box $boxes $window]
        }
    }
    lappend obstruction_text "    LAYER $layer_name ;"
    foreach box [lsort -integer -index 0 [lsort -integer -index 1 $boxes]] {
        lappend obstruction_text "      [lef_rect $box]"
    }
}

# Reserved M7 tracks
# The block kept its own wires off the reserved tracks by obstructions,
# and those obstructions are where the top level may route. Each is
# widened to the edges of the wires on the neighbouring tracks.
set reserved [$tech findLayer $reserved_layer]
set track_xs [[$block findTrackGrid $reserved] getGridX]
set track_pitch [expr {[lindex $track_xs 1] - [lindex $track_xs 0]}]
set half_width [expr {[$reserved getWidth] / 2}]
set channels {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne $reserved_layer} continue
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set index [lsearch -exact -integer $track_xs $centre]
    if {$index < 0 || $index % $reserved_track_step != 0} {
        fail "$reserved_layer obstruction at [microns $centre] um is not on a reserved track"
    }
    lappend channels [list [expr {max([$die xMin], $centre - $track_pitch + $half_width)}] [$box yMin] \
        [expr {min([$die xMax], $centre + $track_pitch - $half_width)}] [$box yMax]]
}
set reserved_count [expr {([llength $track_xs] + $reserved_track_step - 1) / $reserved_track_step}]
set open_tracks [llength [lsort -unique [lmap channel $channels {lindex $channel 0}]]]
if {$open_tracks != $reserved_count} {
    fail "$open_tracks of $reserved_count reserved $reserved_layer tracks have an obstruction in the block"
}
set boxes [list $die_box]
foreach channel [lsort -integer -index 0 $channels] {
    set boxes [cut_box $boxes $channel]
}
lappend obstruction_text "    LAYER $reserved_layer ;"
foreach box [lsort -integer -index 0 [lsort -integer -index 1 $boxes]] {
    lappend obstruction_text "      [lef_rect $box]"
}
puts "views: $open_tracks reserved $reserved_layer tracks left open in [llength $channels] pieces"

# M8 grid
# The M8 straps and the landing of every via on them stay obstructions.
# M9 holds the supply pins alone.
set straps {}
set landings {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                lassign [$sbox getViaXY] x y
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    if {$layer ne "NULL" && [$layer getName] eq "M8"} {
                        lappend landings [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                    }
                }
            } elseif {[[$sbox getTechLayer] getName] eq "M8"} {
                lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
}
set m8_boxes [lsort -unique $straps]
foreach box [lsort -unique $landings] {
    if {![inside $box $m8_boxes]} {
        lappend m8_boxes $box
    }
}
lappend obstruction_text "    LAYER M8 ;"
foreach box [lsort -integer -index 0 [lsort -integer -index 1 $m8_boxes]] {
    lappend obstruction_text "      [lef_rect $box]"
}

# Abstract
set top [$block getName]
set lef [open $views_dir/$top.lef w]
puts $lef "# Made by make views (flow/views.tcl) from the final layout of $top"
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO $top"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $top 0 0 ;"
puts $lef "  SIZE [microns [$die dx]] BY [microns [$die dy]] ;"
puts $lef [join $pin_text \n]
puts $lef "  OBS"
puts $lef [join $obstruction_text \n]
puts $lef "  END"
puts $lef "END $top"
puts $lef ""
puts $lef "END LIBRARY"
close $lef

# Netlists
# Physical-only cells are those without a signal pin: fillers, taps and
# the like.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal_count 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signal_count
            }
        }
        if {$signal_count == 0 && ![$master isBlock]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $views_dir/$top.v
write_verilog -include_pwr_gnd $views_dir/${top}_physical.v
