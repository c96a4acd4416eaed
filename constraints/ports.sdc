# Port drivers, loads and budgets (ps, fF)

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

set_load 4 [get_ports s_iq_tready]
set_load 10 [get_ports {m_beam_tdata* m_beam_tvalid m_beam_tlast m_index_tdata* m_index_tvalid m_index_tlast}]
set_load 4 [get_ports {apb_prdata* apb_pready apb_pslverr scan_out*}]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set apb_arrival [at_mean_arrival pclk]

# West edge, IQ input stream
set west_inputs [get_ports {s_iq_tdata* s_iq_tvalid s_iq_tlast s_iq_tuser}]
set_input_delay {*}$core_arrival -max 380 $west_inputs
set_input_delay {*}$core_arrival -min 0 $west_inputs
set_output_delay {*}$core_arrival -max 380 [get_ports s_iq_tready]
set_output_delay {*}$core_arrival -min 0 [get_ports s_iq_tready]

# East edge, beam and index streams
set east_inputs [get_ports {m_beam_tready m_index_tready}]
set east_outputs [get_ports {m_beam_tdata* m_beam_tvalid m_beam_tlast m_index_tdata* m_index_tvalid m_index_tlast}]
set_input_delay {*}$core_arrival -max 420 $east_inputs
set_input_delay {*}$core_arrival -min 0 $east_inputs
set_output_delay {*}$core_arrival -max 420 $east_outputs
set_output_delay {*}$core_arrival -min 0 $east_outputs

# South edge, APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_arrival -max 4000 $apb_inputs
set_input_delay {*}$apb_arrival -min 0 $apb_inputs
set_output_delay {*}$apb_arrival -max 4000 $apb_outputs
set_output_delay {*}$apb_arrival -min 0 $apb_outputs

# South edge, scan ports at 40% of the shift period each way. A chain runs on clk or on pclk alone, so
# every scan port is timed against both, and its paths to the other clock fall under the crossing bound.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core_arrival -max 4000 $scan_inputs
set_input_delay {*}$core_arrival -min 0 $scan_inputs
set_input_delay {*}$apb_arrival -max 4000 -add_delay $scan_inputs
set_input_delay {*}$apb_arrival -min 0 -add_delay $scan_inputs
set_output_delay {*}$core_arrival -max 4000 $scan_outputs
set_output_delay {*}$core_arrival -min 0 $scan_outputs
set_output_delay {*}$apb_arrival -max 4000 -add_delay $scan_outputs
set_output_delay {*}$apb_arrival -min 0 -add_delay $scan_outputs
