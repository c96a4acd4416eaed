# Timing of the changed paths before routing, hold misses mended with spare buffers

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_views {ss ff}
read_def $build_dir/patched.def
set ::clock_tree_built 1
set_wire_values
set block [ord::get_db_block]
file mkdir $build_dir/reports $build_dir/timing

set reach [expr {[info exists ::env(FLOW_SPARE_REACH)] ? $::env(FLOW_SPARE_REACH) : 25.0}]
set hold_buffer_limit 4
set hold_rounds 6
# The bad-input cases raise the hold margin or shorten the reach here.
if {[info exists ::env(FLOW_SPARE_TIMING_SETTINGS)]} {
    source $::env(FLOW_SPARE_TIMING_SETTINGS)
}

proc plain {name} {
    string map {\\ {}} $name
}

proc is_tie_net {net} {
    expr {$net ne "NULL" && [regexp {^spare_(c[0-9]+|[a-z]+_tie[0-9]+)_(low|high)$} [$net getName]]}
}

set channel [open $build_dir/changed_nets.txt]
set changed [dict create]
foreach name [split [string trim [read $channel]] \n] {
    if {[$block findNet $name] eq "NULL"} {
        fail "changed net $name is missing from the patched layout"
    }
    dict set changed $name 1
}
close $channel

# A register whose flop was freed has exchanged names with its spare.
set exchange [dict create]
if {[file exists $build_dir/renamed.txt]} {
    set channel [open $build_dir/renamed.txt]
    foreach line [split [read $channel] \n] {
        if {[llength $line] == 2} {
            lassign $line register spare
            dict set exchange [plain $register] [plain $spare]
            dict set exchange [plain $spare] [plain $register]
        }
    }
    close $channel
}

# Modes
# Each mode has a slow and a fast scene. The shift mode holds scan_en and
# test_mode high, which times the chains and the reset bypass.
set_mode func
set_mode shift
define_scene ss_shift -mode shift -liberty [corner_libraries SS]
define_scene ff_shift -mode shift -liberty [corner_libraries FF]
set scenes {
    func  ss ss
    shift ss ss_shift
    func  ff ff
    shift ff ff_shift
}

# Parasitics
# Held nets keep the extraction of the start layout, since their wires
# stay. The changed nets have no wires yet and take the placement
# estimate. Names in the start file follow the exchange.
set channel [open $::env(FLOW_SPARE_START_SPEF)]
set start_head {}
set start_nets [dict create]
set name_map [dict create]
set section head
set net_name ""
set net_text {}
while {[gets $channel line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
        set section nets
        set reference [string range [lindex $line 1] 1 end]
        set net_name [plain [expr {[dict exists $name_map $reference] ? [dict get $name_map $reference] : [lindex $line 1]}]]
        set net_text [list $line]
        continue
    }
    if {$section eq "nets"} {
        lappend net_text $line
        if {$line eq "*END"} {
            dict set start_nets $net_name [join $net_text \n]
            set section between
        }
        continue
    }
    if {$section eq "between"} continue
    if {[regexp {^\*([0-9]+) (\S+)$} $line -> id name]} {
        dict set name_map $id $name
        set bare [plain $name]
        if {[dict exists $exchange $bare]} {
            set other [dict get $exchange $bare]
            set line "*$id [string map {. \\. \[ \\\[ \] \\\] $ \\$} $other]"
        }
    }
    lappend start_head $line
}
close $channel
if {![dict size $start_nets]} {
    fail "$::env(FLOW_SPARE_START_SPEF) holds no nets"
}
set start_head [join $start_head \n]

