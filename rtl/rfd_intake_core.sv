// ============================================================================
// rfd_intake_core.sv
// Header store, length enforcement and lane streams
// ============================================================================

module rfd_intake_core #(
    parameter int LANES = 4
) (
    input  logic         core_clk,
    input  logic         core_reset_n,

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
    input  logic [3:0]   credit_chroma_tile,

    input  logic         fabric_active,
    output logic         core_active,
    output logic [55:0]  freed_beats_gray,
    output logic [39:0]  freed_records_gray,
    output logic [7:0]   completed_gray,
    output logic [2:0]   offer_sequence_gray,
    output logic [3:0]   offer_mask,
    input  logic [2:0]   captured_sequence_gray,
    input  logic [2:0]   applied_sequence_gray,
    input  logic [3:0]   active_mask,

    output logic         fifo_clear,
    output logic         fifo_read,
    input  logic         fifo_valid,
    input  logic [140:0] fifo_entry
);

    localparam int         FIFOS          = 2 * LANES;
    localparam logic [3:0] PRESENT_LANES  = 4'((1 << LANES) - 1);
    localparam logic [6:0] LUMA_WORDS     = 7'd80;
    localparam logic [6:0] CHROMA_WORDS   = 7'd48;
    localparam logic [3:0] RECORDS        = 4'd8;
    localparam logic [1:0] KIND_DATA      = 2'd0;
    localparam logic [1:0] KIND_START     = 2'd1;
    localparam logic [1:0] KIND_END       = 2'd2;

    typedef enum logic [1:0] {
        START_IDLE,
        START_READ,
        START_MARK
    } start_state_t;

    function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
        logic [7:0] binary;
        binary[7] = gray[7];
        for (int bit_index = 6; bit_index >= 0; bit_index--) begin
            binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
        end
        return binary;
    endfunction

    function automatic logic [7:0] binary_to_gray(input logic [7:0] binary);
        return binary ^ (binary >> 1);
    endfunction

    function automatic logic [2:0] sequence_increment(input logic [2:0] gray);
        logic [2:0] binary;
        binary = 3'(gray_to_binary({5'd0, gray})) + 3'd1;
        return 3'(binary_to_gray({5'd0, binary}));
    endfunction

    // ------------------------------------------------------------------------
    // Path reset handshake
    // ------------------------------------------------------------------------

    logic core_cleared;
    logic fabric_active_synced;
    logic run;
    logic clear;

    rfd_sync #(
        .WIDTH    (1)
    ) fabric_active_sync (
        .clock    (core_clk),
        .data_in  (fabric_active),
        .data_out (fabric_active_synced)
    );

    assign clear      = !core_active && !fabric_active_synced;
    assign run        = core_reset_n && core_active && fabric_active_synced;
    assign fifo_clear = clear;

    always_ff @(posedge core_clk) begin
        core_active  <= core_reset_n && (core_active || core_cleared);
        core_cleared <= clear || (core_cleared && !core_active);
    end

    // ------------------------------------------------------------------------
    // FIFO front entry
    // ------------------------------------------------------------------------

    // The front entry is a register ahead of the FIFO, so that the decision
    // on it starts from flops rather than from the FIFO's read multiplexer.
    // It is refilled in the cycle its entry is taken.

    logic         stage_valid;
    logic         stage_load;
    logic [140:0] stage_entry;

    logic         front_valid;
    logic         front_drop;
    logic         front_header;
    logic         front_chroma;
    logic         front_last;
    logic [1:0]   front_lane;
    logic [6:0]   front_tile;
    logic [127:0] front_data;
    logic [2:0]   front_fifo;
    logic         front_payload;
    logic         front_taken;

    assign stage_load = run && fifo_valid && (!stage_valid || front_taken);
    assign fifo_read  = stage_load;

    always_ff @(posedge core_clk) begin
        if (clear) begin
            stage_valid <= 1'b0;
        end else if (run) begin
            stage_valid <= stage_load || (stage_valid && !front_taken);
        end
    end

    always_ff @(posedge core_clk) begin
        if (stage_load) begin
            stage_entry <= fifo_entry;
        end
    end

    assign front_valid   = stage_valid;
    assign front_drop    = stage_entry[140];
    assign front_header  = stage_entry[139];
    assign front_chroma  = stage_entry[138];
    assign front_last    = stage_entry[137];
    assign front_lane    = stage_entry[136:135];
    assign front_tile    = stage_entry[134:128];
    assign front_data    = stage_entry[127:0];
    assign front_fifo    = {front_lane, front_chroma};
    assign front_payload = front_valid && !front_drop && !front_header;

    // ------------------------------------------------------------------------
    // Substream state of the front entry's FIFO
    // ------------------------------------------------------------------------

    // Each FIFO keeps its credit and length tests as flags, so the decision on
    // the front entry selects single bits.

    logic       substream_open [FIFOS];
    logic [8:0] beats_left [FIFOS];
    logic       no_beats_left [FIFOS];
    logic       one_beat_left [FIFOS];
    logic [6:0] word_credit [FIFOS];
    logic       word_credit_ready [FIFOS];
    logic [3:0] record_credit [FIFOS];
    logic       record_credit_ready [FIFOS];

    logic       selected_open;
    logic       selected_no_beats_left;
    logic       selected_one_beat_left;
    logic       selected_word_credit_ready;
    logic       selected_record_credit_ready;
    logic       selected_lane_free;
    logic       hold_valid [LANES];
    logic       end_pending [LANES];

    always_comb begin
        selected_open                = 1'b0;
        selected_no_beats_left       = 1'b0;
        selected_one_beat_left       = 1'b0;
        selected_word_credit_ready   = 1'b0;
        selected_record_credit_ready = 1'b0;
        for (int fifo = 0; fifo < FIFOS; fifo++) begin
            if (front_fifo == 3'(fifo)) begin
                selected_open                = substream_open[fifo];
                selected_no_beats_left       = no_beats_left[fifo];
                selected_one_beat_left       = one_beat_left[fifo];
                selected_word_credit_ready   = word_credit_ready[fifo];
                selected_record_credit_ready = record_credit_ready[fifo];
            end
        end
    end

    always_comb begin
        selected_lane_free = 1'b0;
        for (int lane = 0; lane < LANES; lane++) begin
            if (front_lane == 2'(lane)) begin
                selected_lane_free = !hold_valid[lane] && !end_pending[lane];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Header SRAM and substream start
    // ------------------------------------------------------------------------

    // The header is read at the first payload beat of a substream. The read
    // data is registered before use, and the start marker goes out in the
    // cycle after that.

    start_state_t start_state;
    logic [62:0]  header_word;
    logic [63:0]  sram_read_data;
    logic         reserved_unused;
    logic         sram_enable;
    logic         header_write;
    logic         start_read;
    logic         start_mark;
    logic [8:0]   header_length;
    logic [63:0]  start_record;

    assign header_write = run && front_valid && !front_drop && front_header;
    assign start_read   = run && front_payload && !selected_open && start_state == START_IDLE;
    assign start_mark   = run && start_state == START_MARK && selected_lane_free && selected_record_credit_ready;
    assign sram_enable  = header_write || start_read;

    rfd_sram_128x64 header_memory (
        .clock      (core_clk),
        .enable     (sram_enable),
        .write      (header_write),
        .address    (front_tile),
        .write_data (front_data[63:0]),
        .read_data  (sram_read_data)
    );

    always_ff @(posedge core_clk) begin
        if (clear) begin
            start_state <= START_IDLE;
        end else if (run) begin
            case (start_state)
                START_IDLE: begin
                    if (start_read) begin
                        start_state <= START_READ;
                    end
                end
                START_READ: begin
                    start_state <= START_MARK;
                end
                default: begin
                    if (start_mark) begin
                        start_state <= START_IDLE;
                    end
                end
            endcase
        end
    end

    assign reserved_unused = sram_read_data[63];

    always_ff @(posedge core_clk) begin
        if (start_state == START_READ) begin
            header_word <= sram_read_data[62:0];
        end
    end

    assign header_length = front_chroma ? {1'b0, header_word[16:9]} : header_word[8:0];
    assign start_record  = front_chroma ? {11'd0, header_word[62:17], front_tile} : {57'd0, front_tile};

    // ------------------------------------------------------------------------
    // Payload beats and length enforcement
    // ------------------------------------------------------------------------

    logic beat_send;
    logic beat_drop;
    logic entry_dropped;
    logic substream_end;

    assign beat_send     = run && front_payload && selected_open && !selected_no_beats_left && selected_lane_free && selected_word_credit_ready;
    assign beat_drop     = run && front_payload && selected_open && selected_no_beats_left && (!front_last || selected_lane_free);
    assign entry_dropped = run && front_valid && front_drop;
    assign front_taken   = header_write || entry_dropped || beat_send || beat_drop;
    assign substream_end = (beat_send || beat_drop) && front_last;

    always_ff @(posedge core_clk) begin
        if (clear) begin
            error_length   <= 1'b0;
            error_protocol <= 1'b0;
        end else begin
            error_length   <= substream_end && !selected_one_beat_left;
            error_protocol <= entry_dropped;
        end
    end

    // ------------------------------------------------------------------------
    // Credits and freed counts
    // ------------------------------------------------------------------------

    // Freed words cross to fabric_clk as a Gray count of beats that steps at
    // most once a cycle. Words returned faster wait in the pending count.

    logic [6:0] returned_words [FIFOS];
    logic       returned_record [FIFOS];
    logic [7:0] freed_pending [FIFOS];
    logic [6:0] freed_beats [FIFOS];
    logic [6:0] freed_beats_code [FIFOS];
    logic [4:0] freed_records [FIFOS];
    logic [4:0] freed_records_code [FIFOS];

    generate
        for (genvar fifo = 0; fifo < FIFOS; fifo++) begin : credit
            localparam int         LANE   = fifo / 2;
            localparam logic [6:0] WORDS  = fifo % 2 == 0 ? LUMA_WORDS : CHROMA_WORDS;

            if (fifo % 2 == 0) begin : luma
                always_ff @(posedge core_clk) begin
                    if (!core_reset_n) begin
                        returned_words[fifo]  <= '0;
                        returned_record[fifo] <= 1'b0;
                    end else begin
                        returned_words[fifo]  <= credit_luma_words[7 * LANE +: 7];
                        returned_record[fifo] <= credit_luma_tile[LANE];
                    end
                end
            end else begin : chroma
                always_ff @(posedge core_clk) begin
                    if (!core_reset_n) begin
                        returned_words[fifo]  <= '0;
                        returned_record[fifo] <= 1'b0;
                    end else begin
                        returned_words[fifo]  <= {1'b0, credit_chroma_words[6 * LANE +: 6]};
                        returned_record[fifo] <= credit_chroma_tile[LANE];
                    end
                end
            end

            logic       selected;
            logic       beat_sent;
            logic       step;
            logic [6:0] words_kept;
            logic [6:0] words_sent;
            logic [3:0] records_kept;
            logic [3:0] records_started;
            logic [7:0] pending_kept;
            logic [7:0] pending_dropped;
            logic [6:0] freed_beats_next;
            logic [4:0] freed_records_next;

            assign selected           = front_fifo == 3'(fifo);
            assign beat_sent          = beat_send && selected;
            assign step               = freed_pending[fifo] >= 8'd2;
            assign words_kept         = word_credit[fifo] + returned_words[fifo];
            assign words_sent         = word_credit[fifo] - 7'd2 + returned_words[fifo];
            assign records_kept       = record_credit[fifo] + 4'(returned_record[fifo]);
            assign records_started    = record_credit[fifo] - 4'd1 + 4'(returned_record[fifo]);
            assign pending_kept       = freed_pending[fifo] + 8'(returned_words[fifo]) - (step ? 8'd2 : 8'd0);
            assign pending_dropped    = pending_kept + 8'd2;
            assign freed_beats_next   = freed_beats[fifo] + 7'd1;
            assign freed_records_next = freed_records[fifo] + 5'd1;

            always_ff @(posedge core_clk) begin
                if (clear) begin
                    word_credit[fifo]         <= WORDS;
                    word_credit_ready[fifo]   <= 1'b1;
                    record_credit[fifo]       <= RECORDS;
                    record_credit_ready[fifo] <= 1'b1;
                end else if (run) begin
                    word_credit[fifo]         <= beat_sent ? words_sent : words_kept;
                    word_credit_ready[fifo]   <= beat_sent ? words_sent >= 7'd2 : words_kept >= 7'd2;
                    record_credit[fifo]       <= start_mark && selected ? records_started : records_kept;
                    record_credit_ready[fifo] <= start_mark && selected ? records_started != 4'd0 : records_kept != 4'd0;
                end
            end

            always_ff @(posedge core_clk) begin
                if (clear) begin
                    freed_pending[fifo]      <= '0;
                    freed_beats[fifo]        <= '0;
                    freed_beats_code[fifo]   <= '0;
                    freed_records[fifo]      <= '0;
                    freed_records_code[fifo] <= '0;
                end else if (run) begin
                    freed_pending[fifo] <= beat_drop && selected ? pending_dropped : pending_kept;
                    if (step) begin
                        freed_beats[fifo]      <= freed_beats_next;
                        freed_beats_code[fifo] <= 7'(binary_to_gray({1'b0, freed_beats_next}));
                    end
                    if (returned_record[fifo]) begin
                        freed_records[fifo]      <= freed_records_next;
                        freed_records_code[fifo] <= 5'(binary_to_gray({3'd0, freed_records_next}));
                    end
                end
            end

            always_ff @(posedge core_clk) begin
                if (clear) begin
                    substream_open[fifo] <= 1'b0;
                    beats_left[fifo]     <= '0;
                    no_beats_left[fifo]  <= 1'b1;
                    one_beat_left[fifo]  <= 1'b0;
                end else if (start_mark && selected) begin
                    substream_open[fifo] <= 1'b1;
                    beats_left[fifo]     <= header_length;
                    no_beats_left[fifo]  <= header_length == 9'd0;
                    one_beat_left[fifo]  <= header_length == 9'd1;
                end else if (beat_sent) begin
                    substream_open[fifo] <= !front_last;
                    beats_left[fifo]     <= beats_left[fifo] - 9'd1;
                    no_beats_left[fifo]  <= one_beat_left[fifo];
                    one_beat_left[fifo]  <= beats_left[fifo] == 9'd2;
                end else if (beat_drop && selected && front_last) begin
                    substream_open[fifo] <= 1'b0;
                end
            end

            always_ff @(posedge core_clk) begin
                if (run) begin
                    assert (word_credit[fifo] <= WORDS && record_credit[fifo] <= RECORDS)
                    else $error("rfd_intake_core: credit above the FIFO size");
                end
            end
        end

    endgenerate

    always_comb begin
        freed_beats_gray   = '0;
        freed_records_gray = '0;
        for (int fifo = 0; fifo < FIFOS; fifo++) begin
            freed_beats_gray[7 * fifo +: 7]   = freed_beats_code[fifo];
            freed_records_gray[5 * fifo +: 5] = freed_records_code[fifo];
        end
    end

    // ------------------------------------------------------------------------
    // Lane streams
    // ------------------------------------------------------------------------

    // A beat is two words, so the second word waits one cycle in the hold
    // register of its lane while beats of other lanes go on.

    logic [63:0] hold_data [LANES];
    logic        hold_chroma [LANES];
    logic        lane_valid [LANES];
    logic        lane_chroma [LANES];
    logic [1:0]  lane_kind [LANES];
    logic [63:0] lane_data [LANES];

    generate
        for (genvar lane = 0; lane < LANES; lane++) begin : lane_stream
            logic targeted;
            logic dispatch;

            assign targeted = front_lane == 2'(lane);
            assign dispatch = targeted && (start_mark || beat_send || (beat_drop && front_last));

            always_ff @(posedge core_clk) begin
                if (clear) begin
                    hold_valid[lane]  <= 1'b0;
                    end_pending[lane] <= 1'b0;
                end else if (run && dispatch) begin
                    hold_valid[lane]  <= beat_send;
                    end_pending[lane] <= beat_send && front_last;
                end else if (run && hold_valid[lane]) begin
                    hold_valid[lane] <= 1'b0;
                end else if (run) begin
                    end_pending[lane] <= 1'b0;
                end
            end

            // Data registers load whenever the lane is free and the front
            // entry is for it, since they are read only with a valid stream.
            always_ff @(posedge core_clk) begin
                if (!hold_valid[lane] && !end_pending[lane] && targeted) begin
                    hold_chroma[lane] <= front_chroma;
                end
                if (!hold_valid[lane] && targeted) begin
                    hold_data[lane] <= front_data[127:64];
                end
            end

            always_ff @(posedge core_clk) begin
                lane_valid[lane] <= run && (dispatch || hold_valid[lane] || end_pending[lane]);
                if (dispatch) begin
                    lane_kind[lane] <= start_mark ? KIND_START : (beat_send ? KIND_DATA : KIND_END);
                end else begin
                    lane_kind[lane] <= hold_valid[lane] ? KIND_DATA : KIND_END;
                end
                if (hold_valid[lane] || end_pending[lane]) begin
                    lane_chroma[lane] <= hold_chroma[lane];
                end else if (targeted) begin
                    lane_chroma[lane] <= front_chroma;
                end
                if (hold_valid[lane]) begin
                    lane_data[lane] <= hold_data[lane];
                end else if (targeted) begin
                    lane_data[lane] <= start_state == START_MARK ? start_record : front_data[63:0];
                end
            end
        end

        for (genvar lane = LANES; lane < 4; lane++) begin : absent_lane
            logic credit_unused;

            assign credit_unused = ^{credit_luma_words[7 * lane +: 7], credit_chroma_words[6 * lane +: 6], credit_luma_tile[lane], credit_chroma_tile[lane]};
        end
    endgenerate

    always_comb begin
        stream_valid  = '0;
        stream_chroma = '0;
        stream_kind   = '0;
        stream_data   = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            stream_valid[lane]           = lane_valid[lane];
            stream_chroma[lane]          = lane_chroma[lane];
            stream_kind[2 * lane +: 2]   = lane_kind[lane];
            stream_data[64 * lane +: 64] = lane_data[lane];
        end
    end

    // ------------------------------------------------------------------------
    // Outstanding tiles
    // ------------------------------------------------------------------------

    logic [7:0] outstanding;
    logic [7:0] outstanding_next;
    logic [7:0] completed;
    logic [7:0] completed_next;

    assign outstanding_next = outstanding + 8'(header_write) - 8'(run && tile_complete);
    assign completed_next   = completed + 8'd1;

    always_ff @(posedge core_clk) begin
        if (clear) begin
            outstanding <= '0;
            busy        <= 1'b0;
        end else if (run) begin
            outstanding <= outstanding_next;
            busy        <= outstanding_next != 8'd0;
        end
    end

    always_ff @(posedge core_clk) begin
        if (clear) begin
            completed      <= '0;
            completed_gray <= '0;
        end else if (run && tile_complete) begin
            completed      <= completed_next;
            completed_gray <= binary_to_gray(completed_next);
        end
    end

    // ------------------------------------------------------------------------
    // Lane enables
    // ------------------------------------------------------------------------

    // Every clear leaves an offer of the requested enables to be made, so a
    // value written while the path left reset still reaches the fabric side.

    logic [2:0] captured_synced;
    logic [2:0] applied_synced;
    logic [3:0] active_mask_synced;
    logic [3:0] active_mask_previous;
    logic [3:0] requested_mask;
    logic [3:0] write_mask;
    logic [3:0] reset_mask;
    logic       write_taken;
    logic       offer_due;
    logic       offer_now;

    rfd_sync #(
        .WIDTH    (3)
    ) captured_sync (
        .clock    (core_clk),
        .data_in  (captured_sequence_gray),
        .data_out (captured_synced)
    );

    rfd_sync #(
        .WIDTH    (3)
    ) applied_sync (
        .clock    (core_clk),
        .data_in  (applied_sequence_gray),
        .data_out (applied_synced)
    );

    rfd_sync #(
        .WIDTH    (4)
    ) active_mask_sync (
        .clock    (core_clk),
        .data_in  (active_mask),
        .data_out (active_mask_synced)
    );

    assign write_mask  = lane_enable_mask & PRESENT_LANES;
    assign reset_mask  = write_mask == 4'd0 ? PRESENT_LANES : write_mask;
    assign write_taken = core_active && lane_enable_write && write_mask != 4'd0;
    assign offer_now   = run && offer_due && captured_synced == offer_sequence_gray;

    always_ff @(posedge core_clk) begin
        active_mask_previous <= active_mask_synced;
    end

    always_ff @(posedge core_clk) begin
        if (clear) begin
            requested_mask      <= reset_mask;
            offer_mask          <= reset_mask;
            offer_sequence_gray <= 3'd0;
            offer_due           <= 1'b1;
            lane_enable_pending <= 1'b0;
            lane_enable_active  <= reset_mask;
        end else if (core_active) begin
            if (write_taken) begin
                requested_mask <= write_mask;
            end
            offer_due           <= write_taken || (offer_due && !offer_now);
            lane_enable_pending <= write_taken || (lane_enable_pending && (offer_due || applied_synced != offer_sequence_gray));
            if (offer_now) begin
                offer_mask          <= requested_mask;
                offer_sequence_gray <= sequence_increment(offer_sequence_gray);
            end
            if (run && active_mask_synced == active_mask_previous) begin
                lane_enable_active <= active_mask_synced;
            end
        end
    end

endmodule
