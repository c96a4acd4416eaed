# Floorplan and scan targets on a placed DEF and the flow settings

# Inputs
proc setting_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}
set def_file [setting_or FLOORPLAN_DEF build/flow/placed.def]
set design_file [setting_or FLOORPLAN_DESIGN design.json]
set targets_file [setting_or FLOORPLAN_TARGETS [file join [file dirname [info script]] floorplan_targets release-1.tcl]]
set settings_files [regexp -all -inline {\S+} [setting_or FLOORPLAN_SETTINGS flow/settings.tcl]]
set pending_file [setting_or FLOORPLAN_PENDING signoff/pending]
set platform_dir [setting_or PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]

# Design targets, the same for every outline
set ring_master fakeram_256x128
set bank_master fakeregfile_64x64
set min_pin_channel 10.0
set min_keepout 1.0
set top_signal_layer 7
set reserved_track_period 3

# Known misses stand in the pending list as floorplan/ITEM, and are printed as open.
set pending {}
if {[file readable $pending_file]} {
    set channel [open $pending_file]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^floorplan/(\S+)\s+(.*)$} $line -> item reason]} { dict set pending $item $reason }
    }
    close $channel
}

set passed 0
set failed 0
set open 0
proc report {name ok text} {
    if {$ok} {
        incr ::passed
        puts "PASS $name: $text"
        if {[dict exists $::pending $name]} {
            incr ::failed
            puts "FAIL pending: nothing fails under floorplan/$name, so its row must go"
        }
    } elseif {[dict exists $::pending $name]} {
        incr ::open
        puts "OPEN $name: $text"
    } else {
        incr ::failed
        puts "FAIL $name: $text"
    }
}

proc stop {name text} {
    report $name 0 $text
    puts "$::passed passed, $::failed failed, $::open open"
    exit 1
}

proc microns {dbu} { format %.3f [expr {double($dbu) / $::dbu_per_micron}] }

# A plain decimal as an exact fraction, or nothing
proc fraction {value} {
    if {![regexp {^(\d+)(?:\.(\d+))?$} $value -> whole decimals]} { return {} }
    return [list [scan $whole$decimals %d] [expr {10 ** [string length $decimals]}]]
}

