# Metal-only ECO: the patch's new cells on mapped spares, wires of changed nets removed

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_db $::env(FLOW_SPARE_START)
source $::env(FLOW_SPARE_PATCH)
source $::env(FLOW_SPARE_MAP)
foreach name {eco_ports eco_loads eco_freed spare_scan_buffers} {
    if {![info exists $name]} {
        set $name {}
    }
}
set block [ord::get_db_block]
file mkdir $build_dir/reports

proc is_tie_net {net} {
    expr {$net ne "NULL" && [regexp {^spare_(c[0-9]+|[a-z]+_tie[0-9]+)_(low|high)$} [$net getName]]}
}

# Each signal net with the instance pins and ports that it joins
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set entry {}
        foreach iterm [$net getITerms] {
            lappend entry [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
        foreach bterm [$net getBTerms] {
            lappend entry [list port [$bterm getName]]
        }
        dict set pins [$net getName] [lsort $entry]
    }
    return $pins
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Start
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [net_pins]

# Spares
# A mapped spare must still be free: inputs on spare tie nets and a gate's
# output open.
set spare_of [dict create]
foreach entry $spare_cells {
    lassign $entry name spare
    set inst [$block findInst $spare]
    if {$inst eq "NULL"} {
        fail "spare $spare for $name is missing"
    }
    set is_flop [string match SDFH* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {$is_flop && $pin ne "D"} continue
        if {![is_tie_net [$iterm getNet]]} {
            fail "spare $spare is not free: $pin is on [expr {[$iterm getNet] eq "NULL" ? "no net" : [[$iterm getNet] getName]}]"
        }
    }
    set output [output_iterm $inst]
    if {!$is_flop && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
        fail "spare $spare is not free: its output drives [[$output getNet] getName]"
    }
    dict set spare_of $name $inst
}
foreach entry [concat $eco_registers $eco_cells] {
    if {![dict exists $spare_of [lindex $entry 0]]} {
        fail "new cell [lindex $entry 0] has no spare in the mapping"
    }
}

# Nets
# The new register's output net is the spare flop's own, which stays in
# its scan chain. Every other new net is created.
set registers [dict create]
foreach entry $eco_registers {
    dict set registers [lindex $entry 0] [lindex $entry 2]
}
set alias [dict create]
foreach entry $eco_connections {
    lassign $entry name pin kind target
    if {[dict exists $registers $name] && $pin eq "QN" && $kind eq "new"} {
        set net [[[dict get $spare_of $name] findITerm QN] getNet]
        if {$net eq "NULL"} {
            fail "spare flop for $name has no output net"
        }
        dict set alias $target $net
    }
}
foreach name $eco_nets {
    if {[dict exists $alias $name]} continue
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        fail "net $name exists already"
    }
    dict set alias $name $net
}

proc patch_net {kind target {target_pin ""}} {
    global alias block
    if {$kind eq "new"} {
        if {![dict exists $alias $target]} {
            fail "net $target is not in the patch's net list"
        }
        return [dict get $alias $target]
    }
    set source [$block findInst $target]
    if {$source eq "NULL" || [$source findITerm $target_pin] eq "NULL" || [[$source findITerm $target_pin] getNet] eq "NULL"} {
        fail "$target/$target_pin is missing from the start database"
    }
    return [[$source findITerm $target_pin] getNet]
}

# Spare gates, tie cells and tie nets are kept from every repair. The
# mark comes off while a pin moves and goes back on at the end.
set kept {}
proc release {object} {
    global kept
    if {$object ne "NULL" && [$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend kept $object
    }
}

proc move_pin {iterm net} {
    if {[$iterm getNet] eq $net} return
    release [$iterm getInst]
    release $net
    if {[$iterm getNet] ne "NULL"} {
        release [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
}

# Connections
foreach entry $eco_connections {
    lassign $entry name pin kind target target_pin
    set iterm [[dict get $spare_of $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "spare of $name has no pin $pin"
    }
    move_pin $iterm [patch_net $kind $target $target_pin]
}

# Clocks
# A register's flop leaves the ungated tree for a leaf of its register's
# clock gate.
set clock_report {}
foreach entry $spare_clocks {
    lassign $entry name leaf_name gate
    set leaf [$block findNet $leaf_name]
    if {$leaf eq "NULL" || [$leaf getSigType] ne "CLOCK"} {
        fail "clock leaf $leaf_name of $name is not a clock net"
    }
    set clock_pin [[dict get $spare_of $name] findITerm CLK]
    lappend clock_report [list $name [[dict get $spare_of $name] getName] [[$clock_pin getNet] getName] $leaf_name]
    move_pin $clock_pin $leaf
}

# Scan input buffers
# The buffers go in a row between the flop's scan input net and the flop,
# each output on a net of its own.
foreach entry $spare_scan_buffers {
    lassign $entry name buffer_names
    set flop [dict get $spare_of $name]
    set scan_input [$flop findITerm SI]
    set chain [$scan_input getNet]
    set step 0
    foreach buffer_name $buffer_names {
        set buffer [$block findInst $buffer_name]
        if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]] || ![is_tie_net [[$buffer findITerm A] getNet]]} {
            fail "scan input buffer $buffer_name of $name is missing or not free"
        }
        set net [odb::dbNet_create $block spare_scan_[$flop getName]_$step]
        move_pin [$buffer findITerm A] $chain
        move_pin [$buffer findITerm Y] $net
        lappend clock_report [list $name $buffer_name [$chain getName] [$net getName]]
        set chain $net
        incr step
    }
    move_pin $scan_input $chain
}

# Loads of existing cells that follow a new net
foreach entry $eco_loads {
    lassign $entry name pin kind target target_pin
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        fail "load $name/$pin is missing from the start database"
    }
    move_pin [$inst findITerm $pin] [patch_net $kind $target $target_pin]
}

