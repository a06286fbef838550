module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;

  // the first stage has no reset, so that no gate sits on the crossing
  always_ff @(posedge clk) begin
    first_stage <= d;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      q <= '0;
    else
      q <= first_stage;
  end

endmodule
