# A mapping onto a register of the design, whose D input is on logic, not on a tie net

set spare_cells {
    {{eco_case_flop} {u_gather.index_group\[2\]$_DFF_P_} 0.0}
}
set spare_clocks {
}
set spare_scan_buffers {
}
set spare_ties {
}
