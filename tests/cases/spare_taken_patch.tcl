# One new register, mapped by tests/cases/spare_taken_map.tcl onto a working register

set eco_registers {
    {{eco_case_flop} DFFHQNx1_ASAP7_75t_L {u_gather.u_index_gate.u_icg}}
}
set eco_cells {
}
set eco_nets {
    {eco_case_out}
}
set eco_connections {
    {{eco_case_flop} D existing {u_gather.index_group\[1\]$_DFF_P_} QN}
    {{eco_case_flop} QN new {eco_case_out}}
}
set eco_ports {
}
