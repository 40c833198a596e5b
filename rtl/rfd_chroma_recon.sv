// ============================================================================
// rfd_chroma_recon.sv
// Chroma prediction from averaged luma, block sums and fit
// ============================================================================

module rfd_chroma_recon (
    input  logic         clock,
    input  logic         reset_n,
    input  logic         scan_en,

    input  logic         chroma_residual_valid,
    output logic         chroma_residual_ready,
    input  logic [11:0]  chroma_residual,
    input  logic         chroma_residual_first,
    input  logic [6:0]   chroma_residual_tag,
    input  logic [45:0]  chroma_residual_seeds,
    input  logic         chroma_stream_empty,

    output logic         buffer_read,
    output logic [7:0]   buffer_read_address,
    input  logic         buffer_write_busy,
    input  logic [63:0]  buffer_read_data,
    input  logic         band_written,
    output logic         tile_released,

    output logic         fit_request,
    output logic [125:0] fit_sums,
    input  logic         fit_response,
    input  logic [53:0]  fit_params,

    output logic         pair_valid,
    input  logic         pair_ready,
    output logic [19:0]  pair_samples,
    output logic [6:0]   pair_tag
);

    localparam int          QUEUE_DEPTH   = 4;
    localparam int          LOOP_LIMIT    = 20;
    localparam logic [7:0]  LAST_ROW_WORD = 8'd238;

    logic       advance;
    logic       issue;
    logic [9:0] issue_index;

    // ------------------------------------------------------------------------
    // Residual queue
    // ------------------------------------------------------------------------

    // The decoder keeps decoding through the fit loop, so the first residuals
    // of the next block wait here when its parameters arrive. Ready is driven
    // by a flop.

    logic [12:0] queue_entry [QUEUE_DEPTH];
    logic [1:0]  queue_write_pointer;
    logic [1:0]  queue_read_pointer;
    logic [2:0]  queue_count;
    logic [2:0]  queue_count_next;
    logic [12:0] head;
    logic        push;
    logic        push_first;
    logic        seeds_clock;
    logic [45:0] seeds;
    logic        seeds_pending;
    logic [6:0]  tag_pending;

    assign push             = chroma_residual_valid && chroma_residual_ready;
    assign queue_count_next = queue_count + 3'(push) - 3'(issue);
    assign push_first       = push && chroma_residual_first;
    assign head             = queue_entry[queue_read_pointer];

    for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : queue_slot
        logic        entry_clock;
        logic [12:0] entry_bits;

        rfd_clock_gate entry_gate (
            .clock       (clock),
            .enable      (push && (queue_write_pointer == 2'(entry))),
            .scan_en     (scan_en),
            .gated_clock (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            entry_bits <= {chroma_residual_first, chroma_residual};
        end

        assign queue_entry[entry] = entry_bits;
    end

    rfd_clock_gate seeds_gate (
        .clock       (clock),
        .enable      (push_first),
        .scan_en     (scan_en),
        .gated_clock (seeds_clock)
    );

    always_ff @(posedge seeds_clock) begin
        seeds       <= chroma_residual_seeds;
        tag_pending <= chroma_residual_tag;
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            queue_write_pointer   <= '0;
            queue_read_pointer    <= '0;
            queue_count           <= '0;
            chroma_residual_ready <= 1'b0;
        end
        else begin
            if (push) begin
                queue_write_pointer <= queue_write_pointer + 2'd1;
            end
            if (issue) begin
                queue_read_pointer <= queue_read_pointer + 2'd1;
            end
            queue_count           <= queue_count_next;
            chroma_residual_ready <= (queue_count_next != 3'(QUEUE_DEPTH));
        end
    end

    always_ff @(posedge clock) begin
        if (issue) begin
            assert (head[12] == (issue_index == 10'd0))
                else $error("chroma residual first flag disagrees with the sample count");
        end
    end

    // ------------------------------------------------------------------------
    // Luma row fetch
    // ------------------------------------------------------------------------

    // Each row of eight averaged samples of a block is read as two words into
    // the next-row buffer, one row ahead of reconstruction. Word addresses
    // step by 5 down a block, back 34 to the next block of a band, and on by
    // 2 to the next band or tile slot. The last row of slot 2 starts at word
    // 238, so the step from it wraps to word 0.

    typedef enum logic [1:0] {
        FETCH_LOW,
        FETCH_HIGH,
        FETCH_RETURN
    } fetch_state_t;

    fetch_state_t fetch_state;
    logic [2:0]   fetch_block;
    logic [2:0]   fetch_row;
    logic [7:0]   fetch_address;
    logic [2:0]   bands_ready;
    logic         granted;
    logic         return_low;
    logic         return_high;
    logic         band_passed;
    logic         band_wait;
    logic         low_clock;
    logic         high_clock;
    logic [63:0]  next_low;
    logic [63:0]  next_high;
    logic [1:0]   next_column;
    logic         next_full;
    logic         row_load;

    assign band_wait           = (fetch_state == FETCH_LOW) && !next_full && (bands_ready == 3'd0);
    assign buffer_read         = ((fetch_state == FETCH_LOW) && !next_full && (bands_ready != 3'd0))
                                 || (fetch_state == FETCH_HIGH);
    assign buffer_read_address = (fetch_state == FETCH_HIGH) ? fetch_address + 8'd1 : fetch_address;
    assign granted             = buffer_read && !buffer_write_busy;
    assign band_passed         = return_high && (fetch_row == 3'd7) && (fetch_block[1:0] == 2'd3);

    rfd_clock_gate low_gate (
        .clock       (clock),
        .enable      (return_low),
        .scan_en     (scan_en),
        .gated_clock (low_clock)
    );

    rfd_clock_gate high_gate (
        .clock       (clock),
        .enable      (return_high),
        .scan_en     (scan_en),
        .gated_clock (high_clock)
    );

    always_ff @(posedge low_clock) begin
        next_low <= buffer_read_data;
    end

    always_ff @(posedge high_clock) begin
        next_high   <= buffer_read_data;
        next_column <= fetch_block[1:0];
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            fetch_state   <= FETCH_LOW;
            fetch_block   <= '0;
            fetch_row     <= '0;
            fetch_address <= '0;
            bands_ready   <= '0;
            return_low    <= 1'b0;
            return_high   <= 1'b0;
            next_full     <= 1'b0;
            tile_released <= 1'b0;
        end
        else begin
            return_low    <= granted && (fetch_state == FETCH_LOW);
            return_high   <= granted && (fetch_state == FETCH_HIGH);
            bands_ready   <= bands_ready + 3'(band_written) - 3'(band_passed);
            tile_released <= band_passed && fetch_block[2];

            case (fetch_state)
                FETCH_LOW: begin
                    if (granted) begin
                        fetch_state <= FETCH_HIGH;
                    end
                end
                FETCH_HIGH: begin
                    if (granted) begin
                        fetch_state <= FETCH_RETURN;
                    end
                end
                default: begin
                    if (return_high) begin
                        fetch_state <= FETCH_LOW;
                    end
                end
            endcase

            if (return_high) begin
                fetch_row <= fetch_row + 3'd1;
                if (fetch_row != 3'd7) begin
                    fetch_address <= fetch_address + 8'd5;
                end
                else if (fetch_block[1:0] != 2'd3) begin
                    fetch_address <= fetch_address - 8'd34;
                end
                else if (fetch_address == LAST_ROW_WORD) begin
                    fetch_address <= 8'd0;
                end
                else begin
                    fetch_address <= fetch_address + 8'd2;
                end
                if (fetch_row == 3'd7) begin
                    fetch_block <= fetch_block + 3'd1;
                end
            end

            if (return_high) begin
                next_full <= 1'b1;
            end
            else if (row_load) begin
                next_full <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Current row of averaged luma
    // ------------------------------------------------------------------------

    logic [127:0] next_words;
    logic [79:0]  next_row;
    logic [79:0]  row_samples;
    logic         row_full;
    logic         row_done;
    logic         row_shift;
    logic         row_clock;

    assign next_words = {next_high, next_low};

    always_comb begin
        case (next_column)
            2'd0:    next_row = next_words[79:0];
            2'd1:    next_row = next_words[95:16];
            2'd2:    next_row = next_words[111:32];
            default: next_row = next_words[127:48];
        endcase
    end

    assign row_shift = issue && issue_index[0];
    assign row_done  = row_shift && (issue_index[3:1] == 3'd7);
    assign row_load  = next_full && (!row_full || row_done);

    rfd_clock_gate row_gate (
        .clock       (clock),
        .enable      (row_load || row_shift),
        .scan_en     (scan_en),
        .gated_clock (row_clock)
    );

    always_ff @(posedge row_clock) begin
        if (row_load) begin
            row_samples <= next_row;
        end
        else begin
            row_samples <= {10'd0, row_samples[79:10]};
        end
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            row_full <= 1'b0;
        end
        else if (row_load) begin
            row_full <= 1'b1;
        end
        else if (row_done) begin
            row_full <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Block parameters
    // ------------------------------------------------------------------------

    // The parameters of the next sample to issue are kept in params_now and
    // those of the other component in params_other, and the two swap at every
    // issue. This keeps the component select off the multiplier path.

    // Parameter fields, at the port and in the seeds
    //   53:39  beta_cr
    //   38:27  alpha_cr
    //   26:12  beta_cb
    //   11:0   alpha_cb

    logic [53:0] seed_params;
    logic [26:0] params_now;
    logic [26:0] params_other;
    logic        params_valid;
    logic        params_ready;
    logic        params_clock;
    logic        seeds_load;
    logic        block_last;

    assign seed_params = {seeds[45], seeds[45:33], 1'b0,
                          seeds[32:23], 2'b00,
                          seeds[22], seeds[22:10], 1'b0,
                          seeds[9:0], 2'b00};

    assign block_last   = (issue_index[6:0] == 7'd127);
    assign seeds_load   = seeds_pending && ((!params_valid && (issue_index[9:7] == 3'd0))
                                            || (issue && (issue_index == 10'd1023)));
    assign params_ready = params_valid || fit_response;

    rfd_clock_gate params_gate (
        .clock       (clock),
        .enable      (seeds_load || fit_response || issue),
        .scan_en     (scan_en),
        .gated_clock (params_clock)
    );

    always_ff @(posedge params_clock) begin
        if (seeds_load) begin
            params_now   <= seed_params[26:0];
            params_other <= seed_params[53:27];
        end
        else if (fit_response && issue) begin
            params_now   <= fit_params[53:27];
            params_other <= fit_params[26:0];
        end
        else if (fit_response) begin
            params_now   <= fit_params[26:0];
            params_other <= fit_params[53:27];
        end
        else begin
            params_now   <= params_other;
            params_other <= params_now;
        end
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            params_valid  <= 1'b0;
            seeds_pending <= 1'b0;
        end
        else begin
            if (issue && block_last) begin
                params_valid <= 1'b0;
            end
            if (seeds_load || fit_response) begin
                params_valid <= 1'b1;
            end
            if (push_first) begin
                seeds_pending <= 1'b1;
            end
            else if (seeds_load) begin
                seeds_pending <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Issue and product
    // ------------------------------------------------------------------------

    // Issue index fields
    //   9:7  block
    //   6:4  row in the block
    //   3:1  column in the block
    //   0    component, 0 Cb and 1 Cr

    // A fit response is used in the cycle that it arrives, so the first Cb
    // sample of the block does not wait for the parameter registers.

    logic [11:0] alpha;
    logic [14:0] beta;

    always_comb begin
        if (fit_response) begin
            alpha = fit_params[11:0];
            beta  = fit_params[26:12];
        end
        else begin
            alpha = params_now[11:0];
            beta  = params_now[26:12];
        end
    end

    // Alpha times X plus 256 beta plus 128 is left in carry-save form, ten
    // rows of alpha gated by the bits of X and one row of beta and the
    // rounding constant in five levels of 3:2 compression. The rows are taken
    // modulo 2^24, which holds every value of the sum.

    function automatic logic [47:0] compress(input logic [23:0] first,
                                             input logic [23:0] second,
                                             input logic [23:0] third);
        logic [23:0] sum_bits;
        logic [22:0] carry_bits;
        sum_bits   = first ^ second ^ third;
        carry_bits = (first[22:0] & second[22:0]) | (first[22:0] & third[22:0]) | (second[22:0] & third[22:0]);
        compress   = {carry_bits, 1'b0, sum_bits};
    endfunction

    logic [23:0] alpha_wide;
    logic [23:0] rows [11];
    logic [47:0] level_one [4];
    logic [47:0] level_two [2];
    logic [47:0] level_three [2];
    logic [47:0] level_four;
    logic [47:0] level_five;

    assign alpha_wide = {{12{alpha[11]}}, alpha};

    always_comb begin
        for (int i = 0; i < 10; i++) begin
            rows[i] = row_samples[i] ? (alpha_wide << i) : 24'd0;
        end
        rows[10] = {beta[14], beta, 8'd128};
    end

    assign level_one[0]   = compress(rows[0], rows[1], rows[2]);
    assign level_one[1]   = compress(rows[3], rows[4], rows[5]);
    assign level_one[2]   = compress(rows[6], rows[7], rows[8]);
    assign level_one[3]   = compress(rows[9], rows[10], 24'd0);
    assign level_two[0]   = compress(level_one[0][23:0], level_one[0][47:24], level_one[1][23:0]);
    assign level_two[1]   = compress(level_one[1][47:24], level_one[2][23:0], level_one[2][47:24]);
    assign level_three[0] = compress(level_two[0][23:0], level_two[0][47:24], level_two[1][23:0]);
    assign level_three[1] = compress(level_two[1][47:24], level_one[3][23:0], level_one[3][47:24]);
    assign level_four     = compress(level_three[0][23:0], level_three[0][47:24], level_three[1][23:0]);
    assign level_five     = compress(level_four[23:0], level_four[47:24], level_three[1][47:24]);

    assign issue = advance && (queue_count != 3'd0) && row_full && params_ready;

    logic               predict_clock;
    logic               predict_valid;
    logic               predict_cr;
    logic               predict_first;
    logic               predict_last;
    logic               predict_request;
    logic               predict_tile_first;
    logic [9:0]         predict_x;
    logic [23:0]        predict_sum;
    logic [23:0]        predict_carry;
    logic signed [11:0] predict_residual;

    rfd_clock_gate predict_gate (
        .clock       (clock),
        .enable      (issue),
        .scan_en     (scan_en),
        .gated_clock (predict_clock)
    );

    always_ff @(posedge predict_clock) begin
        predict_cr         <= issue_index[0];
        predict_first      <= (issue_index[6:1] == 6'd0);
        predict_last       <= (issue_index[6:1] == 6'd63);
        predict_request    <= (issue_index[9:7] != 3'd7);
        predict_tile_first <= (issue_index == 10'd0);
        predict_x          <= row_samples[9:0];
        predict_sum        <= level_five[23:0];
        predict_carry      <= level_five[47:24];
        predict_residual   <= head[11:0];
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            predict_valid <= 1'b0;
            issue_index   <= '0;
        end
        else begin
            if (advance) begin
                predict_valid <= issue;
            end
            if (issue) begin
                issue_index <= issue_index + 10'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Prediction and reconstruction
    // ------------------------------------------------------------------------

    // The residual is added above the 8 fraction bits in a second sum beside
    // the prediction, so the second clip does not follow the first. A
    // prediction clipped low or high selects the bound plus the residual.

    function automatic logic [9:0] clip_sample(input logic signed [15:0] value);
        if (value < 0) begin
            clip_sample = 10'd0;
        end
        else if (value > 16'sd1023) begin
            clip_sample = 10'd1023;
        end
        else begin
            clip_sample = value[9:0];
        end
    endfunction

    logic [23:0]        residual_row;
    logic [47:0]        residual_level;
    logic signed [15:0] prediction;
    logic signed [15:0] sample_unclipped;
    logic [9:0]         sample;

    assign residual_row     = {{4{predict_residual[11]}}, predict_residual, 8'd0};
    assign residual_level   = compress(predict_sum, predict_carry, residual_row);
    assign prediction       = signed'(16'((predict_sum + predict_carry) >> 8));
    assign sample_unclipped = signed'(16'((residual_level[23:0] + residual_level[47:24]) >> 8));

    always_comb begin
        if (prediction < 0) begin
            sample = clip_sample(16'(predict_residual));
        end
        else if (prediction > 16'sd1023) begin
            sample = clip_sample(16'sd1023 + 16'(predict_residual));
        end
        else begin
            sample = clip_sample(sample_unclipped);
        end
    end

    logic       reconstructed;
    logic       result_clock;
    logic       cb_clock;
    logic       result_fresh;
    logic       result_cr;
    logic       result_block_end;
    logic       result_request;
    logic [9:0] result_x;
    logic [4:0] result_square_bits;
    logic [9:0] result_sample;
    logic [9:0] cb_sample;
    logic       pair_pending;

    assign reconstructed = advance && predict_valid;
    assign advance       = !pair_pending || pair_ready;

    rfd_clock_gate result_gate (
        .clock       (clock),
        .enable      (reconstructed),
        .scan_en     (scan_en),
        .gated_clock (result_clock)
    );

    rfd_clock_gate cb_gate (
        .clock       (clock),
        .enable      (reconstructed && !predict_cr),
        .scan_en     (scan_en),
        .gated_clock (cb_clock)
    );

    always_ff @(posedge result_clock) begin
        result_cr          <= predict_cr;
        result_block_end   <= predict_cr && predict_last;
        result_request     <= predict_request;
        result_x           <= predict_x;
        result_square_bits <= predict_cr ? predict_x[9:5] : predict_x[4:0];
        result_sample      <= sample;
    end

    always_ff @(posedge cb_clock) begin
        cb_sample <= sample;
    end

    always_ff @(posedge clock) begin
        if (reconstructed && predict_tile_first) begin
            pair_tag <= tag_pending;
        end
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            result_fresh <= 1'b0;
            pair_pending <= 1'b0;
        end
        else begin
            result_fresh <= reconstructed;
            if (advance) begin
                pair_pending <= predict_valid && predict_cr;
            end
        end
    end

    assign pair_valid   = pair_pending;
    assign pair_samples = {result_sample, cb_sample};

    // ------------------------------------------------------------------------
    // Block sums
    // ------------------------------------------------------------------------

    // Each product is formed as two 10x5 halves and finished in the
    // accumulating add. X squared is needed once per position, so its two
    // halves use one multiplier on the Cb and the Cr sample.

    logic        product_clock;
    logic        sum_valid;
    logic        sum_cr;
    logic        sum_block_end;
    logic        sum_request;
    logic [9:0]  sum_x;
    logic [9:0]  sum_sample;
    logic [14:0] sum_product_low;
    logic [14:0] sum_product_high;
    logic [14:0] sum_square;

    rfd_clock_gate product_gate (
        .clock       (clock),
        .enable      (result_fresh),
        .scan_en     (scan_en),
        .gated_clock (product_clock)
    );

    always_ff @(posedge product_clock) begin
        sum_cr           <= result_cr;
        sum_block_end    <= result_block_end;
        sum_request      <= result_request;
        sum_x            <= result_x;
        sum_sample       <= result_sample;
        sum_product_low  <= result_x * result_sample[4:0];
        sum_product_high <= result_x * result_sample[9:5];
        sum_square       <= result_x * result_square_bits;
    end

    logic [15:0] sum_x_total;
    logic [25:0] sum_xx_total;
    logic [15:0] sum_cb_total;
    logic [25:0] sum_xcb_total;
    logic [15:0] sum_cr_total;
    logic [25:0] sum_xcr_total;
    logic [25:0] product_row_high;
    logic [25:0] product_row_low;
    logic [51:0] cb_product_rows;
    logic [51:0] cr_product_rows;
    logic        sums_clear;
    logic        cb_sums_clock;
    logic        cr_sums_clock;
    logic        square_sum_clock;

    // The sums are the lane's request outputs, so the request leaves in the
    // cycle after the last product is added. They are cleared in the cycle
    // after the request, when the top has taken them, and at the end of a
    // tile's last block, whose sums are not requested. This keeps the clear
    // off the adders' inputs.
    assign sums_clear = !reset_n || fit_request || (sum_valid && sum_block_end && !sum_request);

    rfd_clock_gate cb_sums_gate (
        .clock       (clock),
        .enable      (sums_clear || (sum_valid && !sum_cr)),
        .scan_en     (scan_en),
        .gated_clock (cb_sums_clock)
    );

    rfd_clock_gate cr_sums_gate (
        .clock       (clock),
        .enable      (sums_clear || (sum_valid && sum_cr)),
        .scan_en     (scan_en),
        .gated_clock (cr_sums_clock)
    );

    rfd_clock_gate square_sum_gate (
        .clock       (clock),
        .enable      (sums_clear || sum_valid),
        .scan_en     (scan_en),
        .gated_clock (square_sum_clock)
    );

    // Both halves of the product and the total meet in one 3:2 level, so each
    // total takes a single carry-propagate add.
    function automatic logic [51:0] compress_sum(input logic [25:0] first,
                                                 input logic [25:0] second,
                                                 input logic [25:0] third);
        logic [25:0] sum_bits;
        logic [24:0] carry_bits;
        sum_bits     = first ^ second ^ third;
        carry_bits   = (first[24:0] & second[24:0]) | (first[24:0] & third[24:0]) | (second[24:0] & third[24:0]);
        compress_sum = {carry_bits, 1'b0, sum_bits};
    endfunction

    assign product_row_high = {6'd0, sum_product_high, 5'd0};
    assign product_row_low  = 26'(sum_product_low);
    assign cb_product_rows  = compress_sum(sum_xcb_total, product_row_high, product_row_low);
    assign cr_product_rows  = compress_sum(sum_xcr_total, product_row_high, product_row_low);

    always_ff @(posedge cb_sums_clock) begin
        if (sums_clear) begin
            sum_x_total   <= '0;
            sum_cb_total  <= '0;
            sum_xcb_total <= '0;
        end
        else begin
            sum_x_total   <= sum_x_total + 16'(sum_x);
            sum_cb_total  <= sum_cb_total + 16'(sum_sample);
            sum_xcb_total <= cb_product_rows[25:0] + cb_product_rows[51:26];
        end
    end

    always_ff @(posedge cr_sums_clock) begin
        if (sums_clear) begin
            sum_cr_total  <= '0;
            sum_xcr_total <= '0;
        end
        else begin
            sum_cr_total  <= sum_cr_total + 16'(sum_sample);
            sum_xcr_total <= cr_product_rows[25:0] + cr_product_rows[51:26];
        end
    end

    always_ff @(posedge square_sum_clock) begin
        if (sums_clear) begin
            sum_xx_total <= '0;
        end
        else if (sum_cr) begin
            sum_xx_total <= sum_xx_total + {6'd0, sum_square, 5'd0};
        end
        else begin
            sum_xx_total <= sum_xx_total + 26'(sum_square);
        end
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            sum_valid   <= 1'b0;
            fit_request <= 1'b0;
        end
        else begin
            sum_valid   <= result_fresh;
            fit_request <= sum_valid && sum_block_end && sum_request;
        end
    end

    assign fit_sums = {sum_xcr_total, sum_cr_total, sum_xcb_total, sum_cb_total, sum_xx_total, sum_x_total};

    // ------------------------------------------------------------------------
    // Fit loop check
    // ------------------------------------------------------------------------

    // A cycle counts unless the Cb/Cr pair waits for lane_out (whose FIFO is
    // full only without merge credits), the residual queue is empty while the
    // stream buffer has no chroma word, or the next luma row waits for a band
    // that luma has not written for lack of luma words or output credits.

    logic       loop_active;
    logic [4:0] loop_count;
    logic       loop_start;
    logic       loop_end;
    logic       held;

    assign held       = (pair_pending && !pair_ready)
                        || ((queue_count == 3'd0) && chroma_stream_empty)
                        || band_wait;
    assign loop_start = reconstructed && predict_cr && predict_last && predict_request;
    assign loop_end   = reconstructed && !predict_cr && predict_first && loop_active;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            loop_active <= 1'b0;
            loop_count  <= '0;
        end
        else if (loop_start) begin
            loop_active <= 1'b1;
            loop_count  <= '0;
        end
        else if (loop_end) begin
            loop_active <= 1'b0;
        end
        else if (loop_active && !held && (loop_count != 5'd31)) begin
            loop_count <= loop_count + 5'd1;
        end
    end

    // loop_count leaves out the first sample's own cycle
    always_ff @(posedge clock) begin
        if (reset_n && loop_end) begin
            assert (loop_count < 5'(LOOP_LIMIT))
                else $error("fit loop longer than %0d counted cycles", LOOP_LIMIT);
        end
    end

endmodule
