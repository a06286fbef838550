module chain_sample (clk,
    aux_clk,
    scan_en,
    test_mode,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input aux_clk;
 input scan_en;
 input test_mode;
 input data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire gated_clk;
 wire enable;
 wire a_qn;
 wire b_qn;
 wire b_buf;
 wire c_qn;
 wire d_qn;
 wire lockup_q;
 wire e_qn;
 wire f_qn;
 wire g_qn;

 TIELOx1_ASAP7_75t_L tie_enable (.L(enable));
 ICGx1_ASAP7_75t_L u_gate (.ENA(enable),
    .SE(scan_en),
    .CLK(clk),
    .GCLK(gated_clk));

 SDFHx1_ASAP7_75t_L \a_reg$_DFF_P_  (.CLK(clk),
    .QN(a_qn),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L \b_reg$_DFF_P_  (.CLK(gated_clk),
    .QN(b_qn),
    .D(a_qn),
    .SE(scan_en),
    .SI(a_qn));
 BUFx2_ASAP7_75t_R hold_buffer (.A(b_qn),
    .Y(b_buf));
 SDFHx1_ASAP7_75t_L \c_reg$_DFF_P_  (.CLK(clk),
    .QN(c_qn),
    .D(b_qn),
    .SE(scan_en),
    .SI(b_buf));

 SDFHx1_ASAP7_75t_L \d_reg$_DFF_P_  (.CLK(aux_clk),
    .QN(d_qn),
    .D(c_qn),
    .SE(scan_en),
    .SI(scan_in[1]));
 DLLx1_ASAP7_75t_L scan_lockup (.CLK(aux_clk),
    .D(d_qn),
    .Q(lockup_q));
 SDFHx1_ASAP7_75t_L \e_reg$_DFF_P_  (.CLK(clk),
    .QN(e_qn),
    .D(d_qn),
    .SE(scan_en),
    .SI(lockup_q));
 SDFHx1_ASAP7_75t_L \f_reg$_DFF_P_  (.CLK(clk),
    .QN(f_qn),
    .D(e_qn),
    .SE(scan_en),
    .SI(lockup_q));
 SDFHx1_ASAP7_75t_L \g_reg$_DFF_P_  (.CLK(gated_clk),
    .QN(g_qn),
    .D(f_qn),
    .SE(scan_en),
    .SI(f_qn));
 FILLER_ASAP7_75t_L FILLER_0 ();
 TAPCELL_ASAP7_75t_L TAP_0 ();

 assign data_out = g_qn;
 assign scan_out[0] = c_qn;
 assign scan_out[1] = g_qn;
endmodule
