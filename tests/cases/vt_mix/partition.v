module vt_partition (a,
    y);
 input a;
 output y;

 INVx1_ASAP7_75t_L cell_0 (.A(a),
    .Y());
 INVx1_ASAP7_75t_L cell_1 (.A(a),
    .Y());
 INVx1_ASAP7_75t_L cell_2 (.A(a),
    .Y());
 INVx1_ASAP7_75t_L cell_3 (.A(a),
    .Y());
 INVx1_ASAP7_75t_L cell_4 (.A(a),
    .Y());
 BUFx2_ASAP7_75t_R cell_5 (.A(a),
    .Y());
 BUFx2_ASAP7_75t_R cell_6 (.A(a),
    .Y());
 BUFx2_ASAP7_75t_R cell_7 (.A(a),
    .Y());
 INVx1_ASAP7_75t_SL cell_8 (.A(a),
    .Y());
 INVx1_ASAP7_75t_SL cell_9 (.A(a),
    .Y());
 FILLERxp5_ASAP7_75t_SL FILLER_0 ();
 FILLERxp5_ASAP7_75t_SL FILLER_1 ();
 FILLERxp5_ASAP7_75t_SL FILLER_2 ();
 FILLERxp5_ASAP7_75t_SL FILLER_3 ();
 FILLERxp5_ASAP7_75t_SL FILLER_4 ();
 FILLERxp5_ASAP7_75t_SL FILLER_5 ();
 FILLERxp5_ASAP7_75t_SL FILLER_6 ();
 FILLERxp5_ASAP7_75t_SL FILLER_7 ();
 FILLERxp5_ASAP7_75t_SL FILLER_8 ();
 FILLERxp5_ASAP7_75t_SL FILLER_9 ();
 FILLERxp5_ASAP7_75t_SL FILLER_10 ();
 FILLERxp5_ASAP7_75t_SL FILLER_11 ();
 DECAPx2_ASAP7_75t_SL FILLER_12 ();
 DECAPx2_ASAP7_75t_SL FILLER_13 ();
 DECAPx2_ASAP7_75t_SL FILLER_14 ();
 DECAPx2_ASAP7_75t_SL FILLER_15 ();
 TAPCELL_ASAP7_75t_L FILLER_16 ();
 TAPCELL_ASAP7_75t_L FILLER_17 ();
endmodule
