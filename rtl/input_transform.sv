module input_transform (
  input  logic clk,
  input  logic rst_n,

  input  logic [12*64-1:0] read_data,
  input  logic [3:0] stage_en,
  input  logic [4*2-1:0] stage_dest,
  input  logic [4*2-1:0] stage_src,
  input  logic [1:0] word_last,
  input  logic shift,

  input  logic issue,
  input  logic [4:0] chan,
  input  logic issue_first,
  input  logic issue_last,
  input  logic [1:0] issue_group,
  input  logic [3:0] issue_mask,
  input  logic [3:0] row_ok,
  input  logic [3:0] col_ok,

  output logic tile_valid,
  output logic [159:0] tile_data,
  output logic tile_first,
  output logic tile_last,
  output logic [1:0] tile_group,
  output logic [3:0] tile_mask
);

  // window columns 0 to 3 and staging columns 0 and 1, each 4 rows of 4 words
  logic [63:0] window [4][4][4];
  logic [63:0] staging [2][4][4];

  // issue and shift, registered one cycle so the select sees its own window
  logic shift_q;
  logic issue_q;
  logic [31:0] chan_q;
  logic first_q;
  logic last_q;
  logic [1:0] group_q;
  logic [3:0] mask_q;
  logic [3:0] row_ok_q;
  logic [3:0] col_ok_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_q <= 1'b0;
      issue_q <= 1'b0;
    end else begin
      shift_q <= shift;
      issue_q <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      chan_q <= 32'd1 << chan;
      first_q <= issue_first;
      last_q <= issue_last;
      group_q <= issue_group;
      mask_q <= issue_mask;
      row_ok_q <= row_ok;
      col_ok_q <= col_ok;
    end
  end

  // window and staging writes
  // column 0 of a new band goes straight into window column 3, which the last tile of the old band masks
  logic [3:0] word_mask;

  assign word_mask = {word_last == 2'd3, word_last[1], word_last != 2'd0, 1'b1};

  for (genvar i = 0; i < 4; i++) begin : g_row
    logic [1:0] src;
    logic [1:0] dest;

    assign src = stage_src[i*2 +: 2];
    assign dest = stage_dest[i*2 +: 2];

    for (genvar w = 0; w < 4; w++) begin : g_word
      logic word_on;
      logic [63:0] fill;

      assign word_on = word_mask[w];
      assign fill = (src == 2'd2) ? read_data[(8 + w)*64 +: 64] : (src == 2'd1) ? read_data[(4 + w)*64 +: 64] : read_data[w*64 +: 64];

      always_ff @(posedge clk) begin
        if (stage_en[i] & word_on & (dest == 2'd0)) begin
          staging[0][i][w] <= fill;
        end
        if (stage_en[i] & word_on & (dest == 2'd1)) begin
          staging[1][i][w] <= fill;
        end
        if (shift_q & word_on) begin
          window[0][i][w] <= window[2][i][w];
          window[1][i][w] <= window[3][i][w];
          window[2][i][w] <= staging[0][i][w];
        end
        if (shift_q & word_on) begin
          window[3][i][w] <= staging[1][i][w];
        end else if (stage_en[i] & word_on & (dest == 2'd2)) begin
          window[3][i][w] <= fill;
        end
      end
    end
  end

  // channel select
  logic [7:0] pixel [4][4];
  logic [7:0] pixel_q [4][4];
  logic select_valid;
  logic select_first;
  logic select_last;
  logic [1:0] select_group;
  logic [3:0] select_mask;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        pixel[i][j] = 8'd0;
        for (int c = 0; c < 32; c++) begin
          pixel[i][j] = pixel[i][j] | (window[j][i][c / 8][(c % 8)*8 +: 8] & {8{chan_q[c]}});
        end
        if (!(row_ok_q[i] & col_ok_q[j])) begin
          pixel[i][j] = 8'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= issue_q;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_q) begin
      pixel_q <= pixel;
      select_first <= first_q;
      select_last <= last_q;
      select_group <= group_q;
      select_mask <= mask_q;
    end
  end

  // B^T d B, columns then rows
  logic signed [7:0] d [4][4];
  logic signed [8:0] column_step [4][4];
  logic signed [8:0] column_q [4][4];
  logic signed [9:0] element [4][4];
  logic column_valid;
  logic column_first;
  logic column_last;
  logic [1:0] column_group;
  logic [3:0] column_mask;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        d[i][j] = pixel_q[i][j];
      end
    end
    for (int j = 0; j < 4; j++) begin
      column_step[0][j] = 9'(d[0][j]) - 9'(d[2][j]);
      column_step[1][j] = 9'(d[1][j]) + 9'(d[2][j]);
      column_step[2][j] = 9'(d[2][j]) - 9'(d[1][j]);
      column_step[3][j] = 9'(d[1][j]) - 9'(d[3][j]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_valid <= 1'b0;
    end else begin
      column_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      column_q <= column_step;
      column_first <= select_first;
      column_last <= select_last;
      column_group <= select_group;
      column_mask <= select_mask;
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      element[i][0] = 10'(column_q[i][0]) - 10'(column_q[i][2]);
      element[i][1] = 10'(column_q[i][1]) + 10'(column_q[i][2]);
      element[i][2] = 10'(column_q[i][2]) - 10'(column_q[i][1]);
      element[i][3] = 10'(column_q[i][1]) - 10'(column_q[i][3]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_valid <= 1'b0;
    end else begin
      tile_valid <= column_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (column_valid) begin
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          tile_data[(4*i + j)*10 +: 10] <= element[i][j];
        end
      end
      tile_first <= column_first;
      tile_last <= column_last;
      tile_group <= column_group;
      tile_mask <= column_mask;
    end
  end

endmodule
