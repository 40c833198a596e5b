// ============================================================================
// rfd_luma_recon.sv
// Luma reconstruction, 2x2 averaging and luma buffer writes
// ============================================================================

module rfd_luma_recon (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        scan_en,

    input  logic        luma_residual_valid,
    output logic        luma_residual_ready,
    input  logic [11:0] luma_residual_even,
    input  logic [11:0] luma_residual_odd,
    input  logic        luma_residual_first,
    input  logic [6:0]  luma_residual_tag,

    output logic        pair_valid,
    input  logic        pair_ready,
    output logic [19:0] pair_samples,
    output logic [6:0]  pair_tag,

    output logic        buffer_write,
    output logic [7:0]  buffer_write_address,
    output logic [63:0] buffer_write_data,
    output logic        band_written,
    input  logic        tile_released
);

    localparam int          TILES_HELD_MAX = 3;
    localparam logic [7:0]  LAST_ADDRESS   = 8'd239;
    localparam logic [5:0]  BAND_WORDS     = 6'd40;

    // ------------------------------------------------------------------------
    // Residual queue
    // ------------------------------------------------------------------------

    // Two entries with ready driven by a flop, so the decoder never sees the
    // output handshake or the queue count through this unit. The oldest entry
    // is always in the head register, and the sum of the pair's residuals is
    // formed on entry, to keep both off the row 0 path.

    // Entry fields
    //   44     first pair of the tile
    //   43:37  tile slot
    //   36:24  sum of the two residuals
    //   23:12  odd residual
    //   11:0   even residual

    logic [44:0] incoming;
    logic [44:0] head;
    logic [44:0] tail;
    logic [1:0]  queue_count;
    logic [1:0]  queue_count_next;
    logic        push;
    logic        take_pair;
    logic        head_load;
    logic        tail_load;
    logic        head_clock;
    logic        tail_clock;

    assign push             = luma_residual_valid && luma_residual_ready;
    assign queue_count_next = queue_count + 2'(push) - 2'(take_pair);
    assign incoming         = {luma_residual_first,
                               luma_residual_tag,
                               13'(signed'(luma_residual_odd)) + 13'(signed'(luma_residual_even)),
                               luma_residual_odd,
                               luma_residual_even};
    assign head_load        = (take_pair && (queue_count == 2'd2))
                              || (push && ((queue_count == 2'd0) || take_pair));
    assign tail_load        = push && (queue_count != 2'd0) && !(take_pair && (queue_count == 2'd1));

    rfd_clock_gate head_gate (
        .clock       (clock),
        .enable      (head_load),
        .scan_en     (scan_en),
        .gated_clock (head_clock)
    );

    rfd_clock_gate tail_gate (
        .clock       (clock),
        .enable      (tail_load),
        .scan_en     (scan_en),
        .gated_clock (tail_clock)
    );

    always_ff @(posedge head_clock) begin
        if (queue_count == 2'd2) begin
            head <= tail;
        end
        else begin
            head <= incoming;
        end
    end

    always_ff @(posedge tail_clock) begin
        tail <= incoming;
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            queue_count         <= '0;
            luma_residual_ready <= 1'b0;
        end
        else begin
            queue_count         <= queue_count_next;
            luma_residual_ready <= (queue_count_next != 2'd2);
        end
    end

    // ------------------------------------------------------------------------
    // Tile start and slot hold
    // ------------------------------------------------------------------------

    logic [9:0] pair_index;
    logic [1:0] tiles_held;
    logic       tile_start;
    logic       start_blocked;
    logic       advance;
    logic       pair_pending;

    assign tile_start    = (pair_index == 10'd0);
    assign start_blocked = tile_start && (tiles_held == 2'(TILES_HELD_MAX));
    assign advance       = !pair_pending || pair_ready;
    assign take_pair     = (queue_count != 2'd0) && advance && !start_blocked;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            pair_index <= '0;
            tiles_held <= '0;
        end
        else begin
            if (take_pair) begin
                pair_index <= pair_index + 10'd1;
            end
            tiles_held <= tiles_held + 2'(take_pair && tile_start) - 2'(tile_released);
        end
    end

    always_ff @(posedge clock) begin
        if (take_pair) begin
            assert (head[44] == tile_start)
                else $error("luma residual first flag disagrees with the pair count");
        end
    end

    // ------------------------------------------------------------------------
    // Prediction and reconstruction
    // ------------------------------------------------------------------------

    function automatic logic [9:0] clip_sample(input logic signed [13:0] value);
        if (value < 0) begin
            clip_sample = 10'd0;
        end
        else if (value > 14'sd1023) begin
            clip_sample = 10'd1023;
        end
        else begin
            clip_sample = value[9:0];
        end
    endfunction

    logic [639:0]        row_above;
    logic                row_zero;
    logic [9:0]          left;
    logic signed [13:0]  residual_even;
    logic signed [13:0]  residual_odd;
    logic signed [13:0]  residual_pair;
    logic signed [13:0]  left_even_sum;
    logic signed [13:0]  left_pair_sum;
    logic signed [13:0]  above_even_sum;
    logic signed [13:0]  above_odd_sum;
    logic signed [13:0]  odd_ceiling_sum;
    logic [9:0]          sample_even;
    logic [9:0]          sample_odd;
    logic [10:0]         above_total;

    assign row_zero      = (pair_index[9:5] == 5'd0);
    assign left          = (pair_index[4:0] == 5'd0) ? 10'd512 : pair_samples[19:10];
    assign residual_even = 14'(signed'(head[11:0]));
    assign residual_odd  = 14'(signed'(head[23:12]));
    assign residual_pair = 14'(signed'(head[36:24]));

    // In row 0 the odd sample is predicted from the even one of the same
    // pair. Both sums come from the left sample, and the clipped cases of the
    // even sample select a bound plus the odd residual, so the two clips are
    // not in series.
    assign left_even_sum   = signed'({4'd0, left}) + residual_even;
    assign left_pair_sum   = signed'({4'd0, left}) + residual_pair;
    assign above_even_sum  = signed'({4'd0, row_above[9:0]}) + residual_even;
    assign above_odd_sum   = signed'({4'd0, row_above[19:10]}) + residual_odd;
    assign odd_ceiling_sum = 14'sd1023 + residual_odd;

    always_comb begin
        if (row_zero) begin
            sample_even = clip_sample(left_even_sum);
            if (left_even_sum < 0) begin
                sample_odd = clip_sample(residual_odd);
            end
            else if (left_even_sum > 14'sd1023) begin
                sample_odd = clip_sample(odd_ceiling_sum);
            end
            else begin
                sample_odd = clip_sample(left_pair_sum);
            end
        end
        else begin
            sample_even = clip_sample(above_even_sum);
            sample_odd  = clip_sample(above_odd_sum);
        end
    end

    assign above_total = {1'b0, row_above[9:0]} + {1'b0, row_above[19:10]};

    logic        pair_clock;
    logic        pair_fresh;
    logic        pair_row_odd;
    logic [4:0]  pair_column;
    logic [10:0] pair_above_total;

    rfd_clock_gate pair_gate (
        .clock       (clock),
        .enable      (take_pair),
        .scan_en     (scan_en),
        .gated_clock (pair_clock)
    );

    // The row above is a shift register of 32 pairs, so its oldest pair is
    // always the one above the pair being reconstructed. Every shift stores
    // the complement, because the kit's flops have only an inverted output,
    // and a pair is read after exactly 32 shifts, back in true polarity.
    always_ff @(posedge pair_clock) begin
        row_above        <= ~{sample_odd, sample_even, row_above[639:20]};
        pair_samples     <= {sample_odd, sample_even};
        pair_tag         <= head[43:37];
        pair_row_odd     <= pair_index[5];
        pair_column      <= pair_index[4:0];
        pair_above_total <= above_total;
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            pair_pending <= 1'b0;
            pair_fresh   <= 1'b0;
        end
        else begin
            if (advance) begin
                pair_pending <= take_pair;
            end
            pair_fresh <= take_pair;
        end
    end

    assign pair_valid = pair_pending;

    // ------------------------------------------------------------------------
    // Averaging and word packing
    // ------------------------------------------------------------------------

    // Averaged row i of the tile is formed while luma row 2i+1 passes, from
    // each pair and the pair above it. A 64-bit word ends at averaged samples
    // 6, 12, 19, 25 and 31, and is the ending sample's low bits above the
    // samples received before it. Only the top 62 bits of the last seven
    // samples are ever used, so only those are kept.

    logic [9:0]  average;
    logic [61:0] averaged_samples;
    logic        average_step;
    logic        word_end;
    logic        word_step;
    logic [63:0] word_bits;
    logic        average_clock;
    logic        word_clock;

    assign average      = 10'(({1'b0, pair_above_total} + {2'd0, pair_samples[9:0]} + {2'd0, pair_samples[19:10]} + 12'd2) >> 2);
    assign average_step = pair_fresh && pair_row_odd;
    assign word_step    = average_step && word_end;

    always_comb begin
        case (pair_column)
            5'd6:    word_bits = {average[3:0], averaged_samples[61:2]};
            5'd12:   word_bits = {average[7:0], averaged_samples[61:6]};
            5'd19:   word_bits = {average[1:0], averaged_samples};
            5'd25:   word_bits = {average[5:0], averaged_samples[61:4]};
            default: word_bits = {average,      averaged_samples[61:8]};
        endcase
    end

    always_comb begin
        case (pair_column)
            5'd6,
            5'd12,
            5'd19,
            5'd25,
            5'd31:   word_end = 1'b1;
            default: word_end = 1'b0;
        endcase
    end

    rfd_clock_gate average_gate (
        .clock       (clock),
        .enable      (average_step),
        .scan_en     (scan_en),
        .gated_clock (average_clock)
    );

    rfd_clock_gate word_gate (
        .clock       (clock),
        .enable      (word_step),
        .scan_en     (scan_en),
        .gated_clock (word_clock)
    );

    always_ff @(posedge average_clock) begin
        averaged_samples <= {average, averaged_samples[61:10]};
    end

    always_ff @(posedge word_clock) begin
        buffer_write_data <= word_bits;
    end

    // Three tile slots of 80 words follow each other, so the write address
    // runs from 0 to 239 and wraps.
    logic [5:0] band_word;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            buffer_write         <= 1'b0;
            buffer_write_address <= LAST_ADDRESS;
            band_word            <= BAND_WORDS - 6'd1;
        end
        else begin
            buffer_write <= word_step;
            if (word_step) begin
                buffer_write_address <= (buffer_write_address == LAST_ADDRESS) ? 8'd0 : buffer_write_address + 8'd1;
                band_word            <= (band_word == BAND_WORDS - 6'd1) ? 6'd0 : band_word + 6'd1;
            end
        end
    end

    assign band_written = buffer_write && (band_word == BAND_WORDS - 6'd1);

endmodule
