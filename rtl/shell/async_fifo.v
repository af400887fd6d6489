// Dual-clock FIFO, Gray-coded pointers, first word fall through on the read side.
// The read side must be reset whenever the write side is, because a write
// side reset alone moves the write pointer back under the reader's feet.
module async_fifo #(
    parameter WIDTH = 36,
    parameter DEPTH_LOG2 = 9
) (
    input  wire             write_clk,
    input  wire             write_reset,
    input  wire             write_enable,
    input  wire [WIDTH-1:0] write_data,
    output reg              write_full,

    input  wire             read_clk,
    input  wire             read_reset,
    output reg              read_valid,
    output reg  [WIDTH-1:0] read_data,
    input  wire             read_enable
);

    localparam ADDRESS_BITS = DEPTH_LOG2;
    localparam POINTER_BITS = DEPTH_LOG2 + 1;

    reg [WIDTH-1:0] memory [0:(1 << DEPTH_LOG2) - 1];

    // Pointers of both sides
    reg  [ADDRESS_BITS-1:0] write_address;
    reg  [POINTER_BITS-1:0] write_gray;
    reg  [POINTER_BITS-1:0] read_gray_meta;
    reg  [POINTER_BITS-1:0] read_gray_sync;
    reg  [POINTER_BITS-1:0] read_binary;
    reg  [POINTER_BITS-1:0] read_gray;
    reg  [POINTER_BITS-1:0] write_gray_meta;
    reg  [POINTER_BITS-1:0] write_gray_sync;
    reg                     read_empty;

    // Write side
    reg  [POINTER_BITS-1:0] write_binary_next;
    reg  [POINTER_BITS-1:0] write_gray_next;

    wire                    write_accept = write_enable && !write_full;
    wire [POINTER_BITS-1:0] write_binary_after = write_binary_next + 1'b1;
    wire [POINTER_BITS-1:0] full_gray = {~read_gray_sync[POINTER_BITS-1:POINTER_BITS-2],
                                         read_gray_sync[POINTER_BITS-3:0]};

    // Full is registered from the pointers as they stand, one word early, so
    // a write in the same cycle can never overrun it. The reader drains at
    // twice the write rate, so the FIFO never comes near that last word.
    always @(posedge write_clk or posedge write_reset) begin
        if (write_reset) begin
            write_address <= {ADDRESS_BITS{1'b0}};
            write_gray <= {POINTER_BITS{1'b0}};
            write_binary_next <= {{(POINTER_BITS-1){1'b0}}, 1'b1};
            write_gray_next <= {{(POINTER_BITS-1){1'b0}}, 1'b1};
            read_gray_meta <= {POINTER_BITS{1'b0}};
            read_gray_sync <= {POINTER_BITS{1'b0}};
            write_full <= 1'b0;
        end else begin
            if (write_accept) begin
                write_address <= write_binary_next[ADDRESS_BITS-1:0];
                write_gray <= write_gray_next;
                write_binary_next <= write_binary_after;
                write_gray_next <= (write_binary_after >> 1) ^ write_binary_after;
            end
            read_gray_meta <= read_gray;
            read_gray_sync <= read_gray_meta;
            write_full <= (write_gray == full_gray) || (write_gray_next == full_gray);
        end
    end

    always @(posedge write_clk) begin
        if (write_accept)
            memory[write_address] <= write_data;
    end

    // Read side

    wire                    fetch = !read_empty && (!read_valid || read_enable);
    wire [POINTER_BITS-1:0] read_binary_plus = read_binary + 1'b1;
    wire [POINTER_BITS-1:0] read_gray_plus = (read_binary_plus >> 1) ^ read_binary_plus;
    wire                    empty_if_idle = (read_gray == write_gray_sync);
    wire                    empty_if_fetch = (read_gray_plus == write_gray_sync);

    always @(posedge read_clk or posedge read_reset) begin
        if (read_reset) begin
            read_binary <= {POINTER_BITS{1'b0}};
            read_gray <= {POINTER_BITS{1'b0}};
            write_gray_meta <= {POINTER_BITS{1'b0}};
            write_gray_sync <= {POINTER_BITS{1'b0}};
            read_empty <= 1'b1;
            read_valid <= 1'b0;
        end else begin
            if (fetch) begin
                read_binary <= read_binary_plus;
                read_gray <= read_gray_plus;
            end
            write_gray_meta <= write_gray;
            write_gray_sync <= write_gray_meta;
            read_empty <= fetch ? empty_if_fetch : empty_if_idle;
            if (fetch)
                read_valid <= 1'b1;
            else if (read_enable)
                read_valid <= 1'b0;
        end
    end

    // Block RAM output register doubles as the fall-through word
    always @(posedge read_clk) begin
        if (fetch)
            read_data <= memory[read_binary[ADDRESS_BITS-1:0]];
    end

endmodule
