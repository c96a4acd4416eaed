# Synthesis of orpiment_gob at the slow corner

source [file join [file dirname [info script]] .. flow settings.tcl]

set rtl_files $::env(FLOW_RTL)
set sdc_file $::env(FLOW_SDC)
set netlist $::env(FLOW_NETLIST)
set report_dir $::env(FLOW_REPORTS)
file mkdir $report_dir

set_thread_count $thread_count

# Libraries
# The standard cells go first so that their units (ps, fF) hold, and the
# macros last.
foreach lib [corner_libraries SS] {
    read_liberty $lib
}
set_dont_use $DONT_USE_CELLS
foreach lef [concat [list $TECH_LEF] $SC_LEF $ADDITIONAL_LEFS] {
    read_lef $lef
}
source $platform_dir/setRC.tcl

# Sources
set parameters {}
if {[info exists ::env(FLOW_LANES)] && $::env(FLOW_LANES) ne ""} {
    lappend parameters -parameter LANES=$::env(FLOW_LANES)
}
read_rtl -top $DESIGN_NAME {*}$parameters {*}$rtl_files

# Registers stay as written, under their own names and polarity, so that
# the sign-off RTL check and equivalence can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_tie_cells -high $TIEHI_CELL_AND_PORT -low $TIELO_CELL_AND_PORT

link_design $DESIGN_NAME
read_sdc -read_dir /opt/signoff $sdc_file

# Instantiated clock gates
# Gates whose enable synthesis can prove constant would be dropped.
set_dont_touch [get_cells -hierarchical *u_icg*]

synthesize -stages $::env(FLOW_STAGES)

report_results > $report_dir/synth_results.txt
report_results
report_cell_usage -flat > $report_dir/synth_cells.txt
report_checks -path_count 20 -group_path_count 20 > $report_dir/synth_paths.txt
write_netlist $netlist
