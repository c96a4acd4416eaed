# Synthesis of a metal-only change onto the spare cells' functions

source [file join [file dirname [info script]] .. flow settings.tcl]

set rtl_files $::env(FLOW_RTL)
set top $::env(FLOW_TOP)
set netlist $::env(FLOW_NETLIST)
set report_dir $::env(FLOW_REPORTS)
file mkdir $report_dir

set_thread_count $thread_count

# Libraries
# The spares are LVT, so only the LVT libraries are read.
set lib_dir $platform_dir/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach group {INVBUF SIMPLE AO OA} {
    set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_${date}.lib.gz
}

# Only the spare kinds may be used. DFFHQNx1 stands for the spare SDFHx1,
# whose scan pins stay in their chain. Tie cells are barred as well,
# because a constant must come from a spare tie net, and synthesis would
# otherwise tie pins through a cell that no spare provides.
set spare_cells {
    INVx1_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2xp5_ASAP7_75t_L NOR2xp33_ASAP7_75t_L
    AOI22xp5_ASAP7_75t_L OAI22xp5_ASAP7_75t_L XOR2xp5_ASAP7_75t_L AO22x1_ASAP7_75t_L
    DFFHQNx1_ASAP7_75t_L
}
set_dont_use *
unset_dont_use $spare_cells
set_port_buffer -none

read_rtl -top $top {*}$rtl_files

# Registers stay as written, under their own names and polarity, so that
# the patch can name them as the whole design's netlist does.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design $top

if {[catch {synthesize} message]} {
    fail "no netlist of spare kinds for $top: [lindex [split $message \n] 0]"
}

report_results > $report_dir/results.txt
report_cell_usage -flat > $report_dir/cells.txt
report_cell_usage -flat
write_netlist -flat $netlist
