# Port slacks and clock insertion of the routed block or of its timing model, at one corner

source flow/settings.tcl

set corner [string toupper $::env(VIEW_CORNER)]
set top $::env(VIEW_TOP)
catch {suppress_msg 1212}
foreach lib [corner_libraries $corner] {
    read_liberty $lib
}

# The model side times the Liberty cell inside a wrapper that has the
# block's ports, so that the same constraints apply to both.
if {$::env(VIEW_SIDE) eq "model"} {
    read_liberty $::env(VIEW_LIBERTY)
    read_verilog $::env(VIEW_WRAPPER)
    link_design ${top}_wrapper
} else {
    read_verilog $::env(VIEW_NETLIST)
    link_design $top
    read_spef $::env(VIEW_SPEF)
}
read_sdc $::env(VIEW_SDC)

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

set table [open $::env(VIEW_TABLE) w]
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [all_inputs]] {
    if {[get_full_name $port] in $clock_ports} continue
    # An input that nothing reads has no path, which the timer reports as
    # a slack against a required time of 0.
    set net [get_nets -quiet [get_full_name $port]]
    if {![llength $net] || ![llength [get_pins -quiet -of_objects $net]]} {
        puts $table [join [list [get_full_name $port] in INF INF] \t]
        continue
    }
    puts $table [join [list [get_full_name $port] in [get_property $port slack_max] [get_property $port slack_min]] \t]
}
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [all_outputs]] {
    puts $table [join [list [get_full_name $port] out [get_property $port slack_max] [get_property $port slack_min]] \t]
}

# Clock insertion
# Only the block side has a tree. Its latencies are read without derates,
# as the model gives them.
if {$::env(VIEW_SIDE) ne "model"} {
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
        with_output_to_variable text [list report_clock_latency -clock $clock -digits 3]
        if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency} $text -> early late]} {
            puts stderr "no clock latency for $clock"
            exit 1
        }
        puts $table [join [list $clock insertion $late $early] \t]
    }
}
close $table
