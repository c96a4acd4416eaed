# Detailed route and timing on extracted parasitics

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_views {ss ff}
read_db $build_dir/global_route.odb
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_wire_values
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Route
file mkdir $build_dir/reports
detailed_route -output_drc $build_dir/reports/route_drc.rpt -droute_end_iter $droute_end_iter -verbose 1

# Repair on extracted wires
with_scan_paths {
    run_hook detail_route_repair
}
check_antennas -report_file $build_dir/reports/route_antennas.rpt

# Parasitics
# Each corner reads the SPEF. Read once, it would annotate the first
# corner alone.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/route.spef
}

# Reports
set report [open $build_dir/reports/route.txt w]
puts $report [format "setup_wns_ss %10.1f ps" [worst_slack -corner ss -max]]
puts $report [format "setup_tns_ss %10.1f ps" [total_negative_slack -corner ss -max]]
puts $report [format "hold_wns_ff  %10.1f ps" [worst_slack -corner ff -min]]
puts $report [format "hold_tns_ff  %10.1f ps" [total_negative_slack -corner ff -min]]
puts $report [format "hold_buffers %10d" [llength [get_cells -quiet hold*]]]
lassign [cell_figures] counts areas
write_figures $report $counts $areas
close $report
set report [open $build_dir/reports/route.txt]
puts [read $report]
close $report
report_checks -corner ss -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $build_dir/reports/route_setup.txt
report_checks -corner ff -path_delay min -group_path_count 20 -digits 1 > $build_dir/reports/route_hold.txt
run_hook detail_route_reports

write_db $build_dir/route.odb
