# Netlist of the placed DEF, scan ports included

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
    read_lef $lef
}
foreach master $::env(MACROS) {
    read_lef $platform_dir/lef/$master.lef
}
read_def $::env(PLACED_DEF)

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