proc estimated_nets {spef wanted} {
    set channel [open $spef]
    set map [dict create]
    set found [dict create]
    set keep 0
    set text {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\*([0-9]+) (\S+)$} $line -> id name]} {
            dict set map $id $name
            continue
        }
        if {[string match {\*D_NET *} $line]} {
            set reference [lindex $line 1]
            set name [expr {[dict exists $map [string range $reference 1 end]] ? [dict get $map [string range $reference 1 end]] : $reference}]
            set keep [dict exists $wanted [plain $name]]
            set text {}
        }
        if {!$keep} continue
        # Every reference is written out by name, since the start file's
        # map numbers other objects.
        set words {}
        foreach word [split $line " "] {
            if {[regexp {^\*([0-9]+)(:.*)?$} $word -> id rest] && [dict exists $map $id]} {
                set word [dict get $map $id]$rest
            }
            lappend words $word
        }
        lappend text [join $words " "]
        if {$line eq "*END"} {
            dict set found [plain $name] [join $text \n]
            set keep 0
        }
    }
    close $channel
    return $found
}

proc annotate {} {
    global block build_dir changed start_head start_nets
    set wanted [dict create]
    foreach name [dict keys $changed] {
        dict set wanted [plain $name] 1
    }
    estimate_parasitics -placement -spef_file $build_dir/timing/estimate.spef
    set estimates [estimated_nets $build_dir/timing/estimate_ss.spef $wanted]
    foreach file [glob -nocomplain $build_dir/timing/estimate_*.spef] {
        file delete $file
    }
    set present [dict create]
    foreach net [$block getNets] {
        dict set present [plain [$net getName]] 1
    }
    set channel [open $build_dir/timing/parasitics.spef w]
    puts $channel $start_head
    set held 0
    dict for {name text} $start_nets {
        if {[dict exists $present $name] && ![dict exists $wanted $name]} {
            puts $channel $text\n
            incr held
        }
    }
    dict for {name text} $estimates {
        puts $channel $text\n
    }
    close $channel
    read_spef $build_dir/timing/parasitics.spef
    set ties [llength [lmap name [dict keys $changed] {expr {[is_tie_net [$block findNet $name]] ? 1 : [continue]}}]]
    puts "spare timing: $held held nets as extracted, [dict size $estimates] changed nets estimated, $ties tie nets without wires"
}

annotate

set_mode func
read_constraints $::env(FLOW_SDC)
set_mode shift
read_constraints $::env(FLOW_SHIFT_SDC)

# Changed paths
# A data net counts by the paths through it. A clock leaf that gained or
# lost a register changes the paths from and to every register on it. A
# tie net carries no path.
proc net_kind {net} {
    if {[is_tie_net $net]} {
        return tie
    }
    if {[$net getSigType] eq "CLOCK"} {
        return clock
    }
    return data
}

proc path_options {name} {
    global block
    set net [$block findNet $name]
    switch [net_kind $net] {
        tie {
            return {}
        }
        clock {
            set cells {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                    lappend cells [[$iterm getInst] getName]
                }
            }
            set cells [get_cells $cells]
            return [list [list -from $cells] [list -to $cells]]
        }
        default {
            set found [get_nets -quiet $name]
            if {![llength $found]} {
                fail "the timer does not find changed net $name"
            }
            return [list [list -through $found]]
        }
    }
}

proc worst_path {scene delay options} {
    set worst {}
    foreach option $options {
        foreach end [find_timing_paths {*}$option -path_delay $delay -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $end slack]
            if {![llength $worst] || $slack < [lindex $worst 0]} {
                set worst [list $slack [get_full_name [get_property $end endpoint]]]
            }
        }
    }
    return $worst
}

