// Statistics counters of one port, with the upper bits in a block RAM. The
// low bits of every counter are a free-running register (6 bits for most
// pulse counters, 8 for the fast ones, 18 for a byte counter), and the RAM
// holds the rest together with the top low bit as it was at the last visit.
// A scanner visits one counter a cycle, and a visit that finds that top bit
// fallen from 1 to 0 adds the carry to the upper bits. A host read takes the
// scanner's slot, and its value is the visited upper bits joined to the low
// bits sampled with them.
module port_counters #(
    parameter        COUNTERS         = 29,
    parameter        RX_BYTES         = 1,
    parameter        TX_BYTES         = 9,
    parameter        RX_EXPRESS_BYTES = 25,
    parameter        TX_EXPRESS_BYTES = 27,
    parameter [31:0] FAST_COUNTERS    = 32'h1078_0400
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
    // cycles apart (42) while the host takes no more than 12 slots in that
    // time. A fast counter (FAST_COUNTERS, by default 10 and 19 to 22, which
    // use both increment bits, and 28 from the fabric) takes at most 126 in
    // that time at 3 a cycle, and a byte counter 85,974 at 2,047 a cycle.
    // Every other counter uses only the low increment bit and must take at
    // most 31 events between two visits, which the simulation check at the
    // end of this file watches.
    localparam SLOW_BITS  = 6;
    localparam FAST_BITS  = 8;
    localparam BYTE_BITS  = 18;
    localparam UPPER_BITS = 32 - SLOW_BITS;
    localparam SLOW_LIMIT = 31;

    function is_bytes(input integer index);
        is_bytes = index == RX_BYTES || index == TX_BYTES || index == RX_EXPRESS_BYTES || index == TX_EXPRESS_BYTES;
    endfunction

    function is_fast(input integer index);
        is_fast = FAST_COUNTERS[index] && !is_bytes(index);
    endfunction

    // low bits; a slow counter keeps its top two bits at zero
    reg [FAST_BITS-1:0] low [0:COUNTERS-1];
    reg [BYTE_BITS-1:0] low_bytes [0:3];

    wire [14:0] byte_index = {RX_EXPRESS_BYTES[4:0], TX_BYTES[4:0], RX_BYTES[4:0]};
    wire [43:0] byte_add   = {tx_bytes_express ? tx_bytes_add : 11'd0, rx_bytes_express ? rx_bytes_add : 11'd0,
                              tx_bytes_add, rx_bytes_add};

    integer index;
    always @(posedge clk) begin
        for (index = 0; index < COUNTERS; index = index + 1)
            if (rst || is_bytes(index))
                low[index] <= {FAST_BITS{1'b0}};
            else if (is_fast(index))
                low[index] <= low[index] + {{(FAST_BITS-2){1'b0}}, count_inc[2*index +: 2]};
            else
                low[index] <= {2'b00, low[index][SLOW_BITS-1:0] + {{(SLOW_BITS-1){1'b0}}, count_inc[2*index]}};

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

    // Upper bits and carry flag. The RAM word holds value bits 31:6 in place,
    // so a fast or byte counter leaves the bits under its low part unused.
    (* ram_style = "block", no_rw_check *)
    reg  [UPPER_BITS:0] store [0:31];
    reg  [UPPER_BITS:0] stored;

    reg  visit_bytes, visit_fast;
    integer kind_slot;
    always @* begin
        visit_bytes = 1'b0;
        visit_fast  = 1'b0;
        for (kind_slot = 0; kind_slot < COUNTERS; kind_slot = kind_slot + 1)
            if (visit_index == kind_slot[4:0]) begin
                visit_bytes = is_bytes(kind_slot);
                visit_fast  = is_fast(kind_slot);
            end
    end

    wire [BYTE_BITS-1:0] visit_low_bytes =
        visit_index == byte_index[4:0]  ? low_bytes[0] :
        visit_index == byte_index[9:5]  ? low_bytes[1] :
        visit_index == byte_index[14:10] ? low_bytes[2] : low_bytes[3];
    reg  [FAST_BITS-1:0] visit_low;
    integer slot;
    always @* begin
        visit_low = {FAST_BITS{1'b0}};
        for (slot = 0; slot < COUNTERS; slot = slot + 1)
            if (visit_index == slot[4:0])
                visit_low = visit_low | low[slot];
    end

    wire                  top_now = visit_bytes ? visit_low_bytes[BYTE_BITS-1]
                                  : visit_fast  ? visit_low[FAST_BITS-1] : visit_low[SLOW_BITS-1];
    wire                  carry   = stored[UPPER_BITS] && !top_now;
    wire [UPPER_BITS-1:0] step    = {{(UPPER_BITS-BYTE_BITS+SLOW_BITS-1){1'b0}}, carry && visit_bytes,
                                     {(BYTE_BITS-FAST_BITS-1){1'b0}}, carry && visit_fast,
                                     {(FAST_BITS-SLOW_BITS-1){1'b0}}, carry && !visit_bytes && !visit_fast};
    wire [UPPER_BITS-1:0] upper   = stored[UPPER_BITS-1:0] + step;

    wire [31:0] value;
    assign value[31:BYTE_BITS]         = upper[UPPER_BITS-1:BYTE_BITS-SLOW_BITS];
    assign value[BYTE_BITS-1:FAST_BITS] = visit_bytes ? visit_low_bytes[BYTE_BITS-1:FAST_BITS]
                                                      : upper[BYTE_BITS-SLOW_BITS-1:FAST_BITS-SLOW_BITS];
    assign value[FAST_BITS-1:SLOW_BITS] = visit_bytes ? visit_low_bytes[FAST_BITS-1:SLOW_BITS]
                                        : visit_fast  ? visit_low[FAST_BITS-1:SLOW_BITS]
                                                      : upper[FAST_BITS-SLOW_BITS-1:0];
    assign value[SLOW_BITS-1:0]         = visit_bytes ? visit_low_bytes[SLOW_BITS-1:0] : visit_low[SLOW_BITS-1:0];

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

`ifndef SYNTHESIS
    // Events of each slow counter since its last visit. More than SLOW_LIMIT
    // would hide a carry from the visit.
    function [31:0] slow_mask(input integer count);
        integer i;
        begin
            slow_mask = 32'd0;
            for (i = 0; i < count; i = i + 1)
                slow_mask[i] = !is_fast(i) && !is_bytes(i);
        end
    endfunction

    localparam [31:0] SLOW_MASK = slow_mask(COUNTERS);

    integer since_visit [0:COUNTERS-1];
    integer watched;

    /* verilator lint_off BLKSEQ */
    always @(posedge clk) begin
        if (!rst && visit_valid && SLOW_MASK[visit_index] && since_visit[visit_index] > SLOW_LIMIT)
            $display("%t port_counters assertion: counter %0d took %0d events between two visits, more than %0d",
                     $time, visit_index, since_visit[visit_index], SLOW_LIMIT);

        if (rst) begin
            for (watched = 0; watched < COUNTERS; watched = watched + 1)
                since_visit[watched] = 0;
        end else begin
            if (visit_valid)
                since_visit[visit_index] = 0;
            if (|count_inc)
                for (watched = 0; watched < COUNTERS; watched = watched + 1)
                    if (SLOW_MASK[watched]) begin
                        if (count_inc[2*watched+1])
                            $display("%t port_counters assertion: counter %0d took two events in one cycle",
                                     $time, watched);
                        since_visit[watched] = since_visit[watched] + {31'd0, count_inc[2*watched]};
                    end
        end
    end
    /* verilator lint_on BLKSEQ */
`endif

endmodule
