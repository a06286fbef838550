module gated_top (clk,
    enable,
    d,
    q);
 input clk;
 input enable;
 input [9:0] d;
 output [9:0] q;

 wire gated;
 wire anded;

 ICGx1_ASAP7_75t_L gate (.ENA(enable),
    .GCLK(gated),
    .SE(1'b0),
    .CLK(clk));
 AND2x2_ASAP7_75t_R clock_and (.A(clk),
    .B(enable),
    .Y(anded));
 gated_partition \u_phase0  (.clk(clk),
    .enable(enable),
    .d({20{1'b0}}),
    .q());
 gated_partition \u_phase1  (.clk(clk),
    .enable(enable),
    .d({20{1'b0}}),
    .q());
 gated_partition \u_phase2  (.clk(clk),
    .enable(enable),
    .d({20{1'b0}}),
    .q());
 gated_partition \u_phase3  (.clk(clk),
    .enable(enable),
    .d({20{1'b0}}),
    .q());
 SDFHx1_ASAP7_75t_L \q_reg[0]$_DFF_P_  (.CLK(gated),
    .QN(q[0]),
    .D(d[0]),
    .SE(1'b0),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_L \q_reg[1]$_DFF_P_  (.CLK(gated),
    .QN(q[1]),
    .D(d[1]),
    .SE(1'b0),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_L \q_reg[2]$_DFF_P_  (.CLK(gated),
    .QN(q[2]),
    .D(d[2]),
    .SE(1'b0),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_L \q_reg[3]$_DFF_P_  (.CLK(gated),
    .QN(q[3]),
    .D(d[3]),
    .SE(1'b0),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_L \q_reg[4]$_DFF_P_  (.CLK(gated),
    .QN(q[4]),
    .D(d[4]),
    .SE(1'b0),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_L \q_reg[5]$_DFF_P_  (.CLK(gated),
    .QN(q[5]),
    .D(d[5]),
    .SE(1'b0),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_L \q_reg[6]$_DFF_P_  (.CLK(anded),
    .QN(q[6]),
    .D(d[6]),
    .SE(1'b0),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_L \q_reg[7]$_DFF_P_  (.CLK(anded),
    .QN(q[7]),
    .D(d[7]),
    .SE(1'b0),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_L \q_reg[8]$_DFF_P_  (.CLK(anded),
    .QN(q[8]),
    .D(d[8]),
    .SE(1'b0),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_L \q_reg[9]$_DFF_P_  (.CLK(anded),
    .QN(q[9]),
    .D(d[9]),
    .SE(1'b0),
    .SI(1'b0));
endmodule
