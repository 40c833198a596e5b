// ============================================================================
// rfd_intake.sv
// Compressed input, lane assignment and length enforcement
// ============================================================================

module rfd_intake #(
    parameter int LANES = 4
) (
    input  logic         fabric_clk,
    input  logic         core_clk,
    input  logic         fabric_reset_n,
    input  logic         core_reset_n,

    input  logic         cmp_valid,
    output logic         cmp_ready,
    input  logic [127:0] cmp_data,
    input  logic [6:0]   cmp_tile,
    input  logic         cmp_header,
    input  logic         cmp_chroma,
    input  logic         cmp_last,
    output logic [7:0]   cmp_space,

    input  logic [3:0]   lane_enable_mask,
    input  logic         lane_enable_write,
    output logic         lane_enable_pending,
    output logic [3:0]   lane_enable_active,
    input  logic         tile_complete,
    output logic         busy,
    output logic         error_length,
    output logic         error_protocol,

    output logic [3:0]   stream_valid,
    output logic [3:0]   stream_chroma,
    output logic [7:0]   stream_kind,
    output logic [255:0] stream_data,
    input  logic [27:0]  credit_luma_words,
    input  logic [23:0]  credit_chroma_words,
    input  logic [3:0]   credit_luma_tile,
    input  logic [3:0]   credit_chroma_tile
);

    // ------------------------------------------------------------------------
    // Clock crossing
    // ------------------------------------------------------------------------

    // Both path resets come from both reset inputs, but through different
    // synchronizers, so one side can clear its Gray counts a few cycles before
    // the other side stops. The running side would then sync a jump of many
    // bits and could take a stale FIFO entry or send a false error pulse.
    // Each side therefore stops at its own reset, clears only once it sees
    // the other side stopped too, and runs again only once it sees the other
    // side active. This relies on the minimum reset length, which keeps each
    // side stopped far longer than a synchronizer delay.

    logic         fabric_active;
    logic         core_active;
    logic [55:0]  freed_beats_gray;
    logic [39:0]  freed_records_gray;
    logic [7:0]   completed_gray;
    logic [2:0]   offer_sequence_gray;
    logic [3:0]   offer_mask;
    logic [2:0]   captured_sequence_gray;
    logic [2:0]   applied_sequence_gray;
    logic [3:0]   active_mask;

    logic         fifo_write_clear;
    logic         fifo_write;
    logic [140:0] fifo_write_entry;
    logic [3:0]   fifo_count;
    logic         fifo_read_clear;
    logic         fifo_read;
    logic         fifo_valid;
    logic [140:0] fifo_read_entry;

    rfd_async_fifo #(
        .WIDTH        (141)
    ) beat_fifo (
        .write_clock  (fabric_clk),
        .write_clear  (fifo_write_clear),
        .write_enable (fifo_write),
        .write_data   (fifo_write_entry),
        .write_count  (fifo_count),
        .read_clock   (core_clk),
        .read_clear   (fifo_read_clear),
        .read_enable  (fifo_read),
        .read_valid   (fifo_valid),
        .read_data    (fifo_read_entry)
    );

    // ------------------------------------------------------------------------
    // Fabric side
    // ------------------------------------------------------------------------

    rfd_intake_fabric #(
        .LANES                  (LANES)
    ) fabric (
        .fabric_clk             (fabric_clk),
        .fabric_reset_n         (fabric_reset_n),
        .cmp_valid              (cmp_valid),
        .cmp_ready              (cmp_ready),
        .cmp_data               (cmp_data),
        .cmp_tile               (cmp_tile),
        .cmp_header             (cmp_header),
        .cmp_chroma             (cmp_chroma),
        .cmp_last               (cmp_last),
        .cmp_space              (cmp_space),
        .core_active            (core_active),
        .fabric_active          (fabric_active),
        .freed_beats_gray       (freed_beats_gray),
        .freed_records_gray     (freed_records_gray),
        .completed_gray         (completed_gray),
        .offer_sequence_gray    (offer_sequence_gray),
        .offer_mask             (offer_mask),
        .captured_sequence_gray (captured_sequence_gray),
        .applied_sequence_gray  (applied_sequence_gray),
        .active_mask            (active_mask),
        .fifo_clear             (fifo_write_clear),
        .fifo_write             (fifo_write),
        .fifo_entry             (fifo_write_entry),
        .fifo_count             (fifo_count)
    );

    // ------------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------------

    rfd_intake_core #(
        .LANES                  (LANES)
    ) core (
        .core_clk               (core_clk),
        .core_reset_n           (core_reset_n),
        .lane_enable_mask       (lane_enable_mask),
        .lane_enable_write      (lane_enable_write),
        .lane_enable_pending    (lane_enable_pending),
        .lane_enable_active     (lane_enable_active),
        .tile_complete          (tile_complete),
        .busy                   (busy),
        .error_length           (error_length),
        .error_protocol         (error_protocol),
        .stream_valid           (stream_valid),
        .stream_chroma          (stream_chroma),
        .stream_kind            (stream_kind),
        .stream_data            (stream_data),
        .credit_luma_words      (credit_luma_words),
        .credit_chroma_words    (credit_chroma_words),
        .credit_luma_tile       (credit_luma_tile),
        .credit_chroma_tile     (credit_chroma_tile),
        .fabric_active          (fabric_active),
        .core_active            (core_active),
        .freed_beats_gray       (freed_beats_gray),
        .freed_records_gray     (freed_records_gray),
        .completed_gray         (completed_gray),
        .offer_sequence_gray    (offer_sequence_gray),
        .offer_mask             (offer_mask),
        .captured_sequence_gray (captured_sequence_gray),
        .applied_sequence_gray  (applied_sequence_gray),
        .active_mask            (active_mask),
        .fifo_clear             (fifo_read_clear),
        .fifo_read              (fifo_read),
        .fifo_valid             (fifo_valid),
        .fifo_entry             (fifo_read_entry)
    );

endmodule
