module equiv_sample (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       in_valid,
  input  logic [7:0] in_data,
  output logic       out_valid,
  output logic [7:0] out_data,
  input  logic       scan_en,
  input  logic       test_mode,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out
);

  logic       gated_clk;
  logic       valid_q;
  logic [7:0] sum;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      sum <= '0;
    else
      sum <= sum + in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_q <= in_valid;
      out_valid <= valid_q & ~in_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= sum;
  end

  assign scan_out = '0;

endmodule