# Aspect bounds compared in integers, so that no rounding lets a ratio past them
proc aspect_within {width height} {
    lassign [fraction $::aspect_minimum] low low_scale
    lassign [fraction $::aspect_maximum] high high_scale
    return [expr {$width * $low_scale >= $low * $height && $width * $high_scale <= $high * $height}]
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

if {![llength $settings_files]} {
    stop inputs "no settings file given"
}
foreach path [concat [list $def_file $design_file $targets_file] $settings_files] {
    if {![file isfile $path] || ![file readable $path]} {
        stop inputs "$path can't be read"
    }
}

# Outline targets of this layout
# The targets file runs in an interpreter of its own, so that it can set
# nothing but its targets. An empty value means that the layout has no
# such target.
set targets_interp [interp create -safe]
if {[catch {$targets_interp eval [read_text $targets_file]} message]} {
    stop targets "$targets_file: $message"
}
set numbers {target_utilization utilization_tolerance aspect_minimum aspect_maximum}
set optional_numbers {target_aspect max_die_area min_core_width ring_edge_distance min_ring_strip}
set choices {aspect_measure {die core} ring_placement {west_half west_edge} bank_placement {east_half east_of_ring}}
set misses {}
foreach name [concat $numbers $optional_numbers [dict keys $choices]] {
    if {[catch {$targets_interp eval [list set $name]} value]} {
        lappend misses "$name is not set"
        continue
    }
    set $name $value
    if {$name in $numbers && ![string is double -strict $value]} {
        lappend misses "$name is '$value', not a number"
    } elseif {$name in $optional_numbers && $value ne "" && ![string is double -strict $value]} {
        lappend misses "$name is '$value', neither a number nor empty"
    } elseif {[dict exists $choices $name] && $value ni [dict get $choices $name]} {
        lappend misses "$name is '$value', not one of [join [dict get $choices $name] {, }]"
    } elseif {$name in {aspect_minimum aspect_maximum} && ![llength [fraction $value]]} {
        lappend misses "$name is '$value', not a plain decimal"
    }
}
if {![llength $misses] && $ring_placement eq "west_edge" && $ring_edge_distance eq ""} {
    lappend misses "ring_placement west_edge wants a ring_edge_distance"
}
interp delete $targets_interp
if {[llength $misses]} {
    stop targets "$targets_file: [join $misses {; }]"
}

# Flow settings
# The files are sourced in order in an interpreter of their own, as the
# flow reads them, so that braces, quotes, commands and comments mean what
# they mean there. FLOW_VARIANT is cleared first, because the shared file
# would otherwise source the derivative's files by itself.
set settings_interp [interp create]
$settings_interp eval {unset -nocomplain ::env(FLOW_VARIANT)}
foreach path $settings_files {
    if {[catch {$settings_interp eval [list source $path]} message]} {
        stop settings "$path can't be read: $message"
    }
}
proc setting {name} {
    if {[catch {$::settings_interp eval [list set ::$name]} value]} { return "" }
    return $value
}

# Top module, macros and RTL files of the design
set design [read_text $design_file]
regexp {"top"\s*:\s*"([^"]*)"} $design -> top
regexp {"macros"\s*:\s*\[([^\]]*)\]} $design -> macro_list
set macro_masters [regexp -all -inline {[A-Za-z0-9_]+} $macro_list]
regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> file_list
set rtl_files [regexp -all -inline {[^\s",]+} $file_list]

# Ports of the top module, a name for each bit
proc top_ports {top paths} {
    set pattern [string map [list TOP $top] {\mmodule\s+TOP\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*\(([^;]*)\)\s*;}]
    foreach path $paths {
        if {![file readable $path]} continue
        set text [regsub -all {/\*.*?\*/} [read_text $path] " "]
        set text [regsub -all {//[^\n]*} $text " "]
        if {![regexp $pattern $text -> header]} continue
        set ports {}
        set range ""
        foreach item [split $header ,] {
            set item [string trim $item]
            set declared [regexp {^(?:input|output|inout)\s+(?:(?:wire|reg|logic|signed)\s+)*(\[[\d\s:]+\])?\s*([A-Za-z_][A-Za-z0-9_$]*)$} \
                $item -> range name]
            if {!$declared && (![llength $ports] || ![regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $item name])} {
                error "can't read the port declaration '$item' of $top in $path"
            }
            if {$range eq ""} {
                lappend ports $name
            } elseif {![regexp {^\[\s*(\d+)\s*:\s*(\d+)\s*\]$} $range -> first last]} {
                error "can't read the range of $name in $path"
            } else {
                scan "$first $last" "%d %d" first last
                for {set bit [expr {min($first, $last)}]} {$bit <= max($first, $last)} {incr bit} {
                    lappend ports "$name\[$bit\]"
                }
            }
        }
        return $ports
    }
    error "no module $top in [join $paths {, }]"
}
set ports_error ""
if {![info exists top] || [catch {top_ports $top $rtl_files} ports]} {
    set ports_error [expr {[info exists top] ? $ports : "no top module in $design_file"}]
    set ports {}
}

# Layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
    read_lef $lef
}
foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
}
read_def $def_file

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu_per_micron [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu_per_micron)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set macros {}
set cells {}
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type eq "BLOCK"} {
        lappend macros $inst
    } elseif {$type eq "CORE"} {
        lappend cells $inst
    }
}

# Utilization of the core by standard cells and macros. The target holds at the floorplan, so cells
# that repair added since (source TIMING) are counted apart.
set floorplan_area 0.0
set placed_area 0.0
foreach inst [concat $cells $macros] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set placed_area [expr {$placed_area + $area}]
    if {[$inst getSourceType] ne "TIMING"} {
        set floorplan_area [expr {$floorplan_area + $area}]
    }
}
set core_area [expr {[$core dx] * double([$core dy])}]
set utilization [expr {100.0 * $floorplan_area / $core_area}]
report utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "%.1f%% of the core at the floorplan and %.1f%% placed, target %.0f%% within %.0f points" \
    $utilization [expr {100.0 * $placed_area / $core_area}] $target_utilization $utilization_tolerance]

