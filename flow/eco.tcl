# Hold and limit repair on the routed layout, with incremental routing

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_views $eco_corners
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_wire_values
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
file mkdir $build_dir/reports

proc read_extracted {spef} {
    global platform_dir eco_corners
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach corner $eco_corners {
        read_spef -corner $corner $spef
    }
}

# Hold at FF is taken with the scan paths freed, so that it covers the
# shift mode too.
proc eco_figures {} {
    set figures [dict create]
    dict set figures setup_wns_ss [worst_slack -corner ss -max]
    dict set figures setup_tns_ss [total_negative_slack -corner ss -max]
    dict set figures hold_wns_ff [worst_slack -corner ff -min]
    dict set figures hold_tns_ff [total_negative_slack -corner ff -min]
    with_scan_paths {
        dict set figures hold_wns_ff_scan [worst_slack -corner ff -min]
        dict set figures hold_tns_ff_scan [total_negative_slack -corner ff -min]
    }
    dict set figures slew_violations [sta::max_slew_violation_count]
    dict set figures capacitance_violations [sta::max_capacitance_violation_count]
    dict set figures fanout_violations [sta::max_fanout_violation_count]
    dict set figures hold_buffers [llength [get_cells -quiet hold*]]
    lassign [cell_figures] counts areas
    foreach key {synth_cells slvt_cells} {
        dict set figures $key [dict get $counts $key]
    }
    return $figures
}

# Each signal net with the instances, masters, places and pins that it
# joins. A net whose entry changes needs new wires.
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set entry {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend entry [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [[$iterm getMTerm] getName]]
        }
        dict set pins [$net getName] [lsort $entry]
    }
    return $pins
}

proc repair_needed {figures} {
    global eco_hold_margin
    expr {[dict get $figures hold_wns_ff_scan] < $eco_hold_margin
        || [dict get $figures slew_violations] + [dict get $figures capacitance_violations] + [dict get $figures fanout_violations] > 0}
}

# Before
read_extracted $build_dir/eco_before.spef
set before [eco_figures]
set after $before
set touched_total 0

# Rounds
# A round repairs on extracted parasitics, routes the nets that it
# touched and extracts again. A new hold buffer's own wire can leave its
# end just short of the margin, which the next round mends.
for {set round 1} {$round <= $eco_rounds && [repair_needed $after]} {incr round} {
    set pins_before [net_pins]
    set placed_before [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
    }

    # Repair
    global_route -start_incremental
    repair_design
    set hold_options [list -hold -hold_margin $eco_hold_margin]
    run_hook eco_hold_options
    with_scan_paths {
        repair_timing {*}$hold_options
    }

    # Legalize the new and resized cells
    # Every other cell is locked while the placer runs, so that only the
    # repaired nets lose their wires.
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $placed_before $name]} continue
        lassign [dict get $placed_before $name] master status
        if {$master eq [[$inst getMaster] getName] && $status eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect
    check_supply_pins

    # Route the touched nets
    set touched {}
    dict for {name entry} [net_pins] {
        if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $entry} continue
        set net [[ord::get_db_block] findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend touched $name
    }
    global_route -end_incremental
    if {[llength $touched]} {
        detailed_route -output_drc $build_dir/reports/eco_drc.rpt -droute_end_iter $droute_end_iter -verbose 1
    }
    incr touched_total [llength $touched]

    read_extracted $build_dir/eco.spef
    set after [eco_figures]
    puts "eco: round $round touched [llength $touched] nets, hold at FF [format %.1f [dict get $after hold_wns_ff_scan]] ps"
}
dict set before touched_nets 0
dict set after touched_nets $touched_total
dict set before rounds 0
dict set after rounds [expr {$round - 1}]
write_db $build_dir/eco.odb

# Reports
set report [open $build_dir/reports/eco.txt w]
puts $report [format "%-24s %10s %10s" "" before after]
dict for {key value} $after {
    set first [dict get $before $key]
    if {[string is integer -strict $value]} {
        puts $report [format "%-24s %10d %10d" $key $first $value]
    } else {
        puts $report [format "%-24s %10.1f %10.1f" $key $first $value]
    }
}
close $report
set report [open $build_dir/reports/eco.txt]
puts [read $report]
close $report
report_checks -corner ss -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $build_dir/reports/eco_setup.txt
report_checks -corner ff -path_delay min -group_path_count 20 -digits 1 > $build_dir/reports/eco_hold.txt
run_hook eco_reports

# A repair that leaves hold failing, turns setup to a miss or adds limit
# violations stops the flow.
set hold_end [dict get $after hold_wns_ff_scan]
set setup_start [dict get $before setup_wns_ss]
set setup_end [dict get $after setup_wns_ss]
if {$hold_end < 0} {
    fail [format "hold at FF misses by %.1f ps after the ECO" [expr {-$hold_end}]]
}
if {$setup_end < 0 && $setup_end < $setup_start} {
    fail [format "setup at SS went from %.1f to %.1f ps in the ECO" $setup_start $setup_end]
}
foreach key {slew_violations capacitance_violations fanout_violations} {
    if {[dict get $after $key] > [dict get $before $key]} {
        fail "$key rose from [dict get $before $key] to [dict get $after $key] in the ECO"
    }
}
