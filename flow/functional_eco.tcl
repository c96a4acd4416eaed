# Functional ECO on a routed database: new cells, clocks, scan and routing

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_views $eco_corners
read_db $::env(FLOW_ECO_START)
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_wire_values
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
file mkdir $build_dir/reports
source $::env(FLOW_ECO_PATCH)

set block [ord::get_db_block]
set db [ord::get_db]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Each signal net with the instances, places and pins that it joins
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set entry {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend entry [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [[$iterm getMTerm] getName]]
        }
        foreach bterm [$net getBTerms] {
            lappend entry [list port [$bterm getName]]
        }
        dict set pins [$net getName] [lsort $entry]
    }
    return $pins
}

# Start
# Fillers leave with the start's physical cells and come back in the
# final stage, where the same gaps get the same fillers.
remove_fillers
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [net_pins]
global_route -start_incremental

# New cells and nets
# Registers take their scan twins here, as in the scan stage.
set new_cells {}
foreach entry $eco_registers {
    lassign $entry name master gate
    if {![dict exists $scan_twins $master]} {
        fail "register $name is a $master, which has no scan twin"
    }
    set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
    if {$inst eq "NULL"} {
        fail "register $name exists already"
    }
    lappend new_cells $inst
    set register_gate($name) $gate
}
foreach entry $eco_cells {
    lassign $entry name master
    set lib_master [$db findMaster $master]
    if {$lib_master eq "NULL"} {
        fail "no master $master for $name"
    }
    set inst [odb::dbInst_create $block $lib_master $name]
    if {$inst eq "NULL"} {
        fail "cell $name exists already"
    }
    lappend new_cells $inst
}
foreach name $eco_nets {
    if {[odb::dbNet_create $block $name] eq "NULL"} {
        fail "net $name exists already"
    }
}

foreach entry $eco_connections {
    lassign $entry inst_name pin kind target target_pin
    set iterm [[$block findInst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "$inst_name has no pin $pin"
    }
    if {$kind eq "new"} {
        set net [$block findNet $target]
    } else {
        set source [$block findInst $target]
        if {$source eq "NULL" || [$source findITerm $target_pin] eq "NULL"} {
            fail "register $target/$target_pin is missing from the start database"
        }
        set net [[$source findITerm $target_pin] getNet]
    }
    if {$net eq "NULL"} {
        fail "no net for $inst_name/$pin ($kind $target)"
    }
    $iterm connect $net
}

# Changed output ports
# Each port keeps its port buffer, whose input moves from the tie cell to
# the new driver.
set port_report {}
foreach entry $eco_ports {
    lassign $entry port net_name
    set port_net [[$block findBTerm $port] getNet]
    set buffer NULL
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} {
        fail "port $port has no port buffer"
    }
    set input [$buffer findITerm A]
    set old_net [$input getNet]
    $input disconnect
    $input connect [$block findNet $net_name]
    lappend port_report [list $port [$buffer getName] [$old_net getName] $net_name]
}

# Clock gate trees
# The leaves of a gate are the nets below it, through the tree's
# buffers, that clock registers.
proc gate_leaves {gate_name} {
    set gate [[ord::get_db_block] findInst $gate_name]
    if {$gate eq "NULL"} {
        fail "clock gate $gate_name is missing"
    }
    set leaves {}
    set pending [list [[$gate findITerm GCLK] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set registers 0
        set driver NULL
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver $inst
            } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                foreach term [$inst getITerms] {
                    if {[$term isOutputSignal]} {
                        lappend pending [$term getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                incr registers
            }
        }
        if {$registers} {
            lappend leaves [list $net [center $driver] $registers]
        }
    }
    if {![llength $leaves]} {
        fail "clock gate $gate_name clocks no register"
    }
    return $leaves
}

foreach entry $eco_registers {
    set gate [lindex $entry 2]
    if {![info exists leaves($gate)]} {
        set leaves($gate) [gate_leaves $gate]
    }
}

# Placement
# Each new cell goes to the mean of the pins it joins, repeated until the
# places settle. A register is then given a leaf of its gate and drawn to
# that leaf's buffer, and the places settle again. The legalizer moves
# the new cells only.
proc net_neighbors {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set members {}
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lappend members [$other getInst]
            }
        }
        if {[llength $members] && [llength $members] <= 40} {
            lappend found $members
        }
    }
    return $found
}

proc settle {passes} {
    global new_cells place neighbors is_new anchor
    for {set pass 0} {$pass < $passes} {incr pass} {
        foreach inst $new_cells {
            set sum_x 0.0
            set sum_y 0.0
            set weight 0
            foreach members $neighbors($inst) {
                set net_x 0.0
                set net_y 0.0
                foreach member $members {
                    set spot [expr {[info exists is_new($member)] ? $place($member) : [center $member]}]
                    set net_x [expr {$net_x + [lindex $spot 0]}]
                    set net_y [expr {$net_y + [lindex $spot 1]}]
                }
                set sum_x [expr {$sum_x + $net_x / [llength $members]}]
                set sum_y [expr {$sum_y + $net_y / [llength $members]}]
                incr weight
            }
            if {[info exists anchor($inst)]} {
                set sum_x [expr {$sum_x + 2 * [lindex $anchor($inst) 0]}]
                set sum_y [expr {$sum_y + 2 * [lindex $anchor($inst) 1]}]
                incr weight 2
            }
            if {$weight} {
                set place($inst) [list [expr {int($sum_x / $weight)}] [expr {int($sum_y / $weight)}]]
            }
        }
    }
}

