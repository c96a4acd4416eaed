# Placement at the slow corner, hold read at the fast one

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_views {ss ff}
read_db $build_dir/scan.odb
read_constraints $::env(FLOW_SDC)
set_wire_values
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
run_hook place_start

# Scan inputs until the chains are stitched
# The chains are stitched after the clock tree. Until then each scan
# flop's SI waits on its own QN, because the equivalence check rejects an
# open input and the timer counts it as an unconstrained end. scan_en
# holds every flop on D here.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "scan_wait_[$inst getId]"]
    }
    [$inst findITerm SI] connect [$output getNet]
}

# Global placement
global_placement -timing_driven -density $PLACE_DENSITY

# A derivative's own step on the globally placed design
if {[info exists global_placement_step]} {
    source $global_placement_step
}
write_db $build_dir/global.odb
check_constrained
check_supply_pins

# Legal placement
# scan_en is held at 0 by the functional constraints, and repair leaves a
# constant net as it is. It still reaches every flop and clock gate, so
# the case is lifted while the nets are repaired.
estimate_parasitics -placement
buffer_ports

# buffer_ports may pass over inputs held by case analysis, and every
# port needs a buffer of its own.
set block [ord::get_db_block]
set index 0
foreach port [get_ports {scan_en test_mode scan_in*}] {
    set net [[$block findBTerm [get_name $port]] getNet]
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set buffered 1
        }
    }
    if {!$buffered} {
        insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
            -buffer_name input_buffer_$index -net_name input_buffered_$index
        incr index
    }
}
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
write_db $build_dir/legal.odb

# Timing repair
# Hold waits for the clock tree, so only setup is repaired here.
estimate_parasitics -placement
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

# Reports
estimate_parasitics -placement
file mkdir $build_dir/reports
set report [open $build_dir/reports/place.txt w]
puts $report [format "setup_wns_ss %10.1f ps" [worst_slack -corner ss -max]]
puts $report [format "setup_tns_ss %10.1f ps" [total_negative_slack -corner ss -max]]
puts $report [format "hold_wns_ff  %10.1f ps" [worst_slack -corner ff -min]]
puts $report [format "hold_tns_ff  %10.1f ps" [total_negative_slack -corner ff -min]]
lassign [cell_figures] counts areas
write_figures $report $counts $areas
close $report
set report [open $build_dir/reports/place.txt]
puts [read $report]
close $report
report_checks -corner ss -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $build_dir/reports/place_setup.txt
report_checks -corner ff -path_delay min -group_path_count 10 -digits 1 > $build_dir/reports/place_hold.txt
run_hook place_reports

write_db $build_dir/placed.odb
write_def $build_dir/placed.def
