// ============================================================================
// rfd_tb_display_check.sv
// Display bus driver and one-cycle latency check
// ============================================================================

`timescale 1ns/1ps

module rfd_tb_display_check (
  input  logic         fabric_clk,
  input  logic         enable,
  output logic [511:0] disp_in_data,
  output logic [31:0]  disp_in_side,
  input  logic [511:0] disp_out_data,
  input  logic [31:0]  disp_out_side,
  output int           failures,
  output longint       checked
);

  logic [63:0]  state;
  logic [511:0] sampled_data;
  logic [31:0]  sampled_side;
  logic         sampled;

  initial begin
    state        = 64'h9E37_79B9_7F4A_7C15;
    sampled      = 1'b0;
    sampled_data = '0;
    sampled_side = '0;
    failures     = 0;
    checked      = 0;
    disp_in_data = '0;
    disp_in_side = '0;
  end

  // ----------------------------------------------------------------------------
  // Random words every cycle, checked one edge later
  // ----------------------------------------------------------------------------
  // Every edge compares the output with the input sampled at the edge before.
  // The stage has no reset, so the check runs through every reset.
  always @(posedge fabric_clk) begin
    logic [63:0] next_state;
    logic [511:0] word;

    if (enable && sampled) begin
      checked <= checked + 1;
      if (disp_out_data !== sampled_data || disp_out_side !== sampled_side) begin
        failures <= failures + 1;
        if (failures < 10)
          $display("BENCH FAIL at %0.3f ns: display bus out %h/%h, expected the input of the edge before %h/%h",
                   $realtime, disp_out_side, disp_out_data, sampled_side, sampled_data);
      end
    end
    sampled      <= enable;
    sampled_data <= disp_in_data;
    sampled_side <= disp_in_side;

    next_state = state ^ (state << 13);
    next_state = next_state ^ (next_state >> 7);
    next_state = next_state ^ (next_state << 17);
    state <= next_state;
    for (int i = 0; i < 8; i++)
      word[64 * i +: 64] = next_state * (64'hD1B5_4A32_D192_ED03 + 64'(2 * i));
    disp_in_data <= word;
    disp_in_side <= next_state[47:16] ^ state[31:0];
  end

endmodule
