module deconv_phase #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                tile_valid,
  input  logic                tile_kind,
  input  logic [159:0]        tile_data,
  input  logic                tile_first,
  input  logic                tile_last,
  input  logic [1:0]          tile_group,
  input  logic [LANES-1:0]    tile_mask,
  input  logic                wt_valid,
  input  logic [7:0]          wt_addr,
  input  logic                cfg_valid,
  input  logic [4:0]          cfg_addr,
  input  logic [53:0]         cfg_data,
  output logic                res_valid,
  output logic [32*LANES-1:0] res_data,
  input  logic                bist_start,
  output logic                bist_done,
  output logic [3*LANES-1:0]  bist_fail,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out
);

  // cycles from the last channel's tile at the pins, T+5 to T+14
  localparam int STAGES = 10;
  localparam int HOLD_STAGE = 0;
  localparam int QUANT_STAGE = 1;
  localparam int RESULT_STAGE = 6;
  localparam int BUSY_STAGES = 9;

  logic                reset_n;
  logic                tile_valid_q;
  logic                tile_kind_q;
  logic [159:0]        tile_data_q;
  logic                tile_first_q;
  logic                tile_last_q;
  logic [1:0]          tile_group_q;
  logic [LANES-1:0]    tile_mask_q;
  logic                wt_valid_q;
  logic [7:0]          wt_addr_q;
  logic                read_next;
  logic [7:0]          read_next_address;
  logic                read;
  logic [7:0]          read_address;
  logic [159:0]        tile_stage;
  logic                cfg_valid_q;
  logic [4:0]          cfg_addr_q;
  logic [53:0]         cfg_data_q;
  logic                bist_start_q;

  logic                root_clk;
  logic                root_enable;
  logic                in_flight;
  logic [LANES-1:0]    lane_clk;
  logic [LANES-1:0]    lane_enable;

  logic                compute;
  logic                weight_write;
  logic [7:0]          write_address;
  logic [1:0]          write_word;
  logic [1:0]          write_lane;
  logic                fetch;
  logic                stage;
  logic [LANES-1:0]    stage_lanes;
  logic                stage_first;
  logic                stage_last;
  logic [1:0]          stage_group;
  logic                multiply;
  logic [LANES-1:0]    multiply_lanes;
  logic                multiply_first;
  logic                multiply_last;
  logic [1:0]          multiply_group;
  logic                accumulate;
  logic [LANES-1:0]    accumulate_lanes;
  logic                accumulate_last;
  logic [1:0]          accumulate_group;
  logic [STAGES-1:0]   pass_end;
  logic [LANES-1:0]    pass_mask [STAGES];
  logic [1:0]          pass_group;
  logic [1:0]          quant_index;
  logic [LANES-1:0]    lane_busy;

  logic [15:0][31:0]   bias_store;
  logic [15:0][15:0]   scale_store;
  logic [15:0][5:0]    shift_store;
  logic                relu;

  logic                bist_active;
  logic                bist_ce;
  logic                bist_we;
  logic [7:0]          bist_addr;
  logic [63:0]         bist_wdata;
  logic [192*LANES-1:0]    bist_rdata;
  logic [LANES-1:0][191:0] macro_word;
  logic [LANES-1:0][7:0]   lane_result;

  // input registers
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tile_valid_q <= 1'b0;
      wt_valid_q <= 1'b0;
      cfg_valid_q <= 1'b0;
      bist_start_q <= 1'b0;
    end else begin
      tile_valid_q <= tile_valid;
      wt_valid_q <= wt_valid;
      cfg_valid_q <= cfg_valid;
      bist_start_q <= bist_start;
    end
  end

  always_ff @(posedge clk) begin
    tile_kind_q <= tile_kind;
    tile_data_q <= tile_data;
    tile_first_q <= tile_first;
    tile_last_q <= tile_last;
    tile_group_q <= tile_group;
    tile_mask_q <= tile_mask;
    wt_addr_q <= wt_addr;
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
  end

  assign compute = tile_valid_q & ~tile_kind_q;
  assign weight_write = tile_valid_q & tile_kind_q;
  assign write_address = tile_data_q[71:64];
  assign write_word = tile_data_q[73:72];
  assign write_lane = tile_data_q[75:74];

  // root gate
  assign root_enable = ~reset_n
                     | tile_valid_q
                     | wt_valid_q
                     | cfg_valid_q
                     | bist_start_q
                     | bist_active
                     | in_flight;

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gated_clk   (root_clk)
  );

  // weight reads use the macro port one cycle after their tile's pin cycle, as weight writes do,
  // so that a write and a read never meet on a port whatever order the tile bus carries them in
  always_ff @(posedge root_clk) begin
    read_next_address <= wt_addr_q;
    read_address <= read_next_address;
    tile_stage <= tile_data_q;
  end

  // pass control
  always_ff @(posedge root_clk) begin
    if (!reset_n) begin
      read_next <= 1'b0;
      read <= 1'b0;
      fetch <= 1'b0;
      stage <= 1'b0;
      stage_lanes <= '0;
      multiply <= 1'b0;
      multiply_lanes <= '0;
      accumulate <= 1'b0;
      accumulate_lanes <= '0;
      pass_end <= '0;
      res_valid <= 1'b0;
      in_flight <= 1'b0;
    end else begin
      read_next <= wt_valid_q;
      read <= read_next;
      fetch <= read;
      stage <= compute;
      stage_lanes <= compute ? tile_mask_q : '0;
      multiply <= stage;
      multiply_lanes <= stage_lanes;
      accumulate <= multiply;
      accumulate_lanes <= multiply_lanes;
      pass_end <= {pass_end[STAGES-2:0], accumulate & accumulate_last};
      res_valid <= pass_end[STAGES-1];
      in_flight <= wt_valid_q
                 | read_next
                 | read
                 | compute
                 | stage
                 | multiply
                 | (accumulate & accumulate_last)
                 | (|pass_end);
    end
  end

  always_ff @(posedge root_clk) begin
    stage_first <= tile_first_q;
    stage_last <= tile_last_q;
    stage_group <= tile_group_q;
    multiply_first <= stage_first;
    multiply_last <= stage_last;
    multiply_group <= stage_group;
    accumulate_last <= multiply_last;
    accumulate_group <= multiply_group;
    pass_group <= accumulate_group;
    pass_mask[0] <= accumulate_lanes;
    for (int s = 1; s < STAGES; s++)
      pass_mask[s] <= pass_mask[s-1];
  end

  // one output of each lane a cycle through the requantizer
  always_comb begin
    quant_index = 2'd0;
    for (int k = 1; k < 4; k++) begin
      if (pass_end[QUANT_STAGE+k])
        quant_index = 2'(k);
    end
  end

  // lane gates, open from the weight fetch to the last requantized output
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_busy[l] = 1'b0;
      for (int s = 0; s < BUSY_STAGES; s++)
        lane_busy[l] = lane_busy[l] | (pass_end[s] & pass_mask[s][l]);
      lane_enable[l] = ~reset_n
                     | bist_active
                     | fetch
                     | stage_lanes[l]
                     | multiply_lanes[l]
                     | accumulate_lanes[l]
                     | lane_busy[l];
    end
  end

  // parameter store
  always_ff @(posedge root_clk) begin
    if (cfg_valid_q) begin
      for (int k = 0; k < 16; k++) begin
        if (cfg_addr_q == 5'(k)) begin
          bias_store[k] <= cfg_data_q[31:0];
          scale_store[k] <= cfg_data_q[47:32];
          shift_store[k] <= cfg_data_q[53:48];
        end
      end
      if (cfg_addr_q == 5'd16)
        relu <= cfg_data_q[0];
    end
  end

  // lanes and their weight macros
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [3:0] channel;

    assign channel = 4'(LANES * pass_group + l);

    clock_gate u_lane_gate (
      .clk         (root_clk),
      .enable      (lane_enable[l]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[l])
    );

    for (genvar m = 0; m < 3; m++) begin : g_word
      logic selected;

      assign selected = weight_write & (write_lane == 2'(l)) & (write_word == 2'(m));

      sram_256x64 u_weight (
        .clk         (root_clk),
        .ce          (selected | read),
        .we          (selected),
        .addr        (selected ? write_address : read_address),
        .wdata       (tile_data_q[63:0]),
        .rdata       (macro_word[l][64*m +: 64]),
        .bist_active (bist_active),
        .bist_ce     (bist_ce),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_wdata  (bist_wdata)
      );
    end

    phase_lane u_lane (
      .clk         (lane_clk[l]),
      .tile        (tile_stage),
      .macro_word  (macro_word[l]),
      .first       (multiply_first),
      .hold_load   (pass_end[HOLD_STAGE] & pass_mask[HOLD_STAGE][l]),
      .quant_index (quant_index),
      .bias        (bias_store[channel]),
      .scale       (scale_store[channel]),
      .shift       (shift_store[channel]),
      .relu        (relu),
      .weight      (bist_rdata[192*l +: 192]),
      .result      (lane_result[l])
    );
  end

  // results, one byte of each lane a cycle
  always_ff @(posedge root_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (pass_end[RESULT_STAGE+k]) begin
        for (int l = 0; l < LANES; l++)
          res_data[32*l + 8*k +: 8] <= pass_mask[RESULT_STAGE+k][l] ? lane_result[l] : 8'd0;
      end
    end
  end

  // memory test, compared on the lanes' weight registers
  mem_bist #(
    .MACROS       (3*LANES),
    .READ_LATENCY (2)
  ) u_bist (
    .clk       (root_clk),
    .rst_n     (reset_n),
    .start     (bist_start_q),
    .active    (bist_active),
    .mem_ce    (bist_ce),
    .mem_we    (bist_we),
    .mem_addr  (bist_addr),
    .mem_wdata (bist_wdata),
    .mem_rdata (bist_rdata),
    .done      (bist_done),
    .fail      (bist_fail)
  );

  assign scan_out = 8'd0;

endmodule