# Outline
set die_width [expr {[$die dx] / double($dbu_per_micron)}]
set die_height [expr {[$die dy] / double($dbu_per_micron)}]
set measured [expr {$aspect_measure eq "die" ? $die : $core}]
set measured_width [expr {[$measured dx] / double($dbu_per_micron)}]
set measured_height [expr {[$measured dy] / double($dbu_per_micron)}]
set aspect_ok [aspect_within [$measured dx] [$measured dy]]
# A miss is printed with as many decimals as it takes to fall outside the bounds.
set ratio [expr {double([$measured dx]) / [$measured dy]}]
set digits 2
while {!$aspect_ok && $digits < 6 && [aspect_within {*}[fraction [format %.${digits}f $ratio]]]} {
    incr digits
}
set aspect [format %.${digits}f $ratio]
if {$target_aspect ne ""} {
    set aspect_text [format "target %g:1" $target_aspect]
} else {
    set aspect_text [format "target %g:1 to %g:1" $aspect_minimum $aspect_maximum]
}
report outline $aspect_ok \
    [format "%s %.2f by %.2f um, %s:1 east-west, %s" $aspect_measure $measured_width $measured_height $aspect $aspect_text]
if {$max_die_area ne ""} {
    set die_area [expr {$die_width * $die_height}]
    report die_area [expr {$die_area <= $max_die_area}] \
        [format "%.0f um2 (%.2f by %.2f um), at most %.0f um2" $die_area $die_width $die_height $max_die_area]
}
if {$min_core_width ne ""} {
    report core_width [expr {$core_width >= $min_core_width}] \
        [format "%.2f um, at least %.0f um" $core_width $min_core_width]
}

# Ring row extent
set ring_bottom ""
set ring_east ""
foreach inst $macros {
    if {[[$inst getMaster] getName] ne $ring_master} continue
    set box [$inst getBBox]
    if {$ring_bottom eq "" || [$box yMin] < $ring_bottom} { set ring_bottom [$box yMin] }
    if {$ring_east eq "" || [$box xMax] > $ring_east} { set ring_east [$box xMax] }
}

# Macros flush north, in mirrored pairs with their pins facing a shared channel and backs abutting
proc pin_side {inst} {
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set pin_box [$iterm getBBox]
        set sum [expr {$sum + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
        incr count
    }
    if {$count == 0} { return none }
    return [expr {$sum / $count < $middle ? "west" : "east"}]
}

set mirror_of {R0 MY MY R0 MX R180 R180 MX}
set core_middle [expr {([$core xMin] + [$core xMax]) / 2.0}]
set macro_placement [list $ring_master $ring_placement $bank_master $bank_placement]
foreach master $macro_masters {
    set group {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $master} { lappend group [list [[$inst getBBox] xMin] $inst] }
    }
    set group [lmap entry [lsort -integer -index 0 $group] { lindex $entry 1 }]
    if {![llength $group]} {
        report macros/$master 0 "no instance placed"
        continue
    }
    set placement [expr {[dict exists $macro_placement $master] ? [dict get $macro_placement $master] : ""}]

    set misses {}
    foreach inst $group {
        set box [$inst getBBox]
        if {abs([$box yMax] - [$core yMax]) > $row_height} {
            lappend misses "[$inst getName] top edge at [microns [$box yMax]] um, core top at [microns [$core yMax]] um"
        }
        if {$placement in {west_half east_half}} {
            set half [lindex [split $placement _] 0]
            set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
            if {($half eq "west") != ($middle < $core_middle)} {
                lappend misses "[$inst getName] outside the $half half"
            }
        }
        if {$placement eq "east_of_ring" && $ring_east ne "" && [$box xMin] < $ring_east} {
            lappend misses "[$inst getName] west edge at [microns [$box xMin]] um, inside the ring row ending at [microns $ring_east] um"
        }
    }
    if {[llength $group] % 2} {
        lappend misses "[llength $group] instances do not form pairs"
    }
    set channels {}
    for {set index 0} {$index + 1 < [llength $group]} {incr index 2} {
        set left [lindex $group $index]
        set right [lindex $group [expr {$index + 1}]]
        set names "[$left getName] and [$right getName]"
        if {[dict get $mirror_of [$left getOrient]] ne [$right getOrient]} {
            lappend misses "$names are [$left getOrient] and [$right getOrient], not mirrored"
        }
        if {[pin_side $left] ne "east" || [pin_side $right] ne "west"} {
            lappend misses "$names have pins [pin_side $left] and [pin_side $right], not facing each other"
        }
        set channel [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]
        lappend channels [microns $channel]
        if {$channel < $min_pin_channel * $dbu_per_micron} {
            lappend misses "$names leave a pin channel of [microns $channel] um"
        }
    }

    # Backs of neighbouring pairs
    set pairing "mirrored pairs"
    for {set index 1} {$index + 1 < [llength $group]} {incr index 2} {
        set left [lindex $group $index]
        set right [lindex $group [expr {$index + 1}]]
        set names [string map {\\ ""} "[$left getName] and [$right getName]"]
        set gap [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]
        if {$gap != 0} {
            lappend misses "$names leave [microns $gap] um between their backs, which must abut"
        }
        set pairing "mirrored pairs with abutting backs"
    }

    # Row ends
    set where ""
    if {$placement eq "west_edge"} {
        set first [lindex $group 0]
        set offset [expr {[[$first getBBox] xMin] - [$core xMin]}]
        if {$offset < 0 || $offset > round($ring_edge_distance * $dbu_per_micron)} {
            lappend misses "[$first getName] starts [microns $offset] um from the west core edge, at most $ring_edge_distance um"
        }
        set where ", starting [microns $offset] um from the west core edge"
    }
    if {$placement eq "east_of_ring"} {
        if {$ring_east eq ""} {
            lappend misses "no $ring_master placed to stand east of"
        } else {
            set where ", [microns [expr {[[[lindex $group 0] getBBox] xMin] - $ring_east}]] um east of the ring row"
        }
    }
    report macros/$master [expr {![llength $misses]}] [expr {[llength $misses] ? [join $misses "; "] :
        "[llength $group] flush north in $pairing, pin channels [join $channels {, }] um$where"}]
}

