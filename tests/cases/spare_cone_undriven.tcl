# An inverter on the index port whose input net no cell of the patch drives

set eco_registers {
}
set eco_cells {
    {{eco_case_not} INVx1_ASAP7_75t_L}
}
set eco_nets {
    {eco_gone}
    {eco_case_port}
}
set eco_connections {
    {{eco_case_not} A new {eco_gone}}
    {{eco_case_not} Y new {eco_case_port}}
}
set eco_ports {
    {{m_index_tdata[124]} {eco_case_port}}
}
