// Address table of the switch: 1,024 sets of four ways in block RAM, read by
// two lookup lanes on port A and port B, and changed by one engine that owns
// port B whenever no lookup is waiting. Each input gets a fixed issue slot
// every four cycles and free slots go to whoever waits, so a lookup is issued
// within three cycles of its request and answered three cycles after issue.
// The engine runs one read, compare and write at a time for learns, host
// commands, the aging sweep and flushes, so none of them can race another.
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

    function [7:0] highest(input [7:0] bits);
        integer k;
        reg seen;
        begin
            seen = 1'b0;
            for (k = 7; k >= 0; k = k - 1) begin
                highest[k] = bits[k] && !seen;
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

    genvar w;

    // lookup requests, held from arrival until their compare
    reg  [PORTS-1:0] lookup_pending;
    reg  [9:0]       arrival_set   [0:PORTS-1];
    reg  [TAG_W-1:0] arrival_tag   [0:PORTS-1];
    reg  [PORTS-1:0] arrival_class;
    reg  [PORTS-1:0] arrival_group;
    reg  [9:0]       request_set   [0:PORTS-1];

    always @(*) begin : request_mux
        integer i;
        for (i = 0; i < PORTS; i = i + 1)
            request_set[i] = lookup_pending[i] ? arrival_set[i] : set_of(lookup_da[48*i +: 48]);
    end

    // issue slots
    reg  [7:0] owner_a;
    reg  [7:0] owner_b;
    wire [7:0] waiting       = lookup_pending | lookup_valid;
    wire       lookup_free   = !(|waiting);
    wire       owner_a_waits = |(waiting & owner_a);
    wire       owner_b_waits = |(waiting & owner_b);
    wire [7:0] spare_a       = lowest(waiting & ~owner_b);
    wire [7:0] spare_b       = highest(waiting & ~owner_a);
    wire [7:0] grant_a       = owner_a_waits ? owner_a : spare_a;
    wire [7:0] grant_b       = owner_b_waits ? owner_b : owner_a_waits ? spare_b : (spare_b & ~spare_a);
    wire       issue_a       = |grant_a;
    wire       issue_b       = |grant_b;

    always @(posedge clk) begin : request_hold
        integer i;
        if (rst) begin
            owner_a        <= 8'b0000_0001;
            owner_b        <= 8'b0000_0010;
            lookup_pending <= 0;
        end else begin
            owner_a        <= {owner_a[5:0], owner_a[7:6]};
            owner_b        <= {owner_b[5:0], owner_b[7:6]};
            lookup_pending <= waiting & ~grant_a & ~grant_b;
        end
        for (i = 0; i < PORTS; i = i + 1)
            if (lookup_valid[i]) begin
                arrival_set[i]   <= set_of(lookup_da[48*i +: 48]);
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
    wire             engine_read = (state == S_READ) && lookup_free;
    wire             engine_write;
    reg  [WAYS-1:0]  write_way;
    reg  [ENTRY_W-1:0] write_entry [0:WAYS-1];

    // Block RAM, one array per way. Port B writes only in cycles in which no
    // lookup waits, because a port A read that meets a port B write of the
    // same address returns undefined data.
    reg  [9:0] address_a;
    reg  [9:0] address_b;

    always @(*) begin : address_mux
        integer i;
        address_a = 10'd0;
        address_b = lookup_free ? op_set : 10'd0;
        for (i = 0; i < PORTS; i = i + 1) begin
            address_a = address_a | (grant_a[i] ? request_set[i] : 10'd0);
            address_b = address_b | (grant_b[i] ? request_set[i] : 10'd0);
        end
    end

    wire       read_b = issue_b || engine_read;
    reg  [ENTRY_W-1:0] data_a [0:WAYS-1];
    reg  [ENTRY_W-1:0] data_b [0:WAYS-1];

    generate
        for (w = 0; w < WAYS; w = w + 1) begin : g_way
            reg [ENTRY_W-1:0] memory [0:SETS-1];

            always @(posedge clk)
                if (issue_a)
                    data_a[w] <= memory[address_a];

            always @(posedge clk) begin
                if (engine_write && write_way[w])
                    memory[address_b] <= write_entry[w];
                if (read_b)
                    data_b[w] <= memory[address_b];
            end
        end
    endgenerate

    // lookup lanes: issue, compare, result
    reg  [1:0]       issued;
    reg  [2:0]       issued_index [0:1];
    reg              clearing;

    always @(posedge clk) begin
        issued          <= rst ? 2'b00 : {issue_b, issue_a};
        issued_index[0] <= encode(grant_a);
        issued_index[1] <= encode(grant_b);
    end

    // The tag is read from the arrival registers in the compare cycle. They
    // hold it until then because an input never has two lookups waiting.
    wire [TAG_W-1:0] lane_tag_a = arrival_tag[issued_index[0]];
    wire [TAG_W-1:0] lane_tag_b = issued[1] ? arrival_tag[issued_index[1]] : op_tag;

    reg  [4:0] slices [0:1][0:WAYS-1];
    reg  [1:0] compared;
    reg  [2:0] compared_index [0:1];
    reg  [1:0] compared_class;
    reg  [1:0] compared_flood;
    reg  [WAYS-1:0] compared_valid [0:1];
    reg  [2:0] compared_port [0:1][0:WAYS-1];
    wire [4:0] slices_b [0:WAYS-1];

    generate
        for (w = 0; w < WAYS; w = w + 1) begin : g_compare
            assign slices_b[w] = slices_equal(data_b[w][TAG_W-1:0], lane_tag_b);

            always @(posedge clk) begin
                slices[0][w]         <= slices_equal(data_a[w][TAG_W-1:0], lane_tag_a);
                slices[1][w]         <= slices_b[w];
                compared_valid[0][w] <= data_a[w][E_VALID];
                compared_valid[1][w] <= data_b[w][E_VALID];
                compared_port[0][w]  <= data_a[w][E_PORT +: 3];
                compared_port[1][w]  <= data_b[w][E_PORT +: 3];
            end
        end
    endgenerate

    always @(posedge clk) begin
        compared          <= rst ? 2'b00 : issued;
        compared_index[0] <= issued_index[0];
        compared_index[1] <= issued_index[1];
        compared_class    <= {arrival_class[issued_index[1]], arrival_class[issued_index[0]]};
        compared_flood    <= {arrival_group[issued_index[1]] | clearing, arrival_group[issued_index[0]] | clearing};
    end

    reg [7:0] lane_mask [0:1];
    reg       hit;
    reg [2:0] hit_port;

    always @(*) begin : lane_result
        integer lane, way;
        for (lane = 0; lane < 2; lane = lane + 1) begin
            hit      = 1'b0;
            hit_port = 3'd0;
            for (way = 0; way < WAYS; way = way + 1)
                if (compared_valid[lane][way] && &slices[lane][way]) begin
                    hit      = 1'b1;
                    hit_port = hit_port | compared_port[lane][way];
                end
            if (compared_flood[lane] || !hit)
                lane_mask[lane] = ~(8'd1 << compared_index[lane]);
            else if (hit_port == compared_index[lane])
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
                result_valid[i] <= (compared[0] && compared_index[0] == i[2:0]) ||
                                   (compared[1] && compared_index[1] == i[2:0]);
                if (compared[1] && compared_index[1] == i[2:0]) begin
                    result_class[i]       <= compared_class[1];
                    result_mask[8*i +: 8] <= lane_mask[1];
                end else if (compared[0] && compared_index[0] == i[2:0]) begin
                    result_class[i]       <= compared_class[0];
                    result_mask[8*i +: 8] <= lane_mask[0];
                end
            end
    end

    // learn requests
    reg  [PORTS-1:0] learn_pending;
    reg  [9:0]       learn_set [0:PORTS-1];
    reg  [TAG_W-1:0] learn_tag [0:PORTS-1];
    reg  [2:0]       learn_next;
    wire [7:0]       learn_turned  = (learn_pending >> learn_next) | (learn_pending << (4'd8 - {1'b0, learn_next}));
    wire [7:0]       learn_rotated = lowest(learn_turned);
    wire [7:0]       learn_chosen  = (learn_rotated << learn_next) | (learn_rotated >> (4'd8 - {1'b0, learn_next}));
    wire [2:0]       learn_pick    = encode(learn_chosen);
    reg  [9:0]       learn_chosen_set;
    reg  [TAG_W-1:0] learn_chosen_tag;

    always @(*) begin : learn_mux
        integer i;
        learn_chosen_set = 10'd0;
        learn_chosen_tag = {TAG_W{1'b0}};
        for (i = 0; i < PORTS; i = i + 1) begin
            learn_chosen_set = learn_chosen_set | (learn_chosen[i] ? learn_set[i] : 10'd0);
            learn_chosen_tag = learn_chosen_tag | (learn_chosen[i] ? learn_tag[i] : {TAG_W{1'b0}});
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
                learn_set[i] <= set_of(learn_sa[48*i +: 48]);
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
    wire learn_next_op = !clear_next && !host_next && |learn_pending;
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
    assign learn_taken = (choose && learn_next_op) ? learn_chosen : 8'd0;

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
            if (state == S_READ && lookup_free)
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
                held[i]        <= data_b[i];
                held_slices[i] <= slices_b[i];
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
