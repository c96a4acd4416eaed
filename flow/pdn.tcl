# Power grid: M1 rails, M8 and M9 mesh

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
read_db $build_dir/pins.odb

add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power $power_net -ground $ground_net

# Strap positions
# The stacks from the rails and the macros stop on minimum-width M7
# straps. These are centred on tracks that the top level does not own
# (pdngen's offset gives a strap's centre), and the pitch keeps that
# phase, so the reserved tracks stay clear of the grid.
set block [ord::get_db_block]
set reserved [[ord::get_db_tech] findLayer $reserved_layer]
set track_xs [[$block findTrackGrid $reserved] getGridX]
set track_pitch [expr {([lindex $track_xs 1] - [lindex $track_xs 0]) / 1000.0}]
set phase_width [expr {2 * $reserved_track_step * $track_pitch}]
set strap_pitch [expr {round($strap_pitch / $phase_width) * $phase_width}]
set core_left [expr {[[$block getCoreArea] xMin] / 1000.0}]
set index [expr {int(ceil(($core_left + $strap_pitch / 4 - [lindex $track_xs 0] / 1000.0) / $track_pitch))}]
while {$index % $reserved_track_step != 1} {
    incr index
}
set stack_width [expr {[$reserved getWidth] / 1000.0}]
set stack_offset [expr {[lindex $track_xs $index] / 1000.0 - $core_left}]

# Core grid
# M8 and M9 form the mesh, and the M9 straps are the block's supply pins.
# The stacks from the rails end on M7, below M8, because M8 runs
# parallel to the rails and covers rails of the other net.
define_pdn_grid -name core_grid -voltage_domains Core -pins M9 -starts_with POWER
foreach layer $rail_layers {
    add_pdn_stripe -grid core_grid -layer $layer -width $rail_width -followpins
}
add_pdn_stripe -grid core_grid -layer $reserved_layer -width $stack_width -pitch $strap_pitch -offset $stack_offset -extend_to_boundary
add_pdn_stripe -grid core_grid -layer M8 -width $mesh_width -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}] -extend_to_boundary
add_pdn_stripe -grid core_grid -layer M9 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core_grid -layers $rail_layers
add_pdn_connect -grid core_grid -layers [list [lindex $rail_layers end] $reserved_layer]
add_pdn_connect -grid core_grid -layers [list $reserved_layer M8] -cut_pitch $stack_cut_pitch
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch $stack_cut_pitch

# Macro grids
# The macros' supply pins are M4 stripes under the core grid. Stacks join
# them to the M7 straps, which lie close enough that every macro has at
# least one of each net above it.
define_pdn_grid -name ring_grid -voltage_domains Core -macro -cells $ring_master -halo 0
add_pdn_connect -grid ring_grid -layers [list $macro_pin_layer $reserved_layer]

# A bank is 8.4 um wide and lies under one M7 strap of each net. Fed by
# that strap's single-cut stacks, its 7.9 mW (Liberty's and the 2 mW
# budget) dropped 5.8% on VDD and 6.7% on VSS. M5 and M6 stripes over
# the bank spread the current over many stacks.
define_pdn_grid -name bank_grid -voltage_domains Core -macro -cells $bank_master -halo 0
foreach {layer width} $bank_strap_widths {
    add_pdn_stripe -grid bank_grid -layer $layer -width $width -pitch $bank_strap_pitch -offset [expr {$bank_strap_pitch / 4}]
}
add_pdn_connect -grid bank_grid -layers [list $macro_pin_layer $reserved_layer]
add_pdn_connect -grid bank_grid -layers [list $macro_pin_layer M5] -cut_pitch $stack_cut_pitch
add_pdn_connect -grid bank_grid -layers {M5 M6} -cut_pitch $stack_cut_pitch
add_pdn_connect -grid bank_grid -layers [list M6 $reserved_layer] -cut_pitch $stack_cut_pitch

pdngen

# Check
foreach net [list $power_net $ground_net] {
    if {[catch {check_power_grid -net $net} message]} {
        fail "supply net $net: $message"
    }
}
check_supply_pins

write_db $build_dir/pdn.odb
