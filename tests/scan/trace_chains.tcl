# Scan chains of a stitched netlist, traced back from every scan_out

lassign $argv netlist_file header_file report_file

set file [open $netlist_file]
set text [read $file]
close $file

proc net_name {text} {
    set name [string trim $text]
    if {[string index $name 0] eq "\\"} {
        set name [string range $name 1 end]
    }
    return $name
}

# Ports, drivers and scan inputs
# Only the cells that a scan path may pass through are read: scan flops,
# buffers, inverters and clock gates. A net driven by anything else ends
# the walk.
set input_ports [dict create]
set output_count 0
set flop_count 0
foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^input\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)$} $statement -> high low port]} {
        if {$high eq ""} {
            dict set input_ports [net_name $port] 1
        } else {
            for {set bit $low} {$bit <= $high} {incr bit} {
                dict set input_ports "[net_name $port]\[$bit\]" 1
            }
        }
        continue
    }
    if {[regexp {^output\s+\[(\d+):(\d+)\]\s*scan_out$} $statement -> high low]} {
        set output_count [expr {$high - $low + 1}]
        continue
    }
    if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> target source]} {
        set driver([net_name $target]) [list buffer assign [net_name $source]]
        continue
    }
    # The AND at each chain's end passes pin A while scan_en is 1.
    if {![regexp {^(SDFH|BUF|HB|INV|ICG|AND2)\S*\s} $statement]} continue
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell instance connections]} {
        puts "FAIL scan chains: cannot read [string range $statement 0 80]"
        exit 1
    }
    set instance [net_name $instance]
    set pins [dict create]
    foreach {match pin net} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $connections] {
        dict set pins $pin [net_name $net]
    }
    # A spare gate's output is open, so it drives nothing on a chain.
    if {![string match SDFH* $cell] && ![dict exists $pins Y] && ![dict exists $pins GCLK]} continue
    switch -glob $cell {
        SDFH* {
            incr flop_count
            set scan_input($instance) [dict get $pins SI]
            set clock_input($instance) [dict get $pins CLK]
            if {[dict get $pins QN] ne ""} {
                set driver([dict get $pins QN]) [list flop $instance ""]
            }
        }
        INV* {
            set driver([dict get $pins Y]) [list inverter $instance [dict get $pins A]]
        }
        ICG* {
            set driver([dict get $pins GCLK]) [list gate $instance [dict get $pins CLK]]
        }
        default {
            set driver([dict get $pins Y]) [list buffer $instance [dict get $pins A]]
        }
    }
}
unset text

if {$output_count == 0} {
    puts "FAIL scan chains: $netlist_file has no scan_out port"
    exit 1
}

# Clock port of a flop, through the clock tree and the clock gates
proc clock_port {net} {
    global driver input_ports clock_ports
    if {[info exists clock_ports($net)]} {
        return $clock_ports($net)
    }
    set port ?
    if {[dict exists $input_ports $net]} {
        set port $net
    } elseif {[info exists driver($net)] && [lindex $driver($net) 0] in {buffer inverter gate}} {
        set port [clock_port [lindex $driver($net) 2]]
    }
    set clock_ports($net) $port
    return $port
}

# Walk
set problems {}
set chains {}
array set chain_of {}
for {set index 0} {$index < $output_count} {incr index} {
    set net "scan_out\[$index\]"
    set members {}
    set inversions 0
    set buffers 0
    set inverters 0
    set source ""
    while {$source eq ""} {
        if {[info exists driver($net)]} {
            lassign $driver($net) kind instance input
        } elseif {[dict exists $input_ports $net]} {
            set source $net
            break
        } else {
            set kind open
        }
        switch $kind {
            flop {
                if {[info exists chain_of($instance)]} {
                    lappend problems "chain $index runs into chain $chain_of($instance) at $instance"
                    set source open
                    break
                }
                set chain_of($instance) $index
                lappend members $instance
                incr inversions
                set net $scan_input($instance)
                if {$net eq ""} {
                    lappend problems "chain $index is open at $instance/SI"
                    set source open
                }
            }
            inverter {
                incr inversions
                incr inverters
                set net $input
            }
            buffer {
                incr buffers
                set net $input
            }
            default {
                lappend problems "chain $index starts at $net, which no scan flop, buffer or inverter drives"
                set source open
            }
        }
    }
    set members [lreverse $members]

    set clocks {}
    foreach instance $members {
        set clock [clock_port $clock_input($instance)]
        if {$clock ni $clocks} {
            lappend clocks $clock
        }
    }
    if {[llength $clocks] > 1} {
        lappend problems "chain $index mixes clocks [join $clocks {, }]"
    } elseif {$clocks eq "?"} {
        lappend problems "chain $index has a clock that comes from no port"
    }
    if {$source ne "scan_in\[$index\]" && $source ne "open"} {
        lappend problems "chain $index starts at $source"
    }
    lappend chains [list $index [join $clocks ,] [llength $members] $buffers $inverters [expr {$inversions % 2}] $source $members]
}

# Flops left out
set orphans {}
foreach instance [array names scan_input] {
    if {![info exists chain_of($instance)]} {
        lappend orphans $instance
    }
}
if {[llength $orphans]} {
    lappend problems "[llength $orphans] of $flop_count scan flops are on no chain, for example [lindex [lsort $orphans] 0]"
}

# Header for the testbench
set out [open $header_file w]
set lengths {}
set inverting {}
set on_pclk {}
foreach chain $chains {
    lassign $chain index clock length buffers inverters inverts
    lappend lengths $length
    lappend inverting $inverts
    lappend on_pclk [expr {$clock eq "pclk"}]
}
puts $out "localparam int CHAIN_COUNT = $output_count;"
puts $out "localparam int CHAIN_LENGTH \[CHAIN_COUNT\] = '{[join $lengths {, }]};"
puts $out "localparam bit CHAIN_INVERTS \[CHAIN_COUNT\] = '{[join $inverting {, }]};"
puts $out "localparam bit CHAIN_ON_PCLK \[CHAIN_COUNT\] = '{[join $on_pclk {, }]};"
close $out

# Report
set out [open $report_file w]
set table [format "%-6s %-6s %6s %8s %10s %10s  %s" chain clock flops buffers inverters inverting source]
foreach chain $chains {
    lassign $chain index clock length buffers inverters inverts source
    append table \n [format "%-6d %-6s %6d %8d %10d %10s  %s" $index $clock $length $buffers $inverters [expr {$inverts ? "yes" : "no"}] $source]
}
puts $out $table
puts $out ""
foreach chain $chains {
    lassign $chain index clock length buffers inverters inverts source members
    set position 0
    foreach instance $members {
        puts $out "chain $index $position $instance"
        incr position
    }
}
close $out
puts $table

foreach problem $problems {
    puts "FAIL scan chains: $problem"
}
exit [expr {[llength $problems] > 0}]
