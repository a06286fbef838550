module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  localparam logic [7:0] FAULT_ADDRESS = 8'd255;
  localparam int FAULT_BIT = 0;
  localparam int PASS_WRITES = 5;

  logic [63:0] memory [256];
  logic        fault_enable = 1'b0;
  logic [2:0]  fault_writes = '0;
  logic        stuck;
  logic        coupled;

  // +sram_fault=1 gives every macro a faulty bit at address 255, read as 0 until the word has
  // been written five times (one March C- pass, seen by its r1 elements), and after that set by
  // every write of 0 to address 254, which a later pass sees only in its last read
  initial begin
    int value;
    if ($value$plusargs("sram_fault=%d", value))
      fault_enable = value != 0;
  end

  assign stuck = fault_enable && fault_writes < PASS_WRITES;
  assign coupled = fault_enable && fault_writes == PASS_WRITES;

  // a write replaces the word, and the read of the same cycle returns the old one
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];

      // fault
      if (stuck && addr_in == FAULT_ADDRESS)
        rd_out[FAULT_BIT] <= 1'b0;
      if (stuck && we_in && addr_in == FAULT_ADDRESS)
        fault_writes <= fault_writes + 3'd1;
      if (coupled && we_in && addr_in == FAULT_ADDRESS - 8'd1 && !wd_in[FAULT_BIT])
        memory[FAULT_ADDRESS][FAULT_BIT] <= 1'b1;
    end
  end

endmodule
