# Outline, rows and tracks of the compact derivative

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_views ss
read_verilog $::env(FLOW_NETLIST)
link_design $DESIGN_NAME
read_constraints $::env(FLOW_SDC)
check_constrained

# Netlist figures
# Flops count at their scan twin's area, as for release 1.x.
set db [ord::get_db]
set block [ord::get_db_block]
lassign [cell_figures $scan_twins] counts areas
set cell_area [expr {[dict get $areas flops] + [dict get $areas clock_gates] + [dict get $areas buffers] + [dict get $areas logic]}]
set macro_area [dict get $areas macros]

# Outline
# Width in whole sites, height in an even number of rows. Once fixed, the
# outline is given by compact_core_width and compact_core_height.
foreach lib [$db getLibs] {
    set site [$lib findSite $PLACE_SITE]
    if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / 1000.0}]
set row_height [expr {[$site getHeight] / 1000.0}]
set core_area [expr {($cell_area + $macro_area) / ($CORE_UTILIZATION / 100.0)}]
set core_width [expr {sqrt($core_area * $core_width_over_height)}]
set core_width [expr {int(ceil($core_width / $site_width)) * $site_width}]
set row_count [expr {int(ceil($core_area / $core_width / $row_height))}]
if {$row_count % 2} {
    incr row_count
}
set core_height [expr {$row_count * $row_height}]
if {[info exists compact_core_width]} {
    set core_width $compact_core_width
    set core_height $compact_core_height
}

set die_width [expr {$core_width + 2 * $CORE_MARGIN}]
set die_height [expr {$core_height + 2 * $CORE_MARGIN}]
initialize_floorplan -site $PLACE_SITE \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $CORE_MARGIN $CORE_MARGIN [expr {$CORE_MARGIN + $core_width}] [expr {$CORE_MARGIN + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Report
file mkdir $build_dir/reports
set die [$block getDieArea]
set report [open $build_dir/reports/floorplan.txt w]
write_figures $report $counts $areas
puts $report [format "%-18s %10.3f um" core_width $core_width]
puts $report [format "%-18s %10.3f um" core_height $core_height]
puts $report [format "%-18s %10.3f um" die_width [expr {[$die dx] / 1000.0}]]
puts $report [format "%-18s %10.3f um" die_height [expr {[$die dy] / 1000.0}]]
puts $report [format "%-18s %10.1f um2" die_area [expr {[$die dx] * [$die dy] / 1e6}]]
puts $report [format "%-18s %10.2f" core_aspect [expr {$core_width / $core_height}]]
puts $report [format "%-18s %10.1f %%" utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report
set report [open $build_dir/reports/floorplan.txt]
puts [read $report]
close $report

write_db $build_dir/floorplan.odb