# Strip below the ring row, for the IQ pins and the input logic
if {$min_ring_strip ne ""} {
    if {$ring_bottom eq ""} {
        report ring_strip 0 "no $ring_master placed"
    } else {
        set strip [expr {$ring_bottom - [$core yMin]}]
        report ring_strip [expr {$strip >= round($min_ring_strip * $dbu_per_micron)}] \
            "[microns $strip] um from the core bottom to the ring macros, at least [format %g $min_ring_strip] um"
    }
}

# Keep-out around every macro, as a halo or cut rows
set margin [expr {round($min_keepout * $dbu_per_micron)}]
set misses {}
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    set halo [$inst getHalo]
    set halo_wide [expr {$halo ne "NULL" && min([$halo xMin], [$halo yMin], [$halo xMax]) >= $margin}]
    set rows_clear 1
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0} {
            set rows_clear 0
            break
        }
    }
    if {!$halo_wide && !$rows_clear} {
        lappend misses "[string map {\\ ""} [$inst getName]] has neither a halo nor rows cut back by $min_keepout um"
    }
}
report keepouts [expr {![llength $misses]}] [expr {[llength $misses] ? [join $misses "; "] :
    "[llength $macros] macros with a halo or rows cut back by at least $min_keepout um"}]

# Pin edges, with the IQ input west, beam and index outputs east and the rest south
set misses {}
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {[string match s_iq_* $name]} {
        set wanted west
    } elseif {[string match m_* $name]} {
        set wanted east
    } else {
        set wanted south
    }
    set edges {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] <= [$die xMin]} { lappend edges west }
            if {[$box xMax] >= [$die xMax]} { lappend edges east }
            if {[$box yMin] <= [$die yMin]} { lappend edges south }
            if {[$box yMax] >= [$die yMax]} { lappend edges north }
            set level [[$box getTechLayer] getRoutingLevel]
            if {$level > $top_signal_layer} { lappend misses "$name on [[$box getTechLayer] getName]" }
        }
    }
    set edges [lsort -unique $edges]
    if {$edges ne $wanted} {
        lappend misses "$name on [expr {[llength $edges] ? [join $edges /] : {no}}] edge, wants $wanted"
    }
    dict set pins [string map {\\ ""} $name] 1
}

