// ============================================================================
// rfd_passthrough.sv
// Display bus register stage
// ============================================================================

module rfd_passthrough (
    input  logic         fabric_clk,

    input  logic [511:0] disp_in_data,
    input  logic [31:0]  disp_in_side,
    output logic [511:0] disp_out_data,
    output logic [31:0]  disp_out_side
);

    // No reset, so that a decompressor reset never disturbs the display bus
    always_ff @(posedge fabric_clk) begin
        disp_out_data <= disp_in_data;
        disp_out_side <= disp_in_side;
    end

endmodule
