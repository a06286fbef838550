`timescale 1ns/1ps

module macro_activity_tb;

  localparam int MACROS = 76;

  gromwell_tb u_bench ();

  logic [MACROS-1:0] enable;
  logic [MACROS-1:0] enable_last = '0;

  // line buffer, macros 0 to 11
  for (genvar m = 0; m < 12; m++) begin : g_line
    assign enable[m] = u_bench.dut.u_input_path.u_line_buffer.g_macro[m].u_sram.u_macro.ce_in;
  end

  // output banks, macros 12 to 27
  for (genvar b = 0; b < 16; b++) begin : g_bank
    assign enable[12 + b] = u_bench.dut.u_output_banks.g_bank[b].u_sram.u_macro.ce_in;
  end

  // weights, macro 28 + 12 P + 3 l + m
  for (genvar l = 0; l < 4; l++) begin : g_lane
    for (genvar m = 0; m < 3; m++) begin : g_word
      assign enable[28 + 3 * l + m] = u_bench.dut.u_phase0.g_lane[l].g_word[m].u_weight.u_macro.ce_in;
      assign enable[40 + 3 * l + m] = u_bench.dut.u_phase1.g_lane[l].g_word[m].u_weight.u_macro.ce_in;
      assign enable[52 + 3 * l + m] = u_bench.dut.u_phase2.g_lane[l].g_word[m].u_weight.u_macro.ce_in;
      assign enable[64 + 3 * l + m] = u_bench.dut.u_phase3.g_lane[l].g_word[m].u_weight.u_macro.ce_in;
    end
  end

  logic active_last = 1'b0;

  // the top's own macros, then each partition's
  initial begin
    $display("MACROS %0d watched", MACROS);
    $display("GROUP top 0 27");
    for (int p = 0; p < 4; p++)
      $display("GROUP u_phase%0d %0d %0d", p, 28 + 12 * p, 39 + 12 * p);
  end

  // changes of chip enable and of the pass counted by PERF_ACTIVE, and the beats taken,
  // each seen on the edge that samples it
  always @(posedge u_bench.clk) begin
    for (int m = 0; m < MACROS; m++)
      if (enable[m] !== enable_last[m])
        $display("MACRO %0d %0d %0.3f", m, enable[m], $realtime);
    enable_last <= enable;

    if (u_bench.dut.pass_active !== active_last)
      $display("ACTIVE %0d %0.3f", u_bench.dut.pass_active, $realtime);
    active_last <= u_bench.dut.pass_active;

    if (u_bench.in_valid && u_bench.in_ready === 1'b1)
      $display("BEAT in %0.3f", $realtime);
    if (u_bench.out_valid === 1'b1 && u_bench.out_ready)
      $display("BEAT out %0.3f", $realtime);
  end

endmodule
