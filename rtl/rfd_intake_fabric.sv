// ============================================================================
// rfd_intake_fabric.sv
// Compressed input, slot state and lane assignment
// ============================================================================

module rfd_intake_fabric #(
    parameter int LANES = 4
) (
    input  logic         fabric_clk,
    input  logic         fabric_reset_n,

    input  logic         cmp_valid,
    output logic         cmp_ready,
    input  logic [127:0] cmp_data,
    input  logic [6:0]   cmp_tile,
    input  logic         cmp_header,
    input  logic         cmp_chroma,
    input  logic         cmp_last,
    output logic [7:0]   cmp_space,

    input  logic         core_active,
    output logic         fabric_active,
    input  logic [55:0]  freed_beats_gray,
    input  logic [39:0]  freed_records_gray,
    input  logic [7:0]   completed_gray,
    input  logic [2:0]   offer_sequence_gray,
    input  logic [3:0]   offer_mask,
    output logic [2:0]   captured_sequence_gray,
    output logic [2:0]   applied_sequence_gray,
    output logic [3:0]   active_mask,

    output logic         fifo_clear,
    output logic         fifo_write,
    output logic [140:0] fifo_entry,
    input  logic [3:0]   fifo_count
);

    localparam int         FIFOS              = 2 * LANES;
    localparam int         SLOTS              = 128;
    localparam logic [6:0] LUMA_BEATS_LIMIT   = 7'd31;
    localparam logic [6:0] CHROMA_BEATS_LIMIT = 7'd15;
    localparam logic [4:0] RECORDS_LIMIT      = 5'd2;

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

    function automatic logic [1:0] lowest_lane(input logic [3:0] mask);
        logic [1:0] lane;
        lane = 2'd0;
        for (int index = LANES - 1; index >= 0; index--) begin
            if (mask[index]) begin
                lane = 2'(index);
            end
        end
        return lane;
    endfunction

    function automatic logic [1:0] following_lane(input logic [1:0] lane,
                                                  input logic [3:0] mask);
        logic [1:0] result;
        logic [1:0] candidate;
        result = lane;
        for (int step = LANES; step >= 1; step--) begin
            candidate = 2'((int'(lane) + step) % LANES);
            if (mask[candidate]) begin
                result = 2'(candidate);
            end
        end
        return result;
    endfunction

    // ------------------------------------------------------------------------
    // Path reset handshake
    // ------------------------------------------------------------------------

    logic fabric_cleared;
    logic core_active_synced;
    logic run;
    logic clear;

    rfd_sync #(
        .WIDTH    (1)
    ) core_active_sync (
        .clock    (fabric_clk),
        .data_in  (core_active),
        .data_out (core_active_synced)
    );

    assign clear      = !fabric_active && !core_active_synced;
    assign run        = fabric_reset_n && fabric_active && core_active_synced;
    assign fifo_clear = clear;

    always_ff @(posedge fabric_clk) begin
        fabric_active  <= fabric_reset_n && (fabric_active || fabric_cleared);
        fabric_cleared <= clear || (fabric_cleared && !fabric_active);
    end

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------

    logic         input_valid;
    logic [127:0] input_data;
    logic [6:0]   input_tile;
    logic         input_header;
    logic         input_chroma;
    logic         input_last;
    logic         accept;
    logic         move;
    logic         fifo_room;
    logic         room_after;
    logic         input_valid_after;

    assign accept            = cmp_valid && cmp_ready;
    assign move              = run && input_valid && fifo_room;
    assign input_valid_after = accept || (input_valid && !move);
    assign room_after        = (fifo_count <= 4'd6) || (fifo_count == 4'd7 && !move);

    always_ff @(posedge fabric_clk) begin
        cmp_ready <= run && (!input_valid_after || room_after);
        fifo_room <= room_after;
    end

    always_ff @(posedge fabric_clk) begin
        if (clear) begin
            input_valid <= 1'b0;
        end else if (run) begin
            input_valid <= input_valid_after;
        end
    end

    always_ff @(posedge fabric_clk) begin
        if (run && accept) begin
            input_data   <= cmp_data;
            input_tile   <= cmp_tile;
            input_header <= cmp_header;
            input_chroma <= cmp_chroma;
            input_last   <= cmp_last;
        end
    end

    always_ff @(posedge fabric_clk) begin
        if (run && accept) begin
            assert (!input_valid || move)
            else $error("rfd_intake_fabric: beat accepted into a full input register");
        end
    end

    // ------------------------------------------------------------------------
    // Slot state and lane queues
    // ------------------------------------------------------------------------

    // Each lane keeps its tiles in header order as a list through the slots.
    // The luma and chroma queues of a lane are the parts of that list that
    // start at their own head, so a payload beat is taken only for a slot that
    // is the head of its kind in some lane.

    logic [SLOTS-1:0] slot_open_luma;
    logic [SLOTS-1:0] slot_open_chroma;
    logic [6:0]       slot_next [SLOTS];
    logic [6:0]       queue_head [LANES][2];
    logic             queue_valid [LANES][2];
    logic [6:0]       queue_tail [LANES];

    logic [1:0]       next_lane;
    logic [LANES-1:0] head_match;
    logic [1:0]       payload_lane;
    logic             header_drop;
    logic             payload_drop;
    logic             header_taken;
    logic             payload_taken;
    logic             substream_ended;
    logic [6:0]       successor;
    logic             lane_queued;

    logic             link_valid;
    logic [6:0]       link_slot;
    logic [6:0]       link_target;

    assign header_drop = slot_open_luma[input_tile] || slot_open_chroma[input_tile];
    assign successor   = link_valid && link_slot == input_tile ? link_target : slot_next[input_tile];

    always_comb begin
        head_match   = '0;
        payload_lane = 2'd0;
        for (int lane = 0; lane < LANES; lane++) begin
            head_match[lane] = queue_valid[lane][input_chroma] && queue_head[lane][input_chroma] == input_tile;
            if (head_match[lane]) begin
                payload_lane = 2'(lane);
            end
        end
    end

    assign payload_drop    = head_match == '0;
    assign header_taken    = move && input_header && !header_drop;
    assign payload_taken   = move && !input_header && !payload_drop;
    assign substream_ended = payload_taken && input_last;

    always_comb begin
        lane_queued = 1'b0;
        for (int lane = 0; lane < LANES; lane++) begin
            if (next_lane == 2'(lane)) begin
                lane_queued = queue_valid[lane][0] || queue_valid[lane][1];
            end
        end
    end

    always_ff @(posedge fabric_clk) begin
        if (clear) begin
            slot_open_luma   <= '0;
            slot_open_chroma <= '0;
        end else if (header_taken) begin
            slot_open_luma[input_tile]   <= 1'b1;
            slot_open_chroma[input_tile] <= 1'b1;
        end else if (substream_ended && !input_chroma) begin
            slot_open_luma[input_tile] <= 1'b0;
        end else if (substream_ended && input_chroma) begin
            slot_open_chroma[input_tile] <= 1'b0;
        end
    end

    // The list link is written a cycle late to keep the slot decode off the
    // header path, and a read of the same slot in that cycle takes it directly.
    always_ff @(posedge fabric_clk) begin
        if (clear) begin
            link_valid <= 1'b0;
        end else begin
            link_valid <= header_taken && lane_queued;
        end
    end

    always_ff @(posedge fabric_clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            if (next_lane == 2'(lane)) begin
                link_slot <= queue_tail[lane];
            end
        end
        link_target <= input_tile;
    end

    always_ff @(posedge fabric_clk) begin
        if (link_valid) begin
            slot_next[link_slot] <= link_target;
        end
    end

    always_ff @(posedge fabric_clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            if (header_taken && next_lane == 2'(lane)) begin
                queue_tail[lane] <= input_tile;
            end
        end
    end

    always_ff @(posedge fabric_clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            for (int kind = 0; kind < 2; kind++) begin
                if (clear) begin
                    queue_valid[lane][kind] <= 1'b0;
                end else if (header_taken && next_lane == 2'(lane) && !queue_valid[lane][kind]) begin
                    queue_valid[lane][kind] <= 1'b1;
                    queue_head[lane][kind]  <= input_tile;
                end else if (substream_ended && payload_lane == 2'(lane) && input_chroma == kind[0]) begin
                    if (queue_head[lane][kind] == queue_tail[lane]) begin
                        queue_valid[lane][kind] <= 1'b0;
                    end else begin
                        queue_head[lane][kind] <= successor;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // FIFO entry
    // ------------------------------------------------------------------------

    logic       entry_drop;
    logic [1:0] entry_lane;

    assign entry_drop = input_header ? header_drop : payload_drop;
    assign entry_lane = input_header ? next_lane : payload_lane;
    assign fifo_write = move;
    assign fifo_entry = {entry_drop, input_header, input_chroma, input_last, entry_lane, input_tile, input_data};

    // ------------------------------------------------------------------------
    // Lane enables
    // ------------------------------------------------------------------------

    // A change is taken from core_clk in two steps. The offer is captured
    // at once, which lets the core side offer a newer value, and applied when
    // no tile is outstanding. An offer replaced before it was applied still
    // advances the applied count, so the core side can tell when its last
    // offer is in effect.

    logic [7:0] completed_synced;
    logic [2:0] offer_sequence_synced;
    logic [3:0] offer_mask_synced;
    logic [3:0] offer_mask_previous;
    logic       offer_seen;
    logic       offer_differs;
    logic       capture;
    logic       apply;
    logic [3:0] pending_mask;
    logic       pending;
    logic [7:0] header_count;
    logic       outstanding_zero;

    rfd_sync #(
        .WIDTH    (8)
    ) completed_sync (
        .clock    (fabric_clk),
        .data_in  (completed_gray),
        .data_out (completed_synced)
    );

    rfd_sync #(
        .WIDTH    (3)
    ) offer_sequence_sync (
        .clock    (fabric_clk),
        .data_in  (offer_sequence_gray),
        .data_out (offer_sequence_synced)
    );

    rfd_sync #(
        .WIDTH    (4)
    ) offer_mask_sync (
        .clock    (fabric_clk),
        .data_in  (offer_mask),
        .data_out (offer_mask_synced)
    );

    assign outstanding_zero = binary_to_gray(header_count) == completed_synced;
    assign offer_differs    = offer_sequence_synced != captured_sequence_gray;
    assign capture          = run && offer_seen && offer_differs;
    assign apply            = run && pending && !capture && outstanding_zero && !(input_valid && input_header);

    always_ff @(posedge fabric_clk) begin
        offer_mask_previous <= offer_mask_synced;
    end

    // The mask is loaded during the clear only once two samples agree, since
    // its bits may arrive a cycle apart.
    always_ff @(posedge fabric_clk) begin
        if (clear) begin
            offer_seen             <= 1'b0;
            pending                <= 1'b0;
            captured_sequence_gray <= 3'd0;
            applied_sequence_gray  <= 3'd0;
            if (offer_mask_synced == offer_mask_previous) begin
                active_mask <= offer_mask_synced;
                next_lane   <= lowest_lane(offer_mask_synced);
            end
        end else if (run) begin
            offer_seen <= offer_differs;
            if (capture) begin
                pending_mask           <= offer_mask_synced;
                pending                <= 1'b1;
                captured_sequence_gray <= offer_sequence_synced;
            end else if (apply) begin
                pending <= 1'b0;
            end
            if ((capture && pending) || apply) begin
                applied_sequence_gray <= sequence_increment(applied_sequence_gray);
            end
            if (apply && pending_mask != active_mask) begin
                active_mask <= pending_mask;
                next_lane   <= lowest_lane(pending_mask);
            end else if (header_taken) begin
                next_lane <= following_lane(next_lane, active_mask);
            end
        end
    end

    always_ff @(posedge fabric_clk) begin
        if (clear) begin
            header_count <= '0;
        end else if (header_taken) begin
            header_count <= header_count + 8'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Lane FIFO space
    // ------------------------------------------------------------------------

    // The beat in the input register has no lane yet, so it is counted for
    // every FIFO of its kind.

    logic [6:0] accepted_beats [FIFOS];
    logic [4:0] ended_substreams [FIFOS];
    logic [6:0] freed_beats_synced [FIFOS];
    logic [4:0] freed_records_synced [FIFOS];
    logic [7:0] space;

    generate
        for (genvar fifo = 0; fifo < FIFOS; fifo++) begin : space_count
            rfd_sync #(
                .WIDTH    (7)
            ) freed_beats_sync (
                .clock    (fabric_clk),
                .data_in  (freed_beats_gray[7 * fifo +: 7]),
                .data_out (freed_beats_synced[fifo])
            );

            rfd_sync #(
                .WIDTH    (5)
            ) freed_records_sync (
                .clock    (fabric_clk),
                .data_in  (freed_records_gray[5 * fifo +: 5]),
                .data_out (freed_records_synced[fifo])
            );

            logic       counted;
            logic       taken;
            logic [6:0] beats_held;
            logic [4:0] records_held;

            assign counted      = input_valid && !input_header && input_chroma == fifo[0];
            assign taken        = payload_taken && payload_lane == 2'(fifo / 2) && input_chroma == fifo[0];
            assign beats_held   = accepted_beats[fifo] + 7'(counted) - 7'(gray_to_binary({1'b0, freed_beats_synced[fifo]}));
            assign records_held = ended_substreams[fifo] + 5'(counted && input_last) - 5'(gray_to_binary({3'd0, freed_records_synced[fifo]}));

            always_ff @(posedge fabric_clk) begin
                if (clear) begin
                    accepted_beats[fifo]   <= '0;
                    ended_substreams[fifo] <= '0;
                end else if (taken) begin
                    accepted_beats[fifo]   <= accepted_beats[fifo] + 7'd1;
                    ended_substreams[fifo] <= ended_substreams[fifo] + 5'(input_last);
                end
            end

            if (fifo % 2 == 0) begin : luma
                assign space[fifo] = beats_held <= LUMA_BEATS_LIMIT && records_held <= RECORDS_LIMIT;
            end else begin : chroma
                assign space[fifo] = beats_held <= CHROMA_BEATS_LIMIT && records_held <= RECORDS_LIMIT;
            end
        end

        for (genvar fifo = FIFOS; fifo < 8; fifo++) begin : absent
            logic freed_unused;

            assign freed_unused = ^{freed_beats_gray[7 * fifo +: 7], freed_records_gray[5 * fifo +: 5]};
            assign space[fifo]  = 1'b0;
        end
    endgenerate

    always_ff @(posedge fabric_clk) begin
        if (run) begin
            cmp_space <= space;
        end else begin
            cmp_space <= '0;
        end
    end

endmodule
