# Sixteen XOR2 gates on the same two registers, more than the clusters within reach hold

set eco_registers {
}
set eco_cells {
    {{eco_case_xor_0} XOR2xp5_ASAP7_75t_L}
    {{eco_case_xor_1} XOR2xp5_ASAP7_75t_L}
    {{eco_case_xor_2} XOR2xp5_ASAP7_75t_L}
    {{eco_case_xor_3} XOR2xp5_ASAP7_75t_L}
    {{eco_case_xor_4} XOR2xp5_ASAP7_75t_L}
    {{eco_case_xor_5} XOR2xp5_ASAP7_75t_L}
    {{eco_case_xor_6} XOR2xp5_ASAP7_75t_L}
    {{eco_case_xor_7} XOR2xp5_ASAP7_75t_L}
    {{eco_case_xor_8} XOR2xp5_ASAP7_75t_L}
    {{eco_case_xor_9} XOR2xp5_ASAP7_75t_L}
    {{eco_case_xor_10} XOR2xp5_ASAP7_75t_L}
    {{eco_case_xor_11} XOR2xp5_ASAP7_75t_L}
    {{eco_case_xor_12} XOR2xp5_ASAP7_75t_L}
    {{eco_case_xor_13} XOR2xp5_ASAP7_75t_L}
    {{eco_case_xor_14} XOR2xp5_ASAP7_75t_L}
    {{eco_case_xor_15} XOR2xp5_ASAP7_75t_L}
}
set eco_nets {
    {eco_case_sum_0}
    {eco_case_sum_1}
    {eco_case_sum_2}
    {eco_case_sum_3}
    {eco_case_sum_4}
    {eco_case_sum_5}
    {eco_case_sum_6}
    {eco_case_sum_7}
    {eco_case_sum_8}
    {eco_case_sum_9}
    {eco_case_sum_10}
    {eco_case_sum_11}
    {eco_case_sum_12}
    {eco_case_sum_13}
    {eco_case_sum_14}
    {eco_case_sum_15}
}
set eco_connections {
    {{eco_case_xor_0} A existing {u_gather.index_group\[1\]$_DFF_P_} QN}
    {{eco_case_xor_0} B existing {u_gather.index_group\[2\]$_DFF_P_} QN}
    {{eco_case_xor_0} Y new {eco_case_sum_0}}
    {{eco_case_xor_1} A existing {u_gather.index_group\[1\]$_DFF_P_} QN}
    {{eco_case_xor_1} B existing {u_gather.index_group\[2\]$_DFF_P_} QN}
    {{eco_case_xor_1} Y new {eco_case_sum_1}}
    {{eco_case_xor_2} A existing {u_gather.index_group\[1\]$_DFF_P_} QN}
    {{eco_case_xor_2} B existing {u_gather.index_group\[2\]$_DFF_P_} QN}
    {{eco_case_xor_2} Y new {eco_case_sum_2}}
    {{eco_case_xor_3} A existing {u_gather.index_group\[1\]$_DFF_P_} QN}
    {{eco_case_xor_3} B existing {u_gather.index_group\[2\]$_DFF_P_} QN}
    {{eco_case_xor_3} Y new {eco_case_sum_3}}
    {{eco_case_xor_4} A existing {u_gather.index_group\[1\]$_DFF_P_} QN}
    {{eco_case_xor_4} B existing {u_gather.index_group\[2\]$_DFF_P_} QN}
    {{eco_case_xor_4} Y new {eco_case_sum_4}}
    {{eco_case_xor_5} A existing {u_gather.index_group\[1\]$_DFF_P_} QN}
    {{eco_case_xor_5} B existing {u_gather.index_group\[2\]$_DFF_P_} QN}
    {{eco_case_xor_5} Y new {eco_case_sum_5}}
    {{eco_case_xor_6} A existing {u_gather.index_group\[1\]$_DFF_P_} QN}
    {{eco_case_xor_6} B existing {u_gather.index_group\[2\]$_DFF_P_} QN}
    {{eco_case_xor_6} Y new {eco_case_sum_6}}
    {{eco_case_xor_7} A existing {u_gather.index_group\[1\]$_DFF_P_} QN}
    {{eco_case_xor_7} B existing {u_gather.index_group\[2\]$_DFF_P_} QN}
    {{eco_case_xor_7} Y new {eco_case_sum_7}}
    {{eco_case_xor_8} A existing {u_gather.index_group\[1\]$_DFF_P_} QN}
    {{eco_case_xor_8} B existing {u_gather.index_group\[2\]$_DFF_P_} QN}
    {{eco_case_xor_8} Y new {eco_case_sum_8}}
    {{eco_case_xor_9} A existing {u_gather.index_group\[1\]$_DFF_P_} QN}
    {{eco_case_xor_9} B existing {u_gather.index_group\[2\]$_DFF_P_} QN}
    {{eco_case_xor_9} Y new {eco_case_sum_9}}
    {{eco_case_xor_10} A existing {u_gather.index_group\[1\]$_DFF_P_} QN}
    {{eco_case_xor_10} B existing {u_gather.index_group\[2\]$_DFF_P_} QN}
    {{eco_case_xor_10} Y new {eco_case_sum_10}}
    {{eco_case_xor_11} A existing {u_gather.index_group\[1\]$_DFF_P_} QN}
    {{eco_case_xor_11} B existing {u_gather.index_group\[2\]$_DFF_P_} QN}
    {{eco_case_xor_11} Y new {eco_case_sum_11}}
    {{eco_case_xor_12} A existing {u_gather.index_group\[1\]$_DFF_P_} QN}
    {{eco_case_xor_12} B existing {u_gather.index_group\[2\]$_DFF_P_} QN}
    {{eco_case_xor_12} Y new {eco_case_sum_12}}
    {{eco_case_xor_13} A existing {u_gather.index_group\[1\]$_DFF_P_} QN}
    {{eco_case_xor_13} B existing {u_gather.index_group\[2\]$_DFF_P_} QN}
    {{eco_case_xor_13} Y new {eco_case_sum_13}}
    {{eco_case_xor_14} A existing {u_gather.index_group\[1\]$_DFF_P_} QN}
    {{eco_case_xor_14} B existing {u_gather.index_group\[2\]$_DFF_P_} QN}
    {{eco_case_xor_14} Y new {eco_case_sum_14}}
    {{eco_case_xor_15} A existing {u_gather.index_group\[1\]$_DFF_P_} QN}
    {{eco_case_xor_15} B existing {u_gather.index_group\[2\]$_DFF_P_} QN}
    {{eco_case_xor_15} Y new {eco_case_sum_15}}
}
set eco_ports {
}
