// ============================================================================
// rfd_regs.sv
// Register port handshake and register file
// ============================================================================

module rfd_regs #(
    parameter int LANES = 4
) (
    input  logic        reg_clk,
    input  logic        reg_clk_reg_reset_n,
    input  logic        reg_clk_core_reset_n,
    input  logic        core_clk,
    input  logic        core_clk_core_reset_n,
    input  logic        handshake_core_reset_n,
    input  logic        handshake_reg_reset_n,

    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [11:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    output logic [3:0]  lane_enable_mask,
    output logic        lane_enable_write,
    input  logic        lane_enable_pending,
    input  logic [3:0]  lane_enable_active,
    input  logic        busy,
    input  logic        error_length,
    input  logic        error_protocol,
    input  logic        tile_complete
);

    localparam logic [3:0]  PRESENT_LANES      = 4'((1 << LANES) - 1);
    localparam logic [31:0] IDENTIFIER         = 32'h5246_4401;
    localparam logic [31:0] FORMAT_WORD        = {8'(LANES), 8'd10, 8'd32, 8'd64};

    localparam logic [2:0]  INDEX_ID           = 3'd0;
    localparam logic [2:0]  INDEX_LANE_ENABLE  = 3'd1;
    localparam logic [2:0]  INDEX_STATUS       = 3'd2;
    localparam logic [2:0]  INDEX_FORMAT       = 3'd3;
    localparam logic [2:0]  INDEX_ERR_LENGTH   = 3'd4;
    localparam logic [2:0]  INDEX_ERR_PROTOCOL = 3'd5;
    localparam logic [2:0]  INDEX_TILES_DONE   = 3'd6;
    localparam logic [2:0]  INDEX_NONE         = 3'd7;

    // Access numbers count modulo four in Gray code
    function automatic logic [1:0] gray_next(input logic [1:0] gray);
        return {gray[0], ~gray[1]};
    endfunction

    function automatic logic [1:0] gray_previous(input logic [1:0] gray);
        return {~gray[0], gray[1]};
    endfunction

    typedef enum logic [2:0] {
        FRONT_IDLE,
        FRONT_WAIT,
        FRONT_DONE,
        FRONT_SETTLE
    } front_state_t;

    front_state_t front_state;
    logic         front_accept;
    logic         request_blocked;
    logic [1:0]   request_id;
    logic         answer;
    logic         replay_due;
    logic         stale;
    logic [1:0]   settle_count;
    logic         core_reset_seen;
    logic [2:0]   address_index;
    logic         hold_write;
    logic [2:0]   hold_index;
    logic [3:0]   hold_data;
    logic [1:0]   acknowledge_synced;
    logic         acknowledged;
    logic         data_unused;

    logic [1:0]   request_synced;
    logic [1:0]   access_id;
    logic         access_pending;
    logic         access_write;
    logic [2:0]   access_index;
    logic [3:0]   access_data;
    logic [1:0]   acknowledge_id;
    logic         core_running;
    logic         capture;
    logic         perform;
    logic [31:0]  read_data;
    logic [31:0]  register_value;

    logic         write_lane_enable;
    logic         clear_length;
    logic         clear_protocol;
    logic [3:0]   written_mask;
    logic [15:0]  length_count;
    logic [15:0]  protocol_count;
    logic [31:0]  tiles_done;

    // ------------------------------------------------------------------------
    // Register clock front end
    // ------------------------------------------------------------------------

    // Only word addresses 0x000 to 0x018 name a register
    assign address_index   = reg_addr[11:5] == 7'd0 && reg_addr[1:0] == 2'd0 ? reg_addr[4:2] : INDEX_NONE;

    assign front_accept    = reg_clk_reg_reset_n && front_state == FRONT_IDLE && reg_req && !request_blocked;
    assign acknowledged    = acknowledge_synced == request_id;
    assign core_reset_seen = !reg_clk_core_reset_n;
    assign data_unused     = ^reg_wdata[31:4];

    rfd_sync #(
        .WIDTH    (2)
    ) acknowledge_sync (
        .clock    (reg_clk),
        .data_in  (acknowledge_id),
        .data_out (acknowledge_synced)
    );

    // An access lasts from its acceptance until reg_ack has fallen and three
    // more edges have passed, which is the depth of the core reset's reg_clk
    // copy. A core reset sampled by the first synchronizer stage at or before
    // the edge at which reg_ack fell is therefore seen inside the access, and
    // the access is issued again. An acknowledge that arrives while the core
    // reset is seen comes from before the reset, so it is not taken, and the
    // access is issued again as well.
    //
    // An access that a register reset interrupts is abandoned. A request
    // still held high from it is ignored until reg_req has been seen low.
    always_ff @(posedge reg_clk) begin
        if (!reg_clk_reg_reset_n) begin
            front_state     <= FRONT_IDLE;
            request_blocked <= reg_req && (request_blocked || front_state != FRONT_IDLE);
            request_id      <= 2'd0;
            answer          <= 1'b0;
            replay_due      <= 1'b0;
            stale           <= 1'b0;
            settle_count    <= 2'd0;
            reg_ack         <= 1'b0;
            reg_rdata       <= 32'd0;
        end else begin
            if (core_reset_seen && front_state != FRONT_IDLE) begin
                replay_due <= 1'b1;
            end

            case (front_state)
                FRONT_IDLE: begin
                    request_blocked <= request_blocked && reg_req;
                    if (front_accept) begin
                        request_id  <= gray_next(request_id);
                        answer      <= 1'b1;
                        replay_due  <= 1'b0;
                        stale       <= 1'b0;
                        front_state <= FRONT_WAIT;
                    end
                end

                // A repeat, or a request withdrawn before its acknowledge,
                // ends unanswered
                FRONT_WAIT: begin
                    if (core_reset_seen) begin
                        stale <= stale || acknowledged;
                    end else if (stale) begin
                        request_id <= gray_next(request_id);
                        stale      <= 1'b0;
                        replay_due <= 1'b0;
                    end else if (acknowledged) begin
                        replay_due   <= 1'b0;
                        settle_count <= 2'd0;
                        if (answer && reg_req) begin
                            reg_ack     <= 1'b1;
                            reg_rdata   <= read_data;
                            front_state <= FRONT_DONE;
                        end else begin
                            front_state <= FRONT_IDLE;
                        end
                    end
                end

                FRONT_DONE: begin
                    reg_ack <= reg_req && !core_reset_seen;
                    if (!reg_req) begin
                        front_state <= FRONT_SETTLE;
                    end
                end

                default: begin
                    settle_count <= settle_count + 2'd1;
                    if (settle_count == 2'd2) begin
                        if (replay_due || core_reset_seen) begin
                            request_id  <= gray_next(request_id);
                            answer      <= 1'b0;
                            replay_due  <= 1'b0;
                            stale       <= 1'b0;
                            front_state <= FRONT_WAIT;
                        end else begin
                            front_state <= FRONT_IDLE;
                        end
                    end
                end
            endcase
        end
    end

    // Held from acceptance until the access and its repeats are done
    always_ff @(posedge reg_clk) begin
        if (front_accept) begin
            hold_write <= reg_we;
            hold_index <= address_index;
            hold_data  <= reg_wdata[3:0];
        end
    end

    // ------------------------------------------------------------------------
    // Core clock handshake
    // ------------------------------------------------------------------------

    rfd_sync #(
        .WIDTH    (2)
    ) request_sync (
        .clock    (core_clk),
        .data_in  (request_id),
        .data_out (request_synced)
    );

    assign core_running = handshake_reg_reset_n && handshake_core_reset_n;
    assign capture      = core_running && !access_pending && request_synced != access_id;
    assign perform      = core_running && access_pending;

    // This side runs on the core_clk copies of the front end's reset copies,
    // so it starts and ends each reset after the front end. The front end's
    // return to zero at a register reset is therefore never taken for a new
    // access, and an access is carried out after a core reset only once the
    // front end has seen that reset end.
    always_ff @(posedge core_clk) begin
        if (!handshake_reg_reset_n) begin
            access_id      <= 2'd0;
            access_pending <= 1'b0;
            acknowledge_id <= 2'd0;
        end else if (perform) begin
            access_pending <= 1'b0;
            acknowledge_id <= access_id;
        end else if (capture) begin
            access_id      <= request_synced;
            access_pending <= 1'b1;
        end
    end

    always_ff @(posedge core_clk) begin
        if (capture) begin
            access_write <= hold_write;
            access_index <= hold_index;
            access_data  <= hold_data;
        end
    end

    // ------------------------------------------------------------------------
    // Register file
    // ------------------------------------------------------------------------

    always_comb begin
        case (access_index)
            INDEX_ID:           register_value = IDENTIFIER;
            INDEX_LANE_ENABLE:  register_value = {28'd0, lane_enable_mask};
            INDEX_STATUS:       register_value = {23'd0, busy, lane_enable_active, 3'd0, lane_enable_pending};
            INDEX_FORMAT:       register_value = FORMAT_WORD;
            INDEX_ERR_LENGTH:   register_value = {16'd0, length_count};
            INDEX_ERR_PROTOCOL: register_value = {16'd0, protocol_count};
            INDEX_TILES_DONE:   register_value = tiles_done;
            default:            register_value = 32'd0;
        endcase
    end

    always_ff @(posedge core_clk) begin
        if (perform) begin
            read_data <= access_write ? 32'd0 : register_value;
        end
    end

    // Writes of no present lane are ignored
    assign written_mask      = access_data & PRESENT_LANES;
    assign write_lane_enable = perform && access_write && access_index == INDEX_LANE_ENABLE && written_mask != 4'd0;
    assign clear_length      = perform && access_write && access_index == INDEX_ERR_LENGTH;
    assign clear_protocol    = perform && access_write && access_index == INDEX_ERR_PROTOCOL;

    always_ff @(posedge core_clk) begin
        if (!core_clk_core_reset_n) begin
            lane_enable_mask  <= PRESENT_LANES;
            lane_enable_write <= 1'b0;
        end else begin
            lane_enable_write <= write_lane_enable;
            if (write_lane_enable) begin
                lane_enable_mask <= written_mask;
            end
        end
    end

    // An error in the cycle of the clearing write is counted after the clear
    always_ff @(posedge core_clk) begin
        if (!core_clk_core_reset_n) begin
            length_count <= 16'd0;
        end else if (clear_length) begin
            length_count <= 16'(error_length);
        end else if (error_length && length_count != 16'hFFFF) begin
            length_count <= length_count + 16'd1;
        end
    end

    always_ff @(posedge core_clk) begin
        if (!core_clk_core_reset_n) begin
            protocol_count <= 16'd0;
        end else if (clear_protocol) begin
            protocol_count <= 16'(error_protocol);
        end else if (error_protocol && protocol_count != 16'hFFFF) begin
            protocol_count <= protocol_count + 16'd1;
        end
    end

    always_ff @(posedge core_clk) begin
        if (!core_clk_core_reset_n) begin
            tiles_done <= 32'd0;
        end else if (tile_complete) begin
            tiles_done <= tiles_done + 32'd1;
        end
    end

endmodule
