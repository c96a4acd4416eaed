# Spare cells, added to the globally placed design

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Row segments
# The rows stop 2 um short of every macro, so a point on a row segment is
# outside the halos.
set segments {}
set row_height 0
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend segments [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    set row_height [expr {[$box yMax] - [$box yMin]}]
}

proc segment_at {x y} {
    foreach segment $::segments {
        lassign $segment x0 x1 y0 y1
        if {$y >= $y0 && $y < $y1 && $x >= $x0 && $x < $x1} {
            return $segment
        }
    }
    return ""
}

# Cluster places
# The grid is centred in the core, so that the cells along opposite edges
# are equally far from a cluster.
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
proc grid_start {low high pitch} {
    set count [expr {int(ceil(double($high - $low) / $pitch))}]
    return [expr {$low + ($high - $low - ($count - 1) * $pitch) / 2}]
}
set places {}
for {set y [grid_start [$core yMin] [$core yMax] $pitch]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [grid_start [$core xMin] [$core xMax] $pitch]} {$x < [$core xMax]} {incr x $pitch} {
        if {[segment_at $x $y] ne ""} {
            lappend places [list $x $y]
        }
    }
}
set grid_count [llength $places]

# Gaps
# Row sites are sampled, and the one furthest from every cluster gets a
# cluster of its own until none is further than the gap limit.
set step [expr {round($spare_sample_step * $dbu)}]
set samples {}
foreach segment $segments {
    lassign $segment x0 x1 y0 y1
    if {($y0 - [$core yMin]) % ($row_height * 4)} continue
    for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
        lappend samples [list $x [expr {($y0 + $y1) / 2}]]
    }
}
set limit [expr {$spare_gap_limit * $dbu}]
while 1 {
    set worst -1
    set worst_sample ""
    foreach sample $samples {
        lassign $sample sx sy
        set nearest -1
        foreach place $places {
            lassign $place px py
            set d [expr {hypot($sx - $px, $sy - $py)}]
            if {$nearest < 0 || $d < $nearest} {
                set nearest $d
                if {$nearest <= $limit} break
            }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_sample $sample
        }
    }
    if {$worst <= $limit} break
    lappend places $worst_sample
}
set gap_count [expr {[llength $places] - $grid_count}]

# Cells
# The cells of a cluster or group are set side by side in rows of about
# the given width, centred on its place and kept inside the core, and the
# legalizer then finds them free sites close by.
proc add_cells {name masters place row_width} {
    global block db dbu row_height core
    set width_limit [expr {round($row_width * $dbu)}]
    set total 0
    foreach master_name $masters {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            fail "spare master $master_name not found"
        }
        incr total [$master getWidth]
    }
    set rows [expr {($total + $width_limit - 1) / $width_limit}]
    set block_width [expr {min($total, $width_limit)}]
    lassign $place x_place y_place
    set x0 [expr {max([$core xMin], min([$core xMax] - $block_width, $x_place - $block_width / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - $rows * $row_height, $y_place - $rows * $row_height / 2))}]
    set x $x0
    set cells {}
    set index 0
    foreach master_name $masters {
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master [format "%s_%s_%d" $name [string tolower [lindex [split $master_name _] 0]] $index]]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend cells $inst
        incr x [$master getWidth]
        if {$x - $x0 >= $width_limit} {
            set x $x0
            incr y $row_height
        }
        incr index
    }
    return $cells
}

