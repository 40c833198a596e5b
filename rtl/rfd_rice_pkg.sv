// ============================================================================
// rfd_rice_pkg.sv
// Rice code helpers shared by both decoders
// ============================================================================

package rfd_rice_pkg;

    // Positions are one-hot over the window. A token starts at the code's
    // first bit and runs through at most 15 prefix ones, and the zero that
    // stops it ends the prefix.
    function automatic logic [127:0] prefix_stop(
        input logic [127:0] start,
        input logic [127:0] bits,
        input logic [127:0] ones_1,
        input logic [127:0] ones_2,
        input logic [127:0] ones_4,
        input logic [127:0] ones_8
    );
        logic [127:0] token;
        token = start;
        token = token | (ones_1 & (token << 1));
        token = token | (ones_2 & (token << 2));
        token = token | (ones_4 & (token << 4));
        token = token | (ones_8 & (token << 8));
        return token & ~bits;
    endfunction

    // The suffix length k is a shift of the stop, and an escape ends 27 bits
    // after its start.
    function automatic logic [127:0] code_end(
        input logic [127:0] stop,
        input logic [8:0]   k,
        input logic [127:0] escape
    );
        logic [127:0] result;
        result = escape << 27;
        for (int i = 0; i <= 8; i++) begin
            if (k[i]) begin
                result = result | (stop << (i + 1));
            end
        end
        return result;
    endfunction

    // Grow and shrink never come together
    function automatic logic [8:0] next_k(input logic [8:0] k, input logic grow, input logic shrink);
        logic [8:0] up;
        logic [8:0] down;
        up   = k[8] ? k : k << 1;
        down = k >> 1;
        return ({9{grow}} & up) | ({9{shrink}} & down) | ({9{!grow && !shrink}} & k);
    endfunction

    function automatic logic [3:0] k_value(input logic [8:0] k);
        logic [3:0] value;
        value = '0;
        for (int i = 0; i <= 8; i++) begin
            if (k[i]) begin
                value = value | 4'(i);
            end
        end
        return value;
    endfunction

    function automatic logic [4:0] prefix_length(input logic [15:0] bits);
        logic [4:0] count;
        count = 5'd16;
        for (int i = 15; i >= 0; i--) begin
            if (!bits[i]) begin
                count = 5'(i);
            end
        end
        return count;
    endfunction

    // The residual e of mapped value m is m / 2 for even m and the one's
    // complement of m / 2 for odd m, so the mapping is a conditional invert.
    function automatic logic [11:0] code_residual(input logic [26:0] code, input logic [3:0] k);
        logic [4:0]  prefix;
        logic [7:0]  suffix;
        logic [11:0] mapped;
        prefix = prefix_length(code[15:0]);
        suffix = 8'(code >> (prefix + 5'd1)) & 8'((9'd1 << k) - 9'd1);
        if (prefix == 5'd16) begin
            mapped = {1'b0, code[26:16]};
        end
        else begin
            mapped = (12'(prefix[3:0]) << k) | 12'(suffix);
        end
        return {mapped[0], mapped[11:1] ^ {11{mapped[0]}}};
    endfunction

endpackage
