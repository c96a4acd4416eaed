// Release 2.1 cut down to the index gate, with one inverter too many between
// the reset synchronizer and the enable OR2

module orpiment_gob (clk, rst_n, test_mode, scan_en, m_index_tdata);
 input clk;
 input rst_n;
 input test_mode;
 input scan_en;
 output [127:124] m_index_tdata;

 DFFASRHQNx1_ASAP7_75t_L \u_core_reset.stage2$_DFF_PN1_  (.CLK(clk), .D(stage1), .QN(stage2_n), .RESETN(rst_n), .SETN(rst_n));
 AO22x1_ASAP7_75t_SL \u_core_reset.u_bypass  (.A1(test_mode), .A2(rst_n), .B1(functional), .B2(stage2_n), .Y(_012092_));
 BUFx6f_ASAP7_75t_SL rebuffer1855 (.A(_012092_), .Y(net1855));
 INVx3_ASAP7_75t_SL rebuffer9664 (.A(net1855), .Y(net8085));
 BUFx4_ASAP7_75t_R rebuffer1844 (.A(net8085), .Y(net1844));
 SDFHx1_ASAP7_75t_L \u_gather.next_valid$_SDFF_PP0_  (.CLK(clk), .D(next_next), .QN(net8029), .SE(scan_en), .SI(scan_chain));
 OR2x2_ASAP7_75t_SL _050390_ (.A(net1844), .B(net8029), .Y(_012906_));
 ICGx6p67DC_ASAP7_75t_L \u_gather.u_index_gate.u_icg  (.GCLK(_011933_), .CLK(clk), .ENA(_012906_), .SE(scan_en));
 TIELOx1_ASAP7_75t_L _082777_ (.L(_049214_));
 BUFx2_ASAP7_75t_L _082779_ (.A(_049214_), .Y(m_index_tdata[124]));
 BUFx2_ASAP7_75t_L _082780_ (.A(_049214_), .Y(m_index_tdata[125]));
 BUFx2_ASAP7_75t_L _082781_ (.A(_049214_), .Y(m_index_tdata[126]));
 BUFx2_ASAP7_75t_L _082782_ (.A(_049214_), .Y(m_index_tdata[127]));
endmodule
