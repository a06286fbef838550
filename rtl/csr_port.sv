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
  input  logic        access_hold,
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
  logic        forward_request;
  logic        acknowledge;
  logic        held_write;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  logic        completion;
  logic        completion_sync;
  logic        core_running;
  logic        port_running;
  logic        crossing_rst_n;
  logic        request_core;
  logic        request_taken;
  logic        request_take;
  logic        access_done;
  logic [31:0] read_hold;

  // register-port side

  always_ff @(posedge csr_clk) begin
    if (!csr_rst_n_sync)
      request_seen <= 1'b0;
    else
      request_seen <= csr_req;
  end

  // forward_request falls with the acknowledge, and no new request is taken until
  // the core's completion of the last one has fallen and its side is out of reset,
  // so every completion answers the request in flight
  always_ff @(posedge csr_clk) begin
    if (!csr_rst_n_sync) begin
      state <= RELEASE;
      forward_request <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        RELEASE: begin
          if (core_running && !completion_sync)
            state <= IDLE;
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
            forward_request <= 1'b0;
            state <= ACKNOWLEDGE;
          end
        end
        ACKNOWLEDGE: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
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
  // they load in every idle cycle, so they are stable from one csr_clk cycle before
  // forward_request rises until the port is idle again, after the core has taken them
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

  // the core side of the crossing is reset by either reset, so a request cut short
  // by a register-port reset is dropped from its synchronizer instead of performed later
  reset_sync u_port_running_sync (
    .clk        (clk),
    .rst_n      (csr_rst_n_sync),
    .test_mode  (test_mode),
    .rst_n_sync (port_running)
  );

  assign crossing_rst_n = core_rst_n & port_running;

  // the core side's reset seen in csr_clk, asserted at once so that a completion still
  // in its synchronizer cannot acknowledge a write that the reset has undone
  reset_sync u_core_running_sync (
    .clk        (csr_clk),
    .rst_n      (crossing_rst_n),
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
    .rst_n (crossing_rst_n),
    .d     (forward_request),
    .q     (request_core)
  );

  // a request still high after a core reset was not acknowledged, so it is performed;
  // no access is taken while the register file holds the port
  // the register file registers the read word in the access cycle, so the completion
  // and the read hold follow one cycle after the access
  assign request_take = request_core & ~request_taken & ~access_hold;

  always_ff @(posedge clk) begin
    if (!crossing_rst_n) begin
      request_taken <= 1'b0;
      reg_access <= 1'b0;
      access_done <= 1'b0;
      completion <= 1'b0;
    end else begin
      request_taken <= request_core & (request_taken | ~access_hold);
      reg_access <= request_take;
      access_done <= reg_access;
      completion <= access_done | (completion & request_core);
    end
  end

  always_ff @(posedge clk) begin
    if (request_take) begin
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
