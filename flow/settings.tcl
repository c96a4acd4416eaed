# Orpiment-GOB layout settings, shared by every stage
# Names in capitals are those of the OpenROAD flow scripts.

set flow_dir [file dirname [file normalize [info script]]]
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set build_dir [expr {[info exists ::env(FLOW_BUILD_DIR)] ? $::env(FLOW_BUILD_DIR) : "build/flow"}]
set thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# Design
set DESIGN_NAME orpiment_gob
set ring_master fakeram_256x128
set bank_master fakeregfile_64x64
set macro_masters [list $ring_master $bank_master]
set macro_pin_layer M4

# Libraries
# Flops and clock gates come from the LVT library alone, so every register
# is LVT. Logic may take LVT, RVT or SLVT.
set logic_vts {L R SL}
proc corner_libraries {corner} {
    global platform_dir logic_vts macro_masters
    set lib_dir $platform_dir/lib/NLDM
    set files [list $lib_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib]
    foreach vt $logic_vts {
        foreach group {INVBUF SIMPLE AO OA} {
            set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
            lappend files $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${date}.lib.gz
        }
    }
    foreach master $macro_masters {
        lappend files $lib_dir/$master.lib
    }
    return $files
}

set TECH_LEF $platform_dir/lef/asap7_tech_1x_201209.lef
set SC_LEF {}
foreach vt $logic_vts {
    lappend SC_LEF $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set ADDITIONAL_LEFS {}
foreach master $macro_masters {
    lappend ADDITIONAL_LEFS $platform_dir/lef/$master.lef
}

# Cells kept out of synthesis and repair
# DFFHQx4 and the falling-edge flops have no scan twin, and the scan flops
# only come in through the swap after the floorplan.
set DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL*}
set TIEHI_CELL_AND_PORT {TIEHIx1_ASAP7_75t_L H}
set TIELO_CELL_AND_PORT {TIELOx1_ASAP7_75t_L L}

# Floorplan
set PLACE_SITE asap7sc7p5t
set CORE_UTILIZATION 52
set core_width_over_height 1.5
set min_core_width 194.0
set CORE_MARGIN 2.16

# The outline was fixed at RTL freeze from the synthesis of the frozen RTL
# (44,703 cells and 6,554 um2 of macros at 51.9%). The floorplan still
# reports the utilization that the netlist gives in it.
set frozen_core_width 202.824
set frozen_core_height 135.540

# Macros
set pin_channel_width 12.0
set MACRO_ROWS_HALO_X 2.0
set MACRO_ROWS_HALO_Y 2.0
set TAP_CELL_NAME TAPCELL_ASAP7_75t_L
set tap_distance 25

# Pins
set IO_PLACER_H M4
set IO_PLACER_V M5
set pin_corner_avoidance 5.0

# Power grid
set power_net VDD
set ground_net VSS
# The rails are doubled on M2. On M1 alone a rail is fed only every 5 um
# through 0.018 um of metal, and two macro clock buffers in a channel
# row dropped 2.8% on VSS.
set rail_layers {M1 M2}
set rail_width 0.018
set strap_width 0.8
set strap_pitch 5.0
set mesh_width 1.6
set mesh_pitch 10.0
set stack_cut_pitch 0.114
set bank_strap_widths {M5 0.408 M6 0.416}
set bank_strap_pitch 1.2
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Routing
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7
set MIN_CLK_ROUTING_LAYER M4
set reserved_layer M7
set reserved_track_step 3
set ROUTING_LAYER_ADJUSTMENTS {M2-M7 0.25}
set congestion_iterations 100
set antenna_ratio_margin 10
set droute_end_iter 64

