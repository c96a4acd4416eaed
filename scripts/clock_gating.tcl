# Share of flops clocked from a clock gate, from the netlist

source [file join [file dirname [info script]] .. flow settings.tcl]

set gated_limit_pct 92.0

set netlist_file $::env(GATING_NETLIST)
set top $::env(GATING_TOP)
set report_file $::env(GATING_REPORT)

file mkdir [file dirname $report_file]
set report [open $report_file w]
proc say {text} {
    puts $text
    puts $::report $text
    flush $::report
}

read_views tt
read_verilog $netlist_file
link_design $top
say "netlist: $netlist_file"

# Clock sources
# A net is gated when a clock-gate output drives it, straight or through
# buffers and inverters. Anything else (a port, other logic) ends the walk
# as ungated. Results are kept by net, since a tree shares its nets.
set net_gated [dict create]
proc net_is_gated {net} {
    global net_gated
    set name [get_full_name $net]
    if {[dict exists $net_gated $name]} {
        return [dict get $net_gated $name]
    }
    set gated 0
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 1} {
        set cell [get_cells -of_objects $drivers]
        if {[get_property $cell is_clock_gate]} {
            set gated 1
        } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            set input [get_pins -of_objects $cell -filter "direction == input"]
            set gated [net_is_gated [get_nets -of_objects $input]]
        }
    }
    dict set net_gated $name $gated
    return $gated
}

# Flops
# Registers of the macros are not flops of the design.
set flops 0
set gated 0
set ungated_names {}
foreach register [all_registers -edge_triggered -cells] {
    if {[get_property $register is_macro] || [get_property $register is_memory]} continue
    incr flops
    set clock_pin [get_pins -of_objects $register -filter "is_register_clock == 1"]
    if {[llength $clock_pin] == 1 && [net_is_gated [get_nets -of_objects $clock_pin]]} {
        incr gated
    } else {
        lappend ungated_names [get_full_name $register]
    }
}
if {$flops == 0} {
    error "no flops in $netlist_file"
}

set share [expr {100.0 * $gated / $flops}]
say [format "flops: %d, of which %d behind a clock gate and %d clocked without one" $flops $gated [expr {$flops - $gated}]]
set examples [lrange [lsort $ungated_names] 0 9]
if {[llength $examples]} {
    say "ungated flops, first [llength $examples] by name: [join $examples {, }]"
}
set ok [expr {$share >= $gated_limit_pct}]
say [format "%s clock_gating/gated_flops: %.1f%% of flops gated, limit %.0f%%" [expr {$ok ? "PASS" : "FAIL"}] $share $gated_limit_pct]

close $report
exit [expr {!$ok}]