# Changed output ports
# A port keeps its port buffer, whose input moves to the new driver.
foreach entry $eco_ports {
    lassign $entry port net_name
    set buffer NULL
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} {
        fail "port $port has no port buffer"
    }
    move_pin [$buffer findITerm A] [patch_net new $net_name]
}

# Freed cells
# Their inputs go to the nearest spare tie nets and a gate's output is
# left open. A freed flop keeps its clock and its place in the scan chain,
# which passes through it.
foreach entry $spare_ties {
    lassign $entry name pin net_name
    set inst [$block findInst $name]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL" || ![is_tie_net $net]} {
        fail "freed cell $name or tie net $net_name is missing"
    }
    move_pin [$inst findITerm $pin] $net
}
foreach entry $eco_freed {
    set name [lindex $entry 0]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "freed cell $name is missing"
    }
    if {[string match SDFH* [[$inst getMaster] getName]]} continue
    set output [output_iterm $inst]
    if {[$output getNet] ne "NULL"} {
        release $inst
        release [$output getNet]
        $output disconnect
    }
    lappend kept $inst
}

# Nets left without pins go, and every changed net must have one driver.
set removed {}
dict for {name entry} $pins_before {
    set net [$block findNet $name]
    if {[llength $entry] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        lappend removed $name
        set kept [lsearch -all -inline -not -exact $kept $net]
        odb::dbNet_destroy $net
    }
}
foreach object $kept {
    $object setDoNotTouch 1
}
set pins_after [net_pins]
set changed {}
dict for {name entry} $pins_after {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $entry} continue
    lappend changed $name
    set net [$block findNet $name]
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        }
    }
    if {$drivers != 1} {
        fail "changed net $name has $drivers drivers"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# No cell is added, moved or removed.
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        puts "spare eco: cell $name is new or changed"
        incr moved
    }
}
if {$moved || [llength [$block getInsts]] != [dict size $start_cells]} {
    fail "cells were added, moved or removed"
}

# Names
# A register whose flop was freed takes the name of the spare that now
# holds it, and the freed flop the spare's name, so that the RTL check and
# the constraints find the register by its name. No cell moves.
set renamed {}
foreach entry $eco_freed {
    set name [lindex $entry 0]
    if {![dict exists $spare_of $name]} continue
    set old [$block findInst $name]
    if {![string match SDFH* [[$old getMaster] getName]]} continue
    set spare [dict get $spare_of $name]
    set spare_name [$spare getName]
    $old rename "${spare_name}_exchange"
    $spare rename $name
    $old rename $spare_name
    lappend renamed [list $name $spare_name]
}
set channel [open $build_dir/renamed.txt w]
foreach pair $renamed {
    puts $channel [join $pair " "]
}
close $channel

write_def $build_dir/patched.def
set channel [open $build_dir/changed_nets.txt w]
puts $channel [join [lsort $changed] \n]
close $channel

# Report
set report [open $build_dir/reports/spare_eco.txt w]
puts $report "new cells on spares  [dict size $spare_of]"
puts $report "freed cells          [llength $eco_freed]"
puts $report "changed nets         [llength $changed]"
puts $report "removed empty nets   [llength $removed]"
puts $report "clocks and scan inputs: register, spare, old net, new net"
foreach line $clock_report {
    puts $report "  [join $line {  }]"
}
puts $report "changed nets:"
foreach name [lsort $changed] {
    puts $report "  $name"
}
puts $report "names exchanged: register, spare"
foreach pair $renamed {
    puts $report "  [join $pair {  }]"
}
puts $report "removed nets:"
foreach name [lsort $removed] {
    puts $report "  $name"
}
close $report
set report [open $build_dir/reports/spare_eco.txt]
puts [read $report]
close $report
