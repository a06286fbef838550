module layer_sequencer (
  input  logic clk,
  input  logic rst_n,

  input  logic run_start,
  input  logic run_load_weights,
  input  logic [4:0] run_c_minus1,
  input  logic [3:0] run_k_minus1,
  input  logic [11:0] run_height,
  input  logic band_drained,

  output logic run_begin,
  output logic [10:0] weight_beats,
  output logic [11:0] last_row,
  output logic [1:0] word_last,
  output logic [11:0] bands_read,
  input  logic head_weight,
  input  logic [255:0] head_data,
  output logic weight_pop,
  input  logic [11:0] rows_written,
  output logic [2:0] read_en,
  output logic [3*8-1:0] read_addr,

  output logic [3:0] stage_en,
  output logic [4*2-1:0] stage_dest,
  output logic [4*2-1:0] stage_src,
  output logic shift,
  output logic issue,
  output logic [4:0] chan,
  output logic issue_first,
  output logic issue_last,
  output logic [1:0] issue_group,
  output logic [3:0] issue_mask,
  output logic [3:0] row_ok,
  output logic [3:0] col_ok,

  output logic write_valid,
  output logic [1:0] write_part,
  output logic [75:0] write_payload,
  output logic wt_valid,
  output logic [7:0] wt_addr
);

  localparam logic [1:0] DEST_S0 = 2'd0;
  localparam logic [1:0] DEST_S1 = 2'd1;
  localparam logic [1:0] DEST_W3 = 2'd2;

  // settings, two stages after run_start
  logic start_q;
  logic load_q;
  logic [4:0] c_raw;
  logic [3:0] k_raw;
  logic [11:0] height_raw;
  logic load_weights;
  logic [4:0] c_last;
  logic [3:0] k_last;
  logic [1:0] g_last;
  logic [4:0] slot_last;
  logic [6:0] gc_last;
  logic [11:0] height;
  logic [7:0] gc_count;

  always_comb begin
    gc_count = {3'b000, c_raw} + 8'd1;
    if (k_raw[2]) begin
      gc_count = gc_count + {3'b000, c_raw} + 8'd1;
    end
    if (k_raw[3]) begin
      gc_count = gc_count + {2'b00, c_raw, 1'b0} + 8'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      run_begin <= 1'b0;
    end else begin
      start_q <= run_start;
      run_begin <= start_q;
    end
  end

  always_ff @(posedge clk) begin
    load_q <= run_load_weights;
    c_raw <= run_c_minus1;
    k_raw <= run_k_minus1;
    height_raw <= run_height;
    load_weights <= load_q;
    c_last <= c_raw;
    k_last <= k_raw;
    slot_last <= (c_raw < 5'd3) ? 5'd3 : c_raw;
    gc_last <= gc_count[6:0] - 7'd1;
    weight_beats <= load_q ? {gc_count[7:0], 3'b000} + {1'b0, gc_count[7:0], 2'b00} : 11'd0;
    height <= (height_raw == 12'd0) ? 12'd1 : height_raw;
    last_row <= (height_raw == 12'd0) ? 12'd0 : height_raw - 12'd1;
  end

  assign g_last = k_last[3:2];
  assign word_last = c_last[4:3];

  // parameter writes of the run come first
  logic [4:0] delay_count;
  logic delay_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_count <= 5'd0;
      delay_done <= 1'b0;
    end else if (run_begin) begin
      delay_count <= 5'd0;
      delay_done <= 1'b0;
    end else if (!delay_done) begin
      delay_count <= delay_count + 5'd1;
      delay_done <= delay_count == 5'd16;
    end
  end

  // weight load
  logic [1:0] load_part;
  logic [1:0] load_macro;
  logic [1:0] load_lane;
  logic [6:0] load_addr;
  logic weights_done;
  logic load_final;

  assign write_valid = head_weight;
  assign write_part = load_part;
  assign write_payload = {load_lane, load_macro, 1'b0, load_addr, head_data[load_part*64 +: 64]};
  assign weight_pop = head_weight & (load_part == 2'd3);
  assign load_final = (load_addr == gc_last) & (load_lane == 2'd3) & (load_macro == 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_part <= 2'd0;
      load_macro <= 2'd0;
      load_lane <= 2'd0;
      load_addr <= 7'd0;
      weights_done <= 1'b1;
    end else if (run_begin) begin
      load_part <= 2'd0;
      load_macro <= 2'd0;
      load_lane <= 2'd0;
      load_addr <= 7'd0;
      weights_done <= ~load_weights;
    end else if (head_weight) begin
      load_part <= load_part + 2'd1;
      if (weight_pop) begin
        if (load_final) begin
          weights_done <= 1'b1;
        end
        if (load_macro == 2'd2) begin
          load_macro <= 2'd0;
          load_lane <= load_lane + 2'd1;
          if (load_lane == 2'd3) begin
            load_addr <= load_addr + 7'd1;
          end
        end else begin
          load_macro <= load_macro + 2'd1;
        end
      end
    end
  end

  // fetch planner
  logic fetch_live;
  logic [5:0] fetch_tile;
  logic fetch_col0_done;
  logic fetch_first;
  logic [2:0] fetch_slot;
  logic [11:0] fetch_rem;
  logic [11:0] fetch_base;
  logic [12:0] need_here;
  logic [12:0] need_next;
  logic ready_here;
  logic ready_next;
  logic [3:0] rows_here;
  logic [3:0] rows_next;
  logic [2:0] slot_next;
  logic next_live;
  logic tile_start;
  logic tile_end_col;
  logic band_start_full;
  logic with_next_col0;
  logic fetch_pending;
  logic pending_band_end;
  logic staging_full;
  logic fetch_go;
  logic shift_now;

  assign rows_here = {fetch_rem > 12'd2, fetch_rem > 12'd1, 1'b1, ~fetch_first};
  assign rows_next = {fetch_rem > 12'd4, fetch_rem > 12'd3, 1'b1, 1'b1};
  assign next_live = fetch_rem > 12'd2;
  assign slot_next = (fetch_slot > 3'd3) ? fetch_slot - 3'd4 : fetch_slot + 3'd2;
  assign tile_start = fetch_tile == 6'd0;
  assign tile_end_col = fetch_tile == 6'd63;
  assign band_start_full = tile_start & ~fetch_col0_done;
  assign with_next_col0 = tile_end_col & next_live & ready_next;
  assign fetch_go = delay_done & fetch_live & ~fetch_pending & (~staging_full | shift_now) & (~band_start_full | ready_here);

  // rows needed before a band is read
  always_ff @(posedge clk) begin
    need_here <= {1'b0, fetch_base} + ((fetch_rem > 12'd2) ? 13'd3 : {11'd0, fetch_rem[1:0]});
    need_next <= {1'b0, fetch_base} + ((fetch_rem > 12'd4) ? 13'd5 : {10'd0, fetch_rem[2:0]});
    ready_here <= {1'b0, rows_written} >= need_here;
    ready_next <= {1'b0, rows_written} >= need_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_live <= 1'b0;
      fetch_tile <= 6'd0;
      fetch_col0_done <= 1'b0;
      fetch_first <= 1'b1;
      fetch_slot <= 3'd5;
      fetch_rem <= 12'd0;
      fetch_base <= 12'd0;
    end else if (run_begin) begin
      fetch_live <= 1'b1;
      fetch_tile <= 6'd0;
      fetch_col0_done <= 1'b0;
      fetch_first <= 1'b1;
      fetch_slot <= 3'd5;
      fetch_rem <= height;
      fetch_base <= 12'd0;
    end else if (fetch_go) begin
      fetch_tile <= fetch_tile + 6'd1;
      if (tile_start) begin
        fetch_col0_done <= 1'b0;
      end
      if (tile_end_col) begin
        fetch_col0_done <= with_next_col0;
        fetch_live <= next_live;
        fetch_first <= 1'b0;
        fetch_slot <= slot_next;
        fetch_rem <= fetch_rem - 12'd2;
        fetch_base <= fetch_base + 12'd2;
      end
    end
  end

  // column jobs
  // a job reads one pixel column in two steps, rows 0 to 2 together and then row 3, because rows 0 and 3
  // share a macro group. at tile 63 the second job fetches column 0 of the next band into staging column 1,
  // which reaches window column 3 while that column is masked, so a band change fetches no more than a tile.
  logic [1:0] job_count;
  logic job_step;
  logic [6:0] job_x [3];
  logic [2:0] job_slot [3];
  logic [3:0] job_rows [3];
  logic [1:0] job_dest [3];
  logic [6:0] plan_x [3];
  logic [2:0] plan_slot [3];
  logic [3:0] plan_rows [3];
  logic [1:0] plan_dest [3];
  logic [1:0] plan_count;

  always_comb begin
    plan_x[0] = {fetch_tile, 1'b1};
    plan_x[1] = {fetch_tile + 6'd1, 1'b0};
    plan_x[2] = 7'd2;
    plan_dest[0] = DEST_S0;
    plan_dest[1] = DEST_S1;
    plan_dest[2] = DEST_S1;
    for (int j = 0; j < 3; j++) begin
      plan_slot[j] = fetch_slot;
      plan_rows[j] = rows_here;
    end
    plan_count = 2'd2;
    if (band_start_full) begin
      plan_x[0] = 7'd0;
      plan_x[1] = 7'd1;
      plan_dest[0] = DEST_W3;
      plan_dest[1] = DEST_S0;
      plan_count = 2'd3;
    end else if (tile_end_col) begin
      plan_x[1] = 7'd0;
      plan_slot[1] = slot_next;
      plan_rows[1] = rows_next;
      plan_count = with_next_col0 ? 2'd2 : 2'd1;
    end
  end

  // step commands
  logic [3:0] slot_sum [4];
  logic [2:0] step_slot [4];
  logic [1:0] step_group [4];
  logic [2:0] cmd_en;
  logic [3*8-1:0] cmd_addr;
  logic [3:0] cmd_stage;
  logic cmd_final;
  logic [3:0] tag_en [3];
  logic [4*2-1:0] tag_dest [3];
  logic [4*2-1:0] tag_src [3];
  logic [2:0] tag_final;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      slot_sum[i] = {1'b0, job_slot[0]} + 4'(i);
      step_slot[i] = (slot_sum[i] > 4'd5) ? 3'(slot_sum[i] - 4'd6) : slot_sum[i][2:0];
      step_group[i] = (step_slot[i] > 3'd2) ? 2'(step_slot[i] - 3'd3) : step_slot[i][1:0];
    end
    cmd_en = 3'b000;
    cmd_addr = '0;
    cmd_stage = 4'b0000;
    for (int i = 0; i < 4; i++) begin
      if ((i == 3) == job_step) begin
        cmd_stage[i] = job_rows[0][i] & (job_count != 2'd0);
        for (int g = 0; g < 3; g++) begin
          if (step_group[i] == 2'(g)) begin
            cmd_en[g] = cmd_stage[i];
            cmd_addr[g*8 +: 8] = {step_slot[i] > 3'd2, job_x[0]};
          end
        end
      end
    end
    cmd_final = job_step & (job_count == 2'd1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_count <= 2'd0;
      job_step <= 1'b0;
      read_en <= 3'b000;
      for (int s = 0; s < 3; s++) begin
        tag_en[s] <= 4'b0000;
      end
      tag_final <= 3'b000;
    end else begin
      read_en <= cmd_en;
      tag_en[0] <= cmd_stage;
      tag_en[1] <= tag_en[0];
      tag_en[2] <= tag_en[1];
      tag_final[0] <= cmd_final & (job_count != 2'd0);
      tag_final[1] <= tag_final[0];
      tag_final[2] <= tag_final[1];
      if (fetch_go) begin
        job_count <= plan_count;
        job_step <= 1'b0;
      end else if (job_count != 2'd0) begin
        job_step <= ~job_step;
        if (job_step) begin
          job_count <= job_count - 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= cmd_addr;
    for (int i = 0; i < 4; i++) begin
      tag_dest[0][i*2 +: 2] <= job_dest[0];
      tag_src[0][i*2 +: 2] <= step_group[i];
    end
    tag_dest[1] <= tag_dest[0];
    tag_dest[2] <= tag_dest[1];
    tag_src[1] <= tag_src[0];
    tag_src[2] <= tag_src[1];
    if (fetch_go) begin
      for (int j = 0; j < 3; j++) begin
        job_x[j] <= plan_x[j];
        job_slot[j] <= plan_slot[j];
        job_rows[j] <= plan_rows[j];
        job_dest[j] <= plan_dest[j];
      end
    end else if (job_step) begin
      for (int j = 0; j < 2; j++) begin
        job_x[j] <= job_x[j+1];
        job_slot[j] <= job_slot[j+1];
        job_rows[j] <= job_rows[j+1];
        job_dest[j] <= job_dest[j+1];
      end
    end
  end

  assign stage_en = tag_en[2];
  assign stage_dest = tag_dest[2];
  assign stage_src = tag_src[2];

  // staged tile
  logic staged_band_start;
  logic [3:0] staged_rows;
  logic [3:0] staged_cols;
  logic [1:0] credits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_pending <= 1'b0;
      pending_band_end <= 1'b0;
      staging_full <= 1'b0;
      bands_read <= 12'd0;
    end else if (run_begin) begin
      fetch_pending <= 1'b0;
      pending_band_end <= 1'b0;
      staging_full <= 1'b0;
      bands_read <= 12'd0;
    end else begin
      if (fetch_go) begin
        fetch_pending <= 1'b1;
        pending_band_end <= tile_end_col;
      end else if (tag_final[2]) begin
        fetch_pending <= 1'b0;
        if (pending_band_end) begin
          bands_read <= bands_read + 12'd1;
        end
      end
      if (tag_final[2]) begin
        staging_full <= 1'b1;
      end else if (shift_now) begin
        staging_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_band_start <= 1'b0;
      staged_rows <= 4'b0000;
      staged_cols <= 4'b0000;
    end else if (fetch_go) begin
      staged_band_start <= tile_start;
      staged_rows <= rows_here;
      staged_cols <= {~tile_end_col, 2'b11, ~tile_start};
    end
  end

  // passes
  logic active;
  logic [4:0] slot;
  logic [1:0] group;
  logic [6:0] addr;
  logic tile_end;
  logic band_ok;
  logic wt_lead;
  logic [6:0] wt_lead_addr;

  assign issue = active & (slot <= c_last);
  assign chan = slot;
  assign issue_first = slot == 5'd0;
  assign issue_last = slot == c_last;
  assign issue_group = group;
  for (genvar l = 0; l < 4; l++) begin : g_mask
    assign issue_mask[l] = {group, 2'(l)} <= k_last;
  end
  assign tile_end = active & (slot == slot_last) & (group == g_last);
  assign band_ok = ~staged_band_start | ((credits != 2'd0) & delay_done & weights_done);
  assign shift_now = staging_full & (~active | tile_end) & band_ok;
  assign shift = shift_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      slot <= 5'd0;
      group <= 2'd0;
      addr <= 7'd0;
      row_ok <= 4'b0000;
      col_ok <= 4'b0000;
      credits <= 2'd2;
      wt_lead <= 1'b0;
      wt_valid <= 1'b0;
    end else begin
      wt_lead <= issue;
      wt_valid <= wt_lead;
      if (run_begin) begin
        credits <= 2'd2;
      end else begin
        credits <= credits - {1'b0, shift_now & staged_band_start} + {1'b0, band_drained};
      end
      if (run_begin) begin
        active <= 1'b0;
      end else if (shift_now) begin
        active <= 1'b1;
        slot <= 5'd0;
        group <= 2'd0;
        addr <= 7'd0;
        row_ok <= staged_rows;
        col_ok <= staged_cols;
      end else if (tile_end) begin
        active <= 1'b0;
      end else if (active) begin
        if (issue) begin
          addr <= addr + 7'd1;
        end
        if (slot == slot_last) begin
          slot <= 5'd0;
          group <= group + 2'd1;
        end else begin
          slot <= slot + 5'd1;
        end
      end
    end
  end

  // weight address leads its tile by two cycles at the partition
  always_ff @(posedge clk) begin
    wt_lead_addr <= addr;
    wt_addr <= {1'b0, wt_lead_addr};
  end

endmodule
