module out_stream (
  input  logic          clk,
  input  logic          core_rst_n,
  input  logic          run_start,
  input  logic [3:0]    run_k_minus1,
  input  logic [11:0]   run_height,
  input  logic          band_written,
  output logic [15:0]   bank_read,
  output logic [127:0]  bank_read_addr,
  input  logic [1023:0] bank_read_data,
  output logic          out_valid,
  input  logic          out_ready,
  output logic [255:0]  out_data,
  output logic          out_last,
  output logic          band_drained,
  output logic          run_out_done
);

  // a beat is stored three cycles after its read is issued, so five beats are
  // allowed in flight to keep one beat a cycle with out_ready high
  localparam int CREDITS = 5;
  localparam int SPARES = CREDITS - 1;

  logic        draining;
  logic [1:0]  bands_ready;
  logic [10:0] bands_left;
  logic        final_band;
  logic        odd_height;
  logic        band_set;
  logic [1:0]  row;
  logic [6:0]  pair;
  logic [1:0]  last_row;
  logic        beat_band_last;
  logic        beat_run_last;
  logic        issue;
  logic [2:0]  in_flight;
  logic [15:0] channel_enable;

  logic [5:0]  read_column;
  logic [1:0]  read_group [4];

  logic        issued_valid;
  logic        issued_set;
  logic        issued_half;
  logic [1:0]  issued_row;
  logic        issued_band_last;
  logic        issued_run_last;
  logic        read_valid;
  logic        read_set;
  logic        read_half;
  logic [1:0]  read_row;
  logic        read_band_last;
  logic        read_run_last;
  logic        captured_valid;
  logic        captured_set;
  logic        captured_half;
  logic [1:0]  captured_row;
  logic        captured_band_last;
  logic        captured_run_last;

  logic [63:0]  group_word [4];
  logic [255:0] beat_data;

  logic         take;
  logic         head_free;
  logic         head_fill;
  logic         head_valid;
  logic         head_run_last;
  logic [255:0] spare_data [SPARES];
  logic         spare_band_last [SPARES];
  logic         spare_run_last [SPARES];
  logic [1:0]   spare_write;
  logic [1:0]   spare_read;
  logic [2:0]   spare_count;
  logic         spare_empty;
  logic         spare_push;
  logic         spare_pop;

  // run settings

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      odd_height <= 1'b0;
      channel_enable <= '0;
    end else if (run_start) begin
      odd_height <= run_height[0];
      for (int channel = 0; channel < 16; channel++)
        channel_enable[channel] <= (4'(channel) <= run_k_minus1);
    end
  end

  // read order: band, row, pixel pair

  assign last_row = (final_band && odd_height) ? 2'd1 : 2'd3;
  assign beat_band_last = row == last_row && pair == 7'd127;
  assign beat_run_last = beat_band_last && final_band;
  assign issue = draining && bands_ready != 2'd0 && in_flight != 3'(CREDITS);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      draining <= 1'b0;
      bands_left <= '0;
      final_band <= 1'b0;
      band_set <= 1'b0;
      row <= '0;
      pair <= '0;
    end else if (run_start) begin
      draining <= 1'b1;
      bands_left <= 11'((run_height - 12'd1) >> 1);
      final_band <= (run_height <= 12'd2);
      band_set <= 1'b0;
      row <= '0;
      pair <= '0;
    end else if (issue) begin
      pair <= pair + 7'd1;
      if (pair == 7'd127)
        row <= row + 2'd1;
      if (beat_band_last) begin
        row <= '0;
        bands_left <= bands_left - 11'd1;
        final_band <= (bands_left == 11'd1);
        band_set <= ~band_set;
        draining <= ~final_band;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      bands_ready <= '0;
    else if (run_start)
      bands_ready <= '0;
    else if (band_written && !(issue && beat_band_last))
      bands_ready <= bands_ready + 2'd1;
    else if (!band_written && issue && beat_band_last)
      bands_ready <= bands_ready - 2'd1;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      in_flight <= '0;
    else
      in_flight <= in_flight + 3'(issue) - 3'(take);
  end

  // bank reads
  // group g of row r and pair pp is in bank 2((g + r) mod 4) + pp mod 2 of the
  // set, so bank pair j holds group (j - r) mod 4

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bank_read <= '0;
    end else begin
      for (int bank = 0; bank < 16; bank++)
        bank_read[bank] <= issue && (bank / 8 == 32'(band_set)) && (bank % 2 == 32'(pair[0]));
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_column <= pair[6:1];
      for (int bank_pair = 0; bank_pair < 4; bank_pair++)
        read_group[bank_pair] <= 2'(bank_pair) - row;
    end
  end

  for (genvar bank = 0; bank < 16; bank++) begin : g_read_addr
    assign bank_read_addr[8*bank +: 8] = {read_column, read_group[(bank % 8) / 2]};
  end

  // beat tags alongside the read

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      issued_valid <= 1'b0;
      read_valid <= 1'b0;
      captured_valid <= 1'b0;
    end else begin
      issued_valid <= issue;
      read_valid <= issued_valid;
      captured_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      issued_set <= band_set;
      issued_half <= pair[0];
      issued_row <= row;
      issued_band_last <= beat_band_last;
      issued_run_last <= beat_run_last;
    end
  end

  always_ff @(posedge clk) begin
    if (issued_valid) begin
      read_set <= issued_set;
      read_half <= issued_half;
      read_row <= issued_row;
      read_band_last <= issued_band_last;
      read_run_last <= issued_run_last;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      captured_set <= read_set;
      captured_half <= read_half;
      captured_row <= read_row;
      captured_band_last <= read_band_last;
      captured_run_last <= read_run_last;
    end
  end

  // beat assembly

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      group_word[group] = bank_read_data[64*{captured_set, 2'(group) + captured_row, captured_half} +: 64];
    end
  end

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      for (int lane = 0; lane < 4; lane++) begin
        beat_data[32*group + 8*lane +: 8] = channel_enable[4*group + lane] ? group_word[group][8*lane +: 8] : 8'd0;
        beat_data[128 + 32*group + 8*lane +: 8] = channel_enable[4*group + lane] ? group_word[group][32 + 8*lane +: 8] : 8'd0;
      end
    end
  end

  // output register with spare entries behind it
  // out_ready arrives late, so it only gates the load of the output register
  // and the data source is chosen without it

  assign take = head_valid & out_ready;
  assign head_free = ~head_valid | out_ready;
  assign spare_empty = spare_count == 3'd0;
  assign head_fill = head_free & (~spare_empty | captured_valid);
  assign spare_pop = head_free & ~spare_empty;
  assign spare_push = captured_valid & (~head_free | ~spare_empty);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      head_valid <= 1'b0;
      out_last <= 1'b0;
      head_run_last <= 1'b0;
    end else if (head_free) begin
      head_valid <= ~spare_empty | captured_valid;
      out_last <= spare_empty ? captured_valid & captured_band_last : spare_band_last[spare_read];
      head_run_last <= spare_empty ? captured_valid & captured_run_last : spare_run_last[spare_read];
    end
  end

  // out_valid qualifies the data, which has no reset
  always_ff @(posedge clk) begin
    if (head_fill)
      out_data <= spare_empty ? beat_data : spare_data[spare_read];
  end

  for (genvar entry = 0; entry < SPARES; entry++) begin : g_spare
    always_ff @(posedge clk) begin
      if (spare_push && spare_write == 2'(entry)) begin
        spare_data[entry] <= beat_data;
        spare_band_last[entry] <= captured_band_last;
        spare_run_last[entry] <= captured_run_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      spare_write <= '0;
      spare_read <= '0;
      spare_count <= '0;
    end else begin
      if (spare_push)
        spare_write <= spare_write + 2'd1;
      if (spare_pop)
        spare_read <= spare_read + 2'd1;
      spare_count <= spare_count + 3'(spare_push) - 3'(spare_pop);
    end
  end

  assign out_valid = head_valid & core_rst_n;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      band_drained <= 1'b0;
      run_out_done <= 1'b0;
    end else begin
      band_drained <= take & out_last;
      run_out_done <= take & head_run_last;
    end
  end

endmodule
