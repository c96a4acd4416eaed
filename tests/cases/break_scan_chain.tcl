# Copy of a stitched netlist with the SI pin of the middle flop of one chain left open

lassign $argv netlist_file report_file chain output_file

# Middle flop, from the chain report of the intact netlist
set members {}
set file [open $report_file]
foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq "chain" && [lindex $line 1] == $chain} {
        lappend members [lindex $line 3]
    }
}
close $file
if {[llength $members] < 3} {
    puts "chain $chain has [llength $members] flops in $report_file"
    exit 1
}
set position [expr {[llength $members] / 2}]
set instance [lindex $members $position]

set file [open $netlist_file]
set text [read $file]
close $file

# Names with dots or brackets are escaped, and an escaped name ends at a space.
set start [string first " \\$instance " $text]
if {$start < 0} {
    set start [string first " $instance " $text]
}
if {$start < 0} {
    puts "$instance is not in $netlist_file"
    exit 1
}
set pin [string first ".SI(" $text $start]
if {$pin < 0 || [string first ";" $text $start] < $pin} {
    puts "$instance has no SI pin in $netlist_file"
    exit 1
}
set text [string replace $text $pin [string first ")" $text $pin] ".SI()"]

set file [open $output_file w]
puts -nonewline $file $text
close $file
puts "opened SI of $instance, flop $position of [llength $members] in chain $chain"
