module requantize (
  input  logic        clk,
  input  logic [31:0] value,
  input  logic [31:0] bias,
  input  logic [15:0] scale,
  input  logic [5:0]  shift,
  input  logic        relu,
  output logic [7:0]  result
);

  logic signed [34:0] biased;
  logic [15:0]        biased_scale;
  logic [5:0]         biased_shift;
  logic               biased_relu;
  logic signed [40:0] biased_wide;
  logic signed [40:0] scale_low;
  logic signed [40:0] scale_middle;
  logic signed [40:0] scale_high;
  logic signed [40:0] low_product;
  logic signed [39:0] middle_product;
  logic signed [39:0] high_product;
  logic [5:0]         product_shift;
  logic               product_relu;
  logic signed [50:0] scaled;
  logic [5:0]         scaled_shift;
  logic               scaled_relu;
  logic signed [49:0] halved;
  logic signed [49:0] truncated;
  logic               truncated_relu;
  logic signed [50:0] rounded;
  logic [7:0]         saturated;

  // bias
  always_ff @(posedge clk) begin
    biased <= 35'($signed(value)) + (35'($signed(bias)) <<< 2);
    biased_scale <= scale;
    biased_shift <= shift;
    biased_relu <= relu;
  end

  // scale in parts of 6, 5 and 5 bits
  assign biased_wide = 41'(biased);
  assign scale_low = 41'($signed({1'b0, biased_scale[5:0]}));
  assign scale_middle = 41'($signed({1'b0, biased_scale[10:6]}));
  assign scale_high = 41'($signed({1'b0, biased_scale[15:11]}));

  always_ff @(posedge clk) begin
    low_product <= biased_wide * scale_low;
    middle_product <= 40'(biased_wide * scale_middle);
    high_product <= 40'(biased_wide * scale_high);
    product_shift <= biased_shift;
    product_relu <= biased_relu;
  end

  // sum of the parts
  always_ff @(posedge clk) begin
    scaled <= 51'(low_product) + (51'(middle_product) <<< 6) + (51'(high_product) <<< 11);
    scaled_shift <= product_shift;
    scaled_relu <= product_relu;
  end

  // shifting by n+1 and then rounding on the last bit equals adding 2^(n+1) and shifting by n+2,
  // and keeps the sum at 51 bits for every shift up to 63
  assign halved = scaled[50:1];

  always_ff @(posedge clk) begin
    truncated <= halved >>> scaled_shift;
    truncated_relu <= scaled_relu;
  end

  // round, saturate, relu
  assign rounded = (51'(truncated) + 51'sd1) >>> 1;

  always_comb begin
    if (rounded > 51'sd127)
      saturated = 8'd127;
    else if (rounded < -51'sd128)
      saturated = 8'h80;
    else
      saturated = rounded[7:0];
  end

  always_ff @(posedge clk) begin
    if (truncated_relu & saturated[7])
      result <= 8'd0;
    else
      result <= saturated;
  end

endmodule
