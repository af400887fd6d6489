// One class of the crossbar. Every output has a round-robin arbiter over the
// inputs whose queue head is a header with its table result and a copy owed
// to that output. Requests come straight from flip-flops, and every output
// that picks an input takes its copy from the same read of the queue, so a
// flood frame goes to all free outputs at once. Copies still owed stay in the
// result head, and the queue repeats the frame for them.
module crossbar_plane #(
    parameter PORTS = 8
) (
    input  wire                   clk,
    input  wire                   rst,

    // ingress queue heads, word {bad, bytes, last, first, data}
    input  wire [PORTS-1:0]       in_valid,
    output reg  [PORTS-1:0]       in_ready,
    input  wire [37*PORTS-1:0]    in_word,
    output reg  [PORTS-1:0]       in_repeat,
    input  wire [PORTS-1:0]       in_flush,

    // table result for the frame at each queue head: copies still owed
    // (zero without a result), and whether the head register owes any
    input  wire [PORTS-1:0]       result_valid,
    input  wire [PORTS*PORTS-1:0] result_mask,
    input  wire [PORTS-1:0]       result_owed,
    output reg  [PORTS*PORTS-1:0] result_taken,
    output wire [PORTS-1:0]       result_pop,

    // towards the replay engines
    output reg  [PORTS-1:0]       out_valid,
    input  wire [PORTS-1:0]       out_ready,
    output reg  [37*PORTS-1:0]    out_word,
    input  wire [PORTS-1:0]       out_room,
    input  wire [PORTS-1:0]       out_blocked,
    output reg  [PORTS-1:0]       out_waiting,

    output reg  [PORTS-1:0]       dropped,
    output reg  [PORTS-1:0]       filtered
);

    // input state
    reg [PORTS-1:0]       active;      // reading its head frame
    reg [PORTS-1:0]       discard;     // reading out a frame with an empty mask
    reg [PORTS-1:0]       popping;     // releasing the result of the frame just read
    reg [PORTS*PORTS-1:0] target;      // per input, outputs still owed words of this copy
    reg [PORTS*PORTS-1:0] done;        // per input, outputs that hold the present word

    // output state
    reg [PORTS-1:0]       busy, started, closing;
    reg [PORTS*PORTS-1:0] source;      // per output, one-hot input

    integer i, o;

    // requests
    reg [PORTS-1:0]       header, open, filter;
    reg [PORTS*PORTS-1:0] request;     // per output, a vector over the inputs

    always @(*) begin
        for (i = 0; i < PORTS; i = i + 1) begin
            header[i] = in_valid[i] && in_word[37*i + 32] && !active[i] && !discard[i] && !popping[i]
                        && !in_flush[i];
            filter[i] = header[i] && result_valid[i] && result_mask[PORTS*i +: PORTS] == {PORTS{1'b0}};
        end
        for (o = 0; o < PORTS; o = o + 1) begin
            open[o] = !busy[o] && (out_blocked[o] || out_room[o]);
            for (i = 0; i < PORTS; i = i + 1)
                request[PORTS*o + i] = header[i] && result_mask[PORTS*i + o] && open[o];
        end
    end

    // A frame waits for an output when a header that owes it a copy is at its
    // queue head. The replay engine uses this to stomp a stalled frame.
    reg [PORTS-1:0] owed_here;

    always @(*)
        for (o = 0; o < PORTS; o = o + 1) begin
            owed_here[o] = 1'b0;
            for (i = 0; i < PORTS; i = i + 1)
                owed_here[o] = owed_here[o] || (header[i] && result_mask[PORTS*i + o]);
        end

    always @(posedge clk)
        out_waiting <= rst ? {PORTS{1'b0}} : owed_here;

    // output arbiters
    wire [PORTS*PORTS-1:0] granted;    // per output, one-hot input
    wire [PORTS-1:0]       granted_any;

    genvar arbiter;
    generate
        for (arbiter = 0; arbiter < PORTS; arbiter = arbiter + 1) begin : g_arbiter
            round_robin #(
                .WIDTH (PORTS)
            ) u_arbiter (
                .clk     (clk),
                .rst     (rst),
                .request (request[PORTS*arbiter +: PORTS]),
                .grant   (granted[PORTS*arbiter +: PORTS]),
                .any     (granted_any[arbiter])
            );
        end
    endgenerate

    // Grants seen from the inputs. An input granted only by blocked outputs
    // is active for one cycle without a target, and then either reads the
    // frame out (no copy left) or lets it go back to the arbiters.
    reg [PORTS*PORTS-1:0] feeds;       // per input, outputs that will take the copy
    reg [PORTS-1:0]       starting, bounce;

    always @(*)
        for (i = 0; i < PORTS; i = i + 1) begin
            for (o = 0; o < PORTS; o = o + 1) begin
                result_taken[PORTS*i + o] = granted[PORTS*o + i];
                feeds[PORTS*i + o] = granted[PORTS*o + i] && !out_blocked[o];
            end
            starting[i] = result_taken[PORTS*i +: PORTS] != {PORTS{1'b0}};
            bounce[i]   = active[i] && target[PORTS*i +: PORTS] == {PORTS{1'b0}} && result_owed[i];
        end

    // The control bits of a word select with the one-hot source as AND-OR
    // trees, and the 32 data bits with its binary index through select8,
    // which keeps the slices' wide multiplexers off general routing. A copy
    // cut by a flush is closed with a failed last word (bad, bytes 3, last),
    // and the source is cleared for it, so the close only sets four bits. The
    // data bits of that word come from the old input and mean nothing.
    //
    // An output takes each word when its own slice is ready and marks it
    // done, and the input moves on once every output it feeds has the word.
    // The valid of one output therefore never waits on the ready of another,
    // which keeps the fan-out off the paths into the slices. An output is
    // freed by its own last word, even while the input still waits for the
    // others.
    reg [PORTS-1:0] feed, waiting, sent, released, cut_here;
    reg [36:32]     word;
    reg [PORTS-1:0] cut;
    reg [3*PORTS-1:0]  source_index;   // per output, binary input
    wire [32*PORTS-1:0] in_data, out_data;

    genvar lane;
    generate
        for (lane = 0; lane < PORTS; lane = lane + 1) begin : g_data
            assign in_data[32*lane +: 32] = in_word[37*lane +: 32];

            if (PORTS == 8) begin : g_select
                select8 #(
                    .WIDTH (32)
                ) u_select (
                    .data   (in_data),
                    .select (source_index[3*lane +: 3]),
                    .out    (out_data[32*lane +: 32])
                );
            end else begin : g_shift
                assign out_data[32*lane +: 32] = in_data[32*source_index[3*lane +: 3] +: 32];
            end
        end
    endgenerate

    always @(*)
        for (i = 0; i < PORTS; i = i + 1)
            cut[i] = in_flush[i] && active[i];

    always @(*)
        for (o = 0; o < PORTS; o = o + 1) begin
            feed = source[PORTS*o +: PORTS];
            for (i = 0; i < PORTS; i = i + 1)
                waiting[i] = feed[i] && in_valid[i] && !done[PORTS*i + o];
            word = 5'd0;
            for (i = 0; i < PORTS; i = i + 1)
                word = word | ({5{feed[i]}} & in_word[37*i + 32 +: 5]);
            out_word[37*o +: 37] = {word | {{4{closing[o]}}, 1'b0}, out_data[32*o +: 32]};
            out_valid[o] = closing[o] || (busy[o] && waiting != {PORTS{1'b0}});
            sent[o]      = !closing[o] && busy[o] && waiting != {PORTS{1'b0}} && out_ready[o];
            released[o]  = sent[o] && word[33];
            cut_here[o] = 1'b0;
            for (i = 0; i < PORTS; i = i + 1)
                cut_here[o] = cut_here[o] || (target[PORTS*i + o] && cut[i]);
        end

    // The result is released a cycle after the last word, which keeps the
    // input handshake off the result queue's read logic. The input sits out
    // that cycle, so it never sees the finished result.
    reg [PORTS-1:0] take, frame_end;

    always @(*)
        for (i = 0; i < PORTS; i = i + 1) begin
            in_ready[i]   = discard[i] || (active[i] && !bounce[i]
                            && (~target[PORTS*i +: PORTS] | done[PORTS*i +: PORTS] | out_ready) == {PORTS{1'b1}});
            take[i]       = in_valid[i] && in_ready[i];
            frame_end[i]  = take[i] && in_word[37*i + 33];
            in_repeat[i]  = active[i] && result_owed[i];
        end

    assign result_pop = popping;

    // input state
    integer n;

    always @(posedge clk) begin
        for (n = 0; n < PORTS; n = n + 1) begin
            if (rst || frame_end[n] || in_flush[n] || bounce[n])
                active[n] <= 1'b0;
            else if (!active[n])
                active[n] <= starting[n];

            if (rst || frame_end[n] || in_flush[n])
                discard[n] <= 1'b0;
            else if (filter[n])
                discard[n] <= 1'b1;

            if (active[n] && in_flush[n])
                target[PORTS*n +: PORTS] <= {PORTS{1'b0}};
            else if (!active[n])
                target[PORTS*n +: PORTS] <= feeds[PORTS*n +: PORTS];
            else
                target[PORTS*n +: PORTS] <= target[PORTS*n +: PORTS] & ~released;

            if (take[n] || !active[n])
                done[PORTS*n +: PORTS] <= {PORTS{1'b0}};
            else
                done[PORTS*n +: PORTS] <= done[PORTS*n +: PORTS] | (sent & target[PORTS*n +: PORTS]);

            filtered[n] <= !rst && filter[n];
            popping[n]  <= !rst && frame_end[n] && !result_owed[n] && !in_flush[n];
        end
    end

    // The source is cleared through the flip-flops' own reset, which leaves
    // the load as a plain enable. Inside the state priority below it cost a
    // LUT per bit.
    reg [PORTS-1:0] source_load, source_clear;
    integer k;

    always @(*)
        for (k = 0; k < PORTS; k = k + 1) begin
            source_load[k]  = granted_any[k] && !out_blocked[k];
            source_clear[k] = !granted_any[k] && !closing[k] && !released[k] && cut_here[k]
                              && (started[k] || (sent[k] && out_word[37*k + 32]));
        end

    always @(posedge clk)
        for (k = 0; k < PORTS; k = k + 1)
            if (rst || source_clear[k])
                source[PORTS*k +: PORTS] <= {PORTS{1'b0}};
            else if (source_load[k])
                source[PORTS*k +: PORTS] <= granted[PORTS*k +: PORTS];

    // The index is not cleared with the source, because only the data bits
    // follow it.
    reg [3*PORTS-1:0] granted_index;

    always @(*)
        for (k = 0; k < PORTS; k = k + 1) begin
            granted_index[3*k +: 3] = 3'd0;
            for (i = 0; i < PORTS; i = i + 1)
                if (granted[PORTS*k + i])
                    granted_index[3*k +: 3] = granted_index[3*k +: 3] | i[2:0];
        end

    always @(posedge clk)
        for (k = 0; k < PORTS; k = k + 1)
            if (rst)
                source_index[3*k +: 3] <= 3'd0;
            else if (source_load[k])
                source_index[3*k +: 3] <= granted_index[3*k +: 3];

    // output state
    integer m;

    always @(posedge clk) begin
        dropped <= granted_any & out_blocked;

        for (m = 0; m < PORTS; m = m + 1) begin
            if (granted_any[m]) begin
                if (!out_blocked[m]) begin
                    busy[m]    <= 1'b1;
                    started[m] <= 1'b0;
                end
            end else if (closing[m]) begin
                if (out_ready[m]) begin
                    closing[m] <= 1'b0;
                    busy[m]    <= 1'b0;
                end
            end else if (released[m]) begin
                busy[m] <= 1'b0;
            end else if (cut_here[m]) begin
                if (started[m] || (sent[m] && out_word[37*m + 32]))
                    closing[m] <= 1'b1;
                else
                    busy[m] <= 1'b0;
            end

            if (sent[m] && out_word[37*m + 32])
                started[m] <= 1'b1;
        end

        if (rst) begin
            busy    <= {PORTS{1'b0}};
            started <= {PORTS{1'b0}};
            closing <= {PORTS{1'b0}};
            dropped <= {PORTS{1'b0}};
        end
    end

`ifndef SYNTHESIS
    // a busy output and its active input always point at each other
    integer plane_errors, check;
    initial plane_errors = 0;

    function one_hot;
        input [PORTS-1:0] vector;
        one_hot = vector != {PORTS{1'b0}} && (vector & (vector - 1'b1)) == {PORTS{1'b0}};
    endfunction

    always @(posedge clk) if (!rst)
        for (check = 0; check < PORTS; check = check + 1) begin
            if (busy[check] && !closing[check] && !(one_hot(source[PORTS*check +: PORTS])
                    && (source[PORTS*check +: PORTS] & active) != {PORTS{1'b0}})) begin
                plane_errors <= plane_errors + 1;
                $display("%t crossbar_plane assertion: output %0d busy without its source", $time, check);
            end
            if (active[check] && (target[PORTS*check +: PORTS] & ~busy) != {PORTS{1'b0}}) begin
                plane_errors <= plane_errors + 1;
                $display("%t crossbar_plane assertion: input %0d feeds an idle output", $time, check);
            end
            if (granted_any[check] && !one_hot(granted[PORTS*check +: PORTS])) begin
                plane_errors <= plane_errors + 1;
                $display("%t crossbar_plane assertion: output %0d granted %b", $time, check,
                         granted[PORTS*check +: PORTS]);
            end
        end
`endif

endmodule

// Round-robin arbiter: the first request after the one served last, found
// with one carry chain over the request vector twice. It is kept as its own
// netlist, because logic synthesis otherwise rebuilds one grant from another
// and stacks LUT levels behind the chain.
/* verilator lint_off DECLFILENAME */
(* keep_hierarchy *)
module round_robin #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             rst,
    input  wire [WIDTH-1:0] request,
    output wire [WIDTH-1:0] grant,
    output wire             any
);

    // The lowest request is taken as x & ~(x - 1) rather than x & (~x + 1),
    // because the decrement needs no inverters in front of the carry chain.
    reg  [WIDTH-1:0]   above;          // requests after the one served last
    wire [2*WIDTH-1:0] doubled = {request, request & above};
    wire [2*WIDTH-1:0] found   = doubled & ~(doubled - 1'b1);

    assign grant = found[WIDTH-1:0] | found[2*WIDTH-1:WIDTH];
    assign any   = request != {WIDTH{1'b0}};

    integer j;

    always @(posedge clk)
        if (rst)
            above <= {WIDTH{1'b0}};
        else if (any)
            for (j = 0; j < WIDTH; j = j + 1)
                above[j] <= (grant & ((1 << j) - 1)) != {WIDTH{1'b0}};

endmodule
/* verilator lint_on DECLFILENAME */
