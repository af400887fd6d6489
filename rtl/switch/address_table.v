// Address table of the switch: 1,024 sets of four ways in block RAM, kept in
// two copies so that four block RAM ports serve lookups. Lane k reads copy
// k/2 on port A (even k) or port B (odd k) and serves inputs 2k and 2k+1, so
// a lookup is issued in its arrival cycle or, when its partner asks in the
// same cycle, one cycle later, and answered three cycles after issue. One
// engine makes every change, reading on a free port B and writing both copies
// through their ports B in one cycle in which no lookup waits.
module address_table #(
    parameter PORTS = 8
) (
    input  wire                clk,
    input  wire                rst,

    input  wire [PORTS-1:0]    lookup_valid,
    input  wire [PORTS-1:0]    lookup_class,
    input  wire [48*PORTS-1:0] lookup_da,
    output reg  [PORTS-1:0]    result_valid,
    output reg  [PORTS-1:0]    result_class,
    output reg  [8*PORTS-1:0]  result_mask,

    input  wire [PORTS-1:0]    learn_valid,
    input  wire [48*PORTS-1:0] learn_sa,
    output reg                 learn_dropped,

    input  wire                age_tick,
    input  wire [15:0]         age_time,

    input  wire                host_start,
    input  wire [1:0]          host_op,
    input  wire [11:0]         host_index,
    input  wire [47:0]         host_mac,
    input  wire [2:0]          host_port,
    input  wire                host_static,
    input  wire                host_valid,
    input  wire [2:0]          host_flush_port,
    input  wire                host_flush_one_port,
    input  wire                host_flush_static,
    output wire                host_busy,
    output reg                 host_done,
    output reg                 host_error,
    output reg  [47:0]         host_read_mac,
    output reg  [2:0]          host_read_port,
    output reg                 host_read_static,
    output reg                 host_read_valid,
    output reg  [1:0]          host_read_age
);

    localparam WAYS  = 4;
    localparam SETS  = 1024;
    localparam TAG_W = 38;
    localparam ENTRY_W = 45;

    // entry fields
    localparam E_PORT   = 38;
    localparam E_STATIC = 41;
    localparam E_VALID  = 42;
    localparam E_AGE    = 43;

    localparam [1:0] OP_READ   = 2'd0;
    localparam [1:0] OP_WRITE  = 2'd1;
    localparam [1:0] OP_DELETE = 2'd2;
    localparam [1:0] OP_FLUSH  = 2'd3;

    localparam [2:0] KIND_LEARN = 3'd0;
    localparam [2:0] KIND_HOST  = 3'd1;
    localparam [2:0] KIND_SWEEP = 3'd2;
    localparam [2:0] KIND_FLUSH = 3'd3;
    localparam [2:0] KIND_CLEAR = 3'd4;

    localparam [2:0] S_IDLE   = 3'd0;
    localparam [2:0] S_READ   = 3'd1;
    localparam [2:0] S_DATA   = 3'd2;
    localparam [2:0] S_DECIDE = 3'd3;
    localparam [2:0] S_WRITE  = 3'd4;

    // Addresses are handled as 48-bit numbers, most significant byte first,
    // so that sequential addresses differ in the low bits. The set is the low
    // ten bits folded with the rest and the tag is the rest, which lets the
    // address be rebuilt from set and tag.
    function [47:0] to_number(input [47:0] bytes);
        to_number = {bytes[7:0], bytes[15:8], bytes[23:16], bytes[31:24], bytes[39:32], bytes[47:40]};
    endfunction

    function [9:0] fold(input [TAG_W-1:0] tag);
        fold = tag[9:0] ^ tag[19:10] ^ tag[29:20] ^ {2'b00, tag[37:30]};
    endfunction

    function [9:0] set_of(input [47:0] bytes);
        reg [47:0] number;
        begin
            number = to_number(bytes);
            set_of = number[9:0] ^ fold(number[47:10]);
        end
    endfunction

    // The low ten bits of the number are implied by the set, so they are not stored.
    /* verilator lint_off UNUSEDSIGNAL */
    function [TAG_W-1:0] tag_of(input [47:0] bytes);
        tag_of = {bytes[7:0], bytes[15:8], bytes[23:16], bytes[31:24], bytes[39:34]};
    endfunction

    // low ten bits of the number, for a learn that is hashed later
    function [9:0] low_of(input [47:0] bytes);
        low_of = {bytes[33:32], bytes[47:40]};
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    function [7:0] lowest(input [7:0] bits);
        integer k;
        reg seen;
        begin
            seen = 1'b0;
            for (k = 0; k < 8; k = k + 1) begin
                lowest[k] = bits[k] && !seen;
                seen = seen || bits[k];
            end
        end
    endfunction

    function [2:0] encode(input [7:0] onehot);
        integer k;
        begin
            encode = 3'd0;
            for (k = 1; k < 8; k = k + 1)
                if (onehot[k])
                    encode = encode | k[2:0];
        end
    endfunction

    // Compare in five slices so that the block RAM output meets only two
    // levels of logic before its register. The next stage combines them.
    function [4:0] slices_equal(input [TAG_W-1:0] left, input [TAG_W-1:0] right);
        slices_equal = {left[37:32] == right[37:32], left[31:24] == right[31:24],
                        left[23:16] == right[23:16], left[15:8] == right[15:8],
                        left[7:0] == right[7:0]};
    endfunction

    genvar w, c, p;

    // lookup requests, held from arrival until their compare
    localparam LANES = PORTS / 2;

    reg  [TAG_W-1:0] arrival_tag   [0:PORTS-1];
    reg  [PORTS-1:0] arrival_class;
    reg  [PORTS-1:0] arrival_group;
    wire [9:0]       arriving_set  [0:PORTS-1];

    generate
        for (p = 0; p < PORTS; p = p + 1) begin : g_hash
            assign arriving_set[p] = set_of(lookup_da[48*p +: 48]);
        end
    endgenerate

    always @(posedge clk) begin : arrivals
        integer i;
        for (i = 0; i < PORTS; i = i + 1)
            if (lookup_valid[i]) begin
                arrival_tag[i]   <= tag_of(lookup_da[48*i +: 48]);
                arrival_class[i] <= lookup_class[i];
                arrival_group[i] <= lookup_da[48*i];
            end
    end

    // engine registers used by the memory ports
    reg  [2:0]       state;
    reg  [2:0]       op_kind;
    reg  [9:0]       op_set;
    reg  [TAG_W-1:0] op_tag;
    wire             engine_write;
    reg  [WAYS-1:0]  write_way;
    reg  [ENTRY_W-1:0] write_entry [0:WAYS-1];

    // Issue. The even input of a lane goes first and the odd one waits a
    // cycle when both arrive together. Lookups of one input are at least two
    // cycles apart, so nothing new arrives on a lane while its odd input
    // waits, and the address needs no arbiter, only a three-way select.
    reg  [LANES-1:0] lane_waiting;
    reg  [9:0]       waiting_set [0:LANES-1];
    wire [LANES-1:0] issue;
    wire [LANES-1:0] issue_odd;
    wire [9:0]       lane_address [0:LANES-1];
    wire             lookup_free = !(|lookup_valid) && !(|lane_waiting);

    generate
        for (c = 0; c < LANES; c = c + 1) begin : g_issue
            wire even_valid = lookup_valid[2*c];
            wire odd_valid  = lookup_valid[2*c+1];

            assign issue[c]     = lane_waiting[c] || even_valid || odd_valid;
            assign issue_odd[c] = lane_waiting[c] || !even_valid;

            // port B of each copy takes the engine set when its lane is idle
            assign lane_address[c] = lane_waiting[c] ? waiting_set[c] :
                                     even_valid ? arriving_set[2*c] :
                                     (odd_valid || c % 2 == 0) ? arriving_set[2*c+1] : op_set;

            always @(posedge clk) begin
                lane_waiting[c] <= !rst && !lane_waiting[c] && even_valid && odd_valid;
                if (!lane_waiting[c])
                    waiting_set[c] <= arriving_set[2*c+1];
            end
        end
    endgenerate

    // Engine reads take port B of copy 0 or, when lane 1 is busy, of copy 1.
    // Writes go to port B of both copies in one cycle with no lookup at all,
    // because a port A read that meets a port B write of the same address
    // returns undefined data.
    wire engine_read = (state == S_READ) && !(issue[1] && issue[3]);
    wire read_copy   = issue[1];
    reg  data_copy;

    always @(posedge clk)
        data_copy <= read_copy;

    wire [LANES-1:0] lane_read = issue | {engine_read && read_copy, 1'b0, engine_read && !read_copy, 1'b0};
    reg  [ENTRY_W-1:0] data [0:LANES-1][0:WAYS-1];

    generate
        for (c = 0; c < 2; c = c + 1) begin : g_copy
            for (w = 0; w < WAYS; w = w + 1) begin : g_way
                reg [ENTRY_W-1:0] memory [0:SETS-1];

                always @(posedge clk)
                    if (lane_read[2*c])
                        data[2*c][w] <= memory[lane_address[2*c]];

                always @(posedge clk) begin
                    if (engine_write && write_way[w])
                        memory[lane_address[2*c+1]] <= write_entry[w];
                    if (lane_read[2*c+1])
                        data[2*c+1][w] <= memory[lane_address[2*c+1]];
                end
            end
        end
    endgenerate

`ifndef SYNTHESIS
    // minimum spacing of two lookups of one input
    reg [PORTS-1:0] lookup_valid_last;
    integer spacing_errors;

    initial spacing_errors = 0;

    always @(posedge clk) begin
        lookup_valid_last <= rst ? {PORTS{1'b0}} : lookup_valid;
        if (!rst && |(lookup_valid & lookup_valid_last)) begin
            spacing_errors <= spacing_errors + 1;
            $display("%t address_table assertion: lookups of one input in successive cycles (%b)",
                     $time, lookup_valid & lookup_valid_last);
        end
    end
`endif

    // lookup lanes: issue, compare, result
    reg  [LANES-1:0] issued;
    reg  [LANES-1:0] issued_odd;
    reg              clearing;

    always @(posedge clk) begin
        issued     <= rst ? {LANES{1'b0}} : issue;
        issued_odd <= issue_odd;
    end

    // The tag is read from the arrival registers in the compare cycle. They
    // hold it until then because an input never has two lookups waiting.
    // Lanes on port B compare the engine tag when no lookup was issued.
    wire [TAG_W-1:0] lane_tag [0:LANES-1];
    wire [4:0]       lane_slices [0:LANES-1][0:WAYS-1];
    reg  [4:0]       slices [0:LANES-1][0:WAYS-1];
    reg  [WAYS-1:0]  compared_valid [0:LANES-1];
    reg  [2:0]       compared_port [0:LANES-1][0:WAYS-1];
    reg  [LANES-1:0] compared;
    reg  [LANES-1:0] compared_odd;
    reg  [LANES-1:0] compared_class;
    reg  [LANES-1:0] compared_flood;

    generate
        for (c = 0; c < LANES; c = c + 1) begin : g_compare
            wire [TAG_W-1:0] lookup_tag = issued_odd[c] ? arrival_tag[2*c+1] : arrival_tag[2*c];

            assign lane_tag[c] = (issued[c] || c % 2 == 0) ? lookup_tag : op_tag;

            for (w = 0; w < WAYS; w = w + 1) begin : g_way
                assign lane_slices[c][w] = slices_equal(data[c][w][TAG_W-1:0], lane_tag[c]);

                always @(posedge clk) begin
                    slices[c][w]         <= lane_slices[c][w];
                    compared_valid[c][w] <= data[c][w][E_VALID];
                    compared_port[c][w]  <= data[c][w][E_PORT +: 3];
                end
            end

            always @(posedge clk) begin
                compared[c]       <= !rst && issued[c];
                compared_odd[c]   <= issued_odd[c];
                compared_class[c] <= issued_odd[c] ? arrival_class[2*c+1] : arrival_class[2*c];
                compared_flood[c] <= (issued_odd[c] ? arrival_group[2*c+1] : arrival_group[2*c]) || clearing;
            end
        end
    endgenerate

    reg [7:0] lane_mask [0:LANES-1];
    reg       hit;
    reg [2:0] hit_port;
    reg [2:0] source;

    always @(*) begin : lane_result
        integer lane, way;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            hit      = 1'b0;
            hit_port = 3'd0;
            source   = {lane[1:0], compared_odd[lane]};
            for (way = 0; way < WAYS; way = way + 1)
                if (compared_valid[lane][way] && &slices[lane][way]) begin
                    hit      = 1'b1;
                    hit_port = hit_port | compared_port[lane][way];
                end
            if (compared_flood[lane] || !hit)
                lane_mask[lane] = ~(8'd1 << source);
            else if (hit_port == source)
                lane_mask[lane] = 8'd0;
            else
                lane_mask[lane] = 8'd1 << hit_port;
        end
    end

    always @(posedge clk) begin : results
        integer i;
        for (i = 0; i < PORTS; i = i + 1)
            if (rst) begin
                result_valid[i]       <= 1'b0;
                result_class[i]       <= 1'b0;
                result_mask[8*i +: 8] <= 8'd0;
            end else begin
                result_valid[i] <= compared[i/2] && compared_odd[i/2] == i[0];
                if (compared[i/2] && compared_odd[i/2] == i[0]) begin
                    result_class[i]       <= compared_class[i/2];
                    result_mask[8*i +: 8] <= lane_mask[i/2];
                end
            end
    end

    // learn requests
    reg  [PORTS-1:0] learn_pending;
    reg  [9:0]       learn_low [0:PORTS-1];
    reg  [TAG_W-1:0] learn_tag [0:PORTS-1];
    reg  [2:0]       learn_next;
    wire [7:0]       learn_turned  = (learn_pending >> learn_next) | (learn_pending << (4'd8 - {1'b0, learn_next}));
    wire [7:0]       learn_rotated = lowest(learn_turned);
    wire [7:0]       learn_chosen  = (learn_rotated << learn_next) | (learn_rotated >> (4'd8 - {1'b0, learn_next}));

    // The round robin choice is registered a cycle ahead of its use, because
    // the rotation and the pick were the longest path next to the crossbar. A
    // choice whose learn was taken in the meantime is no longer pending and
    // is ignored, so a learn that arrives on an idle engine waits one cycle.
    reg  [7:0]       learn_ready;
    wire [7:0]       learn_offer   = learn_ready & learn_pending;
    wire [2:0]       learn_pick    = encode(learn_ready);

    always @(posedge clk)
        learn_ready <= rst ? 8'd0 : learn_chosen;

    // The set is hashed once, after the pick, rather than for every input.
    reg  [9:0]       learn_chosen_low;
    reg  [TAG_W-1:0] learn_chosen_tag;
    wire [9:0]       learn_chosen_set = learn_chosen_low ^ fold(learn_chosen_tag);

    always @(*) begin : learn_mux
        integer i;
        learn_chosen_low = 10'd0;
        learn_chosen_tag = {TAG_W{1'b0}};
        for (i = 0; i < PORTS; i = i + 1) begin
            learn_chosen_low = learn_chosen_low | (learn_ready[i] ? learn_low[i] : 10'd0);
            learn_chosen_tag = learn_chosen_tag | (learn_ready[i] ? learn_tag[i] : {TAG_W{1'b0}});
        end
    end

    wire [PORTS-1:0] learn_taken;
    wire [PORTS-1:0] learn_drop    = learn_valid & learn_pending & ~learn_taken;

    always @(posedge clk) begin : learn_hold
        integer i;
        if (rst)
            learn_pending <= 0;
        else
            for (i = 0; i < PORTS; i = i + 1)
                if (learn_valid[i] && !learn_sa[48*i])
                    learn_pending[i] <= 1'b1;
                else if (learn_taken[i])
                    learn_pending[i] <= 1'b0;
        for (i = 0; i < PORTS; i = i + 1)
            if (learn_valid[i] && !(learn_pending[i] && !learn_taken[i])) begin
                learn_low[i] <= low_of(learn_sa[48*i +: 48]);
                learn_tag[i] <= tag_of(learn_sa[48*i +: 48]);
            end
    end

    // Drops of several inputs in one cycle leave one pulse each, a cycle
    // apart, because learn_dropped is a single line.
    reg  [5:0] drops_owed;
    reg  [3:0] drops_now;
    wire       full_drop;
    reg  [PORTS:0] drop_events;
    wire [6:0] drops_sum = {1'b0, drops_owed} + {3'b000, drops_now};

    always @(*) begin : drop_count
        integer i;
        drops_now = 4'd0;
        for (i = 0; i <= PORTS; i = i + 1)
            drops_now = drops_now + {3'd0, drop_events[i]};
    end

    always @(posedge clk) begin : drop_hold
        integer i;
        for (i = 0; i < PORTS; i = i + 1)
            drop_events[i] <= !rst && learn_drop[i] && !learn_sa[48*i];
        drop_events[PORTS] <= !rst && full_drop;
    end

    always @(posedge clk)
        if (rst) begin
            drops_owed    <= 6'd0;
            learn_dropped <= 1'b0;
        end else begin
            learn_dropped <= drops_sum != 0;
            drops_owed    <= (drops_sum == 0) ? 6'd0 : (drops_sum > 7'd64) ? 6'd63 : drops_sum[5:0] - 6'd1;
        end

    // Four sweeps run per age time, so an entry is removed between three
    // quarters of the age time and the full age time after its last learn.
    reg [16:0] age_count;
    reg        sweep_owed;
    wire [16:0] age_next  = age_count + 17'd4;
    wire [16:0] age_after = age_next - {1'b0, age_time};

    always @(posedge clk)
        if (rst || age_time == 16'd0) begin
            age_count <= 17'd0;
        end else if (age_tick) begin
            if (age_next >= {1'b0, age_time})
                age_count <= (age_after < {1'b0, age_time}) ? age_after : 17'd0;
            else
                age_count <= age_next;
        end

    wire sweep_trigger = !rst && age_tick && age_time != 16'd0 && age_next >= {1'b0, age_time};

    // host command
    reg        host_pending;
    reg        host_running;
    reg [1:0]  cmd_op;
    reg [11:0] cmd_index;
    reg [47:0] cmd_mac;
    reg [2:0]  cmd_port;
    reg        cmd_static;
    reg        cmd_valid;
    reg [2:0]  cmd_flush_port;
    reg        cmd_flush_one_port;
    reg        cmd_flush_static;

    assign host_busy = host_pending || host_running;

    // walks over every set
    reg        walk_active;
    reg [2:0]  walk_kind;
    reg [9:0]  walk_set;
    wire       walk_start_flush = !walk_active && host_pending && cmd_op == OP_FLUSH;
    wire       walk_start_sweep = !walk_active && !walk_start_flush && sweep_owed;

    // engine op
    reg [2:0]       op_port;
    reg [1:0]       op_way;
    reg [1:0]       op_host;
    reg             op_static;
    reg             op_valid;
    reg             op_refused;
    reg [2:0]       op_flush_port;
    reg             op_flush_one_port;
    reg             op_flush_static;
    reg             op_last;
    reg [ENTRY_W-1:0] held [0:WAYS-1];
    reg [4:0]       held_slices [0:WAYS-1];

    wire clear_next = walk_active && walk_kind == KIND_CLEAR;
    wire host_next  = !clear_next && host_pending && cmd_op != OP_FLUSH;
    wire learn_next_op = !clear_next && !host_next && |learn_offer;
    wire walk_next  = walk_active && !clear_next && !host_next && !learn_next_op;
    wire any_next   = clear_next || host_next || learn_next_op || walk_next;

    // Decide the write from the set as read. A way that is made invalid keeps
    // whatever else the data carries, because only its valid bit counts.
    reg  [WAYS-1:0]    hits;
    reg  [WAYS-1:0]    decide_way;
    reg  [WAYS-1:0]    decide_valid;
    reg  [1:0]         decide_age [0:WAYS-1];
    reg  [ENTRY_W-1:0] decide_entry [0:WAYS-1];
    reg                decide_drop;
    reg  [1:0]         oldest_age;
    reg  [WAYS-1:0]    free_ways;
    reg  [WAYS-1:0]    oldest_ways;
    wire [E_VALID-1:0] new_body = {op_static, op_port, op_tag};

    always @(*) begin : decide
        integer way;
        decide_way   = 4'b0000;
        decide_valid = 4'b0000;
        decide_drop  = 1'b0;
        oldest_age   = 2'd0;
        for (way = 0; way < WAYS; way = way + 1) begin
            hits[way]       = held[way][E_VALID] && &held_slices[way];
            free_ways[way]  = !held[way][E_VALID];
            decide_age[way] = 2'd0;
            if (held[way][E_VALID] && !held[way][E_STATIC] && held[way][E_AGE +: 2] > oldest_age)
                oldest_age = held[way][E_AGE +: 2];
        end
        for (way = 0; way < WAYS; way = way + 1)
            oldest_ways[way] = held[way][E_VALID] && !held[way][E_STATIC] && held[way][E_AGE +: 2] == oldest_age;

        case (op_kind)
            KIND_LEARN: begin
                decide_valid = 4'b1111;
                if (|hits) begin
                    decide_way = hits;
                    for (way = 0; way < WAYS; way = way + 1)
                        if (hits[way] && (held[way][E_STATIC] ||
                                          (held[way][E_PORT +: 3] == op_port && held[way][E_AGE +: 2] == 2'd0)))
                            decide_way[way] = 1'b0;
                end else if (|free_ways)
                    decide_way = free_ways & (~free_ways + 4'd1);
                else if (|oldest_ways)
                    decide_way = oldest_ways & (~oldest_ways + 4'd1);
                else
                    decide_drop = 1'b1;
            end
            KIND_HOST: begin
                if (op_host == OP_WRITE && op_valid && !op_refused) begin
                    decide_way   = hits | (4'b0001 << op_way);
                    decide_valid = 4'b0001 << op_way;
                end else if (op_host == OP_DELETE || (op_host == OP_WRITE && !op_valid))
                    decide_way = 4'b0001 << op_way;
            end
            KIND_SWEEP: begin
                for (way = 0; way < WAYS; way = way + 1) begin
                    decide_way[way]   = held[way][E_VALID] && !held[way][E_STATIC];
                    decide_valid[way] = held[way][E_AGE +: 2] != 2'd3;
                    decide_age[way]   = held[way][E_AGE +: 2] + 2'd1;
                end
            end
            KIND_FLUSH: begin
                for (way = 0; way < WAYS; way = way + 1)
                    decide_way[way] = held[way][E_VALID] && (op_flush_static || !held[way][E_STATIC]) &&
                                      (!op_flush_one_port || held[way][E_PORT +: 3] == op_flush_port);
            end
            default:
                decide_way = 4'b1111;
        endcase

        for (way = 0; way < WAYS; way = way + 1)
            decide_entry[way] = {decide_age[way], decide_valid[way],
                                 op_kind == KIND_SWEEP ? held[way][E_VALID-1:0] : new_body};
    end

    reg  write_drop;
    wire write_due  = (state == S_WRITE) && |write_way;
    wire op_done    = (state == S_WRITE) && (!write_due || lookup_free);
    assign engine_write = write_due && lookup_free;
    assign full_drop    = op_done && write_drop;

    wire choose = (state == S_IDLE) || op_done;
    assign learn_taken = (choose && learn_next_op) ? learn_ready : 8'd0;

    // entry rebuilt for a host read
    wire [ENTRY_W-1:0] read_entry  = held[op_way];
    wire [9:0]         read_low    = op_set ^ fold(read_entry[TAG_W-1:0]);
    wire [47:0]        read_number = {read_entry[TAG_W-1:0], read_low};

    always @(posedge clk) begin : engine
        integer i;
        host_done <= 1'b0;

        if (rst) begin
            state        <= S_IDLE;
            walk_active  <= 1'b1;
            walk_kind    <= KIND_CLEAR;
            walk_set     <= 10'd0;
            sweep_owed   <= 1'b0;
            host_pending <= 1'b0;
            host_running <= 1'b0;
            host_error   <= 1'b0;
            clearing     <= 1'b1;
            host_read_mac    <= 48'd0;
            host_read_port   <= 3'd0;
            host_read_static <= 1'b0;
            host_read_valid  <= 1'b0;
            host_read_age    <= 2'd0;
            learn_next   <= 3'd0;
        end else begin
            if (sweep_trigger)
                sweep_owed <= 1'b1;

            if (host_start && !host_busy) begin
                host_pending       <= 1'b1;
                cmd_op             <= host_op;
                cmd_index          <= host_index;
                cmd_mac            <= host_mac;
                cmd_port           <= host_port;
                cmd_static         <= host_static;
                cmd_valid          <= host_valid;
                cmd_flush_port     <= host_flush_port;
                cmd_flush_one_port <= host_flush_one_port;
                cmd_flush_static   <= host_flush_static;
            end

            // start a walk
            if (walk_start_flush) begin
                walk_active  <= 1'b1;
                walk_kind    <= KIND_FLUSH;
                walk_set     <= 10'd0;
                host_pending <= 1'b0;
                host_running <= 1'b1;
            end else if (walk_start_sweep) begin
                walk_active <= 1'b1;
                walk_kind   <= KIND_SWEEP;
                walk_set    <= 10'd0;
                if (!sweep_trigger)
                    sweep_owed <= 1'b0;
            end

            // finish an op
            if (op_done) begin
                if (op_kind == KIND_HOST) begin
                    host_running <= 1'b0;
                    host_done    <= 1'b1;
                    host_error   <= op_refused;
                end
                if (op_kind != KIND_HOST && op_kind != KIND_LEARN) begin
                    if (op_last) begin
                        if (op_kind == KIND_CLEAR)
                            clearing <= 1'b0;
                        if (op_kind == KIND_FLUSH) begin
                            host_running <= 1'b0;
                            host_done    <= 1'b1;
                            host_error   <= 1'b0;
                        end
                    end
                end
            end

            if (state == S_DECIDE && op_kind == KIND_HOST && op_host == OP_READ) begin
                host_read_mac    <= {read_number[7:0], read_number[15:8], read_number[23:16],
                                     read_number[31:24], read_number[39:32], read_number[47:40]};
                host_read_port   <= read_entry[E_PORT +: 3];
                host_read_static <= read_entry[E_STATIC];
                host_read_valid  <= read_entry[E_VALID];
                host_read_age    <= read_entry[E_AGE +: 2];
            end

            // next op
            if (engine_read)
                state <= S_DATA;
            else if (state == S_DATA)
                state <= S_DECIDE;
            else if (state == S_DECIDE)
                state <= S_WRITE;
            else if (choose) begin
                state <= any_next ? (clear_next ? S_WRITE : S_READ) : S_IDLE;
                if (host_next) begin
                    host_pending <= 1'b0;
                    host_running <= 1'b1;
                end
                if (learn_next_op)
                    learn_next <= learn_pick + 3'd1;
                if (clear_next || walk_next) begin
                    walk_set <= walk_set + 10'd1;
                    if (walk_set == 10'd1023)
                        walk_active <= 1'b0;
                end
            end
        end

        if (choose) begin
            op_last           <= walk_set == 10'd1023;
            op_flush_port     <= cmd_flush_port;
            op_flush_one_port <= cmd_flush_one_port;
            op_flush_static   <= cmd_flush_static;
            op_host           <= cmd_op;
            op_way            <= cmd_index[1:0];
            op_static         <= cmd_static;
            op_valid          <= cmd_valid;
            if (clear_next) begin
                op_kind <= KIND_CLEAR;
                op_set  <= walk_set;
            end else if (host_next) begin
                op_kind    <= KIND_HOST;
                op_set     <= cmd_index[11:2];
                op_tag     <= tag_of(cmd_mac);
                op_port    <= cmd_port;
                op_refused <= cmd_op == OP_WRITE && cmd_valid &&
                              (cmd_mac[0] || set_of(cmd_mac) != cmd_index[11:2]);
            end else if (learn_next_op) begin
                op_kind    <= KIND_LEARN;
                op_set     <= learn_chosen_set;
                op_tag     <= learn_chosen_tag;
                op_port    <= learn_pick;
                op_static  <= 1'b0;
                op_refused <= 1'b0;
            end else begin
                op_kind    <= walk_kind;
                op_set     <= walk_set;
                op_refused <= 1'b0;
            end
        end

        if (state == S_DATA)
            for (i = 0; i < WAYS; i = i + 1) begin
                held[i]        <= data_copy ? data[3][i] : data[1][i];
                held_slices[i] <= data_copy ? lane_slices[3][i] : lane_slices[1][i];
            end

        // The clear writes without a read. Every other op writes what the
        // decision made of the set one cycle earlier.
        if (choose && clear_next) begin
            write_way  <= 4'b1111;
            write_drop <= 1'b0;
            for (i = 0; i < WAYS; i = i + 1)
                write_entry[i][E_VALID] <= 1'b0;
        end else if (state == S_DECIDE) begin
            write_way  <= decide_way;
            write_drop <= op_kind == KIND_LEARN && decide_drop;
            for (i = 0; i < WAYS; i = i + 1)
                write_entry[i] <= decide_entry[i];
        end
    end

endmodule
