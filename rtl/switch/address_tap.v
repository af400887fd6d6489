// Switch image: watches one port's reassembled receive streams and asks the
// address table for each admitted frame as soon as its DA is complete, and
// for learning at the end of each admitted frame whose FCS passed. The DA
// sits in data words 1 and 2, the SA in words 2 and 3. The receive MAC marks
// word 2 in the cycle before it sends it, so the request is registered in
// the cycle that word leaves the MAC. The admission decision comes two cycles
// after the header word and may be later than that, so the request waits for
// both. Every admitted frame gets exactly one lookup, also one that ends
// before its DA is complete, because the crossbar pairs results with frames
// in order.
module address_tap (
    input  wire        clk,
    input  wire        rst,
    input  wire        flush,

    input  wire        express_valid,
    input  wire [31:0] express_data,
    input  wire        express_first,
    input  wire        express_last,
    input  wire        express_bad,
    input  wire        bulk_valid,
    input  wire [31:0] bulk_data,
    input  wire        bulk_first,
    input  wire        bulk_last,
    input  wire        bulk_bad,

    input  wire        da_next,
    input  wire        da_next_class,
    input  wire [15:0] da_next_high,

    input  wire        admit_valid,
    input  wire        admit,
    input  wire        admit_class,

    output reg         lookup_valid,
    output reg         lookup_class,
    output reg  [47:0] lookup_da,
    output reg         learn_valid,
    output reg  [47:0] learn_sa
);

    // index 1 express, 0 bulk
    wire [1:0]  valid = {express_valid, bulk_valid};
    wire [1:0]  first = {express_first, bulk_first};
    wire [1:0]  last  = {express_last, bulk_last};
    wire [1:0]  bad   = {express_bad, bulk_bad};
    wire [63:0] data  = {express_data, bulk_data};
    wire [1:0]  decide_now = {admit_valid && admit_class, admit_valid && !admit_class};
    wire [1:0]  marked     = {da_next && da_next_class, da_next && !da_next_class};

    reg  [2:0]  word_count [0:1];
    reg  [47:0] da [0:1];
    reg  [47:0] sa [0:1];
    reg  [1:0]  decided, admitted, looked_up, ended, da_complete;

    wire [1:0]  is_admitted, sa_now, lookup_due, learn_due, lookup_go, da_low;

    // Both classes never mark a DA word in one cycle, because the receive
    // MAC reads one word a cycle, but an admission can land in the cycle of
    // the other class's mark. Express goes first and bulk a cycle later.
    assign lookup_go = {lookup_due[1], lookup_due[0] && !lookup_due[1]};

    genvar c;
    generate
        for (c = 0; c < 2; c = c + 1) begin : g_class
            wire word     = valid[c] && !first[c];

            assign da_low[c]      = word && word_count[c] == 3'd1;
            assign is_admitted[c] = decide_now[c] ? admit : admitted[c];
            assign sa_now[c]      = word && word_count[c] == 3'd2;
            assign lookup_due[c]  = (decide_now[c] || decided[c]) && is_admitted[c] && !looked_up[c]
                                 && (marked[c] || da_complete[c] || ended[c] || (word && last[c]));
            assign learn_due[c]   = word && last[c] && is_admitted[c] && !bad[c];

            always @(posedge clk) begin
                if (rst || flush) begin
                    word_count[c] <= 3'd0;
                    decided[c]    <= 1'b0;
                    admitted[c]   <= 1'b0;
                    looked_up[c]  <= 1'b1;
                    ended[c]      <= 1'b0;
                    da_complete[c] <= 1'b0;
                end else begin
                    if (decide_now[c]) begin
                        decided[c]  <= 1'b1;
                        admitted[c] <= admit;
                    end
                    if (lookup_go[c])
                        looked_up[c] <= 1'b1;
                    if (word && last[c])
                        ended[c] <= 1'b1;
                    if (marked[c])
                        da_complete[c] <= 1'b1;
                    if (valid[c] && first[c]) begin
                        word_count[c]  <= 3'd1;
                        decided[c]     <= 1'b0;
                        looked_up[c]   <= 1'b0;
                        ended[c]       <= 1'b0;
                        da_complete[c] <= 1'b0;
                    end else if (word && word_count[c] != 3'd4) begin
                        word_count[c] <= word_count[c] + 3'd1;
                    end
                end

                // addresses, first byte in bits 7:0
                if (da_low[c])
                    da[c][31:0] <= data[32*c +: 32];
                if (marked[c])
                    da[c][47:32] <= da_next_high;
                if (sa_now[c])
                    sa[c][15:0] <= data[32*c + 16 +: 16];
                if (word && word_count[c] == 3'd3)
                    sa[c][47:16] <= data[32*c +: 32];
            end
        end
    endgenerate

    // Pick the class first and merge the marked word after it. Merging per
    // class first mapped to about 200 more LUTs, because synthesis copied the
    // class and mark decodes into every bit.
    wire        pick        = lookup_go[1];
    wire        pick_marked = pick ? marked[1] : marked[0];
    wire        pick_low    = pick_marked && (pick ? da_low[1] : da_low[0]);
    wire [47:0] pick_da     = pick ? da[1] : da[0];

    // Word 1 may leave in the cycle of the mark, so its bytes are taken from
    // the stream then. They are taken from the express bus for both classes,
    // because the receive MAC puts every word it reads on both buses and only
    // a held last word differs, which is never followed by a mark.
    always @(posedge clk) begin
        lookup_valid <= !rst && !flush && lookup_go != 2'b00;
        lookup_class <= pick;
        lookup_da    <= {pick_marked ? da_next_high : pick_da[47:32], pick_low ? express_data : pick_da[31:0]};

        // a frame ends no earlier than word 15, long after its SA is in
        learn_valid <= !rst && !flush && learn_due != 2'b00;
        learn_sa    <= learn_due[1] ? sa[1] : sa[0];
    end

`ifndef SYNTHESIS
    integer tap_errors;
    initial tap_errors = 0;

    always @(posedge clk)
        if (!rst && (marked & da_low) != 2'b00 && express_data !== bulk_data) begin
            tap_errors <= tap_errors + 1;
            $display("%t address_tap assertion: word 1 differs between the class buses", $time);
        end
`endif

endmodule
