# Scan chains along the clock tree

set block [ord::get_db_block]

# Clock domain of a net, found by walking back through clock gates and
# buffers to a port
proc clock_source {net} {
    global clock_sources
    if {[info exists clock_sources($net)]} {
        return $clock_sources($net)
    }
    set source ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set source [$bterm getName]
        }
    }
    if {$source eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            foreach pin {CLK A} {
                set input [$driver findITerm $pin]
                if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                    set source [clock_source [$input getNet]]
                    break
                }
            }
        }
    }
    set clock_sources($net) $source
    return $source
}

# Flops by domain and leaf
# A leaf is the net of the tree buffer that clocks a flop. Its arrival is
# the mean early arrival of its flops at the fast corner, where hold is
# closest.
estimate_parasitics -placement
set domains [dict create]
set leaf_flops [dict create]
set leaf_sums [dict create]
set flop_total 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set leaf [[$inst findITerm CLK] getNet]
    set domain [clock_source $leaf]
    if {$domain eq ""} {
        fail "no clock port found for [$inst getName]"
    }
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]
    set arrivals($inst) $arrival
    if {![dict exists $leaf_flops $leaf]} {
        dict lappend domains $domain $leaf
        dict set leaf_sums $leaf 0.0
    }
    dict lappend leaf_flops $leaf $inst
    dict set leaf_sums $leaf [expr {[dict get $leaf_sums $leaf] + $arrival}]
    incr flop_total
}
set leaf_arrivals [dict create]
dict for {leaf flops} $leaf_flops {
    dict set leaf_arrivals $leaf [expr {[dict get $leaf_sums $leaf] / [llength $flops]}]
}

# Chains per domain
# Each domain gets chains in proportion to its flops, at least one, and
# the largest domain takes what is left.
proc domain_size {leaves} {
    set size 0
    foreach leaf $leaves {
        incr size [llength [dict get $::leaf_flops $leaf]]
    }
    return $size
}
set chain_counts [dict create]
set largest ""
set given 0
dict for {domain leaves} $domains {
    if {$largest eq "" || [domain_size $leaves] > [domain_size [dict get $domains $largest]]} {
        set largest $domain
    }
}
dict for {domain leaves} $domains {
    if {$domain eq $largest} continue
    set count [expr {max(1, int(round(double($scan_chain_count) * [domain_size $leaves] / $flop_total)))}]
    dict set chain_counts $domain $count
    incr given $count
}
dict set chain_counts $largest [expr {$scan_chain_count - $given}]

# Leaves into chains
# The leaves of a domain are cut into vertical slices of equal flop
# count, one a chain, and a leaf on a cut is shared by two chains.
proc leaf_x {leaf} {
    set sum 0
    foreach inst [dict get $::leaf_flops $leaf] {
        incr sum [lindex [$inst getLocation] 0]
    }
    return [expr {$sum / [llength [dict get $::leaf_flops $leaf]]}]
}
set slices {}
foreach domain [lsort [dict keys $domains]] {
    set keyed {}
    foreach leaf [dict get $domains $domain] {
        lappend keyed [list [leaf_x $leaf] $leaf]
    }
    set count [dict get $chain_counts $domain]
    set size [expr {int(ceil(double([domain_size [dict get $domains $domain]]) / $count))}]
    set slice {}
    set filled 0
    foreach entry [lsort -integer -index 0 $keyed] {
        set leaf [lindex $entry 1]
        set flops [dict get $leaf_flops $leaf]
        while {[llength $flops]} {
            set taken [lrange $flops 0 [expr {$size - $filled - 1}]]
            lappend slice [list $leaf $taken]
            incr filled [llength $taken]
            set flops [lrange $flops [llength $taken] end]
            if {$filled == $size} {
                lappend slices [list $domain $slice]
                set slice {}
                set filled 0
            }
        }
    }
    if {[llength $slice]} {
        lappend slices [list $domain $slice]
    }
}

