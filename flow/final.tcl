# Fill, checks and the final views

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_views {ss ff}
read_db $build_dir/eco.odb
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_wire_values
run_hook final_start

# Fill
# Filler cells only. Decap cells placed after routing can come too close
# to the wires already there.
filler_placement $FILL_CELLS
global_connect
check_placement -verbose
check_supply_pins
foreach net [list $power_net $ground_net] {
    if {[catch {check_power_grid -net $net} message]} {
        fail "supply net $net: $message"
    }
}

# Routing check
file mkdir $build_dir/reports
drt::check_drc -output_file $build_dir/reports/final_drc.rpt
set drc_count 0
set drc_report [open $build_dir/reports/final_drc.rpt]
foreach line [split [read $drc_report] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
        incr drc_count
    }
}
close $drc_report

# Views
# The database and DEF are written before extraction, which would drop
# the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# Timing on extracted parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/final.spef
}

# Reports
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
lassign [cell_figures] counts areas
set cell_area 0.0
dict for {key area} $areas {
    set cell_area [expr {$cell_area + $area}]
}
set report [open $build_dir/reports/final.txt w]
puts $report [format "setup_wns_ss %10.1f ps" [worst_slack -corner ss -max]]
puts $report [format "setup_tns_ss %10.1f ps" [total_negative_slack -corner ss -max]]
puts $report [format "hold_wns_ff  %10.1f ps" [worst_slack -corner ff -min]]
puts $report [format "hold_tns_ff  %10.1f ps" [total_negative_slack -corner ff -min]]
puts $report [format "hold_buffers %10d" [llength [get_cells -quiet hold*]]]
puts $report [format "drc_markers  %10d" $drc_count]
write_figures $report $counts $areas
puts $report [format "%-18s %10.1f %%" utilization [expr {100.0 * $cell_area / $core_area}]]
close $report
set report [open $build_dir/reports/final.txt]
puts [read $report]
close $report
report_checks -corner ss -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $build_dir/reports/final_setup.txt
report_checks -corner ff -path_delay min -group_path_count 20 -digits 1 > $build_dir/reports/final_hold.txt
report_clock_skew > $build_dir/reports/final_skew.txt
report_clock_latency > $build_dir/reports/final_latency.txt
