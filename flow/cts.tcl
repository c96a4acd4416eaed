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

# Arrivals
# Subtrees and macros are compared with the mean late arrival of their
# clock's registers at the slow corner, which is how sign-off measures
# skew. Balanced at the fast corner instead, one ring leaf that the
# estimate put 6 ps early there ended 30 ps early at the slow corner.
proc late_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Registers below a clock net, through buffers and gates
proc registers_below {net} {
    set registers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match BUF* $master_name]} {
            lappend registers {*}[registers_below [[$inst findITerm Y] getNet]]
        } elseif {[string match $::clock_gate_pattern $master_name]} {
            lappend registers {*}[registers_below [[$inst findITerm GCLK] getNet]]
        } elseif {[string match SDFH* $master_name]} {
            lappend registers $inst
        }
    }
    return $registers
}

proc clock_pins {registers} {
    set pins {}
    foreach inst $registers {
        lappend pins [get_pins [$inst getName]/CLK]
    }
    return $pins
}

proc clock_driver {inst pin} {
    set output [[[$inst findITerm $pin] getNet] getFirstOutput]
    return [expr {$output eq "NULL" ? "" : [$output getInst]}]
}

estimate_parasitics -placement
set leaf_pins [dict create]
set leaf_ports [dict create]
foreach port $clock_ports {
    set registers($port) [registers_below [[$block findBTerm $port] getNet]]
    set register_arrival($port) [late_arrival [clock_pins $registers($port)]]
    foreach inst $registers($port) {
        set leaf [[$inst findITerm CLK] getNet]
        dict lappend leaf_pins $leaf [get_pins [$inst getName]/CLK]
        dict set leaf_ports $leaf $port
    }
}

# Moving a subtree
# A late subtree has its input moved up the tree, one buffer at a time,
# while that brings it closer to the mean by half the limit or more. A
# smaller gain is not worth it, because one buffer is a coarse step and
# the placement estimate is rough. Every move also loads the net it
# lands on, which delays the other subtrees there, so a move is kept only
# if the leaves as a whole come closer to the mean too, by the sum of
# their squared distances weighted by their registers.
proc leaf_distance {} {
    set sum 0.0
    dict for {leaf pins} $::leaf_pins {
        set lateness [expr {[late_arrival $pins] - $::register_arrival([dict get $::leaf_ports $leaf])}]
        set sum [expr {$sum + [llength $pins] * $lateness * $lateness}]
    }
    return $sum
}

proc acceptable {before after distance} {
    if {$distance eq ""} {
        return [expr {abs($after) < abs($before)}]
    }
    set gain [expr {abs($before) - abs($after)}]
    return [expr {$gain >= $::subtree_lateness_limit / 2 && [leaf_distance] < $distance}]
}

proc hang_earlier {input pins target {guarded 1}} {
    set feed [$input getNet]
    set lateness [expr {[late_arrival $pins] - $target}]
    set distance [expr {$guarded ? [leaf_distance] : ""}]
    while {$lateness > 0} {
        set upper_output [$feed getFirstOutput]
        if {$upper_output eq "NULL" || ![string match BUF* [[[$upper_output getInst] getMaster] getName]]} break
        set upper_feed [[[$upper_output getInst] findITerm A] getNet]
        $input disconnect
        $input connect $upper_feed
        estimate_parasitics -placement
        set upper_lateness [expr {[late_arrival $pins] - $target}]
        if {![acceptable $lateness $upper_lateness $distance]} {
            $input disconnect
            $input connect $feed
            estimate_parasitics -placement
            break
        }
        set feed $upper_feed
        set lateness $upper_lateness
        set distance [expr {$guarded ? [leaf_distance] : ""}]
    }
    return $lateness
}

