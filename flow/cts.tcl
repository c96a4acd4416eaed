# Clock trees, then setup and hold repair

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_views {ss ff}
read_db $build_dir/placed.odb
read_constraints $::env(FLOW_SDC)
set_wire_values
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

set block [ord::get_db_block]

# Clock gates beside their registers
# Each gate goes to the middle of the registers it drives, so that its
# subtree starts there. The enable wire becomes the long one, and it is
# timed like any other path.
set gate_count 0
foreach inst [$block getInsts] {
    if {![string match $clock_gate_pattern [[$inst getMaster] getName]]} continue
    set x 0
    set y 0
    set loads 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] eq $inst} continue
        lassign [[$iterm getInst] getLocation] load_x load_y
        incr x $load_x
        incr y $load_y
        incr loads
    }
    $inst setLocation [expr {$x / $loads}] [expr {$y / $loads}]
    incr gate_count
}
detailed_placement
puts "cts: $gate_count clock gates moved to the middle of their registers"

# Macro clock pins
# On the clock net the macros would get a tree of their own, clocked well
# before the registers. Their pins come off before the tree and are hung
# on it beside a register leaf afterwards.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_name $source]
    }
}
set macro_clock_pins {}
foreach port $clock_ports {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend macro_clock_pins [list $port $iterm]
            $iterm disconnect
        }
    }
}

# Trees
set tree_options [list -buf_list $CTS_BUF_LIST -root_buf $CTS_ROOT_BUF]
run_hook cts_options
clock_tree_synthesis {*}$tree_options

# Leaf nets of a clock outside its gates: nets of tree buffers that drive
# registers directly
proc register_leaves {net} {
    set leaves {}
    set has_registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match BUF* $master_name]} {
            lappend leaves {*}[register_leaves [[$inst findITerm Y] getNet]]
        } elseif {![string match $::clock_gate_pattern $master_name]} {
            set has_registers 1
        }
    }
    if {$has_registers && [llength [$net getBTerms]] == 0} {
        lappend leaves $net
    }
    return $leaves
}

# Each macro clock pin gets a tree buffer of its own beside the pin. Its
# input starts on the net that feeds the nearest register leaf and moves
# up the tree while the macro is clocked later than the registers' mean.
# A long feed wire and the macro's 25 fF pin otherwise put a macro about
# 30 ps behind the registers at the fast corner, where its 50 ps of hold
# is checked. Arrivals are compared there.
proc early_arrival {pin} {
    return [get_property $pin arrival_min_rise]
}
estimate_parasitics -placement
set register_arrival 0.0
set register_pins [get_pins -filter "is_register_clock" -of_objects [get_cells -filter "ref_name =~ SDFH*" *]]
foreach pin $register_pins {
    set register_arrival [expr {$register_arrival + [early_arrival $pin]}]
}
set register_arrival [expr {$register_arrival / [llength $register_pins]}]

set macro_count 0
foreach entry $macro_clock_pins {
    lassign $entry port iterm
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest ""
    set nearest_distance 0
    foreach leaf [register_leaves [[$block findBTerm $port] getNet]] {
        set driver [[$leaf getFirstOutput] getInst]
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $driver
            set nearest_distance $distance
        }
    }
    set feed [[$nearest findITerm A] getNet]
    $iterm connect $feed
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set buffer [insert_buffer -buffer_cell $CTS_ROOT_BUF -load_pins $pin \
        -location [list [expr {$pin_x / 1000.0}] [expr {$pin_y / 1000.0}]] \
        -buffer_name clkbuf_macro_$macro_count -net_name clknet_macro_$macro_count]
    set input [[$block findInst [get_full_name $buffer]] findITerm A]
    estimate_parasitics -placement
    set lateness [expr {[early_arrival $pin] - $register_arrival}]
    while {$lateness > 0} {
        set upper_output [$feed getFirstOutput]
        if {$upper_output eq "NULL" || ![string match BUF* [[[$upper_output getInst] getMaster] getName]]} break
        set upper [$upper_output getInst]
        set upper_feed [[$upper findITerm A] getNet]
        $input disconnect
        $input connect $upper_feed
        estimate_parasitics -placement
        set upper_lateness [expr {[early_arrival $pin] - $register_arrival}]
        if {abs($upper_lateness) >= abs($lateness)} {
            $input disconnect
            $input connect $feed
            break
        }
        set feed $upper_feed
        set lateness $upper_lateness
    }
    puts [format "cts: %s clocked %+.1f ps from the registers' mean" [get_full_name $pin] $lateness]
    incr macro_count
}
estimate_parasitics -placement
puts "cts: $macro_count macro clock pins hung on the register tree"

# A clock whose registers all sit on its port net has no tree, and the
# timing of its pins then rests on the port's driver alone.
foreach port $clock_ports {
    set net [[$block findBTerm $port] getNet]
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set buffered 1
        }
    }
    if {!$buffered} {
        insert_buffer -buffer_cell $CTS_ROOT_BUF -net [get_nets [$net getName]] \
            -buffer_name clkbuf_root_$port -net_name clknet_root_$port
        puts "cts: $port had no tree, a root buffer was added"
    }
}
detailed_placement

# Constraints behind the tree
# The port budgets count from the mean clock arrival at the registers,
# which only exists now.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
estimate_parasitics -placement

# Setup repair
repair_design
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN

# Hold repair
with_scan_paths {
    repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
}

detailed_placement
check_placement -verbose
global_connect
check_supply_pins

# Reports
estimate_parasitics -placement
file mkdir $build_dir/reports
set report [open $build_dir/reports/cts.txt w]
puts $report [format "setup_wns_ss %10.1f ps" [worst_slack -corner ss -max]]
puts $report [format "setup_tns_ss %10.1f ps" [total_negative_slack -corner ss -max]]
puts $report [format "hold_wns_ff  %10.1f ps" [worst_slack -corner ff -min]]
puts $report [format "hold_tns_ff  %10.1f ps" [total_negative_slack -corner ff -min]]
puts $report [format "hold_buffers %10d" [llength [get_cells -quiet hold*]]]
set gate_slacks {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ $clock_gate_pattern" *] -filter "name == ENA"] {
    lappend gate_slacks [get_property $pin slack_max]
}
puts $report [format "gate_enable_wns %7.1f ps" [tcl::mathfunc::min {*}$gate_slacks]]
foreach clock $clock_ports {
    foreach corner {ss ff} {
        with_output_to_variable text [list report_clock_latency -clock $clock -corner $corner]
        if {[regexp {\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n\s*([-0-9.]+) skew} $text -> early late skew]} {
            puts $report [format "%-12s %10.1f %10.1f ps latency, %6.1f ps skew" "${clock}_$corner" $early $late $skew]
        }
    }
}
lassign [cell_figures] counts areas
write_figures $report $counts $areas
close $report
set report [open $build_dir/reports/cts.txt]
puts [read $report]
close $report
report_checks -corner ss -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $build_dir/reports/cts_setup.txt
report_checks -corner ff -path_delay min -group_path_count 20 -digits 1 > $build_dir/reports/cts_hold.txt
report_clock_latency -corner ss > $build_dir/reports/cts_latency.txt
run_hook cts_reports

write_db $build_dir/cts.odb
