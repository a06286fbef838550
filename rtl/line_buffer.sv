module line_buffer (
  input  logic clk,
  input  logic rst_n,
  input  logic stream_rst_n,
  input  logic test_enable,

  input  logic in_valid,
  output logic in_ready,
  input  logic [255:0] in_data,

  input  logic run_begin,
  input  logic [10:0] weight_beats,
  input  logic [11:0] last_row,
  input  logic [1:0] word_last,
  input  logic [11:0] bands_read,

  output logic head_weight,
  output logic [255:0] head_data,
  input  logic weight_pop,
  output logic [11:0] rows_written,

  input  logic [2:0] read_en,
  input  logic [3*8-1:0] read_addr,
  output logic [12*64-1:0] read_data,

  input  logic lb_bist_active,
  input  logic lb_bist_ce,
  input  logic lb_bist_we,
  input  logic [7:0] lb_bist_addr,
  input  logic [63:0] lb_bist_wdata,
  output logic [12*64-1:0] lb_bist_rdata
);

  // input queue
  // two entries let the registered in_ready take a beat in every cycle. The head always
  // stands in entry 0, so the macros' write data comes straight from its flops.
  logic [255:0] entry_data [2];
  logic [1:0] entry_clk;
  logic [1:0] entry_weight;
  logic [1:0] entry_load;
  logic [1:0] entry_open;
  logic shift_up;
  logic beat_weight;
  logic [1:0] count;
  logic [1:0] count_next;
  logic ready_q;
  logic accept;
  logic pop;
  logic head_valid;
  logic head_pixel;

  // acceptance
  logic open_q;
  logic open_next;
  logic [10:0] weights_left;
  logic [6:0] accept_x;
  logic [11:0] accept_row;
  logic last_beat;

  // pixel writes
  logic [6:0] write_x;
  logic [11:0] write_row;
  logic [1:0] write_group;
  logic write_half;
  logic [12:0] row_limit;
  logic row_open;
  logic group_read;
  logic write_go;
  logic row_done;

  logic [3:0] word_mask;
  logic [11:0] macro_read_q;
  logic [63:0] macro_rdata [12];

  assign accept = in_valid & in_ready;
  assign in_ready = ready_q & stream_rst_n;
  assign head_valid = count != 2'd0;
  assign head_weight = head_valid & entry_weight[0];
  assign head_pixel = head_valid & ~entry_weight[0];
  assign head_data = entry_data[0];
  assign pop = write_go | weight_pop;

  // in_ready is high only with at most one entry full, so a beat is accepted into
  // entry 0 when the queue is or becomes empty, and into entry 1 behind a head that
  // stays; entry 1 moves up when the head leaves a full queue
  assign shift_up = pop & (count == 2'd2);
  assign entry_load[0] = shift_up | (accept & ((count == 2'd0) | pop));
  assign entry_load[1] = accept & (count == 2'd1) & ~pop;
  assign beat_weight = weights_left != 11'd0;

  // each entry loads behind a gate of its own, open whenever the entry could load; the
  // gate's enable leaves out in_valid, which arrives too late for a gate early in the
  // clock tree, and the entry's own enable still waits for it
  assign entry_open[0] = shift_up | (ready_q & ((count == 2'd0) | pop));
  assign entry_open[1] = ready_q & (count == 2'd1) & ~pop;

  clock_gate u_entry_gate0 (
    .clk         (clk),
    .enable      (entry_open[0] | ~stream_rst_n),
    .test_enable (test_enable),
    .gated_clk   (entry_clk[0])
  );

  clock_gate u_entry_gate1 (
    .clk         (clk),
    .enable      (entry_open[1] | ~stream_rst_n),
    .test_enable (test_enable),
    .gated_clk   (entry_clk[1])
  );

  always_ff @(posedge entry_clk[0]) begin
    if (entry_load[0]) begin
      entry_data[0] <= shift_up ? entry_data[1] : in_data;
    end
  end

  always_ff @(posedge entry_clk[1]) begin
    if (entry_load[1]) begin
      entry_data[1] <= in_data;
    end
  end

  always_comb begin
    count_next = count;
    if (accept & ~pop) begin
      count_next = count + 2'd1;
    end
    if (pop & ~accept) begin
      count_next = count - 2'd1;
    end
  end

  // beat count of the run
  assign last_beat = (weights_left == 11'd0) & (accept_x == 7'd127) & (accept_row == last_row);
  assign open_next = run_begin | (open_q & ~(accept & last_beat));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_weight <= 2'b00;
      count <= 2'd0;
      ready_q <= 1'b0;
      open_q <= 1'b0;
      weights_left <= 11'd0;
      accept_x <= 7'd0;
      accept_row <= 12'd0;
    end else begin
      count <= count_next;
      open_q <= open_next;
      ready_q <= open_next & (count_next != 2'd2);
      if (entry_load[0]) begin
        entry_weight[0] <= shift_up ? entry_weight[1] : beat_weight;
      end
      if (entry_load[1]) begin
        entry_weight[1] <= beat_weight;
      end
      if (run_begin) begin
        weights_left <= weight_beats;
        accept_x <= 7'd0;
        accept_row <= 12'd0;
      end else if (accept) begin
        if (weights_left != 11'd0) begin
          weights_left <= weights_left - 11'd1;
        end else begin
          accept_x <= accept_x + 7'd1;
          if (accept_x == 7'd127) begin
            accept_row <= accept_row + 12'd1;
          end
        end
      end
    end
  end

  // row release and port arbitration
  // row y is written into the slot of row y-6, which band (y-5)/2 reads last, so row y waits until
  // 2 bands_read + 5 exceeds it. tile reads win the port and a pixel beat waits in the queue.
  assign group_read = (write_group == 2'd2) ? read_en[2] : (write_group == 2'd1) ? read_en[1] : read_en[0];
  assign write_go = head_pixel & row_open & ~group_read;
  assign row_done = write_go & (write_x == 7'd127);
  assign rows_written = write_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_x <= 7'd0;
      write_row <= 12'd0;
      write_group <= 2'd0;
      write_half <= 1'b0;
      row_limit <= 13'd5;
      row_open <= 1'b0;
    end else begin
      row_limit <= {bands_read, 1'b0} + 13'd5;
      if (row_done) begin
        row_open <= {1'b0, write_row} + 13'd1 < row_limit;
      end else begin
        row_open <= {1'b0, write_row} < row_limit;
      end
      if (run_begin) begin
        write_x <= 7'd0;
        write_row <= 12'd0;
        write_group <= 2'd0;
        write_half <= 1'b0;
      end else if (write_go) begin
        write_x <= write_x + 7'd1;
        if (row_done) begin
          write_row <= write_row + 12'd1;
          if (write_group == 2'd2) begin
            write_group <= 2'd0;
            write_half <= ~write_half;
          end else begin
            write_group <= write_group + 2'd1;
          end
        end
      end
    end
  end

  // macros
  assign word_mask = {word_last == 2'd3, word_last[1], word_last != 2'd0, 1'b1};

  for (genvar m = 0; m < 12; m++) begin : g_macro
    localparam int GROUP = m / 4;
    localparam int WORD = m % 4;
    logic word_on;
    logic read_here;
    logic write_here;
    logic [7:0] addr;

    assign word_on = word_mask[WORD];
    assign read_here = read_en[GROUP] & word_on;
    assign write_here = write_go & (write_group == 2'(GROUP)) & word_on;
    assign addr = read_en[GROUP] ? read_addr[GROUP*8 +: 8] : {write_half, write_x};

    sram_256x64 u_sram (
      .clk(clk),
      .ce(read_here | write_here),
      .we(write_here),
      .addr(addr),
      .wdata(head_data[WORD*64 +: 64]),
      .rdata(macro_rdata[m]),
      .bist_active(lb_bist_active),
      .bist_ce(lb_bist_ce),
      .bist_we(lb_bist_we),
      .bist_addr(lb_bist_addr),
      .bist_wdata(lb_bist_wdata)
    );

    assign lb_bist_rdata[m*64 +: 64] = macro_rdata[m];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        macro_read_q[m] <= 1'b0;
      end else begin
        macro_read_q[m] <= read_here;
      end
    end

    // read capture
    always_ff @(posedge clk) begin
      if (macro_read_q[m]) begin
        read_data[m*64 +: 64] <= macro_rdata[m];
      end
    end
  end

endmodule
