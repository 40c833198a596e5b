// ============================================================================
// rfd_lane.sv
// Decoding lane, hardened once and placed per lane
// ============================================================================

module rfd_lane (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         scan_en,
    input  logic [3:0]   scan_in,
    output logic [3:0]   scan_out,

    input  logic         stream_valid,
    input  logic         stream_chroma,
    input  logic [1:0]   stream_kind,
    input  logic [63:0]  stream_data,
    output logic [6:0]   credit_luma_words,
    output logic [5:0]   credit_chroma_words,
    output logic         credit_luma_tile,
    output logic         credit_chroma_tile,

    output logic         fit_request,
    output logic [125:0] fit_sums,
    input  logic         fit_response,
    input  logic [53:0]  fit_params,

    output logic         out_valid,
    output logic [127:0] out_data,
    output logic [6:0]   out_tile,
    output logic         out_chroma,
    output logic         out_last,
    input  logic         out_credit
);

    // ------------------------------------------------------------------------
    // Boundary registers
    // ------------------------------------------------------------------------

    // Every input is registered here. The outputs come straight from flops
    // in the units: fit_sums and fit_request are the block sums and request
    // registers of rfd_chroma_recon, so the fit loop has no extra stage, and
    // out_* are the output register of rfd_lane_out. The credits are
    // registered here.

    logic         reset_n;
    logic         stream_valid_q;
    logic         stream_chroma_q;
    logic [1:0]   stream_kind_q;
    logic [63:0]  stream_data_q;
    logic         fit_response_q;
    logic [53:0]  fit_params_q;
    logic         out_credit_q;
    logic [6:0]   luma_words_freed;
    logic [5:0]   chroma_words_freed;
    logic         luma_tile_freed;
    logic         chroma_tile_freed;

    always_ff @(posedge core_clk) begin
        reset_n         <= core_rst_n;
        stream_chroma_q <= stream_chroma;
        stream_kind_q   <= stream_kind;
        stream_data_q   <= stream_data;
        fit_params_q    <= fit_params;
    end

    always_ff @(posedge core_clk) begin
        if (!reset_n) begin
            stream_valid_q      <= 1'b0;
            fit_response_q      <= 1'b0;
            out_credit_q        <= 1'b0;
            credit_luma_words   <= '0;
            credit_chroma_words <= '0;
            credit_luma_tile    <= 1'b0;
            credit_chroma_tile  <= 1'b0;
        end
        else begin
            stream_valid_q      <= stream_valid;
            fit_response_q      <= fit_response;
            out_credit_q        <= out_credit;
            credit_luma_words   <= luma_words_freed;
            credit_chroma_words <= chroma_words_freed;
            credit_luma_tile    <= luma_tile_freed;
            credit_chroma_tile  <= chroma_tile_freed;
        end
    end

    // The chains are stitched after placement
    logic scan_unused;

    assign scan_unused = ^scan_in;
    assign scan_out    = 4'd0;

    // ------------------------------------------------------------------------
    // Stream buffer and decoders
    // ------------------------------------------------------------------------

    logic        luma_tile_valid;
    logic [6:0]  luma_tile_tag;
    logic        luma_word_valid;
    logic [63:0] luma_word;
    logic        luma_word_ready;
    logic        luma_tile_done;
    logic        chroma_tile_valid;
    logic [6:0]  chroma_tile_tag;
    logic [45:0] chroma_tile_seeds;
    logic        chroma_word_valid;
    logic [63:0] chroma_word;
    logic        chroma_word_ready;
    logic        chroma_tile_done;

    rfd_stream_buffer stream_buffer (
        .clock               (core_clk),
        .reset_n             (reset_n),
        .stream_valid        (stream_valid_q),
        .stream_chroma       (stream_chroma_q),
        .stream_kind         (stream_kind_q),
        .stream_data         (stream_data_q),
        .credit_luma_words   (luma_words_freed),
        .credit_chroma_words (chroma_words_freed),
        .credit_luma_tile    (luma_tile_freed),
        .credit_chroma_tile  (chroma_tile_freed),
        .luma_tile_valid     (luma_tile_valid),
        .luma_tile_tag       (luma_tile_tag),
        .luma_word_valid     (luma_word_valid),
        .luma_word           (luma_word),
        .luma_word_ready     (luma_word_ready),
        .luma_tile_done      (luma_tile_done),
        .chroma_tile_valid   (chroma_tile_valid),
        .chroma_tile_tag     (chroma_tile_tag),
        .chroma_tile_seeds   (chroma_tile_seeds),
        .chroma_word_valid   (chroma_word_valid),
        .chroma_word         (chroma_word),
        .chroma_word_ready   (chroma_word_ready),
        .chroma_tile_done    (chroma_tile_done)
    );

    logic        luma_residual_valid;
    logic        luma_residual_ready;
    logic [11:0] luma_residual_even;
    logic [11:0] luma_residual_odd;
    logic        luma_residual_first;
    logic [6:0]  luma_residual_tag;

    rfd_rice_luma rice_luma (
        .clock               (core_clk),
        .reset_n             (reset_n),
        .luma_tile_valid     (luma_tile_valid),
        .luma_tile_tag       (luma_tile_tag),
        .luma_word_valid     (luma_word_valid),
        .luma_word           (luma_word),
        .luma_word_ready     (luma_word_ready),
        .luma_tile_done      (luma_tile_done),
        .luma_residual_valid (luma_residual_valid),
        .luma_residual_ready (luma_residual_ready),
        .luma_residual_even  (luma_residual_even),
        .luma_residual_odd   (luma_residual_odd),
        .luma_residual_first (luma_residual_first),
        .luma_residual_tag   (luma_residual_tag)
    );

    logic        chroma_residual_valid;
    logic        chroma_residual_ready;
    logic [11:0] chroma_residual;
    logic        chroma_residual_first;
    logic [6:0]  chroma_residual_tag;
    logic [45:0] chroma_residual_seeds;

    rfd_rice_chroma rice_chroma (
        .clock                 (core_clk),
        .reset_n               (reset_n),
        .chroma_tile_valid     (chroma_tile_valid),
        .chroma_tile_tag       (chroma_tile_tag),
        .chroma_tile_seeds     (chroma_tile_seeds),
        .chroma_word_valid     (chroma_word_valid),
        .chroma_word           (chroma_word),
        .chroma_word_ready     (chroma_word_ready),
        .chroma_tile_done      (chroma_tile_done),
        .chroma_residual_valid (chroma_residual_valid),
        .chroma_residual_ready (chroma_residual_ready),
        .chroma_residual       (chroma_residual),
        .chroma_residual_first (chroma_residual_first),
        .chroma_residual_tag   (chroma_residual_tag),
        .chroma_residual_seeds (chroma_residual_seeds)
    );

    // ------------------------------------------------------------------------
    // Reconstruction and luma buffer
    // ------------------------------------------------------------------------

    logic        luma_pair_valid;
    logic        luma_pair_ready;
    logic [19:0] luma_pair;
    logic [6:0]  luma_pair_tag;
    logic        chroma_pair_valid;
    logic        chroma_pair_ready;
    logic [19:0] chroma_pair;
    logic [6:0]  chroma_pair_tag;
    logic        buffer_write;
    logic [7:0]  buffer_write_address;
    logic [63:0] buffer_write_data;
    logic        buffer_read;
    logic [7:0]  buffer_read_address;
    logic [63:0] buffer_read_data;
    logic        band_written;
    logic        tile_released;

    rfd_luma_recon luma_recon (
        .clock                (core_clk),
        .reset_n              (reset_n),
        .scan_en              (scan_en),
        .luma_residual_valid  (luma_residual_valid),
        .luma_residual_ready  (luma_residual_ready),
        .luma_residual_even   (luma_residual_even),
        .luma_residual_odd    (luma_residual_odd),
        .luma_residual_first  (luma_residual_first),
        .luma_residual_tag    (luma_residual_tag),
        .pair_valid           (luma_pair_valid),
        .pair_ready           (luma_pair_ready),
        .pair_samples         (luma_pair),
        .pair_tag             (luma_pair_tag),
        .buffer_write         (buffer_write),
        .buffer_write_address (buffer_write_address),
        .buffer_write_data    (buffer_write_data),
        .band_written         (band_written),
        .tile_released        (tile_released)
    );

    rfd_chroma_recon chroma_recon (
        .clock                 (core_clk),
        .reset_n               (reset_n),
        .scan_en               (scan_en),
        .chroma_residual_valid (chroma_residual_valid),
        .chroma_residual_ready (chroma_residual_ready),
        .chroma_residual       (chroma_residual),
        .chroma_residual_first (chroma_residual_first),
        .chroma_residual_tag   (chroma_residual_tag),
        .chroma_residual_seeds (chroma_residual_seeds),
        .chroma_stream_empty   (!chroma_word_valid),
        .buffer_read           (buffer_read),
        .buffer_read_address   (buffer_read_address),
        .buffer_write_busy     (buffer_write),
        .buffer_read_data      (buffer_read_data),
        .band_written          (band_written),
        .tile_released         (tile_released),
        .fit_request           (fit_request),
        .fit_sums              (fit_sums),
        .fit_response          (fit_response_q),
        .fit_params            (fit_params_q),
        .pair_valid            (chroma_pair_valid),
        .pair_ready            (chroma_pair_ready),
        .pair_samples          (chroma_pair),
        .pair_tag              (chroma_pair_tag)
    );

    // A luma write always takes the port, and a chroma read waits
    rfd_sram_256x64 luma_buffer (
        .clock      (core_clk),
        .enable     (buffer_write || buffer_read),
        .write      (buffer_write),
        .address    (buffer_write ? buffer_write_address : buffer_read_address),
        .write_data (buffer_write_data),
        .read_data  (buffer_read_data)
    );

    // ------------------------------------------------------------------------
    // Output packing
    // ------------------------------------------------------------------------

    rfd_lane_out lane_out (
        .clock        (core_clk),
        .reset_n      (reset_n),
        .scan_en      (scan_en),
        .luma_valid   (luma_pair_valid),
        .luma_ready   (luma_pair_ready),
        .luma_pair    (luma_pair),
        .luma_tag     (luma_pair_tag),
        .chroma_valid (chroma_pair_valid),
        .chroma_ready (chroma_pair_ready),
        .chroma_pair  (chroma_pair),
        .chroma_tag   (chroma_pair_tag),
        .out_credit   (out_credit_q),
        .out_valid    (out_valid),
        .out_data     (out_data),
        .out_tile     (out_tile),
        .out_chroma   (out_chroma),
        .out_last     (out_last)
    );

endmodule
