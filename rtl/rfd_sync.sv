// ============================================================================
// rfd_sync.sv
// Three-stage synchronizer
// ============================================================================

module rfd_sync #(
    parameter int WIDTH = 1
) (
    input  logic             clock,
    input  logic [WIDTH-1:0] data_in,
    output logic [WIDTH-1:0] data_out
);

    logic [WIDTH-1:0] stage_first;
    logic [WIDTH-1:0] stage_second;
    logic [WIDTH-1:0] stage_third;

    always_ff @(posedge clock) begin
        stage_first  <= data_in;
        stage_second <= stage_first;
        stage_third  <= stage_second;
    end

    assign data_out = stage_third;

endmodule
