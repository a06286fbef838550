module tile_broadcast (
  input  logic clk,
  input  logic rst_n,

  input  logic tile_valid,
  input  logic [159:0] tile_data,
  input  logic tile_first,
  input  logic tile_last,
  input  logic [1:0] tile_group,
  input  logic [3:0] tile_mask,
  input  logic write_valid,
  input  logic [1:0] write_part,
  input  logic [75:0] write_payload,
  input  logic wt_valid,
  input  logic [7:0] wt_addr,

  output logic pass_active,
  output logic [3:0] bc_tile_valid,
  output logic [3:0] bc_tile_kind,
  output logic [4*160-1:0] bc_tile_data,
  output logic [3:0] bc_tile_first,
  output logic [3:0] bc_tile_last,
  output logic [4*2-1:0] bc_tile_group,
  output logic [4*4-1:0] bc_tile_mask,
  output logic [3:0] bc_wt_valid,
  output logic [4*8-1:0] bc_wt_addr
);

  // first stage, one copy
  logic root_valid;
  logic root_kind;
  logic [1:0] root_part;
  logic [159:0] root_data;
  logic root_first;
  logic root_last;
  logic [1:0] root_group;
  logic [3:0] root_mask;
  logic root_wt_valid;
  logic [7:0] root_wt_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_valid <= 1'b0;
      root_kind <= 1'b0;
      root_part <= 2'd0;
      root_first <= 1'b0;
      root_last <= 1'b0;
      root_group <= 2'd0;
      root_mask <= 4'b0000;
      root_wt_valid <= 1'b0;
      root_wt_addr <= 8'd0;
    end else begin
      root_valid <= tile_valid | write_valid;
      root_wt_valid <= wt_valid;
      if (tile_valid) begin
        root_kind <= 1'b0;
        root_first <= tile_first;
        root_last <= tile_last;
        root_group <= tile_group;
        root_mask <= tile_mask;
      end else if (write_valid) begin
        root_kind <= 1'b1;
        root_part <= write_part;
        root_first <= 1'b0;
        root_last <= 1'b0;
        root_group <= 2'd0;
        root_mask <= 4'b0000;
      end
      if (wt_valid) begin
        root_wt_addr <= wt_addr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tile_valid) begin
      root_data <= tile_data;
    end else if (write_valid) begin
      root_data <= {84'd0, write_payload};
    end
  end

  // second stage, one copy per partition
  for (genvar p = 0; p < 4; p++) begin : g_part
    logic hit;

    assign hit = root_valid & (~root_kind | (root_part == 2'(p)));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bc_tile_valid[p] <= 1'b0;
        bc_tile_kind[p] <= 1'b0;
        bc_tile_first[p] <= 1'b0;
        bc_tile_last[p] <= 1'b0;
        bc_tile_group[p*2 +: 2] <= 2'd0;
        bc_tile_mask[p*4 +: 4] <= 4'b0000;
        bc_wt_valid[p] <= 1'b0;
        bc_wt_addr[p*8 +: 8] <= 8'd0;
      end else begin
        bc_tile_valid[p] <= hit;
        bc_wt_valid[p] <= root_wt_valid;
        if (hit) begin
          bc_tile_kind[p] <= root_kind;
          bc_tile_first[p] <= root_first;
          bc_tile_last[p] <= root_last;
          bc_tile_group[p*2 +: 2] <= root_group;
          bc_tile_mask[p*4 +: 4] <= root_mask;
        end
        if (root_wt_valid) begin
          bc_wt_addr[p*8 +: 8] <= root_wt_addr;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (hit) begin
        bc_tile_data[p*160 +: 160] <= root_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
    end else begin
      pass_active <= root_valid & ~root_kind;
    end
  end

endmodule