# Hold misses by load pin
# The buffer goes ahead of the last cell input on the path, which is the
# register's own pin or the port buffer's input.
proc hold_misses {margin} {
    global changed scenes
    set misses [dict create]
    set options {}
    foreach name [dict keys $changed] {
        lappend options {*}[path_options $name]
    }
    foreach {mode corner scene} $scenes {
        foreach option $options {
            foreach end [find_timing_paths {*}$option -path_delay min -scenes $scene -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
                set slack [get_property $end slack]
                if {$slack >= $margin} continue
                set load ""
                foreach point [lreverse [get_property $end points]] {
                    set pin [get_property $point pin]
                    if {[get_property $pin is_port]} continue
                    if {[get_property $pin direction] eq "input"} {
                        set load [get_full_name $pin]
                        break
                    }
                }
                if {$load eq ""} {
                    fail "hold miss at [get_full_name [get_property $end endpoint]] has no cell input to buffer"
                }
                if {![dict exists $misses $load] || $slack < [lindex [dict get $misses $load] 0]} {
                    dict set misses $load [list $slack "$mode [string toupper $corner]"]
                }
            }
        }
    }
    return $misses
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A free spare buffer has its input on a spare tie net and its output open.
proc free_buffers {} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]] || ![string match BUFx2_* [[$inst getMaster] getName]]} continue
        if {![is_tie_net [[$inst findITerm A] getNet]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [llength [$output getITerms]] > 1} continue
        lappend found $inst
    }
    return $found
}

proc insert_buffer {load_name} {
    global block changed reach hold_buffers
    set units [$block getDefUnits]
    set index [string last / $load_name]
    set inst [$block findInst [string range $load_name 0 $index-1]]
    set iterm [$inst findITerm [string range $load_name $index+1 end]]
    lassign [centre $inst] x y
    set best {}
    foreach buffer [free_buffers] {
        lassign [centre $buffer] bx by
        set gap [expr {(abs($bx - $x) + abs($by - $y)) / double($units)}]
        if {$gap <= $reach && (![llength $best] || $gap < [lindex $best 0])} {
            set best [list $gap $buffer]
        }
    }
    if {![llength $best]} {
        return {}
    }
    lassign $best gap buffer
    set net [$iterm getNet]
    set tie [[$buffer findITerm A] getNet]
    set output [odb::dbNet_create $block spare_hold_[$buffer getName]]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $iterm disconnect
    $iterm connect $output
    foreach changed_net [list $net $tie $output] {
        dict set changed [$changed_net getName] 1
    }
    lappend hold_buffers [list [$buffer getName] $load_name $gap]
    return [list [$buffer getName] $gap]
}

# Hold repair
# A load pin that misses the margin gets one buffer a round, the nearest
# free spare within reach, and the paths are timed again on new estimates.
set hold_buffers {}
set buffers_at [dict create]
set round_lines {}
for {set round 1} {$round <= $hold_rounds} {incr round} {
    set misses [hold_misses $eco_hold_margin]
    if {![dict size $misses]} break
    foreach load [lsort [dict keys $misses]] {
        lassign [dict get $misses $load] slack scene
        if {[dict exists $buffers_at $load] && [dict get $buffers_at $load] >= $hold_buffer_limit} {
            fail [format "hold at %s misses by %.1f ps after %d spare buffers (%s)" $load [expr {$eco_hold_margin - $slack}] $hold_buffer_limit $scene]
        }
        set placed [insert_buffer $load]
        if {![llength $placed]} {
            fail [format "no free BUFx2 spare within %g um of %s, whose hold slack is %.1f ps (%s, margin %g ps)" $reach $load $slack $scene $eco_hold_margin]
        }
        dict incr buffers_at $load
        lappend round_lines [format "  %d  %-48s %8.1f  %-9s %s  %.1f" $round $load $slack $scene {*}$placed]
    }
    annotate
}

# Table
set rows {}
set worst [dict create]
set failures {}
foreach name [lsort [dict keys $changed]] {
    set net [$block findNet $name]
    set kind [net_kind $net]
    set options [path_options $name]
    set row [list $name $kind]
    foreach {delay mode corner scene} {max func ss ss max shift ss ss_shift min func ss ss min shift ss ss_shift min func ff ff min shift ff ff_shift} {
        set found [worst_path $scene $delay $options]
        lappend row [expr {[llength $found] ? [format %.1f [lindex $found 0]] : "-"}]
        if {![llength $found]} continue
        lassign $found slack endpoint
        set limit [expr {$delay eq "max" ? 0.0 : $eco_hold_margin}]
        set key "[expr {$delay eq "max" ? "setup" : "hold"}] $mode [string toupper $corner]"
        if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list $slack $name $endpoint]
        }
        if {$slack < $limit} {
            lappend failures [format "%s: %s to %s, %.1f ps (limit %g)" $key $name $endpoint $slack $limit]
        }
    }
    lappend rows $row
}

