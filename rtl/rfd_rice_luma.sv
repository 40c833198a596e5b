// ============================================================================
// rfd_rice_luma.sv
// Luma Rice decoder, two residuals a cycle
// ============================================================================

module rfd_rice_luma (
    input  logic        clock,
    input  logic        reset_n,

    input  logic        luma_tile_valid,
    input  logic [6:0]  luma_tile_tag,
    input  logic        luma_word_valid,
    input  logic [63:0] luma_word,
    output logic        luma_word_ready,
    output logic        luma_tile_done,

    output logic        luma_residual_valid,
    input  logic        luma_residual_ready,
    output logic [11:0] luma_residual_even,
    output logic [11:0] luma_residual_odd,
    output logic        luma_residual_first,
    output logic [6:0]  luma_residual_tag
);

    import rfd_rice_pkg::*;

    localparam int         PAIR_BITS = 54;
    localparam logic [8:0] K_START   = 9'b000001000;
    localparam logic [9:0] LAST_PAIR = 10'd1023;

    // A pair of codes takes at most 54 bits, so up to this position the
    // first word alone holds the pair.
    localparam int ONE_WORD_LIMIT = 10;

    // ------------------------------------------------------------------------
    // Code helpers
    // ------------------------------------------------------------------------

    function automatic logic [6:0] encode(input logic [127:0] one_hot);
        logic [6:0] value;
        value = '0;
        for (int i = 0; i < 128; i++) begin
            if (one_hot[i]) begin
                value = value | 7'(i);
            end
        end
        return value;
    endfunction

    // ------------------------------------------------------------------------
    // Word window
    // ------------------------------------------------------------------------

    logic [63:0]  slot [3];
    logic [1:0]   slot_count;
    logic [63:0]  position;
    logic [8:0]   k_even;
    logic [8:0]   k_odd;
    logic [9:0]   pair_count;
    logic [127:0] window;
    logic         decodable;
    logic         decode;
    logic         advance;
    logic         take;

    assign window          = {slot[1], slot[0]};
    assign luma_word_ready = (slot_count != 2'd3);
    assign take            = luma_word_valid && luma_word_ready && !luma_tile_done;
    assign decodable       = slot_count[1] || (slot_count[0] && (position[ONE_WORD_LIMIT:0] != '0));

    // The advance arrives late, so it picks between two ready next states
    logic [63:0] slot_kept    [3];
    logic [63:0] slot_shifted [2];

    assign slot_kept[0]    = (take && (slot_count == 2'd0)) ? luma_word : slot[0];
    assign slot_kept[1]    = (take && (slot_count == 2'd1)) ? luma_word : slot[1];
    assign slot_kept[2]    = (take && (slot_count == 2'd2)) ? luma_word : slot[2];
    assign slot_shifted[0] = (take && (slot_count == 2'd1)) ? luma_word : slot[1];
    assign slot_shifted[1] = (take && (slot_count == 2'd2)) ? luma_word : slot[2];

    always_ff @(posedge clock) begin
        slot[0] <= advance ? slot_shifted[0] : slot_kept[0];
        slot[1] <= advance ? slot_shifted[1] : slot_kept[1];
        slot[2] <= slot_kept[2];
    end

    // ------------------------------------------------------------------------
    // Window ladders
    // ------------------------------------------------------------------------

    // Bit i of ones_n is high when the n window bits below bit i are all ones.

    logic [127:0] ones_1;
    logic [127:0] ones_2;
    logic [127:0] ones_4;
    logic [127:0] ones_8;
    logic [127:0] escape_start;
    logic [127:0] grow_start;
    logic [127:0] odd_shrink_start;
    logic [127:0] odd_suffix_top;

    assign ones_1       = window << 1;
    assign ones_2       = ones_1 & (ones_1 << 1);
    assign ones_4       = ones_2 & (ones_2 << 2);
    assign ones_8       = ones_4 & (ones_4 << 4);
    assign escape_start = (ones_8 & (ones_8 << 8)) >> 16;
    assign grow_start   = window & (window >> 1);

    // Bit j of the suffix top is the last suffix bit of a code at j with no
    // prefix. The first code tests the bit below its end instead.
    always_comb begin
        odd_suffix_top = '0;
        for (int i = 0; i <= 8; i++) begin
            if (k_odd[i]) begin
                odd_suffix_top = odd_suffix_top | (window >> i);
            end
        end
    end

    assign odd_shrink_start = ~window & ~odd_suffix_top & {128{!k_odd[0]}};

    // ------------------------------------------------------------------------
    // Word advance
    // ------------------------------------------------------------------------

    // The window shifts when the second code ends in the second word. That is
    // decided from the second code's start, so that the wide slot multiplexers
    // are not driven from the end of the position loop. A code that starts at
    // j in 37 to 63 crosses bit 64 if it escapes, if j + k reaches 63, or if
    // its prefix ones reach bit 62 - k.

    logic [63:37] crossing;
    logic [54:37] ones_to_54;
    logic [8:0]   ones_above_54;
    logic         ones_above_54_odd;

    for (genvar j = 37; j <= 54; j++) begin : crossing_low
        assign ones_to_54[j] = &window[54:j];
    end

    for (genvar i = 0; i <= 8; i++) begin : crossing_threshold
        if (i == 8) begin : empty
            assign ones_above_54[i] = 1'b1;
        end
        else begin : span
            assign ones_above_54[i] = &window[62 - i:55];
        end
    end

    assign ones_above_54_odd = (ones_above_54 & k_odd) != '0;

    for (genvar j = 37; j <= 54; j++) begin : crossing_early
        assign crossing[j] = escape_start[j] || (ones_to_54[j] && ones_above_54_odd);
    end

    for (genvar j = 55; j <= 63; j++) begin : crossing_late
        logic [8:0] reach;
        for (genvar i = 0; i <= 8; i++) begin : threshold
            if (j + i >= 63) begin : always_crosses
                assign reach[i] = 1'b1;
            end
            else begin : ones_run
                assign reach[i] = &window[62 - i:j];
            end
        end
        assign crossing[j] = (reach & k_odd) != '0;
    end

    // The same test is moved back to the first code's stop and escape start,
    // so that the first shift by k is not on the advance path.
    logic [127:0] second_crossing;
    logic [127:0] stop_crossing;
    logic [127:0] escape_crossing;

    assign second_crossing = {{64{1'b1}}, crossing, 37'd0};
    assign escape_crossing = second_crossing >> 27;

    always_comb begin
        stop_crossing = '0;
        for (int i = 0; i <= 8; i++) begin
            if (k_even[i]) begin
                stop_crossing = stop_crossing | (second_crossing >> (i + 1));
            end
        end
    end

    // ------------------------------------------------------------------------
    // Position loop
    // ------------------------------------------------------------------------

    logic         stage_valid;
    logic         stage_free;
    logic         output_free;
    logic [127:0] first_start;
    logic [127:0] second_start;
    logic [127:0] pair_end;
    logic [127:0] first_stop;
    logic [127:0] first_escape;
    logic [127:0] second_stop;
    logic [127:0] second_escape;
    logic         first_zero;
    logic         first_low_top;
    logic         even_shrink;
    logic         even_grow;
    logic         odd_grow;
    logic         odd_shrink;

    assign output_free    = !luma_residual_valid || luma_residual_ready;
    assign stage_free     = !stage_valid || output_free;
    assign decode         = decodable && stage_free;
    assign luma_tile_done = decode && (pair_count == LAST_PAIR);
    assign first_start    = {64'd0, position};
    assign first_stop     = prefix_stop(first_start, window, ones_1, ones_2, ones_4, ones_8);
    assign first_escape   = first_start & escape_start;
    assign second_start   = code_end(first_stop, k_even, first_escape);
    assign second_stop    = prefix_stop(second_start, window, ones_1, ones_2, ones_4, ones_8);
    assign second_escape  = second_start & escape_start;
    assign pair_end       = code_end(second_stop, k_odd, second_escape);
    assign advance        = decode && (((first_stop & stop_crossing) != '0) || ((first_escape & escape_crossing) != '0));
    assign first_zero     = (first_start & ~window) != '0;
    assign first_low_top  = (second_start & ~(window << 1)) != '0;
    assign even_shrink    = first_zero && first_low_top && !k_even[0];
    assign even_grow      = (first_start & grow_start) != '0;
    assign odd_grow       = (second_start & grow_start) != '0;
    assign odd_shrink     = (second_start & odd_shrink_start) != '0;

    always_ff @(posedge clock) begin
        if (!reset_n || luma_tile_done) begin
            slot_count <= '0;
            position   <= 64'd1;
            k_even     <= K_START;
            k_odd      <= K_START;
            pair_count <= '0;
        end
        else begin
            slot_count <= slot_count - 2'(advance) + 2'(take);
            k_even     <= next_k(k_even, decode && even_grow, decode && even_shrink);
            k_odd      <= next_k(k_odd, decode && odd_grow, decode && odd_shrink);
            if (decode) begin
                position   <= pair_end[63:0] | pair_end[127:64];
                pair_count <= pair_count + 10'd1;
            end
        end
    end

    always_ff @(posedge clock) begin
        if (decode) begin
            assert (luma_tile_valid)
                else $error("luma code decoded with no open record");
            assert (advance == (pair_end[127:64] != '0))
                else $error("luma word advance disagrees with the pair end");
        end
    end

    // ------------------------------------------------------------------------
    // Code fields
    // ------------------------------------------------------------------------

    // The bits of both codes are kept from the decode cycle, and both
    // residuals are formed a cycle later, away from the position loop.

    logic [PAIR_BITS-1:0] stage_bits;
    logic [4:0]           stage_first_length;
    logic [3:0]           stage_k_even;
    logic [3:0]           stage_k_odd;
    logic                 stage_first;
    logic [6:0]           stage_tag;
    logic [6:0]           first_index;
    logic [26:0]          odd_code;

    assign first_index = encode(first_start);

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            stage_valid <= 1'b0;
        end
        else if (stage_free) begin
            stage_valid <= decode;
        end
    end

    always_ff @(posedge clock) begin
        if (decode) begin
            stage_bits         <= window[first_index +: PAIR_BITS];
            stage_first_length <= 5'(encode(second_start) - first_index);
            stage_k_even       <= k_value(k_even);
            stage_k_odd        <= k_value(k_odd);
            stage_first        <= (pair_count == 10'd0);
            stage_tag          <= luma_tile_tag;
        end
    end

    assign odd_code = 27'(stage_bits >> stage_first_length);

    // ------------------------------------------------------------------------
    // Residual pair output
    // ------------------------------------------------------------------------

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            luma_residual_valid <= 1'b0;
        end
        else if (output_free) begin
            luma_residual_valid <= stage_valid;
        end
    end

    always_ff @(posedge clock) begin
        if (stage_valid && output_free) begin
            luma_residual_even  <= code_residual(stage_bits[26:0], stage_k_even);
            luma_residual_odd   <= code_residual(odd_code, stage_k_odd);
            luma_residual_first <= stage_first;
            luma_residual_tag   <= stage_tag;
        end
    end

endmodule