# A pin for every port of the top module
set port_misses {}
if {$ports_error ne ""} {
    lappend port_misses $ports_error
} elseif {![dict size $pins]} {
    lappend port_misses "no pins, the design has [llength $ports] ports"
} else {
    set missing {}
    foreach port $ports {
        if {![dict exists $pins $port]} { lappend missing $port }
    }
    set extra {}
    foreach pin [dict keys $pins] {
        if {$pin ni $ports} { lappend extra $pin }
    }
    if {[llength $missing]} {
        lappend port_misses "[llength $missing] of the design's [llength $ports] ports have no pin: [join [lrange $missing 0 4] {, }]"
    }
    if {[llength $extra]} {
        lappend port_misses "[llength $extra] pins are no port of $top: [join [lrange $extra 0 4] {, }]"
    }
}
set misses [concat [lrange $misses 0 9] $port_misses]
report pins [expr {![llength $misses]}] [expr {[llength $misses] ? [join $misses "; "] :
    "[dict size $pins] pins for the [llength $ports] ports of $top, on their edges, none above M$top_signal_layer"}]

# IQ pins in the strip below the ring macros
set misses {}
set iq_count 0
set iq_low ""
set iq_high ""
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match s_iq_* $name]} continue
    incr iq_count
    set top ""
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {$iq_low eq "" || [$box yMin] < $iq_low} { set iq_low [$box yMin] }
            if {$iq_high eq "" || [$box yMax] > $iq_high} { set iq_high [$box yMax] }
            if {$top eq "" || [$box yMax] > $top} { set top [$box yMax] }
        }
    }
    if {$top ne "" && $ring_bottom ne "" && $top > $ring_bottom} {
        lappend misses "$name reaches [microns $top] um"
    }
}
if {!$iq_count} {
    report iq_pins 0 "no s_iq_* pin"
} elseif {$iq_low eq ""} {
    report iq_pins 0 "$iq_count s_iq_* pins without shapes"
} elseif {$ring_bottom eq ""} {
    report iq_pins 0 "$iq_count pins at y [microns $iq_low] to [microns $iq_high] um, but no $ring_master placed"
} else {
    set ring_text "the ring macros' bottom edge at [microns $ring_bottom] um"
    report iq_pins [expr {![llength $misses]}] [expr {[llength $misses] ?
        "[llength $misses] pins above $ring_text: [join [lrange $misses 0 9] {; }]" :
        "$iq_count pins at y [microns $iq_low] to [microns $iq_high] um, below $ring_text"}]
}

# Flow settings against the same targets
proc layer_level {name} {
    set layer [$::tech findLayer $name]
    if {$layer eq "NULL"} { return -1 }
    return [$layer getRoutingLevel]
}
proc number_setting {name} {
    set value [setting $name]
    if {[string is double -strict $value]} { return $value }
    return -1e9
}
set misses {}
if {!(abs([number_setting CORE_UTILIZATION] - $target_utilization) < 0.01)} {
    lappend misses "CORE_UTILIZATION is '[setting CORE_UTILIZATION]'"
}
set setting_aspect [fraction [setting core_width_over_height]]
if {![llength $setting_aspect] || ![aspect_within {*}$setting_aspect]} {
    lappend misses "core_width_over_height is '[setting core_width_over_height]'"
}
set setting_items "utilization, aspect, core width, pin channels and halo"
if {$min_core_width eq ""} {
    set setting_items "utilization, aspect, pin channels and halo"
} elseif {!([number_setting min_core_width] >= $min_core_width)} {
    lappend misses "min_core_width is '[setting min_core_width]'"
}
if {!([number_setting pin_channel_width] >= $min_pin_channel)} {
    lappend misses "pin_channel_width is '[setting pin_channel_width]'"
}
foreach key {MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
    if {!([number_setting $key] >= $min_keepout)} {
        lappend misses "$key is '[setting $key]'"
    }
}
report settings/floorplan [expr {![llength $misses]}] [expr {[llength $misses] ? [join $misses "; "] :
    "$setting_items in [join $settings_files { and }] meet the targets"}]

