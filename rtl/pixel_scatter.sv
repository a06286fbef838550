module pixel_scatter (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         run_start,
  input  logic [3:0]   run_k_minus1,
  input  logic [3:0]   res_valid,
  input  logic [511:0] res_data,
  output logic [1:0]   bank_write,
  output logic [7:0]   bank_write_addr,
  output logic [511:0] bank_write_data,
  output logic         band_written
);

  logic [127:0] result [4];
  logic         result_valid;
  logic [5:0]   column;
  logic [1:0]   group;
  logic         band_set;
  logic         last_pass;
  logic [63:0]  word [8];

  // capture of the partition results

  for (genvar phase = 0; phase < 4; phase++) begin : g_capture
    always_ff @(posedge clk) begin
      if (res_valid[phase])
        result[phase] <= res_data[128*phase +: 128];
    end
  end

  // the partitions run in lockstep, so phase 0 marks every pass
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      result_valid <= 1'b0;
    else
      result_valid <= res_valid[0];
  end

  // pass position: band, tile column, group

  assign last_pass = column == 6'd63 && group == run_k_minus1[3:2];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      column <= '0;
      group <= '0;
      band_set <= 1'b0;
    end else if (run_start) begin
      column <= '0;
      group <= '0;
      band_set <= 1'b0;
    end else if (result_valid) begin
      if (group == run_k_minus1[3:2]) begin
        group <= '0;
        column <= column + 6'd1;
        if (column == 6'd63)
          band_set <= ~band_set;
      end else begin
        group <= group + 2'd1;
      end
    end
  end

  // word (r, h) holds output row r of the band and pixels 4t+2h and 4t+2h+1
  // pixel 4t+2h comes from phase (r mod 2, 0), pixel 4t+2h+1 from (r mod 2, 1)
  for (genvar row = 0; row < 4; row++) begin : g_row
    for (genvar half = 0; half < 2; half++) begin : g_half
      for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        assign word[2*row + half][8*lane +: 8] = result[2*(row % 2)][32*lane + 8*(2*(row / 2) + half) +: 8];
        assign word[2*row + half][32 + 8*lane +: 8] = result[2*(row % 2) + 1][32*lane + 8*(2*(row / 2) + half) +: 8];
      end
    end
  end

  // word w goes to bank (w + 2g) mod 8 of the band set, at address 4t + g

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bank_write <= '0;
      band_written <= 1'b0;
    end else begin
      bank_write <= {result_valid & band_set, result_valid & ~band_set};
      band_written <= result_valid & last_pass;
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    always_ff @(posedge clk) begin
      if (result_valid) begin
        case (group)
          2'd0: bank_write_data[64*bank +: 64] <= word[bank];
          2'd1: bank_write_data[64*bank +: 64] <= word[(bank + 6) % 8];
          2'd2: bank_write_data[64*bank +: 64] <= word[(bank + 4) % 8];
          default: bank_write_data[64*bank +: 64] <= word[(bank + 2) % 8];
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid)
      bank_write_addr <= {column, group};
  end

endmodule