# An early subtree gets a delay buffer in front, of the size that brings
# it closest to the mean, if any does.
proc hang_later {input pins target name} {
    set block [ord::get_db_block]
    set lateness [expr {[late_arrival $pins] - $target}]
    set distance [leaf_distance]
    set feed [$input getNet]
    set inst [$input getInst]
    lassign [$inst getLocation] x y
    set buffer [insert_buffer -buffer_cell [lindex $::clock_delay_cells 0] \
        -load_pins [get_pins [$inst getName]/[[$input getMTerm] getName]] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $name -net_name ${name}_net]
    set buffer [$block findInst [get_full_name $buffer]]
    set best ""
    foreach cell $::clock_delay_cells {
        $buffer swapMaster [[ord::get_db] findMaster $cell]
        estimate_parasitics -placement
        set delayed [expr {[late_arrival $pins] - $target}]
        if {[acceptable $lateness $delayed $distance]} {
            set best $cell
            set lateness $delayed
            set distance [leaf_distance]
        }
    }
    if {$best eq ""} {
        set inner [$input getNet]
        $input disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $inner
        $input connect $feed
    } else {
        $buffer swapMaster [[ord::get_db] findMaster $best]
    }
    estimate_parasitics -placement
    return $lateness
}

# Each macro clock pin gets a tree buffer of its own beside the pin. Its
# input starts on the net that feeds the nearest register leaf and moves
# up the tree while the macro is clocked later than the registers' mean.
# A long feed wire and the macro's 25 fF pin otherwise put a macro about
# 30 ps behind the registers at the fast corner, where its 50 ps of hold
# is checked.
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
    $iterm connect [[$nearest findITerm A] getNet]
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set buffer [insert_buffer -buffer_cell $CTS_ROOT_BUF -load_pins $pin \
        -location [list [expr {$pin_x / 1000.0}] [expr {$pin_y / 1000.0}]] \
        -buffer_name clkbuf_macro_$macro_count -net_name clknet_macro_$macro_count]
    set input [[$block findInst [get_full_name $buffer]] findITerm A]
    estimate_parasitics -placement
    set lateness [hang_earlier $input [list $pin] $register_arrival($port) 0]
    puts [format "cts: %s clocked %+.1f ps from the registers' mean" [get_full_name $pin] $lateness]
    incr macro_count
}
estimate_parasitics -placement
puts "cts: $macro_count macro clock pins hung on the register tree"

# Subtree balance
# The tree builder balances a clock gate against the free leaves only
# coarsely, and it sometimes hangs a leaf one buffer too deep. Every
# subtree more than the limit away from the mean is moved closer. The
# macros' buffers load the nets they hang on, so this comes after them.
# Gates go first, and then the leaves, since moving a gate moves its
# leaves. A second round takes up what the first one's moves disturbed.
foreach port $clock_ports {
    set register_arrival($port) [late_arrival [clock_pins $registers($port)]]
}
set moved 0
for {set round 0} {$round < $clock_balance_rounds} {incr round} {
    foreach {kind input_pin output_pin} {gate CLK GCLK leaf A Y} {
        set roots [dict create]
        foreach port $clock_ports {
            foreach inst $registers($port) {
                set root [clock_driver $inst CLK]
                while {$kind eq "gate" && $root ne "" && ![string match $clock_gate_pattern [[$root getMaster] getName]]} {
                    set root [clock_driver $root A]
                }
                set is_gate [expr {$root ne "" && [string match $clock_gate_pattern [[$root getMaster] getName]]}]
                if {$root ne "" && $is_gate == ($kind eq "gate")} {
                    dict set roots $root $port
                }
            }
        }
        dict for {root port} $roots {
            set pins [clock_pins [registers_below [[$root findITerm $output_pin] getNet]]]
            set before [expr {[late_arrival $pins] - $register_arrival($port)}]
            if {abs($before) < $subtree_lateness_limit} continue
            set after [hang_earlier [$root findITerm $input_pin] $pins $register_arrival($port)]
            if {$after <= -$subtree_lateness_limit} {
                set after [hang_later [$root findITerm $input_pin] $pins $register_arrival($port) clkbuf_delay_$moved]
            }
            if {$after != $before} {
                puts [format "cts: %s %s clocked %+.1f ps from the registers' mean, %+.1f before" \
                    $kind [$root getName] $after $before]
                incr moved
            }
        }
    }
}
puts "cts: $moved subtrees moved closer to the registers' mean"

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

# Scan chains
source $flow_dir/stitch.tcl
check_constrained

# Constraints behind the tree
# The port budgets count from the mean clock arrival at the registers,
# which only exists now.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
estimate_parasitics -placement

# Setup repair
# The scan inputs are held at 0 in this mode, and repair would pass over
# their long wires to the first flop of each chain.
with_scan_paths {
    repair_design
}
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

# The floorplan check reads the chains from this DEF, since placement has
# none.
write_def $build_dir/cts.def
write_db $build_dir/cts.odb
