# An AND3 gate, a function that no spare kind has, ahead of an inverter

set eco_registers {
}
set eco_cells {
    {{eco_case_and} AND3x1_ASAP7_75t_L}
    {{eco_case_not} INVx1_ASAP7_75t_L}
}
set eco_nets {
    {eco_case_all}
    {eco_case_none}
}
set eco_connections {
    {{eco_case_and} A existing {u_gather.index_group\[1\]$_DFF_P_} QN}
    {{eco_case_and} B existing {u_gather.index_group\[2\]$_DFF_P_} QN}
    {{eco_case_and} C existing {u_gather.index_group\[3\]$_DFF_P_} QN}
    {{eco_case_and} Y new {eco_case_all}}
    {{eco_case_not} A new {eco_case_all}}
    {{eco_case_not} Y new {eco_case_none}}
}
set eco_ports {
}
