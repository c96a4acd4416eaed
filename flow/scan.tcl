# Scan flops

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
read_db $build_dir/reserve.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    fail "scan_en has no net"
}

# Swap
# Every DFFHQN takes its scan twin. The reset synchronizers' first two
# stages are DFFASRHQN, which has no twin and stays. Their two plain stages
# and the flops of the data synchronizers stay plain too, so that a first
# stage feeds its second stage and nothing else. SI is joined when the
# chains are stitched after global placement.
set synchronizer_flops {*.u_sync.stage* u_*_reset.assert_stage*}
proc is_synchronizer_flop {name} {
    foreach pattern $::synchronizer_flops {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} continue
    set inst_name [$inst getName]
    if {[is_synchronizer_flop $inst_name]} {
        incr kept
        continue
    }
    set twin [$db findMaster [dict get $scan_twins $master_name]]
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

set plain 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match DFF* $master_name] && ![string match DFFASRHQN* $master_name]
        && ![is_synchronizer_flop [$inst getName]]} {
        incr plain
    }
}
if {$plain} {
    fail "$plain flops have no scan twin"
}
puts "scan: $swapped flops swapped to their scan twins, $kept synchronizer flops kept plain"

global_connect
check_supply_pins

write_db $build_dir/scan.odb