# Scan
set scan_twins {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_chain_count 16
set synchronizer_first_stage {*.stage1*}

# Placement
set PLACE_DENSITY 0.62
# The repairs time paths as sign-off does, so the setup margin that we keep
# for the chip top is set here. Repair does not bring every path up to its
# margin: with 25, one run ended at +17 ps in the flow, and with 40 at +45.
set SETUP_SLACK_MARGIN 40
set port_buffer BUFx2_ASAP7_75t_L

# Clock tree
set clock_gate_pattern ICG*
set clock_wire_layer M5
set CTS_BUF_LIST {BUFx12f_ASAP7_75t_L}
set CTS_ROOT_BUF BUFx12f_ASAP7_75t_L
set clock_skew_limit 40
# A subtree whose registers' mean arrival at SS lies further than this
# from its clock's mean (ps) is moved, about half a tree buffer.
set subtree_lateness_limit 14.0
set clock_balance_rounds 2
set clock_delay_cells {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set HOLD_SLACK_MARGIN 2

# Fill
# Each Vt has fillers of its own, which the legalizer pairs with the
# implant of the cells beside a gap.
set FILL_CELLS {}
foreach vt $logic_vts {
    lappend FILL_CELLS FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# ECO
# Sign-off corners. The kit has one set of extraction rules, so a single
# extraction serves all three.
set eco_corners {ss tt ff}
# Hold at FF should reach 10 ps by the sign-off timer. The flow reads the
# ends near that margin up to 1.3 ps better than sign-off does (a ring
# macro's ce_in ended at +9.8 ps at sign-off with a margin of 11), so the
# repair aims at 12.
set eco_hold_margin 12
set eco_rounds 3

# Shared steps
proc read_views {corners} {
    global TECH_LEF SC_LEF ADDITIONAL_LEFS
    foreach lef [concat [list $TECH_LEF] $SC_LEF $ADDITIONAL_LEFS] {
        read_lef $lef
    }
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            foreach lib [corner_libraries [string toupper $corner]] {
                read_liberty -corner $corner $lib
            }
        }
    } else {
        foreach lib [corner_libraries [string toupper [lindex $corners 0]]] {
            read_liberty $lib
        }
    }
}

# The platform's values stop short of M8 and M9, which carry the grid.
proc set_wire_values {} {
    global platform_dir m8_resistance m9_resistance
    source $platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance $m8_resistance
    set_layer_rc -layer M9 -resistance $m9_resistance
}

proc macro_instances {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Cell counts and areas by class. Buffers and tie cells do not count as
# logic cells. Masters named in twins are counted at their twin's area.
proc cell_figures {{twins {}}} {
    set db [ord::get_db]
    set counts [dict create synth_cells 0 logic_cells 0 flops 0 clock_gates 0 macros 0 slvt_cells 0 rvt_cells 0 lvt_cells 0]
    set areas [dict create flops 0.0 clock_gates 0.0 buffers 0.0 logic 0.0 macros 0.0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[dict exists $twins $name]} {
            set master [$db findMaster [dict get $twins $name]]
        }
        set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        if {[$master isBlock]} {
            dict incr counts macros
            dict set areas macros [expr {[dict get $areas macros] + $area}]
            continue
        }
        if {![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        dict incr counts synth_cells
        foreach {suffix key} {_SL slvt_cells _R rvt_cells _L lvt_cells} {
            if {[string match *$suffix $name]} {
                dict incr counts $key
                break
            }
        }
        if {[regexp {^(DFF|SDF)} $name]} {
            set class flops
            dict incr counts flops
        } elseif {[string match ICG* $name]} {
            set class clock_gates
            dict incr counts clock_gates
        } elseif {[regexp {^(BUF|HB|TIE)} $name]} {
            set class buffers
        } else {
            set class logic
        }
        if {$class ne "buffers"} {
            dict incr counts logic_cells
        }
        dict set areas $class [expr {[dict get $areas $class] + $area}]
    }
    return [list $counts $areas]
}

proc write_figures {channel counts areas} {
    dict for {key value} $counts {
        puts $channel [format "%-18s %10d" $key $value]
    }
    dict for {key value} $areas {
        puts $channel [format "%-18s %10.1f um2" area_$key $value]
    }
    foreach key {slvt rvt lvt} {
        puts $channel [format "%-18s %10.1f %%" ${key}_share [expr {100.0 * [dict get $counts ${key}_cells] / max(1, [dict get $counts synth_cells])}]]
    }
}

# Every query of the SDC must find something, so a name that matches
# nothing stops the stage instead of dropping its constraint.
proc read_constraints {sdc_file} {
    set ::unmatched_queries {}
    set commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach command $commands {
        rename ::$command ::sdc_query_$command
        proc ::$command {args} [string map [list QUERY $command] {
            set found [::sdc_query_QUERY {*}$args]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                lappend ::unmatched_queries "QUERY $args"
            }
            return $found
        }]
    }
    read_sdc $sdc_file
    foreach command $commands {
        rename ::$command {}
        rename ::sdc_query_$command ::$command
    }
    if {[llength $::unmatched_queries]} {
        fail "[file tail $sdc_file] names objects that do not exist: [join $::unmatched_queries {; }]"
    }
}

proc check_constrained {} {
    if {![check_setup -unconstrained_endpoints -verbose]} {
        fail "some endpoints are not constrained"
    }
}

proc check_supply_pins {} {
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
}

# Hold repair in shift mode as well. The functional constraints hold
# scan_en and scan_in at 0, which leaves the scan paths untimed, so both
# are freed while the body runs. The scan inputs' 4 ns budget is a shift
# budget, and their setup against the functional clock is set aside.
proc with_scan_paths {body} {
    unset_case_analysis [get_ports {scan_en scan_in*}]
    set_false_path -setup -from [get_ports scan_in*]
    uplevel 1 $body
    unset_path_exceptions -setup -from [get_ports scan_in*]
    set_case_analysis 0 [get_ports {scan_en scan_in*}]
}

# A hook folder may add a tool's own steps at named points of a stage.
proc run_hook {name} {
    if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
        uplevel #0 [list source $::env(FLOW_HOOKS)/$name.tcl]
    }
}

proc fail {message} {
    puts stderr "FLOW-FAIL: $message"
    exit 1
}

# A derivative layout reads its own settings after these, and a
# derivative of a derivative after those of its base.
if {[info exists ::env(FLOW_VARIANT)]} {
    foreach variant $::env(FLOW_VARIANT) {
        source [file join $flow_dir $variant.tcl]
    }
}
