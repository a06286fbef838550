module phase_lane (
  input  logic         clk,
  input  logic [159:0] tile,
  input  logic [191:0] macro_word,
  input  logic         first,
  input  logic         hold_load,
  input  logic [1:0]   quant_index,
  input  logic [31:0]  bias,
  input  logic [15:0]  scale,
  input  logic [5:0]   shift,
  input  logic         relu,
  output logic [191:0] weight,
  output logic [7:0]   result
);

  logic [159:0]      elements;
  logic [15:0][21:0] product;
  logic              product_first;
  logic [15:0][27:0] accumulator;
  logic [3:0][31:0]  transformed;
  logic [3:0][31:0]  hold;
  logic [31:0]       hold_bias;
  logic [15:0]       hold_scale;
  logic [5:0]        hold_shift;

  // tile and weight word, the word straight from the macros
  always_ff @(posedge clk) begin
    elements <= tile;
    weight <= macro_word;
  end

  // products
  always_ff @(posedge clk) begin
    for (int e = 0; e < 16; e++)
      product[e] <= 22'($signed(elements[10*e +: 10])) * 22'($signed(weight[12*e +: 12]));
    product_first <= first;
  end

  // accumulate
  always_ff @(posedge clk) begin
    for (int e = 0; e < 16; e++)
      accumulator[e] <= (product_first ? 28'd0 : accumulator[e]) + 28'($signed(product[e]));
  end

  // the transform reads the accumulators in the cycle after the last channel, before the next
  // pass's first product overwrites them, so the holding register keeps the 2x2 results
  output_transform u_transform (
    .sums    (accumulator),
    .results (transformed)
  );

  always_ff @(posedge clk) begin
    if (hold_load) begin
      hold <= transformed;
      hold_bias <= bias;
      hold_scale <= scale;
      hold_shift <= shift;
    end
  end

  // one requantizer, one output a cycle
  requantize u_requantize (
    .clk    (clk),
    .value  (hold[quant_index]),
    .bias   (hold_bias),
    .scale  (hold_scale),
    .shift  (hold_shift),
    .relu   (relu),
    .result (result)
  );

endmodule