set core [$block getCoreArea]
set core_center [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
foreach inst $new_cells {
    set place($inst) $core_center
    set neighbors($inst) [net_neighbors $inst]
    set is_new($inst) 1
}
settle 40

# Leaves for the new registers
# A leaf takes new registers, nearest first, until it clocks as many as
# the largest leaf of its gate did before, so that no leaf's delay grows
# past the tree's own spread. A register that finds no such leaf takes
# the least loaded one.
set assigned [dict create]
foreach gate [array names leaves] {
    set largest 0
    foreach leaf $leaves($gate) {
        set largest [expr {max($largest, [lindex $leaf 2])}]
        set load([lindex $leaf 0]) [lindex $leaf 2]
    }
    set members {}
    foreach entry $eco_registers {
        if {[lindex $entry 2] eq $gate} {
            set inst [$block findInst [lindex $entry 0]]
            set nearest {}
            foreach leaf $leaves($gate) {
                set gap [distance [lindex $leaf 1] $place($inst)]
                if {![llength $nearest] || $gap < $nearest} {
                    set nearest $gap
                }
            }
            lappend members [list $inst $nearest]
        }
    }
    foreach member [lsort -integer -index 1 $members] {
        set inst [lindex $member 0]
        set choice {}
        foreach leaf $leaves($gate) {
            lassign $leaf net spot
            set gap [distance $spot $place($inst)]
            if {$load($net) < $largest && (![llength $choice] || $gap < [lindex $choice 1])} {
                set choice [list $leaf $gap]
            }
        }
        if {![llength $choice]} {
            foreach leaf $leaves($gate) {
                set net [lindex $leaf 0]
                if {![llength $choice] || $load($net) < $load([lindex $choice 0 0])} {
                    set choice [list $leaf 0]
                }
            }
        }
        set leaf [lindex $choice 0]
        incr load([lindex $leaf 0])
        dict set assigned $inst [lindex $leaf 0]
        set anchor($inst) [lindex $leaf 1]
    }
}
settle 40

foreach inst $new_cells {
    lassign $place($inst) x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
    if {![info exists is_new($inst)] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set displacement 0
foreach inst $new_cells {
    set displacement [expr {max($displacement, [distance $place($inst) [center $inst]])}]
}
puts "eco: [llength $new_cells] new cells placed, largest move from the aimed place [format %.1f [expr {$displacement / 1000.0}]] um"

# Clocks
set clock_report {}
dict for {inst leaf} $assigned {
    [$inst findITerm CLK] connect $leaf
    lappend clock_report [list [$inst getName] $register_gate([$inst getName]) [$leaf getName] $load($leaf)]
}
set clock_report [lsort -index 0 $clock_report]

# Scan
# A new register takes the scan enable net of the nearest scan flop. The
# new registers of each gate form a run, latest clock first as in the
# chains themselves, so that each shift step goes from a later clock to
# an earlier one. The run goes into a chain just ahead of a nearby scan
# flop whose clock comes no later than the run's end, and whose chain
# predecessor comes no earlier than the run's start. Arrivals are taken
# on estimated wires at the fast corner, where hold is closest.
estimate_parasitics -placement
proc arrival {inst} {
    get_property [get_pins [$inst getName]/CLK] arrival_min_rise
}

# The scan flop whose output reaches a scan input through buffers
proc scan_source {net} {
    for {set step 0} {$step < 64} {incr step} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return NULL
        }
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master]} {
            return $driver
        }
        if {![regexp {^(BUF|HB|INV)} $master]} {
            return NULL
        }
        set net [[$driver findITerm A] getNet]
    }
    return NULL
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[info exists is_new($inst)] || ![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SI] getNet] eq "NULL"} continue
    lappend scan_flops [list $inst [center $inst]]
}

proc nearest_flop {place} {
    set best {}
    foreach entry $::scan_flops {
        set gap [distance [lindex $entry 1] $place]
        if {![llength $best] || $gap < [lindex $best 1]} {
            set best [list [lindex $entry 0] $gap]
        }
    }
    return [lindex $best 0]
}

set runs [dict create]
foreach entry $eco_registers {
    set inst [$block findInst [lindex $entry 0]]
    [$inst findITerm SE] connect [[[nearest_flop [center $inst]] findITerm SE] getNet]
    dict lappend runs [lindex $entry 2] $inst
}

