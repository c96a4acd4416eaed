# Global route, repair on its parasitics, antennas

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_views {ss ff}
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_wire_values
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Route
foreach {layer adjustment} $ROUTING_LAYER_ADJUSTMENTS {
    set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $build_dir/reports
global_route -congestion_iterations $congestion_iterations \
    -congestion_report_file $build_dir/reports/congestion.rpt

# Repair
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
with_scan_paths {
    repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
}
detailed_placement
check_placement -verbose
global_connect

# Route again over the repaired cells
global_route -congestion_iterations $congestion_iterations \
    -congestion_report_file $build_dir/reports/congestion.rpt

# Antennas
# The ASAP7 LEF states no antenna rules and the kit has no diode cell, so
# the repair finds nothing here. It stays in the flow for a kit with rules.
repair_antennas -ratio_margin $antenna_ratio_margin
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

# Reports
estimate_parasitics -global_routing
set report [open $build_dir/reports/global_route.txt w]
puts $report [format "setup_wns_ss %10.1f ps" [worst_slack -corner ss -max]]
puts $report [format "setup_tns_ss %10.1f ps" [total_negative_slack -corner ss -max]]
puts $report [format "hold_wns_ff  %10.1f ps" [worst_slack -corner ff -min]]
puts $report [format "hold_tns_ff  %10.1f ps" [total_negative_slack -corner ff -min]]
puts $report [format "hold_buffers %10d" [llength [get_cells -quiet hold*]]]
lassign [cell_figures] counts areas
write_figures $report $counts $areas
close $report
set report [open $build_dir/reports/global_route.txt]
puts [read $report]
close $report
report_checks -corner ss -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $build_dir/reports/global_route_setup.txt
report_checks -corner ff -path_delay min -group_path_count 20 -digits 1 > $build_dir/reports/global_route_hold.txt
run_hook global_route_reports

write_db $build_dir/global_route.odb
