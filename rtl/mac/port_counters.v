// Statistics counters of one port in a block RAM. Increments of up to two a
// cycle per counter collect in short pending registers, and a scanner folds
// one counter a cycle into the RAM with a read-modify-write. A host read takes the scanner's slot for the
// counter it asks for, so the value it returns includes every increment up
// to that cycle and the counter is never torn. Four counters add byte
// amounts instead of pulses: received and sent bytes of all frames, and the
// same for express frames alone, selected by a class bit beside the amount.
module port_counters #(
    parameter COUNTERS         = 29,
    parameter RX_BYTES         = 1,
    parameter TX_BYTES         = 9,
    parameter RX_EXPRESS_BYTES = 25,
    parameter TX_EXPRESS_BYTES = 27
) (
    input  wire                clk,
    input  wire                rst,

    input  wire [2*COUNTERS-1:0] count_inc,
    input  wire [10:0]         rx_bytes_add,
    input  wire                rx_bytes_express,
    input  wire [10:0]         tx_bytes_add,
    input  wire                tx_bytes_express,

    input  wire                host_read,
    input  wire [4:0]          host_index,
    output reg  [31:0]         host_value
);

    // Pending increments. A counter waits at most one scan of COUNTERS
    // cycles plus the slots taken by host reads, so seven bits hold its
    // pulses and seventeen bits hold a byte amount every cycle.
    localparam PULSE_BITS = 7;
    localparam BYTE_BITS  = 17;

    reg [PULSE_BITS-1:0] pending [0:COUNTERS-1];
    reg [BYTE_BITS-1:0]  pending_bytes [0:3];

    // byte counters, in the order of pending_bytes
    wire [19:0]  byte_index = {TX_EXPRESS_BYTES[4:0], RX_EXPRESS_BYTES[4:0], TX_BYTES[4:0], RX_BYTES[4:0]};
    wire [43:0]  byte_add   = {tx_bytes_express ? tx_bytes_add : 11'd0, rx_bytes_express ? rx_bytes_add : 11'd0,
                               tx_bytes_add, rx_bytes_add};

    function is_bytes(input integer index);
        is_bytes = index == RX_BYTES || index == TX_BYTES || index == RX_EXPRESS_BYTES || index == TX_EXPRESS_BYTES;
    endfunction

    // scanner and host slot
    reg  [4:0] scan_index;
    wire [4:0] read_index = host_read ? host_index : scan_index;

    reg        clearing;
    reg [4:0]  clear_index;
    reg        fold_valid, fold_host;
    reg [4:0]  fold_index;
    reg        forward;
    reg [31:0] last_folded;

    reg [31:0] store [0:31];
    reg [31:0] stored;

    // The fold of cycle n is written at the end of cycle n. A read of the
    // same counter in that cycle sees the old word, so the new one is
    // forwarded into the next fold.
    wire [BYTE_BITS-1:0] pending_fold =
        fold_index == byte_index[4:0]   ? pending_bytes[0] :
        fold_index == byte_index[9:5]   ? pending_bytes[1] :
        fold_index == byte_index[14:10] ? pending_bytes[2] :
        fold_index == byte_index[19:15] ? pending_bytes[3] :
        {{(BYTE_BITS-PULSE_BITS){1'b0}}, pending[fold_index]};

    wire [31:0] current = forward ? last_folded : stored;
    wire [31:0] folded  = current + {{(32-BYTE_BITS){1'b0}}, pending_fold};

    wire        write_enable = clearing || fold_valid;
    wire [4:0]  write_index  = clearing ? clear_index : fold_index;
    wire [31:0] write_value  = clearing ? 32'd0 : folded;

    always @(posedge clk) begin
        stored <= store[read_index];
        if (write_enable)
            store[write_index] <= write_value;
    end

    integer index;
    always @(posedge clk) begin
        for (index = 0; index < COUNTERS; index = index + 1) begin
            if (rst || is_bytes(index))
                pending[index] <= {PULSE_BITS{1'b0}};
            else if (fold_valid && fold_index == index[4:0])
                pending[index] <= {{(PULSE_BITS-2){1'b0}}, count_inc[2*index +: 2]};
            else
                pending[index] <= pending[index] + {{(PULSE_BITS-2){1'b0}}, count_inc[2*index +: 2]};
        end

        for (index = 0; index < 4; index = index + 1) begin
            if (rst)
                pending_bytes[index] <= {BYTE_BITS{1'b0}};
            else if (fold_valid && fold_index == byte_index[5*index +: 5])
                pending_bytes[index] <= {{(BYTE_BITS-11){1'b0}}, byte_add[11*index +: 11]};
            else
                pending_bytes[index] <= pending_bytes[index] + {{(BYTE_BITS-11){1'b0}}, byte_add[11*index +: 11]};
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            clearing    <= 1'b1;
            clear_index <= 5'd0;
            scan_index  <= 5'd0;
            fold_valid  <= 1'b0;
            fold_host   <= 1'b0;
            fold_index  <= 5'd0;
            forward     <= 1'b0;
            last_folded <= 32'd0;
            host_value  <= 32'd0;
        end else if (clearing) begin
            // zero the RAM after reset, one word a cycle
            clear_index <= clear_index + 5'd1;
            if (clear_index == 5'd31)
                clearing <= 1'b0;
        end else begin
            if (!host_read)
                scan_index <= (scan_index == COUNTERS - 1) ? 5'd0 : scan_index + 5'd1;

            fold_valid  <= 1'b1;
            fold_host   <= host_read;
            fold_index  <= read_index;
            forward     <= fold_valid && fold_index == read_index;
            last_folded <= folded;
            if (fold_valid && fold_host)
                host_value <= folded;
        end
    end

endmodule
