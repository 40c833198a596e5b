// ============================================================================
// rfd_async_fifo.sv
// Eight-entry FIFO between two clocks
// ============================================================================

module rfd_async_fifo #(
    parameter int WIDTH = 141
) (
    input  logic             write_clock,
    input  logic             write_clear,
    input  logic             write_enable,
    input  logic [WIDTH-1:0] write_data,
    output logic [3:0]       write_count,

    input  logic             read_clock,
    input  logic             read_clear,
    input  logic             read_enable,
    output logic             read_valid,
    output logic [WIDTH-1:0] read_data
);

    localparam int DEPTH = 8;

    logic [WIDTH-1:0] storage [DEPTH];

    logic [3:0]       write_binary;
    logic [3:0]       write_binary_next;
    logic [3:0]       write_gray;
    logic [3:0]       write_gray_synced;

    logic [3:0]       read_binary;
    logic [3:0]       read_binary_next;
    logic [3:0]       read_gray;
    logic [3:0]       read_gray_synced;
    logic [3:0]       read_binary_synced;
    logic [DEPTH-1:0] read_select;

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------

    rfd_sync #(
        .WIDTH    (4)
    ) read_pointer_sync (
        .clock    (write_clock),
        .data_in  (read_gray),
        .data_out (read_gray_synced)
    );

    always_comb begin
        for (int bit_index = 0; bit_index < 4; bit_index++) begin
            read_binary_synced[bit_index] = ^(read_gray_synced >> bit_index);
        end
    end

    assign write_count       = write_binary - read_binary_synced;
    assign write_binary_next = write_binary + 4'd1;

    always_ff @(posedge write_clock) begin
        if (write_clear) begin
            write_binary <= '0;
            write_gray   <= '0;
        end else if (write_enable) begin
            write_binary <= write_binary_next;
            write_gray   <= write_binary_next ^ (write_binary_next >> 1);
        end
    end

    always_ff @(posedge write_clock) begin
        if (write_enable) begin
            storage[write_binary[2:0]] <= write_data;
        end
    end

    always_ff @(posedge write_clock) begin
        if (!write_clear && write_enable) begin
            assert (write_count != 4'd8)
            else $error("rfd_async_fifo: write to a full FIFO");
        end
    end

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------

    rfd_sync #(
        .WIDTH    (4)
    ) write_pointer_sync (
        .clock    (read_clock),
        .data_in  (write_gray),
        .data_out (write_gray_synced)
    );

    // A one-hot copy of the read address selects the entry, which keeps the
    // load on each select bit to one entry width.
    always_comb begin
        read_data = '0;
        for (int entry = 0; entry < DEPTH; entry++) begin
            read_data = read_data | (storage[entry] & {WIDTH{read_select[entry]}});
        end
    end

    assign read_valid       = write_gray_synced != read_gray;
    assign read_binary_next = read_binary + 4'd1;

    always_ff @(posedge read_clock) begin
        if (read_clear) begin
            read_binary <= '0;
            read_gray   <= '0;
            read_select <= 8'd1;
        end else if (read_enable) begin
            read_binary <= read_binary_next;
            read_gray   <= read_binary_next ^ (read_binary_next >> 1);
            read_select <= {read_select[6:0], read_select[7]};
        end
    end

    always_ff @(posedge read_clock) begin
        if (!read_clear && read_enable) begin
            assert (read_valid)
            else $error("rfd_async_fifo: read from an empty FIFO");
        end
    end

endmodule
