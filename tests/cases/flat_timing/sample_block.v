module sample_block (clk, d, q);
  input clk;
  input d;
  output q;

  wire clk_leaf;
  wire captured_n;
  wire captured;
  wire launched_n;

  BUFx4_ASAP7_75t_L clock_buffer (.A(clk), .Y(clk_leaf));
  DFFHQNx1_ASAP7_75t_L capture (.CLK(clk_leaf), .D(d), .QN(captured_n));
  INVx1_ASAP7_75t_L invert_captured (.A(captured_n), .Y(captured));
  DFFHQNx1_ASAP7_75t_L launch (.CLK(clk_leaf), .D(captured), .QN(launched_n));
  INVx1_ASAP7_75t_L invert_launched (.A(launched_n), .Y(q));
endmodule
