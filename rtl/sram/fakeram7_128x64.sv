// ============================================================================
// fakeram7_128x64.sv
// Simulation model of the 128x64 SRAM macro
// ============================================================================

module fakeram7_128x64 (
    output logic [63:0] rd_out,
    input  logic [6:0]  addr_in,
    input  logic        we_in,
    input  logic [63:0] wd_in,
    input  logic        clk,
    input  logic        ce_in
);

    logic [63:0] storage [128];

    // Read before write, and the read data holds while the macro is idle
    always_ff @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                storage[addr_in] <= wd_in;
            end
            rd_out <= storage[addr_in];
        end
    end

endmodule
