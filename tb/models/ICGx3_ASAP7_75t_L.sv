// The stronger clock gate that the layout puts where a buffer level moves ahead of a
// gate: the same function as ICGx1_ASAP7_75t_L.
module ICGx3_ASAP7_75t_L (
  input  logic ENA,
  input  logic SE,
  input  logic CLK,
  output logic GCLK
);

  ICGx1_ASAP7_75t_L u_cell (.ENA(ENA), .SE(SE), .CLK(CLK), .GCLK(GCLK));

endmodule
