// Switch crossbar: an express plane and a bulk plane that never wait for each
// other, each followed by a chain of register slices per output that carries
// the stream from the middle of the die to the output's replay engine.
module crossbar #(
    parameter PORTS  = 8,
    parameter SLICES = 1
) (
    input  wire                   clk,
    input  wire                   rst,

    // ingress queue outputs, per input and class
    input  wire [PORTS-1:0]       in_express_valid,
    output wire [PORTS-1:0]       in_express_ready,
    input  wire [32*PORTS-1:0]    in_express_data,
    input  wire [PORTS-1:0]       in_express_first,
    input  wire [PORTS-1:0]       in_express_last,
    input  wire [2*PORTS-1:0]     in_express_bytes,
    input  wire [PORTS-1:0]       in_express_bad,
    output wire [PORTS-1:0]       in_express_repeat,

    input  wire [PORTS-1:0]       in_bulk_valid,
    output wire [PORTS-1:0]       in_bulk_ready,
    input  wire [32*PORTS-1:0]    in_bulk_data,
    input  wire [PORTS-1:0]       in_bulk_first,
    input  wire [PORTS-1:0]       in_bulk_last,
    input  wire [2*PORTS-1:0]     in_bulk_bytes,
    input  wire [PORTS-1:0]       in_bulk_bad,
    output wire [PORTS-1:0]       in_bulk_repeat,

    input  wire [PORTS-1:0]       in_flush,

    // table results at the head of each result queue
    input  wire [PORTS-1:0]       result_express_valid,
    input  wire [PORTS*PORTS-1:0] result_express_mask,
    input  wire [PORTS-1:0]       result_express_owed,
    output wire [PORTS*PORTS-1:0] result_express_taken,
    output wire [PORTS-1:0]       result_express_pop,
    input  wire [PORTS-1:0]       result_bulk_valid,
    input  wire [PORTS*PORTS-1:0] result_bulk_mask,
    input  wire [PORTS-1:0]       result_bulk_owed,
    output wire [PORTS*PORTS-1:0] result_bulk_taken,
    output wire [PORTS-1:0]       result_bulk_pop,

    // replay engine inputs, per output and class
    output wire [PORTS-1:0]       out_express_valid,
    input  wire [PORTS-1:0]       out_express_ready,
    output wire [32*PORTS-1:0]    out_express_data,
    output wire [PORTS-1:0]       out_express_first,
    output wire [PORTS-1:0]       out_express_last,
    output wire [2*PORTS-1:0]     out_express_bytes,
    output wire [PORTS-1:0]       out_express_bad,
    input  wire [PORTS-1:0]       out_express_room,

    output wire [PORTS-1:0]       out_bulk_valid,
    input  wire [PORTS-1:0]       out_bulk_ready,
    output wire [32*PORTS-1:0]    out_bulk_data,
    output wire [PORTS-1:0]       out_bulk_first,
    output wire [PORTS-1:0]       out_bulk_last,
    output wire [2*PORTS-1:0]     out_bulk_bytes,
    output wire [PORTS-1:0]       out_bulk_bad,
    input  wire [PORTS-1:0]       out_bulk_room,
    output wire [PORTS-1:0]       out_bulk_waiting,

    input  wire [PORTS-1:0]       out_blocked,
    output reg  [PORTS-1:0]       dropped,
    output reg  [PORTS-1:0]       filtered
);

    // Room and blocked flags come from the far side of the die, so they
    // are registered once here. A room flag is at most four cycles old when
    // used, and a copy takes longer than that to pass, so a grant never
    // relies on a flag that misses the previous frame to that output.
    reg [PORTS-1:0] express_room, bulk_room, blocked;

    always @(posedge clk) begin
        express_room <= rst ? {PORTS{1'b0}} : out_express_room;
        bulk_room    <= rst ? {PORTS{1'b0}} : out_bulk_room;
        blocked      <= rst ? {PORTS{1'b0}} : out_blocked;
    end

    // words {bad, bytes, last, first, data}
    wire [37*PORTS-1:0] express_in_word, bulk_in_word;
    wire [PORTS-1:0]    express_in_valid, express_in_ready, bulk_in_valid, bulk_in_ready;
    wire [37*PORTS-1:0] express_out_word, bulk_out_word;
    wire [PORTS-1:0]    express_out_valid, express_out_ready, bulk_out_valid, bulk_out_ready;
    wire [PORTS-1:0]    express_dropped, bulk_dropped, express_filtered, bulk_filtered;

    // Input slices. The queue heads sit in block RAM at the edges of the
    // die, and the arbiters need them from a flip-flop. A header waits at
    // its queue head for the table result, which comes later, so the slice
    // costs no latency. A flush empties the slice with its queue.
    //
    // The queue decides to repeat a frame when it hands over the last word,
    // from in_repeat, which is only valid once the plane has taken the
    // frame's header. So a last word never enters a slice that still holds
    // a header (a frame can be a header and one closing word).
    wire [PORTS-1:0] express_hold, bulk_hold;
    wire [PORTS-1:0] express_offer, express_space, bulk_offer, bulk_space;

    genvar port;
    generate
        for (port = 0; port < PORTS; port = port + 1) begin : g_in
            assign express_hold[port]     = in_express_last[port] && express_in_valid[port]
                                            && express_in_word[37*port + 32];
            assign express_offer[port]    = in_express_valid[port] && !express_hold[port];
            assign in_express_ready[port] = express_space[port] && !express_hold[port];
            assign bulk_hold[port]        = in_bulk_last[port] && bulk_in_valid[port]
                                            && bulk_in_word[37*port + 32];
            assign bulk_offer[port]       = in_bulk_valid[port] && !bulk_hold[port];
            assign in_bulk_ready[port]    = bulk_space[port] && !bulk_hold[port];

            stream_slice #(.WIDTH(37)) u_express (
                .clk       (clk),
                .rst       (rst || in_flush[port]),
                .in_valid  (express_offer[port]),
                .in_ready  (express_space[port]),
                .in_data   ({in_express_bad[port], in_express_bytes[2*port +: 2], in_express_last[port],
                             in_express_first[port], in_express_data[32*port +: 32]}),
                .out_valid (express_in_valid[port]),
                .out_ready (express_in_ready[port]),
                .out_data  (express_in_word[37*port +: 37])
            );

            stream_slice #(.WIDTH(37)) u_bulk (
                .clk       (clk),
                .rst       (rst || in_flush[port]),
                .in_valid  (bulk_offer[port]),
                .in_ready  (bulk_space[port]),
                .in_data   ({in_bulk_bad[port], in_bulk_bytes[2*port +: 2], in_bulk_last[port],
                             in_bulk_first[port], in_bulk_data[32*port +: 32]}),
                .out_valid (bulk_in_valid[port]),
                .out_ready (bulk_in_ready[port]),
                .out_data  (bulk_in_word[37*port +: 37])
            );
        end
    endgenerate

    // only a bulk frame is stomped for a stall
    /* verilator lint_off UNUSEDSIGNAL */
    wire [PORTS-1:0] express_waiting;
    /* verilator lint_on UNUSEDSIGNAL */

    crossbar_plane #(
        .PORTS (PORTS)
    ) u_express (
        .clk          (clk),
        .rst          (rst),
        .in_valid     (express_in_valid),
        .in_ready     (express_in_ready),
        .in_word      (express_in_word),
        .in_repeat    (in_express_repeat),
        .in_flush     (in_flush),
        .result_valid (result_express_valid),
        .result_mask  (result_express_mask),
        .result_owed  (result_express_owed),
        .result_taken (result_express_taken),
        .result_pop   (result_express_pop),
        .out_valid    (express_out_valid),
        .out_ready    (express_out_ready),
        .out_word     (express_out_word),
        .out_room     (express_room),
        .out_blocked  (blocked),
        .out_waiting  (express_waiting),
        .dropped      (express_dropped),
        .filtered     (express_filtered)
    );

    crossbar_plane #(
        .PORTS (PORTS)
    ) u_bulk (
        .clk          (clk),
        .rst          (rst),
        .in_valid     (bulk_in_valid),
        .in_ready     (bulk_in_ready),
        .in_word      (bulk_in_word),
        .in_repeat    (in_bulk_repeat),
        .in_flush     (in_flush),
        .result_valid (result_bulk_valid),
        .result_mask  (result_bulk_mask),
        .result_owed  (result_bulk_owed),
        .result_taken (result_bulk_taken),
        .result_pop   (result_bulk_pop),
        .out_valid    (bulk_out_valid),
        .out_ready    (bulk_out_ready),
        .out_word     (bulk_out_word),
        .out_room     (bulk_room),
        .out_blocked  (blocked),
        .out_waiting  (out_bulk_waiting),
        .dropped      (bulk_dropped),
        .filtered     (bulk_filtered)
    );

    // output slices
    generate
        for (port = 0; port < PORTS; port = port + 1) begin : g_out
            wire [SLICES:0]    express_valid, express_ready, bulk_valid, bulk_ready;
            wire [37*SLICES+36:0] express_word, bulk_word;

            assign express_valid[0]        = express_out_valid[port];
            assign express_out_ready[port] = express_ready[0];
            assign express_word[36:0]      = express_out_word[37*port +: 37];
            assign bulk_valid[0]           = bulk_out_valid[port];
            assign bulk_out_ready[port]    = bulk_ready[0];
            assign bulk_word[36:0]         = bulk_out_word[37*port +: 37];

            genvar stage;
            for (stage = 0; stage < SLICES; stage = stage + 1) begin : g_stage
                stream_slice #(.WIDTH(37)) u_express (
                    .clk       (clk),
                    .rst       (rst),
                    .in_valid  (express_valid[stage]),
                    .in_ready  (express_ready[stage]),
                    .in_data   (express_word[37*stage +: 37]),
                    .out_valid (express_valid[stage+1]),
                    .out_ready (express_ready[stage+1]),
                    .out_data  (express_word[37*(stage+1) +: 37])
                );

                stream_slice #(.WIDTH(37)) u_bulk (
                    .clk       (clk),
                    .rst       (rst),
                    .in_valid  (bulk_valid[stage]),
                    .in_ready  (bulk_ready[stage]),
                    .in_data   (bulk_word[37*stage +: 37]),
                    .out_valid (bulk_valid[stage+1]),
                    .out_ready (bulk_ready[stage+1]),
                    .out_data  (bulk_word[37*(stage+1) +: 37])
                );
            end

            assign out_express_valid[port] = express_valid[SLICES];
            assign express_ready[SLICES]   = out_express_ready[port];
            assign {out_express_bad[port], out_express_bytes[2*port +: 2], out_express_last[port],
                    out_express_first[port], out_express_data[32*port +: 32]} = express_word[37*SLICES +: 37];
            assign out_bulk_valid[port]    = bulk_valid[SLICES];
            assign bulk_ready[SLICES]      = out_bulk_ready[port];
            assign {out_bulk_bad[port], out_bulk_bytes[2*port +: 2], out_bulk_last[port],
                    out_bulk_first[port], out_bulk_data[32*port +: 32]} = bulk_word[37*SLICES +: 37];
        end
    endgenerate

    // Both planes can drop a copy for one output (or filter a frame of one
    // input) in the same cycle, while each counter takes one pulse a cycle,
    // so the second pulse is owed and given later. A plane drops at most
    // one copy per output and cycle, and an input needs a frame time to
    // bring the next one, so fewer than eight pulses are ever owed and three
    // bits hold the count.
    reg [2:0] dropped_owed [0:PORTS-1];
    reg [2:0] filtered_owed [0:PORTS-1];
    integer n;

    always @(posedge clk)
        for (n = 0; n < PORTS; n = n + 1) begin
            dropped[n]  <= !rst && (express_dropped[n] || bulk_dropped[n] || dropped_owed[n] != 3'd0);
            filtered[n] <= !rst && (express_filtered[n] || bulk_filtered[n] || filtered_owed[n] != 3'd0);

            if (rst)
                dropped_owed[n] <= 3'd0;
            else if (express_dropped[n] && bulk_dropped[n])
                dropped_owed[n] <= dropped_owed[n] + 3'd1;
            else if (!express_dropped[n] && !bulk_dropped[n] && dropped_owed[n] != 3'd0)
                dropped_owed[n] <= dropped_owed[n] - 3'd1;

            if (rst)
                filtered_owed[n] <= 3'd0;
            else if (express_filtered[n] && bulk_filtered[n])
                filtered_owed[n] <= filtered_owed[n] + 3'd1;
            else if (!express_filtered[n] && !bulk_filtered[n] && filtered_owed[n] != 3'd0)
                filtered_owed[n] <= filtered_owed[n] - 3'd1;
        end

`ifndef SYNTHESIS
    integer merge_errors, check;
    initial merge_errors = 0;

    always @(posedge clk) if (!rst)
        for (check = 0; check < PORTS; check = check + 1)
            if ((express_dropped[check] && bulk_dropped[check] && dropped_owed[check] == 3'd7)
                    || (express_filtered[check] && bulk_filtered[check] && filtered_owed[check] == 3'd7)) begin
                merge_errors <= merge_errors + 1;
                $display("%t crossbar assertion: owed pulses of port %0d overflow", $time, check);
            end
`endif

endmodule
