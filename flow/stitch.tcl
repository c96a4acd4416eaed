# Scan chains by location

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

# Flops by domain
set domains [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set domain [clock_source [[$inst findITerm CLK] getNet]]
    if {$domain eq ""} {
        fail "no clock port found for [$inst getName]"
    }
    dict lappend domains $domain $inst
}
set flop_total 0
dict for {domain flops} $domains {
    incr flop_total [llength $flops]
}

# Chains per domain
# Each domain gets chains in proportion to its flops, at least one, and
# the largest domain takes what is left.
set chain_counts [dict create]
set largest ""
set given 0
dict for {domain flops} $domains {
    if {$largest eq "" || [llength $flops] > [llength [dict get $domains $largest]]} {
        set largest $domain
    }
}
dict for {domain flops} $domains {
    if {$domain eq $largest} continue
    set count [expr {max(1, int(round(double($scan_chain_count) * [llength $flops] / $flop_total)))}]
    dict set chain_counts $domain $count
    incr given $count
}
dict set chain_counts $largest [expr {$scan_chain_count - $given}]

# Order
# The flops of a domain are split into vertical slices, one a chain, and
# each slice is walked from the north edge down in bands, turning at every
# band. The chain then ends near its scan_out pin on the south edge, and
# the long wire from the south edge is scan_in's own.
proc centre_x {inst} { return [lindex [$inst getLocation] 0] }
proc centre_y {inst} { return [lindex [$inst getLocation] 1] }
set band [expr {int($scan_band_height * 1000)}]
set die_top [[$block getDieArea] yMax]
set chains {}
foreach domain [lsort [dict keys $domains]] {
    set flops [lsort -integer -command {apply {{a b} {expr {[centre_x $a] - [centre_x $b]}}}} [dict get $domains $domain]]
    set count [dict get $chain_counts $domain]
    set size [expr {int(ceil(double([llength $flops]) / $count))}]
    for {set chain 0} {$chain < $count} {incr chain} {
        set slice [lrange $flops [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
        set keyed {}
        foreach inst $slice {
            set row [expr {($die_top - [centre_y $inst]) / $band}]
            set x [centre_x $inst]
            lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
        }
        set ordered {}
        foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
            lappend ordered [lindex $entry 2]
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
        lappend chains [list $domain $ordered]
    }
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

set report [open $build_dir/reports/scan_chains.txt w]
set index 0
foreach chain $chains {
    lassign $chain domain flops
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $previous
    }
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [output_net [$inst findITerm QN] "scan_chain_${index}_[$inst getId]"]
    }
    set tied [$scan_out getNet]
    $scan_out disconnect
    if {$tied ne "NULL" && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
        set driver [[lindex [$tied getITerms] 0] getInst]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tied
    }
    # The chain's end is gated with scan_en, so that scan_out stays 0 in
    # functional mode instead of following a datapath flop that has no reset.
    set last_flop [lindex $flops end]
    set gate [odb::dbInst_create $block $scan_out_gate "scan_out_gate_$index"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
    set gated [odb::dbNet_create $block "scan_out_gated_$index"]
    [$gate findITerm Y] connect $gated
    $gate setLocation {*}[$last_flop getLocation]
    $gate setPlacementStatus PLACED

    # A port takes a buffer of its own, never the gate.
    set buffer [odb::dbInst_create $block $scan_out_buffer "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $gated
    set buffered [odb::dbNet_create $block "scan_out_buffered_$index"]
    [$buffer findITerm Y] connect $buffered
    $scan_out connect $buffered
    $buffer setLocation {*}[$last_flop getLocation]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    puts $report [format "chain %2d  %-6s %5d flops" $index $domain [llength $flops]]
    incr index
}
close $report
global_connect

foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
        fail "[$inst getName] is on no scan chain"
    }
}
puts "scan: $flop_total flops stitched into $index chains"