# Worst paths through the changed data nets in each scene
set data_nets {}
foreach name [dict keys $changed] {
    if {[net_kind [$block findNet $name]] eq "data"} {
        lappend data_nets {*}[get_nets -quiet $name]
    }
}
set channel [open $build_dir/reports/spare_timing_paths.txt w]
close $channel
foreach {mode corner scene} [expr {[llength $data_nets] ? $scenes : {}}] {
    foreach delay [expr {$corner eq "ss" ? {max min} : {min}}] {
        set channel [open $build_dir/reports/spare_timing_paths.txt a]
        puts $channel "\n[expr {$delay eq "max" ? "Setup" : "Hold"}], $mode mode, [string toupper $corner]\n"
        close $channel
        report_checks -through $data_nets -path_delay $delay -scenes $scene -group_path_count 3 -endpoint_path_count 1 \
            -fields {capacitance slew fanout} -digits 1 >> $build_dir/reports/spare_timing_paths.txt
    }
}

# Outputs
write_def $build_dir/timed.def
set channel [open $build_dir/timed_nets.txt w]
puts $channel [join [lsort [dict keys $changed]] \n]
close $channel

source $::env(FLOW_SPARE_MAP)
set channel [open $build_dir/used_spares.txt w]
foreach entry $spare_cells {
    lassign $entry name spare
    puts $channel "$spare  cell $name"
}
if {[info exists spare_scan_buffers]} {
    foreach entry $spare_scan_buffers {
        lassign $entry name buffers
        foreach buffer $buffers {
            puts $channel "$buffer  scan $name"
        }
    }
}
foreach entry $hold_buffers {
    lassign $entry buffer load
    puts $channel "$buffer  hold $load"
}
close $channel

set report [open $build_dir/reports/spare_timing.txt w]
puts $report "parasitics  held nets from $::env(FLOW_SPARE_START_SPEF), changed nets estimated from placement"
puts $report "hold margin $eco_hold_margin ps at SS and FF, setup at least 0 ps at SS, in func and shift mode"
puts $report ""
puts $report "changed nets: worst slack of the paths through each (ps)"
puts $report [format "%-44s %-6s %9s %9s %9s %9s %9s %9s" net kind "setup SS" "setup SS" "hold SS" "hold SS" "hold FF" "hold FF"]
puts $report [format "%-44s %-6s %9s %9s %9s %9s %9s %9s" "" "" func shift func shift func shift]
foreach row $rows {
    puts $report [format "%-44s %-6s %9s %9s %9s %9s %9s %9s" {*}$row]
}
puts $report ""
puts $report "worst: check, slack, net, endpoint"
foreach key [lsort [dict keys $worst]] {
    lassign [dict get $worst $key] slack name endpoint
    puts $report [format "  %-16s %8.1f  %s  %s" $key $slack $name $endpoint]
}
puts $report ""
puts $report "hold buffers: round, load pin, slack before (ps), scene, spare, um from the pin"
if {[llength $round_lines]} {
    puts $report [join $round_lines \n]
} else {
    puts $report "  none"
}
puts $report ""
puts $report [expr {[llength $failures] ? "misses:" : "misses: none"}]
foreach line $failures {
    puts $report "  $line"
}
close $report
set report [open $build_dir/reports/spare_timing.txt]
puts [read $report]
close $report

if {[llength $failures]} {
    fail "[llength $failures] checks of changed paths miss after the hold repair, see $build_dir/reports/spare_timing.txt"
}
