# Database, netlist, parasitics and timing of the spare ECO's final layout, nothing moved

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_views $eco_corners
read_def $build_dir/final.def
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_wire_values
file mkdir $build_dir/reports

write_db $build_dir/final.odb
write_verilog $build_dir/final.v

# Routing check
drt::check_drc -output_file $build_dir/reports/final_drc.rpt
set drc_count 0
set channel [open $build_dir/reports/final_drc.rpt]
foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
        incr drc_count
    }
}
close $channel

# Timing on extracted parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner $eco_corners {
    read_spef -corner $corner $build_dir/final.spef
}

set report [open $build_dir/reports/final.txt w]
puts $report [format "setup_wns_ss      %10.1f ps" [worst_slack -corner ss -max]]
puts $report [format "setup_tns_ss      %10.1f ps" [total_negative_slack -corner ss -max]]
puts $report [format "hold_wns_ff       %10.1f ps" [worst_slack -corner ff -min]]
with_scan_paths {
    puts $report [format "hold_wns_ff_scan  %10.1f ps" [worst_slack -corner ff -min]]
}
puts $report [format "slew_violations   %10d" [sta::max_slew_violation_count]]
puts $report [format "cap_violations    %10d" [sta::max_capacitance_violation_count]]
puts $report [format "drc_markers       %10d" $drc_count]
close $report
set report [open $build_dir/reports/final.txt]
puts [read $report]
close $report

# Paths through the spares that the change used
set pins {}
set channel [open $build_dir/used_spares.txt]
foreach line [split [read $channel] \n] {
    if {[llength $line]} {
        lappend pins {*}[get_pins -of_objects [get_cells [lindex $line 0]] -filter "direction == output"]
    }
}
close $channel
report_checks -corner ss -path_delay max -through $pins -group_path_count 10 -fields {fanout capacitance slew} -digits 1 > $build_dir/reports/final_spare_setup.txt
report_checks -corner ff -path_delay min -through $pins -group_path_count 10 -digits 1 > $build_dir/reports/final_spare_hold.txt
with_scan_paths {
    report_checks -corner ff -path_delay min -through $pins -group_path_count 10 -digits 1 > $build_dir/reports/final_spare_hold_scan.txt
}
report_checks -corner ss -path_delay max -group_path_count 10 -digits 1 > $build_dir/reports/final_setup.txt
report_checks -corner ff -path_delay min -group_path_count 10 -digits 1 > $build_dir/reports/final_hold.txt
