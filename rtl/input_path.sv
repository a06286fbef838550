module input_path (
  input  logic clk,
  input  logic core_rst_n,
  input  logic stream_rst_n,
  input  logic scan_en,
  input  logic in_valid,
  output logic in_ready,
  input  logic [255:0] in_data,
  input  logic run_start,
  input  logic run_load_weights,
  input  logic [4:0] run_c_minus1,
  input  logic [3:0] run_k_minus1,
  input  logic [11:0] run_height,
  input  logic band_drained,
  output logic pass_active,
  output logic [3:0] bc_tile_valid,
  output logic [3:0] bc_tile_kind,
  output logic [4*160-1:0] bc_tile_data,
  output logic [3:0] bc_tile_first,
  output logic [3:0] bc_tile_last,
  output logic [4*2-1:0] bc_tile_group,
  output logic [4*4-1:0] bc_tile_mask,
  output logic [3:0] bc_wt_valid,
  output logic [4*8-1:0] bc_wt_addr,
  input  logic lb_bist_active,
  input  logic lb_bist_ce,
  input  logic lb_bist_we,
  input  logic [7:0] lb_bist_addr,
  input  logic [63:0] lb_bist_wdata,
  output logic [12*64-1:0] lb_bist_rdata
);

  logic run_begin;
  logic [10:0] weight_beats;
  logic [11:0] last_row;
  logic [1:0] word_last;
  logic [11:0] bands_read;
  logic head_weight;
  logic [255:0] head_data;
  logic weight_pop;
  logic [11:0] rows_written;
  logic [2:0] read_en;
  logic [3*8-1:0] read_addr;
  logic [12*64-1:0] read_data;

  logic [3:0] stage_en;
  logic [4*2-1:0] stage_dest;
  logic [4*2-1:0] stage_src;
  logic shift;
  logic issue;
  logic [4:0] chan;
  logic issue_first;
  logic issue_last;
  logic [1:0] issue_group;
  logic [3:0] issue_mask;
  logic [3:0] row_ok;
  logic [3:0] col_ok;

  logic tile_valid;
  logic [159:0] tile_data;
  logic tile_first;
  logic tile_last;
  logic [1:0] tile_group;
  logic [3:0] tile_mask;
  logic write_valid;
  logic [1:0] write_part;
  logic [75:0] write_payload;
  logic wt_valid;
  logic [7:0] wt_addr;

  line_buffer u_line_buffer (
    .clk(clk),
    .rst_n(core_rst_n),
    .stream_rst_n(stream_rst_n),
    .test_enable(scan_en),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .run_begin(run_begin),
    .weight_beats(weight_beats),
    .last_row(last_row),
    .word_last(word_last),
    .bands_read(bands_read),
    .head_weight(head_weight),
    .head_data(head_data),
    .weight_pop(weight_pop),
    .rows_written(rows_written),
    .read_en(read_en),
    .read_addr(read_addr),
    .read_data(read_data),
    .lb_bist_active(lb_bist_active),
    .lb_bist_ce(lb_bist_ce),
    .lb_bist_we(lb_bist_we),
    .lb_bist_addr(lb_bist_addr),
    .lb_bist_wdata(lb_bist_wdata),
    .lb_bist_rdata(lb_bist_rdata)
  );

  layer_sequencer u_layer_sequencer (
    .clk(clk),
    .rst_n(core_rst_n),
    .run_start(run_start),
    .run_load_weights(run_load_weights),
    .run_c_minus1(run_c_minus1),
    .run_k_minus1(run_k_minus1),
    .run_height(run_height),
    .band_drained(band_drained),
    .run_begin(run_begin),
    .weight_beats(weight_beats),
    .last_row(last_row),
    .word_last(word_last),
    .bands_read(bands_read),
    .head_weight(head_weight),
    .head_data(head_data),
    .weight_pop(weight_pop),
    .rows_written(rows_written),
    .read_en(read_en),
    .read_addr(read_addr),
    .stage_en(stage_en),
    .stage_dest(stage_dest),
    .stage_src(stage_src),
    .shift(shift),
    .issue(issue),
    .chan(chan),
    .issue_first(issue_first),
    .issue_last(issue_last),
    .issue_group(issue_group),
    .issue_mask(issue_mask),
    .row_ok(row_ok),
    .col_ok(col_ok),
    .write_valid(write_valid),
    .write_part(write_part),
    .write_payload(write_payload),
    .wt_valid(wt_valid),
    .wt_addr(wt_addr)
  );

  input_transform u_input_transform (
    .clk(clk),
    .rst_n(core_rst_n),
    .read_data(read_data),
    .stage_en(stage_en),
    .stage_dest(stage_dest),
    .stage_src(stage_src),
    .word_last(word_last),
    .shift(shift),
    .issue(issue),
    .chan(chan),
    .issue_first(issue_first),
    .issue_last(issue_last),
    .issue_group(issue_group),
    .issue_mask(issue_mask),
    .row_ok(row_ok),
    .col_ok(col_ok),
    .tile_valid(tile_valid),
    .tile_data(tile_data),
    .tile_first(tile_first),
    .tile_last(tile_last),
    .tile_group(tile_group),
    .tile_mask(tile_mask)
  );

  tile_broadcast u_tile_broadcast (
    .clk(clk),
    .rst_n(core_rst_n),
    .tile_valid(tile_valid),
    .tile_data(tile_data),
    .tile_first(tile_first),
    .tile_last(tile_last),
    .tile_group(tile_group),
    .tile_mask(tile_mask),
    .write_valid(write_valid),
    .write_part(write_part),
    .write_payload(write_payload),
    .wt_valid(wt_valid),
    .wt_addr(wt_addr),
    .pass_active(pass_active),
    .bc_tile_valid(bc_tile_valid),
    .bc_tile_kind(bc_tile_kind),
    .bc_tile_data(bc_tile_data),
    .bc_tile_first(bc_tile_first),
    .bc_tile_last(bc_tile_last),
    .bc_tile_group(bc_tile_group),
    .bc_tile_mask(bc_tile_mask),
    .bc_wt_valid(bc_wt_valid),
    .bc_wt_addr(bc_wt_addr)
  );

endmodule
