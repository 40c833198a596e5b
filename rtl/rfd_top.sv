// ============================================================================
// rfd_top.sv
// Reference-frame decompressor top level
// ============================================================================

module rfd_top #(
    parameter int LANES = 4
) (
    input  logic         core_clk,
    input  logic         fabric_clk,
    input  logic         reg_clk,
    input  logic         core_rst_n,
    input  logic         fabric_rst_n,
    input  logic         reg_rst_n,

    input  logic         cmp_valid,
    output logic         cmp_ready,
    input  logic [127:0] cmp_data,
    input  logic [6:0]   cmp_tile,
    input  logic         cmp_header,
    input  logic         cmp_chroma,
    input  logic         cmp_last,
    output logic [7:0]   cmp_space,

    output logic         pix_valid,
    input  logic         pix_ready,
    output logic [127:0] pix_data,
    output logic [6:0]   pix_tile,
    output logic [1:0]   pix_lane,
    output logic         pix_chroma,
    output logic         pix_last,

    input  logic [511:0] disp_in_data,
    input  logic [31:0]  disp_in_side,
    output logic [511:0] disp_out_data,
    output logic [31:0]  disp_out_side,

    input  logic         reg_req,
    input  logic         reg_we,
    input  logic [11:0]  reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,

    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    logic         core_clk_core_reset_n;
    logic         core_clk_fabric_reset_n;
    logic         handshake_core_reset_n;
    logic         handshake_reg_reset_n;
    logic         fabric_clk_core_reset_n;
    logic         fabric_clk_fabric_reset_n;
    logic         reg_clk_core_reset_n;
    logic         reg_clk_reg_reset_n;
    logic         core_path_reset_n;
    logic         fabric_path_reset_n;

    logic [3:0]   lane_enable_mask;
    logic         lane_enable_write;
    logic         lane_enable_pending;
    logic [3:0]   lane_enable_active;
    logic         tile_complete;
    logic         busy;
    logic         error_length;
    logic         error_protocol;

    logic [3:0]   stream_valid;
    logic [3:0]   stream_chroma;
    logic [7:0]   stream_kind;
    logic [255:0] stream_data;
    logic [27:0]  credit_luma_words;
    logic [23:0]  credit_chroma_words;
    logic [3:0]   credit_luma_tile;
    logic [3:0]   credit_chroma_tile;

    logic [3:0]   request_valid;
    logic [503:0] request_sums;
    logic [3:0]   response_valid;
    logic [215:0] response_params;

    logic [3:0]   out_valid;
    logic [511:0] out_data;
    logic [27:0]  out_tile;
    logic [3:0]   out_chroma;
    logic [3:0]   out_last;
    logic [3:0]   out_credit;

    logic [15:0]  lane_scan_out;
    logic         scan_unused;

    // ------------------------------------------------------------------------
    // Reset synchronizers
    // ------------------------------------------------------------------------

    rfd_sync #(
        .WIDTH    (2)
    ) core_clk_reset_sync (
        .clock    (core_clk),
        .data_in  ({fabric_rst_n, core_rst_n}),
        .data_out ({core_clk_fabric_reset_n, core_clk_core_reset_n})
    );

    rfd_sync #(
        .WIDTH    (2)
    ) fabric_clk_reset_sync (
        .clock    (fabric_clk),
        .data_in  ({fabric_rst_n, core_rst_n}),
        .data_out ({fabric_clk_fabric_reset_n, fabric_clk_core_reset_n})
    );

    rfd_sync #(
        .WIDTH    (2)
    ) reg_clk_reset_sync (
        .clock    (reg_clk),
        .data_in  ({reg_rst_n, core_rst_n}),
        .data_out ({reg_clk_reg_reset_n, reg_clk_core_reset_n})
    );

    // The core side of the register handshake takes both of its resets from
    // the reg_clk copies, so that it always enters and leaves each reset
    // after the reg_clk side.
    rfd_sync #(
        .WIDTH    (2)
    ) handshake_reset_sync (
        .clock    (core_clk),
        .data_in  ({reg_clk_reg_reset_n, reg_clk_core_reset_n}),
        .data_out ({handshake_reg_reset_n, handshake_core_reset_n})
    );

    // Either reset clears the whole decompression path on both clocks
    assign core_path_reset_n   = core_clk_core_reset_n && core_clk_fabric_reset_n;
    assign fabric_path_reset_n = fabric_clk_core_reset_n && fabric_clk_fabric_reset_n;

    // ------------------------------------------------------------------------
    // Compressed input
    // ------------------------------------------------------------------------

    rfd_intake #(
        .LANES               (LANES)
    ) intake (
        .fabric_clk          (fabric_clk),
        .core_clk            (core_clk),
        .fabric_reset_n      (fabric_path_reset_n),
        .core_reset_n        (core_path_reset_n),
        .cmp_valid           (cmp_valid),
        .cmp_ready           (cmp_ready),
        .cmp_data            (cmp_data),
        .cmp_tile            (cmp_tile),
        .cmp_header          (cmp_header),
        .cmp_chroma          (cmp_chroma),
        .cmp_last            (cmp_last),
        .cmp_space           (cmp_space),
        .lane_enable_mask    (lane_enable_mask),
        .lane_enable_write   (lane_enable_write),
        .lane_enable_pending (lane_enable_pending),
        .lane_enable_active  (lane_enable_active),
        .tile_complete       (tile_complete),
        .busy                (busy),
        .error_length        (error_length),
        .error_protocol      (error_protocol),
        .stream_valid        (stream_valid),
        .stream_chroma       (stream_chroma),
        .stream_kind         (stream_kind),
        .stream_data         (stream_data),
        .credit_luma_words   (credit_luma_words),
        .credit_chroma_words (credit_chroma_words),
        .credit_luma_tile    (credit_luma_tile),
        .credit_chroma_tile  (credit_chroma_tile)
    );

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    // Every lane input comes from a flop and every lane output goes into one.
    // The intake registers its stream outputs and its credit inputs, the
    // merge registers the output beats, and the fit engine's response is a
    // register. Only the fit request needs a register of its own here.
    for (genvar lane = 0; lane < 4; lane++) begin : lane_slot
        if (lane < LANES) begin : present
            logic         lane_reset_n;
            logic         fit_request;
            logic [125:0] fit_sums;
            logic         request_flop;
            logic [125:0] sums_flop;

            always_ff @(posedge core_clk) begin
                lane_reset_n <= core_path_reset_n;
            end

            rfd_lane lane_unit (
                .core_clk            (core_clk),
                .core_rst_n          (lane_reset_n),
                .scan_en             (scan_en),
                .scan_in             (4'd0),
                .scan_out            (lane_scan_out[4 * lane +: 4]),
                .stream_valid        (stream_valid[lane]),
                .stream_chroma       (stream_chroma[lane]),
                .stream_kind         (stream_kind[2 * lane +: 2]),
                .stream_data         (stream_data[64 * lane +: 64]),
                .credit_luma_words   (credit_luma_words[7 * lane +: 7]),
                .credit_chroma_words (credit_chroma_words[6 * lane +: 6]),
                .credit_luma_tile    (credit_luma_tile[lane]),
                .credit_chroma_tile  (credit_chroma_tile[lane]),
                .fit_request         (fit_request),
                .fit_sums            (fit_sums),
                .fit_response        (response_valid[lane]),
                .fit_params          (response_params[54 * lane +: 54]),
                .out_valid           (out_valid[lane]),
                .out_data            (out_data[128 * lane +: 128]),
                .out_tile            (out_tile[7 * lane +: 7]),
                .out_chroma          (out_chroma[lane]),
                .out_last            (out_last[lane]),
                .out_credit          (out_credit[lane])
            );

            always_ff @(posedge core_clk) begin
                request_flop <= fit_request;
                sums_flop    <= fit_sums;
            end

            assign request_valid[lane]             = request_flop;
            assign request_sums[126 * lane +: 126] = sums_flop;
        end else begin : absent
            logic absent_unused;

            assign absent_unused = ^{stream_valid[lane], stream_chroma[lane], stream_kind[2 * lane +: 2], stream_data[64 * lane +: 64],
                                     response_valid[lane], response_params[54 * lane +: 54], out_credit[lane]};

            assign lane_scan_out[4 * lane +: 4]       = 4'd0;
            assign credit_luma_words[7 * lane +: 7]   = 7'd0;
            assign credit_chroma_words[6 * lane +: 6] = 6'd0;
            assign credit_luma_tile[lane]             = 1'b0;
            assign credit_chroma_tile[lane]           = 1'b0;
            assign request_valid[lane]                = 1'b0;
            assign request_sums[126 * lane +: 126]    = 126'd0;
            assign out_valid[lane]                    = 1'b0;
            assign out_data[128 * lane +: 128]        = 128'd0;
            assign out_tile[7 * lane +: 7]            = 7'd0;
            assign out_chroma[lane]                   = 1'b0;
            assign out_last[lane]                     = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Fit engine
    // ------------------------------------------------------------------------

    rfd_fit_engine #(
        .LANES           (LANES)
    ) fit_engine (
        .core_clk        (core_clk),
        .core_reset_n    (core_path_reset_n),
        .request_valid   (request_valid),
        .request_sums    (request_sums),
        .response_valid  (response_valid),
        .response_params (response_params)
    );

    // ------------------------------------------------------------------------
    // Pixel output
    // ------------------------------------------------------------------------

    rfd_merge #(
        .LANES         (LANES)
    ) merge (
        .core_clk      (core_clk),
        .core_reset_n  (core_path_reset_n),
        .out_valid     (out_valid),
        .out_data      (out_data),
        .out_tile      (out_tile),
        .out_chroma    (out_chroma),
        .out_last      (out_last),
        .out_credit    (out_credit),
        .pix_valid     (pix_valid),
        .pix_ready     (pix_ready),
        .pix_data      (pix_data),
        .pix_tile      (pix_tile),
        .pix_lane      (pix_lane),
        .pix_chroma    (pix_chroma),
        .pix_last      (pix_last),
        .tile_complete (tile_complete)
    );

    // ------------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------------

    rfd_regs #(
        .LANES                 (LANES)
    ) regs (
        .reg_clk                (reg_clk),
        .reg_clk_reg_reset_n    (reg_clk_reg_reset_n),
        .reg_clk_core_reset_n   (reg_clk_core_reset_n),
        .core_clk               (core_clk),
        .core_clk_core_reset_n  (core_clk_core_reset_n),
        .handshake_core_reset_n (handshake_core_reset_n),
        .handshake_reg_reset_n  (handshake_reg_reset_n),
        .reg_req                (reg_req),
        .reg_we                 (reg_we),
        .reg_addr               (reg_addr),
        .reg_wdata              (reg_wdata),
        .reg_ack                (reg_ack),
        .reg_rdata              (reg_rdata),
        .lane_enable_mask       (lane_enable_mask),
        .lane_enable_write      (lane_enable_write),
        .lane_enable_pending    (lane_enable_pending),
        .lane_enable_active     (lane_enable_active),
        .busy                   (busy),
        .error_length           (error_length),
        .error_protocol         (error_protocol),
        .tile_complete          (tile_complete)
    );

    // ------------------------------------------------------------------------
    // Display pass-through
    // ------------------------------------------------------------------------

    rfd_passthrough passthrough (
        .fabric_clk    (fabric_clk),
        .disp_in_data  (disp_in_data),
        .disp_in_side  (disp_in_side),
        .disp_out_data (disp_out_data),
        .disp_out_side (disp_out_side)
    );

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------

    // Chains are stitched after placement
    assign scan_out    = 16'd0;
    assign scan_unused = ^{scan_in, lane_scan_out};

endmodule
