module reg_file (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        test_enable,
  input  logic        reg_access,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  input  logic        pass_active,
  input  logic        run_out_done,
  input  logic [4:0]  bist_done,
  input  logic [75:0] bist_fail,
  output logic        run_start,
  output logic        run_load_weights,
  output logic [4:0]  run_c_minus1,
  output logic [3:0]  run_k_minus1,
  output logic        run_relu,
  output logic [11:0] run_height,
  output logic        cfg_valid,
  output logic [4:0]  cfg_addr,
  output logic [53:0] cfg_data,
  output logic        bist_start,
  output logic        access_hold
);

  localparam logic [31:0] BLOCK_ID = 32'h4744_0001;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_LAYER = 12'h003;
  localparam logic [11:0] ADDR_HEIGHT = 12'h004;
  localparam logic [11:0] ADDR_BIST_FAIL0 = 12'h008;
  localparam logic [11:0] ADDR_BIST_FAIL1 = 12'h009;
  localparam logic [11:0] ADDR_BIST_FAIL2 = 12'h00A;
  localparam logic [11:0] ADDR_PERF_RUN = 12'h010;
  localparam logic [11:0] ADDR_PERF_ACTIVE = 12'h011;
  localparam logic [7:0] PAGE_BIAS = 8'h04;
  localparam logic [7:0] PAGE_QUANT = 8'h06;

  logic [4:0]  layer_c_minus1;
  logic [3:0]  layer_k_minus1;
  logic        layer_relu;
  logic [11:0] height;
  logic [31:0] bias [16];
  logic [15:0] scale [16];
  logic [5:0]  shift [16];

  logic        busy;
  logic        done;
  logic        bist_busy;
  logic        bist_finished;
  logic [4:0]  bist_armed;
  logic [75:0] fail_map;
  logic [31:0] perf_run;
  logic [31:0] perf_active;
  logic        pass_active_q;

  logic        cfg_running;
  logic [4:0]  cfg_index;

  logic        layer_write;
  logic        height_write;
  logic        ctrl_write;
  logic [15:0] bias_write;
  logic [15:0] quant_write;
  logic [31:0] write_data;
  logic [31:0] read_data;
  logic        accept_start;
  logic        layer_clk;
  logic [15:0] channel_clk;
  logic        fail_clk;
  logic        perf_clk;
  logic        accept_bist;
  logic        bist_complete;

  // access decode
  // a write is decoded into one strobe per register and its word is copied, both in
  // the cycle after the access, so that the decode and the spread to the 864 parameter
  // flops each have a cycle of their own

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      layer_write <= 1'b0;
      height_write <= 1'b0;
      ctrl_write <= 1'b0;
      bias_write <= '0;
      quant_write <= '0;
    end else begin
      layer_write <= reg_access && reg_write && reg_addr == ADDR_LAYER;
      height_write <= reg_access && reg_write && reg_addr == ADDR_HEIGHT;
      ctrl_write <= reg_access && reg_write && reg_addr == ADDR_CTRL;
      for (int k = 0; k < 16; k++) begin
        bias_write[k] <= reg_access && reg_write && reg_addr == {PAGE_BIAS, 4'(k)};
        quant_write[k] <= reg_access && reg_write && reg_addr == {PAGE_QUANT, 4'(k)};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reg_access)
      write_data <= reg_wdata;
  end

  assign accept_start = ctrl_write & write_data[0] & ~busy & ~bist_busy;
  assign accept_bist = ctrl_write & ~write_data[0] & write_data[2] & ~busy & ~bist_busy;

  // clock gates
  // the register file's words load a few times a layer, so each group sits behind a
  // gate of its own, held open in reset as every gate is

  clock_gate u_layer_gate (
    .clk         (clk),
    .enable      (layer_write | height_write | accept_start | ~core_rst_n),
    .test_enable (test_enable),
    .gated_clk   (layer_clk)
  );

  clock_gate u_fail_gate (
    .clk         (clk),
    .enable      (accept_bist | bist_complete | ~core_rst_n),
    .test_enable (test_enable),
    .gated_clk   (fail_clk)
  );

  clock_gate u_perf_gate (
    .clk         (clk),
    .enable      (accept_start | busy | pass_active_q | ~core_rst_n),
    .test_enable (test_enable),
    .gated_clk   (perf_clk)
  );

  // layer registers

  always_ff @(posedge layer_clk) begin
    if (!core_rst_n) begin
      layer_c_minus1 <= '0;
      layer_k_minus1 <= '0;
      layer_relu <= 1'b0;
    end else if (layer_write) begin
      layer_c_minus1 <= write_data[4:0];
      layer_k_minus1 <= write_data[11:8];
      layer_relu <= write_data[16];
    end
  end

  always_ff @(posedge layer_clk) begin
    if (!core_rst_n)
      height <= '0;
    else if (height_write)
      height <= write_data[11:0];
  end

  for (genvar k = 0; k < 16; k++) begin : g_channel
    clock_gate u_gate (
      .clk         (clk),
      .enable      (bias_write[k] | quant_write[k] | ~core_rst_n),
      .test_enable (test_enable),
      .gated_clk   (channel_clk[k])
    );

    always_ff @(posedge channel_clk[k]) begin
      if (!core_rst_n)
        bias[k] <= '0;
      else if (bias_write[k])
        bias[k] <= write_data;
    end

    always_ff @(posedge channel_clk[k]) begin
      if (!core_rst_n) begin
        scale[k] <= '0;
        shift[k] <= '0;
      end else if (quant_write[k]) begin
        scale[k] <= write_data[15:0];
        shift[k] <= write_data[21:16];
      end
    end
  end

  // run control

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else if (accept_start) begin
      busy <= 1'b1;
      done <= 1'b0;
    end else if (run_out_done) begin
      busy <= 1'b0;
      done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      run_start <= 1'b0;
    else
      run_start <= accept_start;
  end

  always_ff @(posedge layer_clk) begin
    if (!core_rst_n) begin
      run_load_weights <= 1'b0;
      run_c_minus1 <= '0;
      run_k_minus1 <= '0;
      run_relu <= 1'b0;
      run_height <= 12'd1;
    end else if (accept_start) begin
      run_load_weights <= write_data[1];
      run_c_minus1 <= layer_c_minus1;
      run_k_minus1 <= layer_k_minus1;
      run_relu <= layer_relu;
      run_height <= (height == '0) ? 12'd1 : height;
    end
  end

  // parameter words, one a cycle after run_start
  // BIAS and QUANT are read from the registers themselves, so the register port
  // takes no access from the CTRL write until the last word is out
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_running <= 1'b0;
      cfg_index <= '0;
    end else if (accept_start) begin
      cfg_running <= 1'b1;
      cfg_index <= '0;
    end else if (cfg_running) begin
      cfg_running <= (cfg_index != 5'd16);
      cfg_index <= cfg_index + 5'd1;
    end
  end

  assign access_hold = ctrl_write | cfg_running;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      cfg_valid <= 1'b0;
    else
      cfg_valid <= cfg_running;
  end

  always_ff @(posedge clk) begin
    if (cfg_running) begin
      cfg_addr <= cfg_index;
      if (cfg_index[4])
        cfg_data <= {53'd0, run_relu};
      else
        cfg_data <= {shift[cfg_index[3:0]], scale[cfg_index[3:0]], bias[cfg_index[3:0]]};
    end
  end

  // memory BIST
  // an engine counts as finished only after its done flag was seen low once,
  // because a flag from the previous test stays high until bist_start reaches it
  assign bist_complete = bist_busy && (bist_armed & bist_done) == 5'h1F;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      bist_start <= 1'b0;
    else
      bist_start <= accept_bist;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bist_busy <= 1'b0;
      bist_finished <= 1'b0;
      bist_armed <= '0;
    end else if (accept_bist) begin
      bist_busy <= 1'b1;
      bist_finished <= 1'b0;
      bist_armed <= '0;
    end else if (bist_complete) begin
      bist_busy <= 1'b0;
      bist_finished <= 1'b1;
    end else if (bist_busy) begin
      bist_armed <= bist_armed | ~bist_done;
    end
  end

  always_ff @(posedge fail_clk) begin
    if (!core_rst_n)
      fail_map <= '0;
    else if (accept_bist)
      fail_map <= '0;
    else if (bist_complete)
      fail_map <= bist_fail;
  end

  // performance counters

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      pass_active_q <= 1'b0;
    else
      pass_active_q <= pass_active;
  end

  always_ff @(posedge perf_clk) begin
    if (!core_rst_n)
      perf_run <= '0;
    else if (accept_start)
      perf_run <= '0;
    else if (busy)
      perf_run <= perf_run + 32'd1;
  end

  always_ff @(posedge perf_clk) begin
    if (!core_rst_n)
      perf_active <= '0;
    else if (accept_start)
      perf_active <= '0;
    else if (pass_active_q)
      perf_active <= perf_active + 32'd1;
  end

  // read data
  // the word is registered here in the access cycle and taken by the register port one
  // cycle later, so the selection and the way back to the port each have a cycle

  always_comb begin
    read_data = '0;
    case (reg_addr)
      ADDR_ID: read_data = BLOCK_ID;
      ADDR_STATUS: read_data = {27'd0, |fail_map, bist_finished, bist_busy, done, busy};
      ADDR_LAYER: read_data = {15'd0, layer_relu, 4'd0, layer_k_minus1, 3'd0, layer_c_minus1};
      ADDR_HEIGHT: read_data = {20'd0, height};
      ADDR_BIST_FAIL0: read_data = fail_map[31:0];
      ADDR_BIST_FAIL1: read_data = fail_map[63:32];
      ADDR_BIST_FAIL2: read_data = {20'd0, fail_map[75:64]};
      ADDR_PERF_RUN: read_data = perf_run;
      ADDR_PERF_ACTIVE: read_data = perf_active;
      default: begin
        if (reg_addr[11:4] == PAGE_BIAS)
          read_data = bias[reg_addr[3:0]];
        else if (reg_addr[11:4] == PAGE_QUANT)
          read_data = {10'd0, shift[reg_addr[3:0]], scale[reg_addr[3:0]]};
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reg_access)
      reg_rdata <= read_data;
  end

endmodule
