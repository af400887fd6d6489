// Statistics counters of one port, with the upper bits in a block RAM. The
// low bits of every counter are a free-running register (8 bits for a pulse
// counter, 18 for a byte counter), and the RAM holds the rest together with
// the top low bit as it was at the last visit. A scanner visits one counter
// a cycle, and a visit that finds that top bit fallen from 1 to 0 adds the
// carry to the upper bits. A host read takes the scanner's slot, and its
// value is the visited upper bits joined to the low bits sampled with them.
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

    // A carry is seen only if the low part moved by less than half its range
    // between two visits. Visits of one counter are at most COUNTERS + 13
    // cycles apart while the host takes no more than 12 slots in that time,
    // which allows 126 pulses at 3 a cycle and 85,974 bytes at 2,047 a cycle.
    localparam PULSE_BITS = 8;
    localparam BYTE_BITS  = 18;
    localparam UPPER_BITS = 32 - PULSE_BITS;

    function is_bytes(input integer index);
        is_bytes = index == RX_BYTES || index == TX_BYTES || index == RX_EXPRESS_BYTES || index == TX_EXPRESS_BYTES;
    endfunction

    // low bits
    reg [PULSE_BITS-1:0] low [0:COUNTERS-1];
    reg [BYTE_BITS-1:0]  low_bytes [0:3];

    wire [19:0] byte_index = {TX_EXPRESS_BYTES[4:0], RX_EXPRESS_BYTES[4:0], TX_BYTES[4:0], RX_BYTES[4:0]};
    wire [43:0] byte_add   = {tx_bytes_express ? tx_bytes_add : 11'd0, rx_bytes_express ? rx_bytes_add : 11'd0,
                              tx_bytes_add, rx_bytes_add};

    integer index;
    always @(posedge clk) begin
        for (index = 0; index < COUNTERS; index = index + 1)
            if (rst || is_bytes(index))
                low[index] <= {PULSE_BITS{1'b0}};
            else
                low[index] <= low[index] + {{(PULSE_BITS-2){1'b0}}, count_inc[2*index +: 2]};

        for (index = 0; index < 4; index = index + 1)
            if (rst)
                low_bytes[index] <= {BYTE_BITS{1'b0}};
            else
                low_bytes[index] <= low_bytes[index] + {{(BYTE_BITS-11){1'b0}}, byte_add[11*index +: 11]};
    end

    // scanner and host slot
    reg  [4:0] scan_index;
    reg        fresh;
    reg        visit_valid, visit_host;
    reg  [4:0] visit_index;

    wire [4:0] read_index = host_read ? host_index : scan_index;

    // The RAM cannot return a word in the cycle it is written. A host read of
    // the counter being visited takes that visit's value instead, and a scan
    // of the counter the host has just visited is dropped.
    wire collide = visit_valid && read_index == visit_index;

    always @(posedge clk) begin
        if (rst) begin
            scan_index  <= 5'd0;
            fresh       <= 1'b1;
            visit_valid <= 1'b0;
            visit_host  <= 1'b0;
            visit_index <= 5'd0;
        end else begin
            if (!host_read) begin
                scan_index <= (scan_index == COUNTERS - 1) ? 5'd0 : scan_index + 5'd1;
                if (scan_index == COUNTERS - 1)
                    fresh <= 1'b0;
            end

            visit_valid <= !collide;
            visit_host  <= host_read;
            visit_index <= read_index;
        end
    end

    // upper bits and carry flag
    (* ram_style = "block", no_rw_check *)
    reg  [UPPER_BITS:0] store [0:31];
    reg  [UPPER_BITS:0] stored;

    wire                 visit_bytes = visit_index == byte_index[4:0]   || visit_index == byte_index[9:5] ||
                                       visit_index == byte_index[14:10] || visit_index == byte_index[19:15];
    wire [BYTE_BITS-1:0] visit_low_bytes =
        visit_index == byte_index[4:0]  ? low_bytes[0] :
        visit_index == byte_index[9:5]  ? low_bytes[1] :
        visit_index == byte_index[14:10] ? low_bytes[2] : low_bytes[3];
    reg  [PULSE_BITS-1:0] visit_low;
    integer slot;
    always @* begin
        visit_low = {PULSE_BITS{1'b0}};
        for (slot = 0; slot < COUNTERS; slot = slot + 1)
            if (visit_index == slot[4:0])
                visit_low = visit_low | low[slot];
    end

    wire                  top_now  = visit_bytes ? visit_low_bytes[BYTE_BITS-1] : visit_low[PULSE_BITS-1];
    wire                  carry    = stored[UPPER_BITS] && !top_now;
    wire [UPPER_BITS-1:0] step     = visit_bytes ? {{(UPPER_BITS-BYTE_BITS+PULSE_BITS-1){1'b0}}, carry,
                                                    {(BYTE_BITS-PULSE_BITS){1'b0}}}
                                                 : {{(UPPER_BITS-1){1'b0}}, carry};
    wire [UPPER_BITS-1:0] upper    = stored[UPPER_BITS-1:0] + step;

    wire [31:0] value = visit_bytes ? {upper[UPPER_BITS-1:BYTE_BITS-PULSE_BITS], visit_low_bytes}
                                    : {upper, visit_low};

    // The RAM is never cleared. The first pass after reset resets the read
    // register instead, because zero upper bits and a clear flag are the
    // state at reset, where every low part starts at 0.
    always @(posedge clk)
        if (fresh)
            stored <= {(UPPER_BITS+1){1'b0}};
        else
            stored <= store[read_index];

    always @(posedge clk)
        if (visit_valid)
            store[visit_index] <= {top_now, upper};

    always @(posedge clk)
        if (rst)
            host_value <= 32'd0;
        else if (visit_valid && visit_host || host_read && collide)
            host_value <= value;

endmodule