# Order
# Within a chain the leaves go from the latest clock to the earliest, so
# that every shift from one leaf to the next is launched by a later edge
# than the one that captures it, which is the safe side for hold. Within
# a leaf the flops follow their nearest neighbour.
proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
set chains {}
foreach entry $slices {
    lassign $entry domain parts
    set keyed {}
    foreach part $parts {
        lassign $part leaf flops
        lappend keyed [list [dict get $leaf_arrivals $leaf] $flops]
    }
    set ordered {}
    set position ""
    foreach part [lsort -real -decreasing -index 0 $keyed] {
        set left [lindex $part 1]
        if {$position eq ""} {
            set position [[lindex $left 0] getLocation]
        }
        while {[llength $left]} {
            set best 0
            set best_distance -1
            for {set i 0} {$i < [llength $left]} {incr i} {
                set d [distance $position [[lindex $left $i] getLocation]]
                if {$best_distance < 0 || $d < $best_distance} {
                    set best $i
                    set best_distance $d
                }
            }
            set inst [lindex $left $best]
            lappend ordered $inst
            set position [$inst getLocation]
            set left [lreplace $left $best $best]
        }
    }

    # A chain must not end on the first stage of a synchronizer.
    set last [expr {[llength $ordered] - 1}]
    while {$last > 0 && [string match $synchronizer_first_stage [[lindex $ordered $last] getName]]} {
        incr last -1
    }
    if {$last < [llength $ordered] - 1} {
        set tail [lindex $ordered $last]
        set ordered [concat [lreplace $ordered $last $last] [list $tail]]
    }
    lappend chains [list $domain [llength $parts] $ordered]
}

# Connections
set scan_out_gate [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set scan_out_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# The net behind a scan input's own buffer, which placement put at the
# port
proc scan_input_net {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
        $bterm connect $net
        return $net
    }
    foreach iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [output_net [[$iterm getInst] findITerm Y] "[$bterm getName]_buffered"]
        }
    }
    return $net
}

# The constant that synthesis left on a scan output goes, together with
# every buffer and tie cell that drove nothing else.
proc remove_driver {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads || $driver eq "" || ![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} break
        set input [$driver findITerm A]
        set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

set report [open $build_dir/reports/scan_chains.txt w]
set index 0
foreach chain $chains {
    lassign $chain domain leaves flops
    set previous [scan_input_net [$block findBTerm "scan_in\[$index\]"]]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [output_net [$inst findITerm QN] "scan_chain_${index}_[$inst getId]"]
    }
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    remove_driver $tied

    # The chain's end is gated with scan_en, so that scan_out stays 0 in
    # functional mode instead of following a datapath flop that has no reset.
    set last_flop [lindex $flops end]
    set gate [odb::dbInst_create $block $scan_out_gate "scan_out_gate_$index"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect [[$last_flop findITerm SE] getNet]
    set gated [odb::dbNet_create $block "scan_out_gated_$index"]
    [$gate findITerm Y] connect $gated
    $gate setLocation {*}[$last_flop getLocation]
    $gate setPlacementStatus PLACED

    # A port takes a buffer of its own, never the gate, and it stands at
    # the port. A chain ends wherever its earliest leaf is, and a
    # buffer beside the last flop missed the slew limit on the wire to the
    # port (327 ps at SS, limit 320).
    set buffer [odb::dbInst_create $block $scan_out_buffer "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $gated
    set buffered [odb::dbNet_create $block "scan_out_buffered_$index"]
    [$buffer findITerm Y] connect $buffered
    $scan_out connect $buffered
    set port_box [$scan_out getBBox]
    $buffer setLocation [$port_box xMin] [$port_box yMin]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    set first [lindex $flops 0]
    puts $report [format "chain %2d  %-6s %5d flops %4d leaves  clock %6.1f to %6.1f ps" $index $domain \
        [llength $flops] $leaves $arrivals($first) $arrivals($last_flop)]
    incr index
}
close $report
global_connect

foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
        fail "[$inst getName] is on no scan chain"
    }
}
if {$index != $scan_chain_count} {
    fail "$index chains stitched, $scan_chain_count wanted"
}
puts "scan: $flop_total flops stitched into $index chains"