set scan_report {}
dict for {gate members} $runs {
    # Latest leaf first, and within a leaf each step to the nearest left
    set by_leaf [dict create]
    foreach inst $members {
        dict lappend by_leaf [dict get $assigned $inst] $inst
    }
    set keyed {}
    dict for {leaf group} $by_leaf {
        set sum 0.0
        foreach inst $group {
            set sum [expr {$sum + [arrival $inst]}]
        }
        lappend keyed [list [expr {$sum / [llength $group]}] $group]
    }
    set order {}
    foreach entry [lsort -real -decreasing -index 0 $keyed] {
        set left [lindex $entry 1]
        set current [lindex $left 0]
        if {[llength $order]} {
            foreach inst $left {
                if {[distance [center $inst] [center [lindex $order end]]] < [distance [center $current] [center [lindex $order end]]]} {
                    set current $inst
                }
            }
        }
        while {$current ne ""} {
            lappend order $current
            set left [lsearch -all -inline -not -exact $left $current]
            set next ""
            foreach inst $left {
                if {$next eq "" || [distance [center $inst] [center $current]] < [distance [center $next] [center $current]]} {
                    set next $inst
                }
            }
            set current $next
        }
    }
    set first [lindex $order 0]
    set last [lindex $order end]

    # Insertion point
    set late [arrival $first]
    set early [arrival $last]
    set choice {}
    set fallback {}
    foreach entry $scan_flops {
        lassign $entry flop spot
        set gap [distance $spot [center $last]]
        if {![llength $fallback] || $gap < [lindex $fallback 1]} {
            set fallback [list $flop $gap]
        }
        if {[llength $choice] && $gap >= [lindex $choice 1]} continue
        if {[arrival $flop] > $early} continue
        set source [scan_source [[$flop findITerm SI] getNet]]
        if {$source eq "NULL" || [arrival $source] < $late} continue
        set choice [list $flop $gap]
    }
    if {![llength $choice]} {
        set choice $fallback
        puts "eco: no scan flop with the right clocks for the run of $gate, the nearest is taken"
    }
    set successor [lindex $choice 0]

    set successor_input [$successor findITerm SI]
    set scan_net [$successor_input getNet]
    $successor_input disconnect
    foreach inst $order {
        [$inst findITerm SI] connect $scan_net
        set scan_net [[$inst findITerm QN] getNet]
    }
    $successor_input connect $scan_net
    lappend scan_report [list $gate [llength $order] [$first getName] [$last getName] [$successor getName] \
        [format %.1f [expr {[lindex $choice 1] / 1000.0}]]]
}

global_connect
check_supply_pins

# Routing
# The router takes every net whose pins changed. It can stop on a pin
# without an access point (DRT-1231) on a net that was not changed. That
# net's wires then go too, and the router runs again. Where the message
# names no pin, the wires of every net on a cell within 5 um of a new cell
# go instead.
set touched {}
dict for {name entry} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $entry} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend touched $name
}
global_route -end_incremental

proc nets_near_new_cells {reach} {
    global new_cells
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set box [$inst getBBox]
        foreach new $new_cells {
            set new_box [$new getBBox]
            if {[$box xMax] + $reach < [$new_box xMin] || [$new_box xMax] + $reach < [$box xMin]
                || [$box yMax] + $reach < [$new_box yMin] || [$new_box yMax] + $reach < [$box yMin]} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    lappend found $net
                }
            }
            break
        }
    }
    return $found
}

set rerouted $touched
run_hook functional_eco_route
for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $build_dir/reports/functional_eco_drc.rpt -droute_end_iter $droute_end_iter -verbose 1} message]} {
        break
    }
    if {![string match *DRT-1231* $message] || $attempt == 3} {
        fail "detailed routing stopped: $message"
    }
    set stuck {}
    foreach word [regexp -all -inline {[^\s,:'"()]+} $message] {
        set iterm [$block findITerm [string trimright $word .]]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend stuck [$iterm getNet]
        }
    }
    if {![llength $stuck]} {
        set stuck [nets_near_new_cells 5000]
    }
    foreach net [lsort -unique $stuck] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend rerouted [$net getName]
    }
    puts "eco: the router stopped on a pin without access, attempt $attempt, wires of [llength [lsort -unique $stuck]] nets removed"
}

# Start cells must stay where they were.
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} continue
    lassign [dict get $start_cells $name] master location orient
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        puts "eco: start cell $name moved"
        incr moved
    }
}
if {$moved} {
    fail "$moved start cells moved"
}

write_db $build_dir/route.odb

# Reports
set report [open $build_dir/reports/functional_eco.txt w]
puts $report "new cells        [llength $new_cells]"
puts $report "new registers    [llength $eco_registers]"
puts $report "changed ports    [llength $eco_ports]"
puts $report "nets routed      [llength [lsort -unique $rerouted]]"
puts $report ""
puts $report "ports: port, port buffer, old input net, new input net"
foreach line $port_report {
    puts $report "  [join $line {  }]"
}
puts $report "clocks: register, clock gate, leaf net, registers on the leaf"
foreach line $clock_report {
    puts $report "  [join $line {  }]"
}
puts $report "scan: clock gate, registers, first, last, ahead of, um from the last"
foreach line $scan_report {
    puts $report "  [join $line {  }]"
}
puts $report "routed nets:"
foreach name [lsort -unique $rerouted] {
    puts $report "  $name"
}
close $report
