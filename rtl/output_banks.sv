module output_banks (
  input  logic          clk,
  input  logic          core_rst_n,
  input  logic [1:0]    bank_write,
  input  logic [7:0]    bank_write_addr,
  input  logic [511:0]  bank_write_data,
  input  logic [15:0]   bank_read,
  input  logic [127:0]  bank_read_addr,
  output logic [1023:0] bank_read_data,
  input  logic          ob_bist_active,
  input  logic          ob_bist_ce,
  input  logic          ob_bist_we,
  input  logic [7:0]    ob_bist_addr,
  input  logic [63:0]   ob_bist_wdata,
  output logic [1023:0] ob_bist_rdata
);

  logic [15:0] read_pending;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      read_pending <= '0;
    else
      read_pending <= bank_read;
  end

  // banks 0 to 7 hold band set 0, banks 8 to 15 band set 1
  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    logic        write;
    logic [7:0]  addr;
    logic [63:0] rdata;

    assign write = bank_write[bank / 8];
    assign addr = write ? bank_write_addr : bank_read_addr[8*bank +: 8];

    sram_256x64 u_sram (
      .clk         (clk),
      .ce          (write | bank_read[bank]),
      .we          (write),
      .addr        (addr),
      .wdata       (bank_write_data[64*(bank % 8) +: 64]),
      .rdata       (rdata),
      .bist_active (ob_bist_active),
      .bist_ce     (ob_bist_ce),
      .bist_we     (ob_bist_we),
      .bist_addr   (ob_bist_addr),
      .bist_wdata  (ob_bist_wdata)
    );

    assign ob_bist_rdata[64*bank +: 64] = rdata;

    // no reset, so that nothing sits between the macro output and this register
    always_ff @(posedge clk) begin
      if (read_pending[bank])
        bank_read_data[64*bank +: 64] <= rdata;
    end
  end

endmodule
