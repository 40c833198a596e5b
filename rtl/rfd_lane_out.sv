// ============================================================================
// rfd_lane_out.sv
// Output beat packing, beat FIFO and merge credits
// ============================================================================

module rfd_lane_out (
    input  logic         clock,
    input  logic         reset_n,
    input  logic         scan_en,

    input  logic         luma_valid,
    output logic         luma_ready,
    input  logic [19:0]  luma_pair,
    input  logic [6:0]   luma_tag,

    input  logic         chroma_valid,
    output logic         chroma_ready,
    input  logic [19:0]  chroma_pair,
    input  logic [6:0]   chroma_tag,

    input  logic         out_credit,
    output logic         out_valid,
    output logic [127:0] out_data,
    output logic [6:0]   out_tile,
    output logic         out_chroma,
    output logic         out_last
);

    localparam int FIFO_DEPTH    = 4;
    localparam int ENTRY_BITS    = 137;
    localparam int CREDITS       = 2;
    localparam int LUMA_BEATS    = 160;
    localparam int CHROMA_BEATS  = 80;

    // ------------------------------------------------------------------------
    // Beat assembly
    // ------------------------------------------------------------------------

    // Both streams arrive as 20-bit units, so five beats take exactly 32
    // units. A beat ends at units 6, 12, 19, 25 and 31 of each group, and is
    // the ending unit's low bits above the seven units received before it.
    // Only the top 124 bits of those seven units are ever used.

    // The kit's flops have only an inverted output, so the unit registers
    // store the complement at every shift, and the units that have been
    // shifted an odd number of times are inverted back when a beat is taken.
    localparam logic [123:0] UNIT_POLARITY = {{20{1'b1}}, 20'd0, {20{1'b1}}, 20'd0, {20{1'b1}}, 20'd0, 4'hF};

    function automatic logic beat_end(input logic [4:0] unit_index);
        case (unit_index)
            5'd6,
            5'd12,
            5'd19,
            5'd25,
            5'd31:   beat_end = 1'b1;
            default: beat_end = 1'b0;
        endcase
    endfunction

    function automatic logic [127:0] beat_bits(input logic [4:0]   unit_index,
                                               input logic [19:0]  unit,
                                               input logic [123:0] units);
        case (unit_index)
            5'd6:    beat_bits = {unit[7:0],  units[123:4]};
            5'd12:   beat_bits = {unit[15:0], units[123:12]};
            5'd19:   beat_bits = {unit[3:0],  units};
            5'd25:   beat_bits = {unit[11:0], units[123:8]};
            default: beat_bits = {unit,       units[123:16]};
        endcase
    endfunction

    logic [123:0] luma_units;
    logic [4:0]   luma_unit_index;
    logic [7:0]   luma_beat_index;
    logic [123:0] chroma_units;
    logic [4:0]   chroma_unit_index;
    logic [6:0]   chroma_beat_index;

    logic         luma_end;
    logic         chroma_end;
    logic [4:0]   luma_unit_next;
    logic [4:0]   chroma_unit_next;
    logic         luma_take;
    logic         chroma_take;
    logic         luma_push;
    logic         chroma_push;
    logic         fifo_space;

    assign luma_unit_next   = luma_unit_index + 5'(luma_take);
    assign chroma_unit_next = chroma_unit_index + 5'(chroma_take);

    // Chroma sets the lane's tile time, so it wins a cycle in which both
    // streams end a beat. Luma is held for that cycle.
    assign chroma_ready = !chroma_end || fifo_space;
    assign luma_ready   = !luma_end || (fifo_space && !(chroma_valid && chroma_end));
    assign luma_take    = luma_valid && luma_ready;
    assign chroma_take  = chroma_valid && chroma_ready;
    assign luma_push    = luma_take && luma_end;
    assign chroma_push  = chroma_take && chroma_end;

    logic luma_clock;
    logic chroma_clock;

    rfd_clock_gate luma_gate (
        .clock       (clock),
        .enable      (luma_take),
        .scan_en     (scan_en),
        .gated_clock (luma_clock)
    );

    rfd_clock_gate chroma_gate (
        .clock       (clock),
        .enable      (chroma_take),
        .scan_en     (scan_en),
        .gated_clock (chroma_clock)
    );

    always_ff @(posedge luma_clock) begin
        luma_units <= ~{luma_pair, luma_units[123:20]};
    end

    always_ff @(posedge chroma_clock) begin
        chroma_units <= ~{chroma_pair, chroma_units[123:20]};
    end

    // The ready outputs reach both reconstruction units' issue logic, so the
    // beat ends and the FIFO room are kept in flops.
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            luma_unit_index   <= '0;
            luma_end          <= 1'b0;
            luma_beat_index   <= '0;
            chroma_unit_index <= '0;
            chroma_end        <= 1'b0;
            chroma_beat_index <= '0;
        end
        else begin
            luma_unit_index   <= luma_unit_next;
            luma_end          <= beat_end(luma_unit_next);
            chroma_unit_index <= chroma_unit_next;
            chroma_end        <= beat_end(chroma_unit_next);
            if (luma_push) begin
                luma_beat_index <= (luma_beat_index == 8'(LUMA_BEATS - 1)) ? '0 : luma_beat_index + 8'd1;
            end
            if (chroma_push) begin
                chroma_beat_index <= (chroma_beat_index == 7'(CHROMA_BEATS - 1)) ? '0 : chroma_beat_index + 7'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Beat FIFO
    // ------------------------------------------------------------------------

    logic [ENTRY_BITS-1:0] fifo_entry [FIFO_DEPTH];
    logic [ENTRY_BITS-1:0] push_entry;
    logic [ENTRY_BITS-1:0] head_entry;
    logic [1:0]            write_pointer;
    logic [1:0]            read_pointer;
    logic [2:0]            fifo_count;
    logic [2:0]            fifo_count_next;
    logic [1:0]            credits;
    logic [1:0]            credits_next;
    logic                  send;
    logic                  push;

    // Entry fields
    //   136      last
    //   135      chroma
    //   134:128  tile slot
    //   127:0    samples

    assign send            = (fifo_count != 3'd0) && (credits != 2'd0);
    assign push            = luma_push || chroma_push;
    assign fifo_count_next = fifo_count + 3'(push) - 3'(send);
    assign credits_next    = credits + 2'(out_credit) - 2'(send);

    always_comb begin
        if (chroma_push) begin
            push_entry = {chroma_beat_index == 7'(CHROMA_BEATS - 1),
                          1'b1,
                          chroma_tag,
                          beat_bits(chroma_unit_index, chroma_pair, chroma_units ^ UNIT_POLARITY)};
        end
        else begin
            push_entry = {luma_beat_index == 8'(LUMA_BEATS - 1),
                          1'b0,
                          luma_tag,
                          beat_bits(luma_unit_index, luma_pair, luma_units ^ UNIT_POLARITY)};
        end
    end

    assign head_entry = fifo_entry[read_pointer];

    for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : fifo_slot
        logic                  entry_clock;
        logic [ENTRY_BITS-1:0] entry_bits;

        rfd_clock_gate entry_gate (
            .clock       (clock),
            .enable      (push && (write_pointer == 2'(entry))),
            .scan_en     (scan_en),
            .gated_clock (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            entry_bits <= push_entry;
        end

        assign fifo_entry[entry] = entry_bits;
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            fifo_count    <= '0;
            fifo_space    <= 1'b1;
        end
        else begin
            if (push) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (send) begin
                read_pointer <= read_pointer + 2'd1;
            end
            fifo_count <= fifo_count_next;
            // A full FIFO has room in any cycle with a credit, since it sends
            fifo_space <= (fifo_count_next != 3'(FIFO_DEPTH)) || (credits_next != 2'd0);
        end
    end

    // ------------------------------------------------------------------------
    // Merge credits and output register
    // ------------------------------------------------------------------------

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            credits   <= 2'(CREDITS);
            out_valid <= 1'b0;
        end
        else begin
            credits   <= credits_next;
            out_valid <= send;
        end
    end

    // The output register holds the complement, so each port is the flop's
    // inverted output with no inverter between.
    logic                  send_clock;
    logic [ENTRY_BITS-1:0] out_complement;

    rfd_clock_gate send_gate (
        .clock       (clock),
        .enable      (send),
        .scan_en     (scan_en),
        .gated_clock (send_clock)
    );

    always_ff @(posedge send_clock) begin
        out_complement <= ~head_entry;
    end

    assign {out_last, out_chroma, out_tile, out_data} = ~out_complement;

endmodule
