// ============================================================================
// rfd_merge.sv
// Lane beat buffers and round-robin pixel output
// ============================================================================

module rfd_merge #(
    parameter int LANES = 4
) (
    input  logic         core_clk,
    input  logic         core_reset_n,

    input  logic [3:0]   out_valid,
    input  logic [511:0] out_data,
    input  logic [27:0]  out_tile,
    input  logic [3:0]   out_chroma,
    input  logic [3:0]   out_last,
    output logic [3:0]   out_credit,

    output logic         pix_valid,
    input  logic         pix_ready,
    output logic [127:0] pix_data,
    output logic [6:0]   pix_tile,
    output logic [1:0]   pix_lane,
    output logic         pix_chroma,
    output logic         pix_last,

    output logic         tile_complete
);

    localparam int BEAT_BITS = 137;

    typedef logic [BEAT_BITS-1:0] beat_t;
    typedef logic [BEAT_BITS+1:0] sent_t;

    // The nearest requesting lane after the last one served, and whether any
    function automatic logic [2:0] round_robin(input logic [3:0] request, input logic [1:0] last);
        logic [1:0] lane;
        logic [2:0] choice;
        choice = {1'b0, last};
        for (int step = 4; step >= 1; step--) begin
            lane = last + 2'(step);
            if (request[lane]) begin
                choice = {1'b1, lane};
            end
        end
        return choice;
    endfunction

    logic [3:0] request_kept;
    logic [3:0] request_sent;
    beat_t      head [4];
    logic [1:0] last_lane;
    logic [1:0] grant;
    logic       granted;
    logic [2:0] choice_kept;
    logic [2:0] choice_sent;
    beat_t      candidate;
    logic       send;
    logic [3:0] pop;
    logic       transfer;
    logic [1:0] held;
    logic       write_slot;
    logic       read_slot;
    sent_t      output_entry [2];
    sent_t      output_beat;
    logic [3:0] completes;

    // ------------------------------------------------------------------------
    // Lane input registers and beat buffers
    // ------------------------------------------------------------------------

    // The input register takes the lane port on every edge, so that a lane
    // output reaches a flop through wire alone. The lane holds two credits,
    // so its two buffer entries never overflow.
    for (genvar lane = 0; lane < 4; lane++) begin : lane_buffer
        if (lane < LANES) begin : present
            logic       input_valid;
            beat_t      input_beat;
            beat_t      entry [2];
            logic       write_pointer;
            logic       read_pointer;
            logic [1:0] count;
            logic       credit;

            always_ff @(posedge core_clk) begin
                if (!core_reset_n) begin
                    input_valid <= 1'b0;
                end else begin
                    input_valid <= out_valid[lane];
                end
            end

            always_ff @(posedge core_clk) begin
                input_beat <= {out_last[lane], out_chroma[lane], out_tile[7 * lane +: 7], out_data[128 * lane +: 128]};
            end

            for (genvar slot = 0; slot < 2; slot++) begin : buffer_entry
                beat_t stored;

                always_ff @(posedge core_clk) begin
                    if (input_valid && write_pointer == 1'(slot)) begin
                        stored <= input_beat;
                    end
                end

                assign entry[slot] = stored;
            end

            always_ff @(posedge core_clk) begin
                if (!core_reset_n) begin
                    write_pointer <= 1'b0;
                    read_pointer  <= 1'b0;
                    count         <= 2'd0;
                    credit        <= 1'b0;
                end else begin
                    write_pointer <= write_pointer ^ input_valid;
                    read_pointer  <= read_pointer ^ pop[lane];
                    count         <= count + 2'(input_valid) - 2'(pop[lane]);
                    credit        <= pop[lane];
                end
            end

            assign request_kept[lane] = count != 2'd0 || input_valid;
            assign request_sent[lane] = grant == 2'(lane) ? count == 2'd2 || input_valid : request_kept[lane];
            assign head[lane]         = entry[read_pointer];
            assign out_credit[lane]   = credit;
        end else begin : absent
            logic absent_unused;

            assign absent_unused      = ^{out_valid[lane], out_data[128 * lane +: 128], out_tile[7 * lane +: 7], out_chroma[lane], out_last[lane], pop[lane]};
            assign request_kept[lane] = 1'b0;
            assign request_sent[lane] = 1'b0;
            assign head[lane]         = '0;
            assign out_credit[lane]   = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Round-robin choice
    // ------------------------------------------------------------------------

    // The choice for the next cycle is made from registers for both outcomes
    // of this cycle, beat sent or kept, so that the beat multiplexer is
    // selected straight from flops.
    assign choice_kept = round_robin(request_kept, last_lane);
    assign choice_sent = round_robin(request_sent, grant);

    assign candidate = head[grant];

    // ------------------------------------------------------------------------
    // Output buffer
    // ------------------------------------------------------------------------

    // A beat is sent into the two-entry output buffer whenever it holds at
    // most one, which is known from registers alone. pix_ready therefore
    // reaches only the buffer's read side, and one entry of room keeps the
    // output at a beat a cycle while pix_ready stays high.
    assign send     = granted && held != 2'd2;
    assign transfer = pix_valid && pix_ready;

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            pop[lane] = send && grant == 2'(lane);
        end
    end

    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            last_lane <= 2'(LANES - 1);
            granted   <= 1'b0;
            grant     <= 2'(LANES - 1);
        end else if (send) begin
            last_lane        <= grant;
            {granted, grant} <= choice_sent;
        end else begin
            {granted, grant} <= choice_kept;
        end
    end

    for (genvar slot = 0; slot < 2; slot++) begin : output_slot
        sent_t stored;

        always_ff @(posedge core_clk) begin
            if (send && write_slot == 1'(slot)) begin
                stored <= {grant, candidate};
            end
        end

        assign output_entry[slot] = stored;
    end

    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            held       <= 2'd0;
            write_slot <= 1'b0;
            read_slot  <= 1'b0;
            pix_valid  <= 1'b0;
        end else begin
            held       <= held + 2'(send) - 2'(transfer);
            write_slot <= write_slot ^ send;
            read_slot  <= read_slot ^ transfer;
            pix_valid  <= held + 2'(send) - 2'(transfer) != 2'd0;
        end
    end

    // The buffer entries have no reset, so the beat's fields other than
    // pix_data read zero while pix_valid is low
    assign output_beat = output_entry[read_slot];
    assign pix_data    = output_beat[127:0];
    assign pix_tile    = pix_valid ? output_beat[134:128] : 7'd0;
    assign pix_chroma  = pix_valid && output_beat[135];
    assign pix_last    = pix_valid && output_beat[136];
    assign pix_lane    = pix_valid ? output_beat[138:137] : 2'd0;

    // ------------------------------------------------------------------------
    // Completed tiles
    // ------------------------------------------------------------------------

    // A lane sends the luma and the chroma of its tiles in one tile order.
    // The luma last beats sent less the chroma last beats sent therefore
    // tell which of the two ends a tile. The luma buffer frees a tile once
    // chroma has fetched its last averaged row, before chroma sends that
    // tile's last beats, so the luma of a tile and of the three after it can
    // all end before that tile's chroma. Chroma needs the averaged rows of its
    // own tile, so it ends at most one tile before luma. The count runs from
    // -1 to +4 and is kept in four bits.
    for (genvar lane = 0; lane < 4; lane++) begin : tile_balance
        if (lane < LANES) begin : present
            logic       last_sent;
            logic [3:0] balance;

            assign last_sent = transfer && pix_last && pix_lane == 2'(lane);

            always_ff @(posedge core_clk) begin
                if (!core_reset_n) begin
                    balance <= 4'd0;
                end else if (last_sent) begin
                    balance <= pix_chroma ? balance - 4'd1 : balance + 4'd1;
                end
            end

            always_ff @(posedge core_clk) begin
                if (core_reset_n && last_sent) begin
                    assert (pix_chroma ? !balance[3] : $signed(balance) < 4'sd4)
                        else $error("merge tile balance of lane %0d leaves -1 to +4", lane);
                end
            end

            assign completes[lane] = last_sent && (pix_chroma ? !balance[3] && balance != 4'd0 : balance[3]);
        end else begin : absent
            assign completes[lane] = 1'b0;
        end
    end

    // tile_complete has no reset, so that a tile whose last beat is taken
    // at the edge where a reset takes hold of the merge is still counted.
    // pix_valid is low from that edge, so the flag clears at the next one.
    always_ff @(posedge core_clk) begin
        tile_complete <= completes != 4'd0;
    end

endmodule