set misses {}
foreach key {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    set level [layer_level [setting $key]]
    if {$level < 1 || $level > $top_signal_layer} {
        lappend misses "$key is '[setting $key]'"
    }
}
if {[layer_level [setting reserved_layer]] != $top_signal_layer} {
    lappend misses "reserved_layer is '[setting reserved_layer]'"
}
if {[setting reserved_track_step] ne $reserved_track_period} {
    lappend misses "reserved_track_step is '[setting reserved_track_step]'"
}
report settings/routing [expr {![llength $misses]}] [expr {[llength $misses] ? [join $misses "; "] :
    "signals on [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], every third M$top_signal_layer track reserved"}]

# M7 reservation. One track position in three must be no routing track, or be covered over the core height by
# obstructions and supply shapes alone. Supply straps may take some of the other positions too.
set m7 [$tech findLayer M$top_signal_layer]
set pitch [$m7 getPitchX]
set half_width [expr {[$m7 getWidth] / 2}]
set spacing [$m7 getSpacing]
set grid [$block findTrackGrid $m7]
set tracks {}
if {$grid ne "NULL"} {
    foreach x [$grid getGridX] { dict set tracks $x 1 }
}
set first [$m7 getOffsetX]
if {[dict size $tracks]} { set first [expr {[tcl::mathfunc::min {*}[dict keys $tracks]] % $pitch}] }

# Covered stretches of each position, by grid index
set covered {}
proc cover {x0 x1 y0 y1} {
    global first pitch covered
    set low [expr {int(ceil(double($x0 - $first) / $pitch))}]
    set high [expr {int(floor(double($x1 - $first) / $pitch))}]
    for {set index $low} {$index <= $high} {incr index} {
        dict lappend covered $index [list $y0 $y1]
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m7} continue
    cover [expr {[$box xMin] + $half_width}] [expr {[$box xMax] - $half_width}] [$box yMin] [$box yMax]
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                if {[$via getBottomLayer] ne $m7 && [$via getTopLayer] ne $m7} continue
            } elseif {[$box getTechLayer] ne $m7} {
                continue
            }
            cover [expr {[$box xMin] - $spacing - $half_width}] [expr {[$box xMax] + $spacing + $half_width}] \
                [expr {[$box yMin] - $spacing}] [expr {[$box yMax] + $spacing}]
        }
    }
}
proc fully_covered {index} {
    global covered core gap
    if {![dict exists $covered $index]} { return 0 }
    set reach [$core yMin]
    foreach interval [lsort -integer -index 0 [dict get $covered $index]] {
        lassign $interval low high
        if {$low > $reach + $gap} { return 0 }
        set reach [expr {max($reach, $high)}]
    }
    return [expr {$reach + $gap >= [$core yMax]}]
}

# Gaps shorter than a minimum wire segment between two covers can't carry a route.
set gap [expr {4 * [$m7 getWidth] + 2 * $spacing}]
array set free {0 0 1 0 2 0}
array set total {0 0 1 0 2 0}
set count 0
set index [expr {int(ceil(double([$core xMin] - $first) / $pitch))}]
for {set x [expr {$first + $index * $pitch}]} {$x <= [$core xMax]} {incr x $pitch} {
    set class [expr {$index % $reserved_track_period}]
    incr total($class)
    if {![dict exists $tracks $x] || [fully_covered $index]} { incr free($class) }
    incr index
    incr count
}
set reserved -1
foreach class {0 1 2} {
    set others [expr {$count - $total($class)}]
    set others_free [expr {$free(0) + $free(1) + $free(2) - $free($class)}]
    if {$total($class) > 0 && $free($class) == $total($class) && $others_free <= 0.5 * $others} {
        set reserved $class
    }
}
set open_share [expr {$count ? 100.0 * ($count - $free(0) - $free(1) - $free(2)) / $count : 0}]
report m7_reservation [expr {$reserved >= 0}] [format "%d M%d positions across the core, %.1f%% open to routing, %s" \
    $count $top_signal_layer $open_share [expr {$reserved >= 0 ? "every third one reserved" : "wants every third one reserved and the rest open"}]]

