# Standard-cell power at TT for the workload, idle and partial-load runs

source [file join [file dirname [info script]] .. flow settings.tcl]

set idle_limit_pct 14.0
set partial_limit_pct 45.0
set min_annotated_pct 95.0

set def_file $::env(POWER_DEF)
set spef_file [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
set netlist_file $::env(POWER_NETLIST)
set activities $::env(POWER_ACTIVITY)
set activity_scope $::env(POWER_SCOPE)
set report_file $::env(POWER_REPORT)

file mkdir [file dirname $report_file]
set report [open $report_file w]
proc say {text} {
    puts $text
    puts $::report $text
    flush $::report
}

set failures 0
proc verdict {name ok text} {
    if {$ok} {
        say "PASS $name: $text"
    } else {
        say "FAIL $name: $text"
        incr ::failures
    }
}

# Layout and parasitics
read_views tt
read_def $def_file
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
say "netlist: $netlist_file"
say "layout: $def_file"
if {$spef_file ne ""} {
    read_spef $spef_file
    say "parasitics: $spef_file, extracted"
} else {
    set_wire_values
    estimate_parasitics -placement
    say "parasitics: none extracted, so wires are estimated from the placement"
}

# Power of each run
# Macros stay out of the ratios, so standard-cell power is the total less
# the macro and pad groups.
set standard_mw {}
foreach {run activity_file} $activities {
    if {![file readable $activity_file]} {
        error "no activity for the $run run: $activity_file"
    }
    read_saif -scope $activity_scope $activity_file
    if {[info exists ::env(POWER_CASE_SCRIPT)]} {
        source $::env(POWER_CASE_SCRIPT)
    }

    # The activity must cover the pins, or names did not match.
    with_output_to_variable annotation { report_activity_annotation }
    set annotated 0
    set unannotated 0
    foreach line [split $annotation \n] {
        if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
            if {$source eq "unannotated"} {
                incr unannotated $count
            } else {
                incr annotated $count
            }
        }
    }
    set annotated_pct [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
    if {$annotated_pct < $min_annotated_pct} {
        error [format "the %s activity covers %.1f%% of the pins, under %.0f%%" $run $annotated_pct $min_annotated_pct]
    }

    with_output_to_variable text { report_power -digits 4 }
    set groups {}
    foreach line [split $text \n] {
        if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
            dict set groups $group [dict create internal $internal switching $switching leakage $leakage total $total]
        }
    }
    if {[dict size $groups] != 6} {
        error "the power report of the $run run could not be read"
    }
    set total [dict get $groups Total total]
    set macro [dict get $groups Macro total]
    set pad [dict get $groups Pad total]
    set standard [expr {1e3 * ($total - $macro - $pad)}]
    dict set standard_mw $run $standard
    say [format "%s: %.2f mW standard cells (sequential %.2f, combinational %.2f, clock %.2f, leakage %.3f), macros %.2f mW left out, activity on %.1f%% of pins" \
        $run $standard \
        [expr {1e3 * [dict get $groups Sequential total]}] \
        [expr {1e3 * [dict get $groups Combinational total]}] \
        [expr {1e3 * [dict get $groups Clock total]}] \
        [expr {1e3 * ([dict get $groups Sequential leakage] + [dict get $groups Combinational leakage] + [dict get $groups Clock leakage])}] \
        [expr {1e3 * $macro}] $annotated_pct]
}

# Ratios to full load
set full [dict get $standard_mw workload]
foreach {run name limit} [list idle power/idle_ratio $idle_limit_pct partial power/partial_ratio $partial_limit_pct] {
    set ratio [expr {100.0 * [dict get $standard_mw $run] / $full}]
    verdict $name [expr {$ratio <= $limit}] [format "%.1f%% of full load (%.2f of %.2f mW), limit %.0f%%" \
        $ratio [dict get $standard_mw $run] $full $limit]
}

close $report
exit [expr {$failures > 0}]
