# Block pins by edge

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
read_db $build_dir/macros.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set die_bottom [expr {[$die yMin] / 1000.0}]
set die_top [expr {[$die yMax] / 1000.0}]

# Edges
# West pins stay below the ring macros, so that the input logic and
# buffer A can sit in the south-west corner.
set ring_bottom $die_top
foreach inst [macro_instances $ring_master] {
    set ring_bottom [expr {min($ring_bottom, [[$inst getBBox] yMin] / 1000.0)}]
}
set west_top [expr {$ring_bottom - $MACRO_ROWS_HALO_Y}]
set edge_patterns {
    left   {s_iq_*}
    right  {m_beam_* m_index_*}
    bottom {apb_* pclk presetn clk rst_n scan_* test_mode}
}
set edge_ranges [dict create left "$die_bottom-$west_top" right * bottom *]

set placed_pins {}
dict for {edge patterns} $edge_patterns {
    set names {}
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    dict set placed_pins $edge $names
    set_io_pin_constraint -pin_names $names -region $edge:[dict get $edge_ranges $edge]
}

set assigned [concat {*}[dict values $placed_pins]]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $assigned} {
        fail "port [$bterm getName] has no edge"
    }
}

place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V -corner_avoidance $pin_corner_avoidance

# Check
dict for {edge names} $placed_pins {
    foreach name $names {
        set bterm [$block findBTerm $name]
        set box [[lindex [$bterm getBPins] 0] getBBox]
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

write_db $build_dir/pins.odb
