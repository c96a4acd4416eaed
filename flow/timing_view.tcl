# Hand-off timing views at one corner: Liberty and integration constraints

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# One corner alone in the session. With both loaded, the fast model
# would get the slow clock-to-output times.
set corner $::env(FLOW_VIEW_CORNER)
read_views [list $corner]
read_db $build_dir/final.odb
run_hook views_start
set ::clock_tree_built 1

# Clock ports without a driving cell
# The model's arcs and clock insertion then start at the clock pins,
# where the top level's tree ends. A driving cell there would put its own
# delay into every arc.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_name $source]
        }
    }
    set ports {}
    foreach port [lindex $args end] {
        if {[get_name $port] ni $clock_ports} {
            lappend ports $port
        }
    }
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
}
read_constraints $::env(FLOW_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

set views_dir [expr {[info exists ::env(FLOW_VIEWS_DIR)] ? $::env(FLOW_VIEWS_DIR) : "$build_dir/views"}]
set top [[ord::get_db_block] getName]
set_wire_values
read_spef $views_dir/${top}_$corner.spef

# Integration constraints
# The port budgets count from the mean clock arrival at the registers,
# which each delay now carries as a number instead of a reference pin.
# An input delay gains that arrival and an output delay loses it, since
# an output's external delay counts back from the capturing edge.
set means [dict create]
foreach clock [all_clocks] {
    dict set means [get_name $clock] [mean_clock_arrival [get_name $clock]]
}
set written $views_dir/${top}_${corner}_written.sdc
write_sdc $written
set source_file [open $written]
set sdc_lines [split [string trimright [read $source_file]] \n]
close $source_file
file delete $written

set sdc [open $views_dir/${top}_$corner.sdc w]
puts $sdc "# Made by make views (flow/timing_view.tcl) from [file tail $::env(FLOW_SDC)] and the final layout of $top"
puts $sdc "# Corner [string toupper $corner], times in ps and loads in fF"
puts $sdc "# Port delays count from the mean clock arrival at the registers:"
dict for {clock mean} $means {
    puts $sdc [format "#   %s %.2f ps" $clock $mean]
}
puts $sdc "# The reasons for the exceptions and the case analysis are in the document"
puts $sdc "# Orpiment-GOB integration, section Constraints."
set delay_pattern {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{([^\}]+)\}\](.*) -reference_pin \[get_pins \{[^\}]+\}\](.*)$}
foreach line $sdc_lines {
    if {[string match "# generated-by*" $line] || [string match "# libraries:*" $line]} continue
    if {[regexp $delay_pattern $line -> direction delay clock options objects]} {
        set mean [dict get $means $clock]
        set delay [expr {$direction eq "input" ? $delay + $mean : $delay - $mean}]
        set line [format "set_%s_delay %.2f -clock \[get_clocks {%s}\]%s%s" $direction $delay $clock $options $objects]
    }
    if {[string match *-reference_pin* $line]} {
        fail "the integration constraints keep a reference pin: $line"
    }
    puts $sdc $line
}
close $sdc

# Timing model
# The first line names the make target instead of the writer, and the
# writer's own comments are left out.
set model $views_dir/${top}_$corner.lib
write_timing_model -library_name ${top}_$corner $model
set model_file [open $model]
set model_lines [split [string trimright [read $model_file]] \n]
close $model_file
if {![string match "/\\* generated-by*" [lindex $model_lines 0]]} {
    fail "the timing model does not begin with its writer's line"
}
set model_file [open $model w]
puts $model_file "/* Made by make views (flow/timing_view.tcl) from the final layout of $top at [string toupper $corner] */"
foreach line [lrange $model_lines 1 end] {
    if {![regexp {^\s*/\*.*\*/\s*$} $line]} {
        puts $model_file $line
    }
}
close $model_file
