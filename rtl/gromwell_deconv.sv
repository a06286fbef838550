module gromwell_deconv (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic         out_last,
  input  logic         csr_clk,
  input  logic         csr_rst_n,
  input  logic         csr_req,
  input  logic         csr_write,
  input  logic [11:0]  csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int DRAIN_CYCLES = 12;

  logic          core_rst_n;
  logic          reset_sync_n;
  logic          weight_rst_n;
  logic [DRAIN_CYCLES-1:0] drain_delay;
  logic          drain_clear;
  logic          csr_rst_n_sync;
  logic          access_hold;

  logic          reg_access;
  logic          reg_write;
  logic [11:0]   reg_addr;
  logic [31:0]   reg_wdata;
  logic [31:0]   reg_rdata;

  logic          run_start;
  logic          run_load_weights;
  logic [4:0]    run_c_minus1;
  logic [3:0]    run_k_minus1;
  logic          run_relu;
  logic [11:0]   run_height;
  logic          band_drained;
  logic          run_out_done;
  logic          pass_active;

  logic          cfg_valid;
  logic [4:0]    cfg_addr;
  logic [53:0]   cfg_data;
  logic          bist_start;

  logic [3:0]    phase_rst_n;
  logic [3:0]    phase_cfg_valid;
  logic [4:0]    phase_cfg_addr [4];
  logic [53:0]   phase_cfg_data [4];
  logic [3:0]    phase_bist_start;
  logic          top_bist_start;

  logic [3:0]    bc_tile_valid;
  logic [3:0]    bc_tile_kind;
  logic [639:0]  bc_tile_data;
  logic [3:0]    bc_tile_first;
  logic [3:0]    bc_tile_last;
  logic [7:0]    bc_tile_group;
  logic [15:0]   bc_tile_mask;
  logic [3:0]    bc_wt_valid;
  logic [31:0]   bc_wt_addr;

  logic [3:0]    res_valid;
  logic [511:0]  res_data;
  logic [3:0]    phase_bist_done;
  logic [47:0]   phase_bist_fail;
  logic [7:0]    scan_chain [5];

  logic          bist_active;
  logic          bist_ce;
  logic          bist_we;
  logic [7:0]    bist_addr;
  logic [63:0]   bist_wdata;
  logic [767:0]  lb_bist_rdata;
  logic [1023:0] ob_bist_rdata;
  logic          top_bist_done;
  logic [27:0]   top_bist_fail;
  logic [4:0]    bist_done;
  logic [75:0]   bist_fail;

  logic [1:0]    bank_write;
  logic [7:0]    bank_write_addr;
  logic [511:0]  bank_write_data;
  logic          band_written;
  logic [15:0]   bank_read;
  logic [127:0]  bank_read_addr;
  logic [1023:0] bank_read_data;

  // resets

  reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (reset_sync_n)
  );

  // the input path and the partitions take the core reset DRAIN_CYCLES later, so
  // that every weight beat accepted before it reaches its macros; the rest of the
  // core is held in reset from the pin until the delay line is clear again
  // drain_clear is high exactly when every stage of the delay line is, so that the
  // core reset's wide tree starts at a register
  always_ff @(posedge clk) begin
    drain_delay <= {drain_delay[DRAIN_CYCLES-2:0], reset_sync_n};
    drain_clear <= &{drain_delay[DRAIN_CYCLES-2:0], reset_sync_n};
  end

  assign weight_rst_n = test_mode ? reset_sync_n : drain_delay[DRAIN_CYCLES-1];
  assign core_rst_n = reset_sync_n & (test_mode | drain_clear);

  reset_sync u_csr_reset_sync (
    .clk        (csr_clk),
    .rst_n      (csr_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (csr_rst_n_sync)
  );

  // register port

  csr_port u_csr_port (
    .csr_clk        (csr_clk),
    .csr_rst_n_sync (csr_rst_n_sync),
    .csr_req        (csr_req),
    .csr_write      (csr_write),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_ack        (csr_ack),
    .csr_rdata      (csr_rdata),
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .test_mode      (test_mode),
    .access_hold    (access_hold),
    .reg_access     (reg_access),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata)
  );

  reg_file u_reg_file (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .test_enable      (scan_en),
    .reg_access       (reg_access),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .pass_active      (pass_active),
    .run_out_done     (run_out_done),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .run_start        (run_start),
    .run_load_weights (run_load_weights),
    .run_c_minus1     (run_c_minus1),
    .run_k_minus1     (run_k_minus1),
    .run_relu         (run_relu),
    .run_height       (run_height),
    .cfg_valid        (cfg_valid),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .bist_start       (bist_start),
    .access_hold      (access_hold)
  );

  // one copy a partition of reset, parameter writes and BIST start, so that
  // each copy can be placed next to its partition

  always_ff @(posedge clk) begin
    if (!weight_rst_n)
      phase_rst_n <= '0;
    else
      phase_rst_n <= '1;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      phase_cfg_valid <= '0;
      phase_bist_start <= '0;
      top_bist_start <= 1'b0;
    end else begin
      phase_cfg_valid <= {4{cfg_valid}};
      phase_bist_start <= {4{bist_start}};
      top_bist_start <= bist_start;
    end
  end

  for (genvar phase = 0; phase < 4; phase++) begin : g_cfg_copy
    always_ff @(posedge clk) begin
      if (cfg_valid) begin
        phase_cfg_addr[phase] <= cfg_addr;
        phase_cfg_data[phase] <= cfg_data;
      end
    end
  end

  // BIST results, registered on their way to the register file

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bist_done <= '0;
      bist_fail <= '0;
    end else begin
      bist_done <= {phase_bist_done, top_bist_done};
      bist_fail <= {phase_bist_fail, top_bist_fail};
    end
  end

  // input side

  input_path u_input_path (
    .clk              (clk),
    .core_rst_n       (weight_rst_n),
    .stream_rst_n     (core_rst_n),
    .scan_en          (scan_en),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_data          (in_data),
    .run_start        (run_start),
    .run_load_weights (run_load_weights),
    .run_c_minus1     (run_c_minus1),
    .run_k_minus1     (run_k_minus1),
    .run_height       (run_height),
    .band_drained     (band_drained),
    .pass_active      (pass_active),
    .bc_tile_valid    (bc_tile_valid),
    .bc_tile_kind     (bc_tile_kind),
    .bc_tile_data     (bc_tile_data),
    .bc_tile_first    (bc_tile_first),
    .bc_tile_last     (bc_tile_last),
    .bc_tile_group    (bc_tile_group),
    .bc_tile_mask     (bc_tile_mask),
    .bc_wt_valid      (bc_wt_valid),
    .bc_wt_addr       (bc_wt_addr),
    .lb_bist_active   (bist_active),
    .lb_bist_ce       (bist_ce),
    .lb_bist_we       (bist_we),
    .lb_bist_addr     (bist_addr),
    .lb_bist_wdata    (bist_wdata),
    .lb_bist_rdata    (lb_bist_rdata)
  );

  // phase partitions, scan chains through P0 to P3

  assign scan_chain[0] = scan_in;
  assign scan_out = scan_chain[4];

  deconv_phase u_phase0 (
    .clk        (clk),
    .rst_n      (phase_rst_n[0]),
    .tile_valid (bc_tile_valid[0]),
    .tile_kind  (bc_tile_kind[0]),
    .tile_data  (bc_tile_data[159:0]),
    .tile_first (bc_tile_first[0]),
    .tile_last  (bc_tile_last[0]),
    .tile_group (bc_tile_group[1:0]),
    .tile_mask  (bc_tile_mask[3:0]),
    .wt_valid   (bc_wt_valid[0]),
    .wt_addr    (bc_wt_addr[7:0]),
    .cfg_valid  (phase_cfg_valid[0]),
    .cfg_addr   (phase_cfg_addr[0]),
    .cfg_data   (phase_cfg_data[0]),
    .res_valid  (res_valid[0]),
    .res_data   (res_data[127:0]),
    .bist_start (phase_bist_start[0]),
    .bist_done  (phase_bist_done[0]),
    .bist_fail  (phase_bist_fail[11:0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_chain[0]),
    .scan_out   (scan_chain[1])
  );

  deconv_phase u_phase1 (
    .clk        (clk),
    .rst_n      (phase_rst_n[1]),
    .tile_valid (bc_tile_valid[1]),
    .tile_kind  (bc_tile_kind[1]),
    .tile_data  (bc_tile_data[319:160]),
    .tile_first (bc_tile_first[1]),
    .tile_last  (bc_tile_last[1]),
    .tile_group (bc_tile_group[3:2]),
    .tile_mask  (bc_tile_mask[7:4]),
    .wt_valid   (bc_wt_valid[1]),
    .wt_addr    (bc_wt_addr[15:8]),
    .cfg_valid  (phase_cfg_valid[1]),
    .cfg_addr   (phase_cfg_addr[1]),
    .cfg_data   (phase_cfg_data[1]),
    .res_valid  (res_valid[1]),
    .res_data   (res_data[255:128]),
    .bist_start (phase_bist_start[1]),
    .bist_done  (phase_bist_done[1]),
    .bist_fail  (phase_bist_fail[23:12]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_chain[1]),
    .scan_out   (scan_chain[2])
  );

  deconv_phase u_phase2 (
    .clk        (clk),
    .rst_n      (phase_rst_n[2]),
    .tile_valid (bc_tile_valid[2]),
    .tile_kind  (bc_tile_kind[2]),
    .tile_data  (bc_tile_data[479:320]),
    .tile_first (bc_tile_first[2]),
    .tile_last  (bc_tile_last[2]),
    .tile_group (bc_tile_group[5:4]),
    .tile_mask  (bc_tile_mask[11:8]),
    .wt_valid   (bc_wt_valid[2]),
    .wt_addr    (bc_wt_addr[23:16]),
    .cfg_valid  (phase_cfg_valid[2]),
    .cfg_addr   (phase_cfg_addr[2]),
    .cfg_data   (phase_cfg_data[2]),
    .res_valid  (res_valid[2]),
    .res_data   (res_data[383:256]),
    .bist_start (phase_bist_start[2]),
    .bist_done  (phase_bist_done[2]),
    .bist_fail  (phase_bist_fail[35:24]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_chain[2]),
    .scan_out   (scan_chain[3])
  );

  deconv_phase u_phase3 (
    .clk        (clk),
    .rst_n      (phase_rst_n[3]),
    .tile_valid (bc_tile_valid[3]),
    .tile_kind  (bc_tile_kind[3]),
    .tile_data  (bc_tile_data[639:480]),
    .tile_first (bc_tile_first[3]),
    .tile_last  (bc_tile_last[3]),
    .tile_group (bc_tile_group[7:6]),
    .tile_mask  (bc_tile_mask[15:12]),
    .wt_valid   (bc_wt_valid[3]),
    .wt_addr    (bc_wt_addr[31:24]),
    .cfg_valid  (phase_cfg_valid[3]),
    .cfg_addr   (phase_cfg_addr[3]),
    .cfg_data   (phase_cfg_data[3]),
    .res_valid  (res_valid[3]),
    .res_data   (res_data[511:384]),
    .bist_start (phase_bist_start[3]),
    .bist_done  (phase_bist_done[3]),
    .bist_fail  (phase_bist_fail[47:36]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_chain[3]),
    .scan_out   (scan_chain[4])
  );

  // output side

  pixel_scatter u_pixel_scatter (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .run_start       (run_start),
    .run_k_minus1    (run_k_minus1),
    .res_valid       (res_valid),
    .res_data        (res_data),
    .bank_write      (bank_write),
    .bank_write_addr (bank_write_addr),
    .bank_write_data (bank_write_data),
    .band_written    (band_written)
  );

  output_banks u_output_banks (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .bank_write      (bank_write),
    .bank_write_addr (bank_write_addr),
    .bank_write_data (bank_write_data),
    .bank_read       (bank_read),
    .bank_read_addr  (bank_read_addr),
    .bank_read_data  (bank_read_data),
    .ob_bist_active  (bist_active),
    .ob_bist_ce      (bist_ce),
    .ob_bist_we      (bist_we),
    .ob_bist_addr    (bist_addr),
    .ob_bist_wdata   (bist_wdata),
    .ob_bist_rdata   (ob_bist_rdata)
  );

  out_stream u_out_stream (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .run_start      (run_start),
    .run_k_minus1   (run_k_minus1),
    .run_height     (run_height),
    .band_written   (band_written),
    .bank_read      (bank_read),
    .bank_read_addr (bank_read_addr),
    .bank_read_data (bank_read_data),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .out_last       (out_last),
    .band_drained   (band_drained),
    .run_out_done   (run_out_done)
  );

  // memory BIST of the line buffer (macros 0 to 11) and the output banks (12 to 27)

  mem_bist #(
    .MACROS (28)
  ) u_mem_bist (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .start     (top_bist_start),
    .active    (bist_active),
    .mem_ce    (bist_ce),
    .mem_we    (bist_we),
    .mem_addr  (bist_addr),
    .mem_wdata (bist_wdata),
    .mem_rdata ({ob_bist_rdata, lb_bist_rdata}),
    .done      (top_bist_done),
    .fail      (top_bist_fail)
  );

endmodule
