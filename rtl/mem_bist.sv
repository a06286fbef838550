module mem_bist #(
  parameter int MACROS = 12,
  parameter int READ_LATENCY = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  output logic                 active,
  output logic                 mem_ce,
  output logic                 mem_we,
  output logic [7:0]           mem_addr,
  output logic [63:0]          mem_wdata,
  input  logic [MACROS*64-1:0] mem_rdata,
  output logic                 done,
  output logic [MACROS-1:0]    fail
);

  logic                    running;
  logic [2:0]              element;
  logic                    second;
  logic [7:0]              address;
  logic                    paired;
  logic                    descending;
  logic                    write_value;
  logic                    read_value;
  logic                    writing;
  logic                    reading;
  logic                    last_address;
  logic                    final_read;
  logic [READ_LATENCY-1:0] check_valid;
  logic [READ_LATENCY-1:0] check_value;
  logic [READ_LATENCY-1:0] check_last;
  logic                    checking;
  logic                    check_one;
  logic                    check_final;
  logic [MACROS-1:0]       all_ones;
  logic [MACROS-1:0]       any_one;
  logic [MACROS-1:0]       mismatch;
  logic                    compared;
  logic                    compared_one;
  logic                    compared_final;
  logic                    accepted;

  // march c- elements
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  assign paired = (element != 3'd0) & (element != 3'd5);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign write_value = (element == 3'd1) | (element == 3'd3);
  assign read_value = (element == 3'd2) | (element == 3'd4);
  assign writing = (element == 3'd0) | (paired & second);
  assign reading = running & ~writing;
  assign last_address = descending ? (address == 8'd0) : (address == 8'd255);
  assign final_read = (element == 3'd5) & last_address;
  assign accepted = start & ~active;

  // operation sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= 3'd0;
      second <= 1'b0;
      address <= 8'd0;
    end else if (accepted) begin
      running <= 1'b1;
      element <= 3'd0;
      second <= 1'b0;
      address <= 8'd0;
    end else if (running) begin
      if (paired & ~second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (last_address) begin
          element <= element + 3'd1;
          address <= ((element == 3'd2) | (element == 3'd3)) ? 8'd255 : 8'd0;
          if (element == 3'd5)
            running <= 1'b0;
        end else if (descending) begin
          address <= address - 8'd1;
        end else begin
          address <= address + 8'd1;
        end
      end
    end
  end

  assign mem_ce = running;
  assign mem_we = running & writing;
  assign mem_addr = address;
  assign mem_wdata = {64{write_value}};

  // read data pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= '0;
    end else begin
      check_valid[0] <= reading;
      for (int i = 1; i < READ_LATENCY; i++)
        check_valid[i] <= check_valid[i-1];
    end
  end

  always_ff @(posedge clk) begin
    check_value[0] <= read_value;
    check_last[0] <= final_read;
    for (int i = 1; i < READ_LATENCY; i++) begin
      check_value[i] <= check_value[i-1];
      check_last[i] <= check_last[i-1];
    end
  end

  assign checking = check_valid[READ_LATENCY-1];
  assign check_one = check_value[READ_LATENCY-1];
  assign check_final = checking & check_last[READ_LATENCY-1];

  // compare
  // each macro's word is reduced to all-ones and any-one flags, registered beside the
  // macro, so that neither the expected value nor the fail flags, which may stand far
  // from the macros, reach the 64 bits of every macro within one cycle
  always_ff @(posedge clk) begin
    if (checking) begin
      for (int m = 0; m < MACROS; m++) begin
        all_ones[m] <= &mem_rdata[64*m +: 64];
        any_one[m] <= |mem_rdata[64*m +: 64];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compared <= 1'b0;
      compared_final <= 1'b0;
    end else begin
      compared <= checking;
      compared_final <= check_final;
    end
  end

  always_ff @(posedge clk) begin
    if (checking)
      compared_one <= check_one;
  end

  assign mismatch = compared_one ? ~all_ones : any_one;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      done <= 1'b0;
      fail <= '0;
    end else if (accepted) begin
      active <= 1'b1;
      done <= 1'b0;
      fail <= '0;
    end else begin
      if (compared)
        fail <= fail | mismatch;
      if (compared_final) begin
        active <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule
