module output_transform (
  input  logic [15:0][27:0] sums,
  output logic [3:0][31:0]  results
);

  logic signed [29:0] upper [4];
  logic signed [29:0] lower [4];

  // rows of A^T M
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      upper[s] = 30'($signed(sums[s])) + 30'($signed(sums[4+s])) + 30'($signed(sums[8+s]));
      lower[s] = 30'($signed(sums[4+s])) - 30'($signed(sums[8+s])) - 30'($signed(sums[12+s]));
    end
  end

  // columns of (A^T M) A
  assign results[0] = 32'(upper[0]) + 32'(upper[1]) + 32'(upper[2]);
  assign results[1] = 32'(upper[1]) - 32'(upper[2]) - 32'(upper[3]);
  assign results[2] = 32'(lower[0]) + 32'(lower[1]) + 32'(lower[2]);
  assign results[3] = 32'(lower[1]) - 32'(lower[2]) - 32'(lower[3]);

endmodule