# Scan flops everywhere but in the reset and data synchronizers
set sync_instances {}
foreach path $rtl_files {
    if {![file readable $path]} continue
    set text [read_text $path]
    foreach {match wrapper parameters instance} [regexp -all -inline \
        {\m(gob_sync|gob_reset_sync)\s*(#\s*\((?:[^()]|\([^()]*\))*\))?\s*([A-Za-z_][A-Za-z0-9_]*)\s*\(} $text] {
        lappend sync_instances $instance
    }
}
proc path_parts {name} {
    return [split [string map {\\ "" / .} $name] .]
}
proc in_synchronizer {name} {
    foreach part [lrange [path_parts $name] 0 end-1] {
        regsub {\[.*$} $part {} part
        if {$part in $::sync_instances} { return 1 }
    }
    return 0
}
set scan_flops {}
set plain_flops {}
set misses {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    set name [string map {\\ ""} [$inst getName]]
    set scan [string match SDF* $master]
    if {!$scan && ![string match DFF* $master]} continue
    if {[in_synchronizer [$inst getName]]} {
        if {$scan} {
            lappend misses "synchronizer flop $name is a scan flop"
        } else {
            lappend plain_flops $inst
        }
    } elseif {$scan} {
        lappend scan_flops $inst
    } else {
        lappend misses "$name ($master) is no scan flop"
    }
}
report scan_flops [expr {![llength $misses] && [llength $scan_flops]}] [expr {[llength $misses] ?
    "[llength $misses] misses: [join [lrange $misses 0 4] {, }]" :
    "[llength $scan_flops] scan flops, [llength $plain_flops] synchronizer flops left plain"}]

# Scan chains from each scan_in to a scan_out, on one clock each
proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}
# Scan inputs and scan_out ports reached from a net through buffers and inverters, which repair may
# have put between one flop and the next, and through the gate at each chain's end
proc chain_next {net} {
    set found {}
    set seen {}
    set frontier [list $net]
    for {set depth 0} {$depth < 12 && [llength $frontier]} {incr depth} {
        set following {}
        foreach net $frontier {
            if {$net eq "NULL" || [dict exists $seen $net]} continue
            dict set seen $net 1
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend found [list flop $inst]
                } elseif {[is_repeater $inst]} {
                    lappend following [output_net $inst]
                } elseif {[string match scan_out_gate* [$inst getName]] && [[$iterm getMTerm] getName] eq "A"} {
                    # the gate that holds scan_out at 0 outside shift
                    lappend following [output_net $inst]
                }
            }
        }
        set frontier $following
    }
    return $found
}
proc clock_root {net} {
    if {[info exists ::clock_roots($net)]} { return $::clock_roots($net) }
    set root unknown
    foreach bterm [$net getBTerms] { set root [$bterm getName] }
    if {$root eq "unknown"} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
            if {[string match ICG* $master] || [is_repeater $inst]} {
                set root [clock_root [[$inst findITerm $input] getNet]]
            }
        }
    }
    set ::clock_roots($net) $root
    return $root
}

set chains {}
set visited {}
set misses {}
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set length 0
    set clocks {}
    set next [chain_next [$bterm getNet]]
    set end ""
    while {[llength $next] == 1 && [lindex $next 0 0] eq "flop"} {
        set flop [lindex $next 0 1]
        if {[dict exists $visited $flop]} {
            lappend misses "[$bterm getName] meets [$flop getName] twice"
            break
        }
        dict set visited $flop 1
        incr length
        lappend clocks [clock_root [[$flop findITerm CLK] getNet]]
        set next [chain_next [output_net $flop]]
    }
    if {[llength $next] == 1 && [lindex $next 0 0] eq "port"} {
        set end [lindex $next 0 1]
    } else {
        lappend misses "[$bterm getName] stops after $length flops"
    }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] > 1} {
        lappend misses "[$bterm getName] to $end mixes clocks [join $clocks {, }]"
    }
    lappend chains $length
}
set unchained 0
foreach inst $cells {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $visited $inst]} { incr unchained }
}
if {$unchained} {
    lappend misses "$unchained scan flops are on no chain"
}
set chains [lsort -integer $chains]
if {![llength $chains]} {
    lappend misses "no scan_in port"
}
report scan_chains [expr {![llength $misses]}] [expr {[llength $misses] ?
    [join [lrange $misses 0 4] "; "] :
    "[llength $chains] chains of [lindex $chains 0] to [lindex $chains end] flops, each on one clock"}]

puts "$passed passed, $failed failed, $open open"
exit [expr {$failed > 0}]
