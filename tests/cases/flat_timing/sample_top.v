module sample_top (clk, d, q);
  input clk;
  input d;
  output q;

  wire clk_root;
  wire clk_top;
  wire source_n;
  wire to_block;
  wire between;
  wire from_block;
  wire sink_n;

  BUFx4_ASAP7_75t_L clock_root (.A(clk), .Y(clk_root));
  BUFx4_ASAP7_75t_L clock_top (.A(clk_root), .Y(clk_top));
  DFFHQNx1_ASAP7_75t_L source (.CLK(clk_top), .D(d), .QN(source_n));
  INVx1_ASAP7_75t_L invert_source (.A(source_n), .Y(to_block));
  sample_block u_block0 (.clk(clk_root), .d(to_block), .q(between));
  sample_block u_block1 (.clk(clk_root), .d(between), .q(from_block));
  DFFHQNx1_ASAP7_75t_L sink (.CLK(clk_top), .D(from_block), .QN(sink_n));
  INVx1_ASAP7_75t_L invert_sink (.A(sink_n), .Y(q));
endmodule
