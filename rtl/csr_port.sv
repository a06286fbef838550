module csr_port (
  input  logic        csr_clk,
  input  logic        csr_rst_n_sync,
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [11:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  output logic        reg_access,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  typedef enum logic [2:0] {
    RELEASE     = 3'd0,
    IDLE        = 3'd1,
    SETTLE      = 3'd2,
    REQUEST     = 3'd3,
    ACKNOWLEDGE = 3'd4
  } port_state_t;

  port_state_t state;
  logic        idle_before;
  logic        request_seen;
  logic [1:0]  quiet_count;
  logic        forward_request;
  logic        acknowledge;
  logic        held_write;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  logic        completion;
  logic        completion_sync;
  logic        core_running;
  logic        request_core;
  logic        request_core_seen;
  logic        request_rise;
  logic        access_done;
  logic [31:0] read_hold;

  // register-port side

  always_ff @(posedge csr_clk) begin
    if (!csr_rst_n_sync)
      request_seen <= 1'b0;
    else
      request_seen <= csr_req;
  end

  // the state leaves reset in RELEASE, because a completion raised before the
  // reset may still be on its way back
  always_ff @(posedge csr_clk) begin
    if (!csr_rst_n_sync) begin
      state <= RELEASE;
      quiet_count <= 2'd0;
      forward_request <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        RELEASE: begin
          if (completion_sync) begin
            quiet_count <= 2'd0;
          end else if (quiet_count == 2'd3) begin
            quiet_count <= 2'd0;
            state <= IDLE;
          end else begin
            quiet_count <= quiet_count + 2'd1;
          end
        end
        IDLE: begin
          if (request_seen && idle_before)
            state <= SETTLE;
        end
        SETTLE: begin
          forward_request <= 1'b1;
          state <= REQUEST;
        end
        REQUEST: begin
          if (completion_sync && core_running) begin
            acknowledge <= 1'b1;
            state <= ACKNOWLEDGE;
          end
        end
        ACKNOWLEDGE: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            forward_request <= 1'b0;
            state <= RELEASE;
          end
        end
        default: begin
          state <= RELEASE;
        end
      endcase
    end
  end

  // held fields, a qualified crossing into the core
  // they load in every idle cycle and a request is taken only after an idle
  // edge, so they are stable two cycles before forward_request rises
  always_ff @(posedge csr_clk) begin
    if (!csr_rst_n_sync)
      idle_before <= 1'b0;
    else
      idle_before <= (state == IDLE);
  end

  always_ff @(posedge csr_clk) begin
    if (state == IDLE) begin
      held_write <= csr_write;
      held_addr <= csr_addr;
      held_wdata <= csr_wdata;
    end
  end

  always_ff @(posedge csr_clk) begin
    if (!csr_rst_n_sync)
      csr_rdata <= '0;
    else if (state == REQUEST && completion_sync && core_running && !held_write)
      csr_rdata <= read_hold;
  end

  assign csr_ack = acknowledge & csr_rst_n_sync;

  // core reset seen in csr_clk, asserted at once so that a completion still in
  // its synchronizer cannot acknowledge a write that the reset has undone
  // the request stays high and the core performs the access again
  reset_sync u_core_running_sync (
    .clk        (csr_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_running)
  );

  sync_2ff u_completion_sync (
    .clk   (csr_clk),
    .rst_n (csr_rst_n_sync),
    .d     (completion),
    .q     (completion_sync)
  );

  // core side

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (forward_request),
    .q     (request_core)
  );

  assign request_rise = request_core & ~request_core_seen;

  // a core reset clears request_core_seen, so a request still high after the
  // reset is performed again
  // the register file registers the read word in the access cycle, so the completion
  // and the read hold follow one cycle after the access
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      request_core_seen <= 1'b0;
      reg_access <= 1'b0;
      access_done <= 1'b0;
      completion <= 1'b0;
    end else begin
      request_core_seen <= request_core;
      reg_access <= request_rise;
      access_done <= reg_access;
      completion <= access_done | (completion & request_core);
    end
  end

  always_ff @(posedge clk) begin
    if (request_rise) begin
      reg_write <= held_write;
      reg_addr <= held_addr;
      reg_wdata <= held_wdata;
    end
  end

  // no reset, so that a core reset cannot change the word while the register
  // port is still taking it
  always_ff @(posedge clk) begin
    if (access_done)
      read_hold <= reg_rdata;
  end

endmodule
