module gated_partition (clk,
    enable,
    d,
    q);
 input clk;
 input enable;
 input [19:0] d;
 output [19:0] q;

 wire gated;
 wire gated_buffered;
 wire gated_inverted;

 ICGx1_ASAP7_75t_L gate (.ENA(enable),
    .GCLK(gated),
    .SE(1'b0),
    .CLK(clk));
 BUFx4_ASAP7_75t_R clock_buffer (.A(gated),
    .Y(gated_buffered));
 INVx2_ASAP7_75t_SL clock_inverter (.A(gated_buffered),
    .Y(gated_inverted));
 SDFHx1_ASAP7_75t_L \q_reg[0]$_DFF_P_  (.CLK(gated_buffered),
    .QN(q[0]),
    .D(d[0]),
    .SE(1'b0),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_L \q_reg[1]$_DFF_P_  (.CLK(gated_buffered),
    .QN(q[1]),
    .D(d[1]),
    .SE(1'b0),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_L \q_reg[2]$_DFF_P_  (.CLK(gated_buffered),
    .QN(q[2]),
    .D(d[2]),
    .SE(1'b0),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_L \q_reg[3]$_DFF_P_  (.CLK(gated_buffered),
    .QN(q[3]),
    .D(d[3]),
    .SE(1'b0),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_L \q_reg[4]$_DFF_P_  (.CLK(gated_buffered),
    .QN(q[4]),
    .D(d[4]),
    .SE(1'b0),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_L \q_reg[5]$_DFF_P_  (.CLK(gated_buffered),
    .QN(q[5]),
    .D(d[5]),
    .SE(1'b0),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_L \q_reg[6]$_DFF_P_  (.CLK(gated_buffered),
    .QN(q[6]),
    .D(d[6]),
    .SE(1'b0),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_L \q_reg[7]$_DFF_P_  (.CLK(gated_buffered),
    .QN(q[7]),
    .D(d[7]),
    .SE(1'b0),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_L \q_reg[8]$_DFF_P_  (.CLK(gated_buffered),
    .QN(q[8]),
    .D(d[8]),
    .SE(1'b0),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_L \q_reg[9]$_DFF_P_  (.CLK(gated_buffered),
    .QN(q[9]),
    .D(d[9]),
    .SE(1'b0),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_L \q_reg[10]$_DFF_P_  (.CLK(gated_inverted),
    .QN(q[10]),
    .D(d[10]),
    .SE(1'b0),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_L \q_reg[11]$_DFF_P_  (.CLK(gated_inverted),
    .QN(q[11]),
    .D(d[11]),
    .SE(1'b0),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_L \q_reg[12]$_DFF_P_  (.CLK(gated_inverted),
    .QN(q[12]),
    .D(d[12]),
    .SE(1'b0),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_L \q_reg[13]$_DFF_P_  (.CLK(gated_inverted),
    .QN(q[13]),
    .D(d[13]),
    .SE(1'b0),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_L \q_reg[14]$_DFF_P_  (.CLK(gated_inverted),
    .QN(q[14]),
    .D(d[14]),
    .SE(1'b0),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_L \q_reg[15]$_DFF_P_  (.CLK(gated_inverted),
    .QN(q[15]),
    .D(d[15]),
    .SE(1'b0),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_L \q_reg[16]$_DFF_P_  (.CLK(gated_inverted),
    .QN(q[16]),
    .D(d[16]),
    .SE(1'b0),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_L \q_reg[17]$_DFF_P_  (.CLK(gated_inverted),
    .QN(q[17]),
    .D(d[17]),
    .SE(1'b0),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_L \q_reg[18]$_DFF_P_  (.CLK(gated_inverted),
    .QN(q[18]),
    .D(d[18]),
    .SE(1'b0),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_L \q_reg[19]$_DFF_P_  (.CLK(clk),
    .QN(q[19]),
    .D(d[19]),
    .SE(1'b0),
    .SI(1'b0));
endmodule
