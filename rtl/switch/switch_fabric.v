// Switch image fabric: the address table decides where each admitted frame
// goes, a result queue per input and class pairs those answers with the
// frames in the order they leave the ingress queue, and the crossbar moves
// each frame, or each of its copies, to the replay engines.
module switch_fabric #(
    parameter PORTS  = 8,
    parameter SLICES = 1
) (
    input  wire                 clk,
    input  wire                 rst,

    // ingress queue outputs, per port and class
    input  wire [PORTS-1:0]     in_express_valid,
    output wire [PORTS-1:0]     in_express_ready,
    input  wire [32*PORTS-1:0]  in_express_data,
    input  wire [PORTS-1:0]     in_express_first,
    input  wire [PORTS-1:0]     in_express_last,
    input  wire [2*PORTS-1:0]   in_express_bytes,
    input  wire [PORTS-1:0]     in_express_bad,

    input  wire [PORTS-1:0]     in_bulk_valid,
    output wire [PORTS-1:0]     in_bulk_ready,
    input  wire [32*PORTS-1:0]  in_bulk_data,
    input  wire [PORTS-1:0]     in_bulk_first,
    input  wire [PORTS-1:0]     in_bulk_last,
    input  wire [2*PORTS-1:0]   in_bulk_bytes,
    input  wire [PORTS-1:0]     in_bulk_bad,

    // queue copy signals: read the frame again, and the queue was cleared
    output wire [PORTS-1:0]     in_express_repeat,
    output wire [PORTS-1:0]     in_bulk_repeat,
    input  wire [PORTS-1:0]     in_flush,

    // replay engine inputs, per output port and class
    output wire [PORTS-1:0]     out_express_valid,
    input  wire [PORTS-1:0]     out_express_ready,
    output wire [32*PORTS-1:0]  out_express_data,
    output wire [PORTS-1:0]     out_express_first,
    output wire [PORTS-1:0]     out_express_last,
    output wire [2*PORTS-1:0]   out_express_bytes,
    output wire [PORTS-1:0]     out_express_bad,

    output wire [PORTS-1:0]     out_bulk_valid,
    input  wire [PORTS-1:0]     out_bulk_ready,
    output wire [32*PORTS-1:0]  out_bulk_data,
    output wire [PORTS-1:0]     out_bulk_first,
    output wire [PORTS-1:0]     out_bulk_last,
    output wire [2*PORTS-1:0]   out_bulk_bytes,
    output wire [PORTS-1:0]     out_bulk_bad,

    // the replay engine would take a frame of maximum length now
    input  wire [PORTS-1:0]     out_express_room,
    input  wire [PORTS-1:0]     out_bulk_room,
    output wire [PORTS-1:0]     out_bulk_waiting,

    input  wire [PORTS-1:0]     out_blocked,
    output wire [PORTS-1:0]     frame_coming,
    output wire [PORTS-1:0]     dropped,
    output wire [PORTS-1:0]     filtered,

    // address table requests
    input  wire [PORTS-1:0]     lookup_valid,
    input  wire [PORTS-1:0]     lookup_class,
    input  wire [48*PORTS-1:0]  lookup_da,
    input  wire [PORTS-1:0]     learn_valid,
    input  wire [48*PORTS-1:0]  learn_sa,
    output wire                 learn_dropped,
    input  wire                 age_tick,
    input  wire [15:0]          age_time,

    // table host port
    input  wire                 host_start,
    input  wire [1:0]           host_op,
    input  wire [11:0]          host_index,
    input  wire [47:0]          host_mac,
    input  wire [2:0]           host_port,
    input  wire                 host_static,
    input  wire                 host_valid,
    input  wire [2:0]           host_flush_port,
    input  wire                 host_flush_one_port,
    input  wire                 host_flush_static,
    output wire                 host_busy,
    output wire                 host_done,
    output wire                 host_error,
    output wire [47:0]          host_read_mac,
    output wire [2:0]           host_read_port,
    output wire                 host_read_static,
    output wire                 host_read_valid,
    output wire [1:0]           host_read_age
);

    // address table
    wire [PORTS-1:0]       result_valid, result_class;
    wire [PORTS*PORTS-1:0] result_mask;

    address_table #(
        .PORTS (PORTS)
    ) u_table (
        .clk                 (clk),
        .rst                 (rst),
        .lookup_valid        (lookup_valid),
        .lookup_class        (lookup_class),
        .lookup_da           (lookup_da),
        .result_valid        (result_valid),
        .result_class        (result_class),
        .result_mask         (result_mask),
        .learn_valid         (learn_valid),
        .learn_sa            (learn_sa),
        .learn_dropped       (learn_dropped),
        .age_tick            (age_tick),
        .age_time            (age_time),
        .host_start          (host_start),
        .host_op             (host_op),
        .host_index          (host_index),
        .host_mac            (host_mac),
        .host_port           (host_port),
        .host_static         (host_static),
        .host_valid          (host_valid),
        .host_flush_port     (host_flush_port),
        .host_flush_one_port (host_flush_one_port),
        .host_flush_static   (host_flush_static),
        .host_busy           (host_busy),
        .host_done           (host_done),
        .host_error          (host_error),
        .host_read_mac       (host_read_mac),
        .host_read_port      (host_read_port),
        .host_read_static    (host_read_static),
        .host_read_valid     (host_read_valid),
        .host_read_age       (host_read_age)
    );

    // result queues, one block RAM per input
    wire [PORTS-1:0]       head_express_valid, head_bulk_valid;
    wire [PORTS*PORTS-1:0] head_express_mask, head_bulk_mask;
    wire [PORTS-1:0]       pop_express, pop_bulk;
    wire [PORTS*PORTS-1:0] taken_express, taken_bulk;
    wire [PORTS-1:0]       owed_express, owed_bulk;
    wire [PORTS-1:0]       result_at_head;

    genvar port;
    generate
        for (port = 0; port < PORTS; port = port + 1) begin : g_result
            result_queue #(
                .PORTS (PORTS)
            ) u_results (
                .clk           (clk),
                .rst           (rst),
                .flush         (in_flush[port]),
                .write_valid   (result_valid[port]),
                .write_class   (result_class[port]),
                .write_mask    (result_mask[PORTS*port +: PORTS]),
                .write_at_head (result_at_head[port]),
                .express_valid (head_express_valid[port]),
                .express_mask  (head_express_mask[PORTS*port +: PORTS]),
                .express_owed  (owed_express[port]),
                .express_taken (taken_express[PORTS*port +: PORTS]),
                .express_pop   (pop_express[port]),
                .bulk_valid    (head_bulk_valid[port]),
                .bulk_mask     (head_bulk_mask[PORTS*port +: PORTS]),
                .bulk_owed     (owed_bulk[port]),
                .bulk_taken    (taken_bulk[PORTS*port +: PORTS]),
                .bulk_pop      (pop_bulk[port])
            );
        end
    endgenerate

    // A result that goes straight to the head of its queue belongs to the
    // frame at the head of its ingress queue, so each output it names can
    // cut a standalone control frame now. The pulse is combinational from
    // the table's result register and is registered at the transmit MAC.
    reg [PORTS-1:0] coming;
    integer         source;

    always @(*) begin
        coming = {PORTS{1'b0}};
        for (source = 0; source < PORTS; source = source + 1)
            if (result_at_head[source])
                coming = coming | result_mask[PORTS*source +: PORTS];
    end

    // out_blocked comes from the far side of the die, as in the crossbar, so a
    // registered copy is used and a block takes effect one cycle later.
    reg [PORTS-1:0] blocked_seen;

    always @(posedge clk)
        blocked_seen <= rst ? {PORTS{1'b0}} : out_blocked;

    assign frame_coming = coming & ~blocked_seen;

    crossbar #(
        .PORTS  (PORTS),
        .SLICES (SLICES)
    ) u_crossbar (
        .clk                  (clk),
        .rst                  (rst),
        .in_express_valid     (in_express_valid),
        .in_express_ready     (in_express_ready),
        .in_express_data      (in_express_data),
        .in_express_first     (in_express_first),
        .in_express_last      (in_express_last),
        .in_express_bytes     (in_express_bytes),
        .in_express_bad       (in_express_bad),
        .in_express_repeat    (in_express_repeat),
        .in_bulk_valid        (in_bulk_valid),
        .in_bulk_ready        (in_bulk_ready),
        .in_bulk_data         (in_bulk_data),
        .in_bulk_first        (in_bulk_first),
        .in_bulk_last         (in_bulk_last),
        .in_bulk_bytes        (in_bulk_bytes),
        .in_bulk_bad          (in_bulk_bad),
        .in_bulk_repeat       (in_bulk_repeat),
        .in_flush             (in_flush),
        .result_express_valid (head_express_valid),
        .result_express_mask  (head_express_mask),
        .result_express_owed  (owed_express),
        .result_express_taken (taken_express),
        .result_express_pop   (pop_express),
        .result_bulk_valid    (head_bulk_valid),
        .result_bulk_mask     (head_bulk_mask),
        .result_bulk_owed     (owed_bulk),
        .result_bulk_taken    (taken_bulk),
        .result_bulk_pop      (pop_bulk),
        .out_express_valid    (out_express_valid),
        .out_express_ready    (out_express_ready),
        .out_express_data     (out_express_data),
        .out_express_first    (out_express_first),
        .out_express_last     (out_express_last),
        .out_express_bytes    (out_express_bytes),
        .out_express_bad      (out_express_bad),
        .out_express_room     (out_express_room),
        .out_bulk_valid       (out_bulk_valid),
        .out_bulk_ready       (out_bulk_ready),
        .out_bulk_data        (out_bulk_data),
        .out_bulk_first       (out_bulk_first),
        .out_bulk_last        (out_bulk_last),
        .out_bulk_bytes       (out_bulk_bytes),
        .out_bulk_bad         (out_bulk_bad),
        .out_bulk_room        (out_bulk_room),
        .out_bulk_waiting     (out_bulk_waiting),
        .out_blocked          (out_blocked),
        .dropped              (dropped),
        .filtered             (filtered)
    );

endmodule

// Table results of one input, a FIFO per class in one block RAM. The head
// register holds the copies still owed for the frame at the queue head and
// loses an output's bit when that output takes or drops its copy. A result
// for an empty class is visible in the cycle it arrives.
/* verilator lint_off DECLFILENAME */
module result_queue #(
    parameter PORTS      = 8,
    parameter DEPTH_BITS = 7,
    parameter GUARD      = 8
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             flush,

    input  wire             write_valid,
    input  wire             write_class,
    input  wire [PORTS-1:0] write_mask,
    output wire             write_at_head,

    output wire             express_valid,
    output wire [PORTS-1:0] express_mask,
    output wire             express_owed,
    input  wire [PORTS-1:0] express_taken,
    input  wire             express_pop,
    output wire             bulk_valid,
    output wire [PORTS-1:0] bulk_mask,
    output wire             bulk_owed,
    input  wire [PORTS-1:0] bulk_taken,
    input  wire             bulk_pop
);

    // index 1 express, 0 bulk; pointers carry one bit above the address
    reg [PORTS-1:0]    head_mask [0:1];
    reg [1:0]          head_valid, fetching, direct_open;
    reg [DEPTH_BITS:0] write_pointer [0:1];
    reg [DEPTH_BITS:0] read_pointer [0:1];
    reg [3:0]          guard;

    wire [1:0]       pop   = {express_pop, bulk_pop};
    wire [PORTS-1:0] taken [0:1];
    assign taken[0] = bulk_taken;
    assign taken[1] = express_taken;

    // A flush is not checked on the bypass, because the crossbar ignores a
    // head in the cycle of its flush and the state below is cleared with it.
    wire [1:0] write  = {write_valid && write_class, write_valid && !write_class};
    wire [1:0] direct = write & direct_open;
    wire [1:0] stored = write & ~direct_open & {2{guard == 4'd0 && !flush}};

    assign write_at_head = direct != 2'b00;
    wire [1:0] in_memory, want_fetch;

    genvar c;
    generate
        for (c = 0; c < 2; c = c + 1) begin : g_class
            assign in_memory[c]  = write_pointer[c] != read_pointer[c];
            assign want_fetch[c] = (!head_valid[c] || pop[c]) && in_memory[c] && !fetching[c];
        end
    endgenerate

    wire fetch       = want_fetch != 2'b00;
    wire fetch_class = want_fetch[1];

    // block RAM, express in the upper half
    (* ram_style = "block" *)
    reg [PORTS-1:0] memory [0:2*(1<<DEPTH_BITS)-1];
    reg [PORTS-1:0] read_data;

    always @(posedge clk) begin
        if (stored != 2'b00)
            memory[{write_class, write_pointer[write_class][DEPTH_BITS-1:0]}] <= write_mask;
        if (fetch)
            read_data <= memory[{fetch_class, read_pointer[fetch_class][DEPTH_BITS-1:0]}];
    end

    // The head mask is kept at zero while the head is empty, so the mask
    // alone tells the crossbar which copies are owed.
    assign express_valid = head_valid[1] || direct[1];
    assign express_mask  = head_mask[1] | (write_mask & {PORTS{direct[1]}});
    assign express_owed  = head_mask[1] != {PORTS{1'b0}};
    assign bulk_valid    = head_valid[0] || direct[0];
    assign bulk_mask     = head_mask[0] | (write_mask & {PORTS{direct[0]}});
    assign bulk_owed     = head_mask[0] != {PORTS{1'b0}};

    // The bypass opens only in the cycle after the class was seen empty, so
    // a pop never reaches its logic. A result that arrives right after a pop
    // goes through the block RAM instead.
    integer k;

    always @(posedge clk) begin
        for (k = 0; k < 2; k = k + 1) begin
            // A fetch never meets a direct write or a taken copy, because
            // both need a result at the head, so one mask serves all three.
            if (rst || flush)
                head_mask[k] <= {PORTS{1'b0}};
            else
                head_mask[k] <= (direct[k] ? write_mask : fetching[k] ? read_data : head_mask[k]) & ~taken[k];

            if (direct[k] || fetching[k])
                head_valid[k] <= 1'b1;
            else if (pop[k])
                head_valid[k] <= 1'b0;

            fetching[k] <= fetch && fetch_class == k[0];
            if (fetch && fetch_class == k[0])
                read_pointer[k] <= read_pointer[k] + 1'b1;
            if (stored[k])
                write_pointer[k] <= write_pointer[k] + 1'b1;

            direct_open[k] <= !head_valid[k] && !direct[k] && !fetching[k] && !in_memory[k] && !stored[k]
                              && !flush && guard <= 4'd1;
        end

        if (flush)
            guard <= GUARD;
        else if (guard != 4'd0)
            guard <= guard - 4'd1;

        if (rst || flush) begin
            head_valid       <= 2'b00;
            fetching         <= 2'b00;
            direct_open      <= 2'b00;
            write_pointer[0] <= {(DEPTH_BITS+1){1'b0}};
            write_pointer[1] <= {(DEPTH_BITS+1){1'b0}};
            read_pointer[0]  <= {(DEPTH_BITS+1){1'b0}};
            read_pointer[1]  <= {(DEPTH_BITS+1){1'b0}};
        end
        if (rst)
            guard <= 4'd0;
    end

`ifndef SYNTHESIS
    integer queue_errors, check;
    initial queue_errors = 0;

    always @(posedge clk) if (!rst)
        for (check = 0; check < 2; check = check + 1) begin
            if (stored[check] && (write_pointer[check] ^ read_pointer[check]) == (1 << DEPTH_BITS)) begin
                queue_errors <= queue_errors + 1;
                $display("%t result_queue assertion: class %0d full", $time, check);
            end
            if (pop[check] && !head_valid[check]) begin
                queue_errors <= queue_errors + 1;
                $display("%t result_queue assertion: class %0d popped while empty", $time, check);
            end
            if (taken[check] != {PORTS{1'b0}} && !(head_valid[check] || direct[check])) begin
                queue_errors <= queue_errors + 1;
                $display("%t result_queue assertion: class %0d copy taken without a result", $time, check);
            end
        end
`endif

endmodule
/* verilator lint_on DECLFILENAME */
