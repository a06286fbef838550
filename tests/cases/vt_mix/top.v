module vt_top (a,
    y);
 input a;
 output y;

 INVx1_ASAP7_75t_SL cell_0 (.A(a),
    .Y());
 INVx1_ASAP7_75t_SL cell_1 (.A(a),
    .Y());
 INVx1_ASAP7_75t_SL cell_2 (.A(a),
    .Y());
 INVx1_ASAP7_75t_SL cell_3 (.A(a),
    .Y());
 INVx1_ASAP7_75t_SL cell_4 (.A(a),
    .Y());
 INVx1_ASAP7_75t_SL cell_5 (.A(a),
    .Y());
 INVx1_ASAP7_75t_SL cell_6 (.A(a),
    .Y());
 INVx1_ASAP7_75t_SL cell_7 (.A(a),
    .Y());
 INVx1_ASAP7_75t_SL cell_8 (.A(a),
    .Y());
 INVx1_ASAP7_75t_L cell_9 (.A(a),
    .Y());
 vt_partition \u_phase0  (.a(a),
    .y());
 vt_partition \u_phase1  (.a(a),
    .y());
 vt_partition \u_phase2  (.a(a),
    .y());
 vt_partition \u_phase3  (.a(a),
    .y());
 fakeram_256x64 u_macro (.clk(a));
endmodule