# Inputs on tie nets, flops on their clock with D held low, SE on scan_en
# and SI on their own QN until the chains are stitched. Gates and tie
# cells are kept from every repair. Flops are not, since the tree builder
# stops on a kept flop, and the spare check shows what became of them.
set scan_enable [[$block findBTerm scan_en] getNet]
proc tie_cells {name cells place} {
    global block db spare_tie_low spare_tie_high spare_high_inputs scan_enable clock_net
    set wanted {}
    foreach inst $cells {
        set level [expr {[[$inst getMaster] getName] in $spare_high_inputs ? "high" : "low"}]
        if {$level ni $wanted} {
            lappend wanted $level
        }
    }
    set masters {}
    foreach level [lsort $wanted] {
        lappend masters [expr {$level eq "low" ? $spare_tie_low : $spare_tie_high}]
    }
    set ties [add_cells $name $masters $place 2.0]
    set nets [dict create]
    foreach level [lsort $wanted] tie $ties {
        set net [odb::dbNet_create $block ${name}_$level]
        [$tie findITerm [expr {$level eq "low" ? "L" : "H"}]] connect $net
        $tie setDoNotTouch 1
        dict set nets $level $net
    }
    foreach inst $cells {
        set master [$inst getMaster]
        set master_name [$master getName]
        if {[string match SDFH* $master_name]} {
            [$inst findITerm D] connect [dict get $nets low]
            [$inst findITerm SE] connect $scan_enable
            [$inst findITerm CLK] connect $clock_net
            set wait [odb::dbNet_create $block "scan_wait_[$inst getId]"]
            [$inst findITerm QN] connect $wait
            [$inst findITerm SI] connect $wait
            continue
        }
        set net [dict get $nets [expr {$master_name in $spare_high_inputs ? "high" : "low"}]]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                [$inst findITerm [$mterm getName]] connect $net
            }
        }
        $inst setDoNotTouch 1
    }
    dict for {level net} $nets {
        $net setDoNotTouch 1
    }
    return [concat $cells $ties]
}

set cluster_masters {}
foreach {master count} $spare_cluster {
    lappend cluster_masters {*}[lrepeat $count $master]
}
set clock_net [[$block findBTerm clk] getNet]
set spare_cells {}
set index 0
foreach place $places {
    set name [format spare_c%02d $index]
    set cells [add_cells $name $cluster_masters $place 2.8]
    lappend spare_cells {*}[tie_cells $name $cells $place]
    incr index
}
set cluster_count $index

# Register groups beside their registers
set group_report {}
dict for {group setting} $spare_groups {
    set x 0
    set y 0
    set flops 0
    foreach inst [$block getInsts] {
        if {![string match [dict get $setting registers] [$inst getName]]} continue
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] fx fy
        incr x $fx
        incr y $fy
        incr flops
    }
    if {!$flops} {
        fail "no scan flops match [dict get $setting registers]"
    }
    set place [list [expr {$x / $flops}] [expr {$y / $flops}]]
    # Bit by bit, so that each tie net serves a few whole bits
    set masters {}
    set bits [dict get $setting bits]
    for {set bit 0} {$bit < $bits} {incr bit} {
        foreach {master share} $spare_group_kinds {
            if {int(floor(($bit + 1) * $share)) > int(floor($bit * $share))} {
                lappend masters $master
            }
        }
    }
    set clock_net [[$block findBTerm [dict get $setting clock]] getNet]
    set cells [add_cells spare_$group $masters $place 12.0]
    lappend spare_cells {*}$cells

    # A tie cell for every few cells, placed among them
    set tie_index 0
    for {set first 0} {$first < [llength $cells]} {incr first $spare_tie_share} {
        set chunk [lrange $cells $first [expr {$first + $spare_tie_share - 1}]]
        set ties [tie_cells spare_${group}_tie$tie_index $chunk [[lindex $chunk 0] getLocation]]
        lappend spare_cells {*}[lrange $ties [llength $chunk] end]
        incr tie_index
    }
    lappend group_report [format "group %-10s %-5s %3d cells at (%.1f, %.1f), beside %d flops of %s" $group \
        [dict get $setting clock] [llength $cells] [expr {[lindex $place 0] / double($dbu)}] \
        [expr {[lindex $place 1] / double($dbu)}] $flops [dict get $setting registers]]
}

# Report
set kinds [dict create]
set area 0.0
foreach inst $spare_cells {
    set master [$inst getMaster]
    dict incr kinds [$master getName]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
file mkdir $build_dir/reports
set report [open $build_dir/reports/spares.txt w]
puts $report [format "clusters %d (%d on the %.0f um grid, %d in gaps over %.0f um)" $cluster_count $grid_count \
    $spare_pitch $gap_count $spare_gap_limit]
puts $report [join $group_report \n]
dict for {master count} $kinds {
    puts $report [format "%-24s %5d" $master $count]
}
puts $report [format "cells %d, area %.1f um2" [llength $spare_cells] $area]
close $report
set report [open $build_dir/reports/spares.txt]
puts [read $report]
close $report
global_connect
