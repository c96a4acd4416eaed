# Vt mix, utilization, and the clock at the port registers at SS and FF

source [file join [file dirname [info script]] .. flow settings.tcl]

set slvt_limit_pct 25.0

set def_file $::env(VT_DEF)
set spef_file [expr {[info exists ::env(VT_SPEF)] ? $::env(VT_SPEF) : ""}]
set report_file $::env(VT_REPORT)

file mkdir [file dirname $report_file]
set report [open $report_file w]
proc say {text} {
    puts $text
    puts $::report $text
    flush $::report
}

# Layout, both corners
set corners {ss ff}
read_views $corners
read_def $def_file
if {[info exists ::env(VT_CASE_SCRIPT)]} {
    source $::env(VT_CASE_SCRIPT)
}
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
say "layout: $def_file"
if {$spef_file ne ""} {
    foreach corner $corners {
        read_spef -corner $corner $spef_file
    }
    say "parasitics: $spef_file, extracted"
} else {
    set_wire_values
    estimate_parasitics -placement
    say "parasitics: none extracted, so the clock figures below rest on wires estimated from the placement, and on bare clock nets if the tree is not built yet"
}

# Vt mix
# Fill, decap and tap cells have no function and are not counted.
lassign [cell_figures] counts areas
set cells [dict get $counts synth_cells]
if {$cells == 0} {
    error "no standard cells in $def_file"
}
set shares {}
foreach {key name} {slvt_cells SLVT rvt_cells RVT lvt_cells LVT} {
    lappend shares [format "%s %d (%.1f%%)" $name [dict get $counts $key] [expr {100.0 * [dict get $counts $key] / $cells}]]
}
say "standard cells: $cells, [join $shares {, }]"
set slvt_share [expr {100.0 * [dict get $counts slvt_cells] / $cells}]
set vt_ok [expr {$slvt_share <= $slvt_limit_pct}]
say [format "%s vt/slvt_share: %.1f%% of standard cells, limit %.0f%%" [expr {$vt_ok ? "PASS" : "FAIL"}] $slvt_share $slvt_limit_pct]

# Utilization
# Standard cells and macros over the core, without fill, decap and taps.
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set macro_area [dict get $areas macros]
set cell_area 0.0
dict for {key area} $areas {
    if {$key ne "macros"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
say [format "utilization: %.1f%% (%.0f um2 of standard cells and %.0f um2 of macros in a core of %.0f um2)" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

# Port registers
# Registers that a stream or APB port reads or drives. Clocks, resets and
# the scan ports are left out, and so are the macros.
set port_patterns {s_iq_* m_beam_* m_index_* apb_*}
set inputs [get_ports $port_patterns -filter "direction == input"]
set outputs [get_ports $port_patterns -filter "direction == output"]
set registers {}
foreach register [all_registers -edge_triggered -cells] {
    if {![get_property $register is_macro]} {
        dict set registers [get_full_name $register] 1
    }
}
set port_registers {}
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] [get_fanin -to $outputs -startpoints_only -only_cells]] {
    set name [get_full_name $cell]
    if {[dict exists $registers $name]} {
        dict set port_registers $name 1
    }
}

# Clock pins by clock
set clock_pins {}
foreach name [dict keys $port_registers] {
    set pin [get_pins -of_objects [get_cells $name] -filter "is_register_clock == 1"]
    foreach clock [get_property $pin clocks] {
        dict lappend clock_pins [get_name $clock] $pin
    }
}
if {[dict size $clock_pins] == 0} {
    error "no port registers found in $def_file"
}

# Insertion delay and skew
# Each register counts with the late arrival of the rising clock edge at
# its clock pin, derates included. Skew is the spread of those arrivals.
foreach corner $corners {
    dict for {clock pins} $clock_pins {
        set arrivals {}
        foreach pin $pins {
            with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
            if {![regexp -line "^\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] || ![string is double -strict $late]} {
                error "no rising $clock arrival at [get_full_name $pin] at $corner"
            }
            lappend arrivals $late
        }
        set arrivals [lsort -real $arrivals]
        set first [lindex $arrivals 0]
        set last [lindex $arrivals end]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set farthest [expr {max($last - $mean, $mean - $first)}]
        say [format "clock %s at %s: %d port registers, insertion delay %.1f ps mean (%.1f to %.1f), skew %.1f ps, farthest from the mean %.1f ps" \
            $clock [string toupper $corner] [llength $arrivals] $mean $first $last [expr {$last - $first}] $farthest]
    }
}

close $report
exit [expr {!$vt_ok}]
