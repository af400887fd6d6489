// Replay engine of one port.
//
// Two replay_class instances hold the transmit side of each class and share
// the sequence-to-address table, whose read port is granted express replay,
// bulk replay, express release, bulk release in that order. Every tag runs
// through C1 here (decode, INIT epochs, renumbering) and C2 to C4 in the
// classes, and one SECDED decoder serves the ring reads of both. The receive side admits frames two cycles after their tag, keeps
// the ack numbers and asks for NAKs, and the resync state machine asks for
// INITs. A gate on each transmit stream drops the frames that have not
// started while the port is in resync, or that were queued before a
// renumbering or a rewind, and the rewind sends them again from the ring.
module replay_engine #(
    parameter DROP_IN_RESYNC = 1'b1,
    parameter NAK_TIMEOUT    = 2000,
    parameter REPLAY_TIMEOUT = 4000,
    parameter INIT_PERIOD    = 1000,
    parameter OUTPUT_BLOCK_RAM = 1'b1,
    // the stall requeue belongs to the switch, like the output buffer
    parameter REQUEUE        = OUTPUT_BLOCK_RAM,
    parameter STALL_TIMEOUT  = 1000
) (
    input  wire        clk,
    input  wire        rst,

    // fabric streams
    input  wire        fab_express_valid,
    output wire        fab_express_ready,
    input  wire [31:0] fab_express_data,
    input  wire        fab_express_first,
    input  wire        fab_express_last,
    input  wire [1:0]  fab_express_bytes,
    input  wire        fab_express_bad,
    input  wire        fab_bulk_valid,
    output wire        fab_bulk_ready,
    input  wire [31:0] fab_bulk_data,
    input  wire        fab_bulk_first,
    input  wire        fab_bulk_last,
    input  wire [1:0]  fab_bulk_bytes,
    input  wire        fab_bulk_bad,
    output wire        fab_express_room,
    output wire        fab_bulk_room,
    input  wire        fab_bulk_waiting,

    // transmit streams to the merge
    output wire        tx_express_valid,
    input  wire        tx_express_ready,
    output wire [31:0] tx_express_data,
    output wire        tx_express_first,
    output wire        tx_express_last,
    output wire [1:0]  tx_express_bytes,
    output wire        tx_express_bad,
    output wire        tx_bulk_valid,
    input  wire        tx_bulk_ready,
    output wire [31:0] tx_bulk_data,
    output wire        tx_bulk_first,
    output wire        tx_bulk_last,
    output wire [1:0]  tx_bulk_bytes,
    output wire        tx_bulk_bad,

    // from the receive MAC
    input  wire        rx_tag_valid,
    input  wire        rx_ctrl_valid,
    input  wire [63:0] rx_tag,
    input  wire        rx_end_valid,
    input  wire        rx_end_class,
    input  wire [1:0]  rx_end_status,

    // ingress queues
    input  wire [10:0] queue_free_express,
    input  wire [10:0] queue_free_bulk,
    output reg         rx_admit_valid,
    output reg         rx_admit,
    output reg         rx_admit_class,

    // transmit MAC
    output wire [11:0] ack_express,
    output wire [11:0] ack_bulk,
    output reg         nak_request,
    output reg         nak_class,
    output reg  [11:0] nak_seq,
    output reg         nak_noroom,
    input  wire        nak_sent,
    output reg         init_request,
    output reg  [7:0]  init_epoch,
    output reg  [7:0]  init_echo,
    output reg         init_lost,
    output reg         init_resync,
    input  wire        init_sent,

    // host and status
    input  wire        link_reset,
    input  wire        rx_clock_alive,
    input  wire        tx_paused,
    output wire        resync,
    output wire [7:0]  own_epoch,
    output wire [7:0]  peer_epoch,

    // counter increments, bit 1 express and bit 0 bulk where there are two
    output reg  [1:0]  inc_tx_replayed,
    output wire [1:0]  inc_replay_timeouts,
    output wire [1:0]  inc_ecc_corrected,
    output wire [1:0]  inc_ecc_uncorrectable,
    output wire [1:0]  inc_dropped_in_resync,
    output reg         inc_resyncs,
    output reg         inc_naks_received,
    output reg         inc_rx_out_of_sequence,
    output reg         inc_rx_refused,
    output wire        inc_stall_stomps,

    // a duplicate arrived, so our last ack may have been lost
    output reg         ack_renew,
    // our receive numbers restarted and the peer has not had the INIT that says so
    output reg         ack_hold
);

    localparam [2:0] TYPE_DATA = 3'd0,
                     TYPE_NAK  = 3'd2,
                     TYPE_INIT = 3'd3;

    // resync state
    reg        in_resync;
    // The epoch and lost keep their values through rst, so that a core reset
    // still shows the peer a new epoch and a second one keeps it. Only
    // configuration sets them. Epoch 0 means none yet: it is never recorded,
    // and the first INIT accepted gives us its echo plus one.
    /* verilator lint_off PROCASSINIT */
    reg [7:0]  epoch = 8'd0;
    reg        lost = 1'b0;
    /* verilator lint_on PROCASSINIT */
    reg [7:0]  peer_epoch_value;
    reg        peer_epoch_known;
    reg        clock_alive_seen;

    assign resync     = in_resync;
    assign own_epoch  = epoch;
    assign peer_epoch = peer_epoch_value;

    // C1: tag decode
    reg        c1_valid;
    // the tag CRC and the reserved bits are not used here
    /* verilator lint_off UNUSEDSIGNAL */
    reg [63:0] c1_tag;
    /* verilator lint_on UNUSEDSIGNAL */
    reg        c1_ctrl;
    reg        c1_init;
    reg        c1_epoch_same;
    reg        c1_echo_own;
    reg        c1_epoch_unset;

    // own link state lost: reset, host request
    reg         local_loss;
    wire        own_state_lost = local_loss || link_reset;

    // epochs as they will be in C1
    wire        peer_epoch_take       = c1_init && !c1_epoch_same && (c1_tag[11:4] != 8'd0);
    wire [7:0]  peer_epoch_value_next = rst ? 8'd0 : peer_epoch_take ? c1_tag[11:4] : peer_epoch_value;
    wire        peer_epoch_known_next = !rst && !own_state_lost && (peer_epoch_take || peer_epoch_known);
    wire        epoch_step;
    wire        epoch_settle;
    wire [7:0]  epoch_base = epoch_settle ? c1_tag[23:16] : epoch;
    wire [7:0]  epoch_sum  = epoch_base + 8'd1;
    wire [7:0]  epoch_next = !(epoch_step || epoch_settle) ? epoch
                             : (epoch_sum == 8'd0) ? 8'd1 : epoch_sum;

    // The epoch compares are made on the tag before C1, against the values
    // the epochs take at the same edge, to keep them off the transmit gate.
    wire c1_init_next       = rx_ctrl_valid && (rx_tag[2:0] == TYPE_INIT) && !rst;
    wire c1_epoch_same_next = peer_epoch_known_next && (rx_tag[11:4] == peer_epoch_value_next)
                              && (rx_tag[11:4] != 8'd0);

    always @(posedge clk) begin
        c1_valid      <= (rx_tag_valid || rx_ctrl_valid) && !rst;
        c1_ctrl       <= rx_ctrl_valid;
        c1_tag        <= rx_tag;
        c1_init       <= c1_init_next;
        c1_epoch_same <= c1_epoch_same_next;
        c1_echo_own   <= rx_tag[23:16] == epoch_next;
        c1_epoch_unset <= epoch_next == 8'd0;
    end

    wire [2:0]  c1_type       = c1_tag[2:0];
    wire        c1_nak        = c1_valid && c1_ctrl && (c1_type == TYPE_NAK);
    wire [7:0]  c1_epoch      = c1_tag[11:4];
    wire        c1_lost       = c1_tag[28];
    wire        c1_resync     = c1_tag[29];
    wire        c1_epoch_new  = !c1_epoch_same;
    wire        c1_renumber   = c1_init && c1_lost && c1_epoch_new;
    // The INIT that ends our resync rewinds even when its epoch is not new,
    // because frames that were due in resync were dropped unsent.
    wire        c1_leave      = c1_init && in_resync && c1_echo_own && !c1_epoch_unset;
    wire        c1_init_rewind = c1_init && (c1_epoch_new || c1_leave);

    wire        renumber = c1_renumber;
    wire        numbers_restart = c1_renumber || own_state_lost;

    // C2 towards the classes
    reg         c2_valid;
    reg [11:0]  c2_ack_express;
    reg [11:0]  c2_ack_bulk;
    reg [11:0]  c2_nak_seq;
    reg         c2_nak_express;
    reg         c2_noroom;
    reg         c2_nak;
    reg         c2_init_rewind;

    always @(posedge clk) begin
        c2_valid       <= c1_valid && !rst;
        c2_ack_express <= c1_tag[43:32];
        c2_ack_bulk    <= c1_tag[55:44];
        c2_nak_seq     <= c1_tag[15:4];
        c2_nak_express <= c1_tag[3];
        c2_noroom      <= c1_tag[27];
        c2_nak         <= c1_nak;
        c2_init_rewind <= c1_init_rewind;
    end

    // A rewind reaches rewind_pending of its class only at the end of C4, so
    // new frames are kept out from C1 to C4 to avoid one slipping in ahead of
    // the replay.
    wire [1:0] c1_rewinding = {c1_nak && c1_tag[3], c1_nak && !c1_tag[3]} | {2{c1_init_rewind}};
    wire [1:0] c2_rewinding = {c2_nak && c2_nak_express, c2_nak && !c2_nak_express} | {2{c2_init_rewind}};
    reg  [1:0] c3_rewinding;
    reg  [1:0] c4_rewinding;

    always @(posedge clk) begin
        c3_rewinding <= rst ? 2'b00 : c2_rewinding;
        c4_rewinding <= rst ? 2'b00 : c3_rewinding;
    end

    wire [1:0] rewind_in_flight = c1_rewinding | c2_rewinding | c3_rewinding | c4_rewinding;
    wire       express_take_held = fab_express_first && rewind_in_flight[1];
    wire       bulk_take_held    = fab_bulk_first && rewind_in_flight[0];
    wire       express_fabric_ready, bulk_fabric_ready;
    wire [1:0] header_held;

    assign fab_express_ready = express_fabric_ready && !express_take_held;
    assign fab_bulk_ready    = bulk_fabric_ready && !bulk_take_held;

    // class outputs, before the transmit gate
    wire        class_express_valid, class_express_first, class_express_last, class_express_bad;
    wire [31:0] class_express_data;
    wire [1:0]  class_express_bytes;
    wire        class_bulk_valid, class_bulk_first, class_bulk_last, class_bulk_bad;
    wire [31:0] class_bulk_data;
    wire [1:0]  class_bulk_bytes;
    wire        class_express_ready, class_bulk_ready;

    // sequence-to-address table, bulk in 0 to 127 and express in 128 to 255
    wire        express_read_replay, express_read_release, bulk_read_replay, bulk_read_release;
    wire [6:0]  express_read_index, bulk_read_index;
    wire        express_write_request, bulk_write_request;
    wire [6:0]  express_write_index, bulk_write_index;
    wire [21:0] express_write_data, bulk_write_data;
    reg  [21:0] table_read_data;
    (* no_rw_check *) reg [21:0] table_mem [0:255];

    wire express_read_grant = express_read_replay
                              || (express_read_release && !bulk_read_replay);
    wire bulk_read_grant    = !express_read_replay
                              && (bulk_read_replay || (bulk_read_release && !express_read_release));
    wire express_write_grant = express_write_request;
    wire bulk_write_grant    = !express_write_request;

    wire [7:0] table_read_addr  = express_read_grant ? {1'b1, express_read_index}
                                                     : {1'b0, bulk_read_index};
    wire       table_write      = express_write_request || bulk_write_request;
    wire [7:0] table_write_addr = express_write_request ? {1'b1, express_write_index}
                                                        : {1'b0, bulk_write_index};
    wire [21:0] table_write_data = express_write_request ? express_write_data : bulk_write_data;

    always @(posedge clk) begin
        if (table_write)
            table_mem[table_write_addr] <= table_write_data;
        table_read_data <= table_mem[table_read_addr];
    end

    // Shared SECDED decoder. It takes a ring word every other cycle and gives
    // its two halves on the next two cycles, so a read is granted only after
    // a cycle without one. A class replaying alone reads at twice the line's
    // rate. When both want a read, the grant goes to the class that did not
    // have the last one, so each gets at least the line's rate. Bulk cannot
    // just take the cycles that express leaves, because the gate drains a
    // dropped express replay at a word a cycle, and a bulk frame that the
    // merge has started would run dry meanwhile.
    wire        express_read_want, bulk_read_want;
    wire        express_decode_valid, bulk_decode_valid;
    wire [71:0] express_decode_code, bulk_decode_code;
    wire        decoded_valid, decoded_corrected, decoded_uncorrectable;
    wire [31:0] decoded_data;
    reg         read_taken;
    reg         express_read_last;
    reg         decoding_express;

    wire express_read_slot = !read_taken && !(bulk_read_want && express_read_last);
    wire bulk_read_slot    = !read_taken && !(express_read_want && !express_read_last);
    wire express_read      = express_read_want && express_read_slot;
    wire bulk_read         = bulk_read_want && bulk_read_slot;

    always @(posedge clk) begin
        read_taken       <= !rst && (express_read || bulk_read);
        decoding_express <= express_decode_valid;
        if (rst)
            express_read_last <= 1'b0;
        else if (express_read || bulk_read)
            express_read_last <= express_read;
    end

    // the decoder reads the code again in the cycle after in_valid
    wire express_code_select = express_decode_valid || (decoded_valid && decoding_express);

    secded72_dec decoder (
        .clk(clk), .in_valid(express_decode_valid || bulk_decode_valid),
        .code(express_code_select ? express_decode_code : bulk_decode_code),
        .out_valid(decoded_valid), .data(decoded_data),
        .corrected(decoded_corrected), .uncorrectable(decoded_uncorrectable)
    );

    // The waiting flag crosses the die from the crossbar, so it is registered here
    reg bulk_waiting;
    always @(posedge clk)
        bulk_waiting <= fab_bulk_waiting && !rst;

    // transmit classes
    wire express_timeout_resync, bulk_timeout_resync;
    wire [1:0] class_replayed;
    wire [1:0] class_rewound;
    wire [1:0] replayed_next;
    wire [1:0] rewound_next;
    wire [1:0] withheld_next;
    wire       express_sending;
    // the bulk class holds no other class's timer, and express is never requeued
    /* verilator lint_off UNUSEDSIGNAL */
    wire       bulk_sending;
    wire       express_stall_stomp;
    /* verilator lint_on UNUSEDSIGNAL */

    replay_class #(.EXPRESS(1'b1), .REPLAY_TIMEOUT(REPLAY_TIMEOUT), .DROP_IN_RESYNC(DROP_IN_RESYNC),
                  .OUTPUT_BLOCK_RAM(OUTPUT_BLOCK_RAM)) express_class (
        .clk(clk), .rst(rst), .tx_paused(tx_paused), .line_busy(1'b0), .frame_waiting(1'b0),
        .fab_valid(fab_express_valid && !express_take_held), .fab_ready(express_fabric_ready),
        .fab_data(fab_express_data), .fab_first(fab_express_first),
        .fab_last(fab_express_last), .fab_bytes(fab_express_bytes), .fab_bad(fab_express_bad),
        .tx_valid(class_express_valid), .tx_ready(class_express_ready),
        .tx_data(class_express_data), .tx_first(class_express_first),
        .tx_last(class_express_last), .tx_bytes(class_express_bytes), .tx_bad(class_express_bad),
        .tag_valid(c2_valid), .tag_ack(c2_ack_express),
        .tag_rewind((c2_nak && c2_nak_express) || c2_init_rewind),
        .tag_rewind_to_ack(c2_init_rewind), .tag_nak_seq(c2_nak_seq),
        .tag_noroom(c2_noroom), .renumber(renumber), .discard(own_state_lost), .in_resync(in_resync),
        .table_read_replay(express_read_replay), .table_read_release(express_read_release),
        .table_read_index(express_read_index), .table_read_grant(express_read_grant),
        .table_read_data(table_read_data),
        .table_write_request(express_write_request), .table_write_index(express_write_index),
        .table_write_data(express_write_data), .table_write_grant(express_write_grant),
        .read_want(express_read_want), .read_slot(express_read_slot),
        .decode_valid(express_decode_valid), .decode_code(express_decode_code),
        .decoded_valid(decoded_valid && decoding_express), .decoded_data(decoded_data),
        .decoded_corrected(decoded_corrected), .decoded_uncorrectable(decoded_uncorrectable),
        .room(fab_express_room), .sending(express_sending),
        .header_held(header_held[1]),
        .inc_tx_replayed(class_replayed[1]), .inc_replay_timeout(inc_replay_timeouts[1]),
        .inc_ecc_corrected(inc_ecc_corrected[1]), .inc_ecc_uncorrectable(inc_ecc_uncorrectable[1]),
        .inc_dropped_in_resync(inc_dropped_in_resync[1]), .inc_stall_stomp(express_stall_stomp),
        .timeout_resync(express_timeout_resync), .rewound(class_rewound[1]),
        .rewound_next(rewound_next[1]), .replayed_next(replayed_next[1]), .withheld_next(withheld_next[1])
    );

    replay_class #(.EXPRESS(1'b0), .REPLAY_TIMEOUT(REPLAY_TIMEOUT), .DROP_IN_RESYNC(DROP_IN_RESYNC),
                  .OUTPUT_BLOCK_RAM(OUTPUT_BLOCK_RAM), .REQUEUE(REQUEUE), .STALL_TIMEOUT(STALL_TIMEOUT)) bulk_class (
        .clk(clk), .rst(rst), .tx_paused(tx_paused), .line_busy(express_sending), .frame_waiting(bulk_waiting),
        .fab_valid(fab_bulk_valid && !bulk_take_held), .fab_ready(bulk_fabric_ready),
        .fab_data(fab_bulk_data), .fab_first(fab_bulk_first),
        .fab_last(fab_bulk_last), .fab_bytes(fab_bulk_bytes), .fab_bad(fab_bulk_bad),
        .tx_valid(class_bulk_valid), .tx_ready(class_bulk_ready),
        .tx_data(class_bulk_data), .tx_first(class_bulk_first),
        .tx_last(class_bulk_last), .tx_bytes(class_bulk_bytes), .tx_bad(class_bulk_bad),
        .tag_valid(c2_valid), .tag_ack(c2_ack_bulk),
        .tag_rewind((c2_nak && !c2_nak_express) || c2_init_rewind),
        .tag_rewind_to_ack(c2_init_rewind), .tag_nak_seq(c2_nak_seq),
        .tag_noroom(c2_noroom), .renumber(renumber), .discard(own_state_lost), .in_resync(in_resync),
        .table_read_replay(bulk_read_replay), .table_read_release(bulk_read_release),
        .table_read_index(bulk_read_index), .table_read_grant(bulk_read_grant),
        .table_read_data(table_read_data),
        .table_write_request(bulk_write_request), .table_write_index(bulk_write_index),
        .table_write_data(bulk_write_data), .table_write_grant(bulk_write_grant),
        .read_want(bulk_read_want), .read_slot(bulk_read_slot),
        .decode_valid(bulk_decode_valid), .decode_code(bulk_decode_code),
        .decoded_valid(decoded_valid && !decoding_express), .decoded_data(decoded_data),
        .decoded_corrected(decoded_corrected), .decoded_uncorrectable(decoded_uncorrectable),
        .room(fab_bulk_room), .sending(bulk_sending),
        .header_held(header_held[0]),
        .inc_tx_replayed(class_replayed[0]), .inc_replay_timeout(inc_replay_timeouts[0]),
        .inc_ecc_corrected(inc_ecc_corrected[0]), .inc_ecc_uncorrectable(inc_ecc_uncorrectable[0]),
        .inc_dropped_in_resync(inc_dropped_in_resync[0]), .inc_stall_stomp(inc_stall_stomps),
        .timeout_resync(bulk_timeout_resync), .rewound(class_rewound[0]),
        .rewound_next(rewound_next[0]), .replayed_next(replayed_next[0]), .withheld_next(withheld_next[0])
    );

    // receive side, index 1 express and 0 bulk
    reg [11:0] expected [0:1];
    reg [11:0] acked [0:1];
    reg [1:0]  frame_open;
    reg [11:0] frame_seq [0:1];

    assign ack_express = acked[1];
    assign ack_bulk    = acked[0];

    // Admission stage 1, registered with the tag. A frame of L bytes needs
    // ceil(L / 4) queue words, and free >= ceil(L / 4) is tested as
    // 4 free >= L to save the adder.
    wire [10:0] tag_length = rx_tag[26:16];
    wire        tag_class  = rx_tag[3];
    reg         a1_valid;
    reg         a1_class;
    reg [11:0]  a1_seq;
    reg         a1_room;
    reg [10:0]  a1_length;

    always @(posedge clk) begin
        a1_valid <= rx_tag_valid && (rx_tag[2:0] == TYPE_DATA) && !rst;
        a1_class <= tag_class;
        a1_seq   <= rx_tag[15:4];
        a1_length <= tag_length;
        a1_room  <= {(tag_class ? queue_free_express : queue_free_bulk), 2'b00} >= {2'b00, tag_length};
    end

    wire [11:0] a1_distance = a1_seq - expected[a1_class];
    wire        a1_in_order = (a1_distance == 12'd0);
    wire        a1_ahead    = !a1_in_order && !a1_distance[11];
    // a port in resync drops every data frame and asks for no NAK
    wire        a1_open     = a1_valid && !in_resync;
    wire        a1_admit    = a1_open && a1_in_order && a1_room;
    wire        a1_refuse   = a1_open && a1_in_order && !a1_room;

    // NAK state per class
    reg [1:0]  nak_want;
    reg [1:0]  nak_out;
    reg [1:0]  nak_want_noroom;
    reg [10:0] nak_length [0:1];
    reg [1:0]  nak_timing;
    wire [1:0] nak_timer_last;

    genvar t;
    generate
        for (t = 0; t < 2; t = t + 1) begin : g_nak_timer
            replay_timer #(.PERIOD(NAK_TIMEOUT)) nak_timer (
                .clk(clk), .clear(rst || !nak_timing[t] || nak_timer_last[t]), .step(1'b1),
                .last(nak_timer_last[t])
            );
        end
    endgenerate

    // A NAK asked for by the admission decision is written one cycle later,
    // so that the sequence compare does not reach the NAK registers. Frames
    // of one class are far more than a cycle apart, so nothing else writes
    // that class's NAK state in between.
    //
    // Every NAK asks for the expected number of its class as it stands while
    // the NAK waits (a failed end first sets expected back to the frame), so
    // the number is taken from expected when the NAK is presented.
    reg        a2_nak;
    reg        a2_class;
    reg        a2_noroom;
    reg [10:0] a2_length;

    always @(posedge clk) begin
        a2_nak    <= !rst && (a1_refuse || (a1_open && a1_ahead && !nak_out[a1_class]));
        a2_class  <= a1_class;
        a2_noroom <= a1_refuse;
        a2_length <= a1_length;
    end

    wire end_failed = rx_end_valid && frame_open[rx_end_class] && (rx_end_status == 2'd2);
    wire end_good   = rx_end_valid && frame_open[rx_end_class] && (rx_end_status != 2'd2);

    // resync causes
    wire clock_lost   = clock_alive_seen && !rx_clock_alive;
    wire enter_resync = own_state_lost
                        || (!in_resync && (clock_lost || express_timeout_resync || bulk_timeout_resync));
    // A reset of our own link state steps the epoch unless lost is still set
    // from an earlier one; the other causes step it only from normal operation.
    assign epoch_step   = !rst && (epoch != 8'd0)
                          && (own_state_lost ? !lost : (enter_resync && !in_resync));
    assign epoch_settle = !rst && c1_init && c1_epoch_unset;
    reg  init_want;
    wire init_timer_last;
    integer c;

    replay_timer #(.PERIOD(INIT_PERIOD)) init_timer (
        .clk(clk), .clear(rst || enter_resync || (in_resync && init_timer_last)), .step(in_resync),
        .last(init_timer_last)
    );

    always @(posedge clk) begin
        if (rst) begin
            local_loss             <= 1'b1;
            in_resync              <= 1'b0;
            peer_epoch_known       <= 1'b0;
            peer_epoch_value       <= 8'd0;
            clock_alive_seen       <= 1'b0;
            frame_open             <= 2'b00;
            nak_want               <= 2'b00;
            nak_out                <= 2'b00;
            nak_timing             <= 2'b00;
            nak_request            <= 1'b0;
            init_want              <= 1'b0;
            init_request           <= 1'b0;
            ack_hold               <= 1'b1;
            rx_admit_valid         <= 1'b0;
            inc_resyncs            <= 1'b0;
            inc_naks_received      <= 1'b0;
            inc_rx_out_of_sequence <= 1'b0;
            inc_rx_refused         <= 1'b0;
            for (c = 0; c < 2; c = c + 1) begin
                expected[c]  <= 12'd0;
                acked[c]     <= 12'd0;
            end
        end else begin
            local_loss       <= 1'b0;
            clock_alive_seen <= rx_clock_alive;

            // NAK presentation, express first; an event in this cycle sets its want again
            if (nak_request) begin
                if (nak_sent) begin
                    nak_request <= 1'b0;
                    if (nak_out[nak_class])
                        nak_timing[nak_class] <= 1'b1;
                end
            end else if (nak_want[1] || nak_want[0]) begin
                nak_request          <= 1'b1;
                nak_class            <= nak_want[1];
                nak_seq              <= nak_want[1] ? expected[1] : expected[0];
                nak_noroom           <= nak_want[1] ? nak_want_noroom[1] : nak_want_noroom[0];
                nak_want[nak_want[1]] <= 1'b0;
            end

            // admission decision, two cycles after the tag
            rx_admit_valid         <= a1_valid;
            rx_admit               <= a1_admit;
            rx_admit_class         <= a1_class;
            inc_rx_out_of_sequence <= a1_open && !a1_in_order;
            ack_renew              <= a1_valid && !a1_in_order && !a1_ahead && !in_resync;
            inc_rx_refused         <= a1_refuse;
            inc_naks_received      <= c1_nak;
            if (a2_nak && !in_resync) begin
                nak_want[a2_class]        <= 1'b1;
                nak_out[a2_class]         <= 1'b1;
                nak_timing[a2_class]      <= 1'b0;
                nak_want_noroom[a2_class] <= a2_noroom;
                nak_length[a2_class]      <= a2_length;
            end
            if (a1_admit) begin
                expected[a1_class]   <= a1_seq + 12'd1;
                frame_open[a1_class] <= 1'b1;
                frame_seq[a1_class]  <= a1_seq;
                nak_out[a1_class]    <= 1'b0;
                nak_want[a1_class]   <= 1'b0;
                nak_timing[a1_class] <= 1'b0;
            end

            // Frame ends. While a frame is open, expected is its number plus
            // one, so the ack is copied from there without an incrementer.
            if (end_good) begin
                acked[rx_end_class]      <= expected[rx_end_class];
                frame_open[rx_end_class] <= 1'b0;
            end else if (end_failed) begin
                expected[rx_end_class]   <= frame_seq[rx_end_class];
                frame_open[rx_end_class] <= 1'b0;
                if (!in_resync) begin
                    nak_want[rx_end_class]        <= 1'b1;
                    nak_out[rx_end_class]         <= 1'b1;
                    nak_timing[rx_end_class]      <= 1'b0;
                    nak_want_noroom[rx_end_class] <= 1'b0;
                end
            end else if (rx_end_valid) begin
                frame_open[rx_end_class] <= 1'b0;
            end

            // NAK timeout repeats
            for (c = 0; c < 2; c = c + 1) begin
                if (nak_timing[c] && nak_timer_last[c]) begin
                    nak_timing[c]      <= 1'b0;
                    nak_want[c]        <= 1'b1;
                    nak_want_noroom[c] <= nak_want_noroom[c]
                                          && ({(c == 1 ? queue_free_express : queue_free_bulk), 2'b00}
                                              < {2'b00, nak_length[c]});
                end
            end

            // INIT received
            if (c1_init) begin
                if (c1_epoch_new && c1_epoch != 8'd0) begin
                    peer_epoch_value <= c1_epoch;
                    peer_epoch_known <= 1'b1;
                end
                if (c1_resync || c1_epoch_unset)
                    init_want <= 1'b1;
                if (c1_leave) begin
                    in_resync <= 1'b0;
                    lost      <= 1'b0;
                end
            end

            // receive numbers restart at zero when either side lost its state
            if (numbers_restart) begin
                for (c = 0; c < 2; c = c + 1) begin
                    expected[c] <= 12'd0;
                    acked[c]    <= 12'd0;
                end
                frame_open <= 2'b00;
                nak_want   <= 2'b00;
                nak_out    <= 2'b00;
                nak_timing <= 2'b00;
            end

            // resync entry
            inc_resyncs <= enter_resync && !in_resync;
            // A reset of our link state forgets the peer's epoch; a clock
            // loss does not.
            if (local_loss || link_reset)
                peer_epoch_known <= 1'b0;
            epoch <= epoch_next;
            // A NAK not yet started is withdrawn. One already on the line still
            // ends, and its nak_sent is then ignored.
            if (enter_resync) begin
                in_resync   <= 1'b1;
                nak_request <= 1'b0;
                nak_want    <= 2'b00;
                nak_out     <= 2'b00;
                nak_timing  <= 2'b00;
                init_want   <= 1'b1;
                if (local_loss || link_reset)
                    lost <= 1'b1;
            end else if (in_resync && init_timer_last) begin
                init_want <= 1'b1;
            end

            // INIT presentation
            if (init_request) begin
                if (init_sent)
                    init_request <= 1'b0;
                if (init_sent && init_lost)
                    ack_hold <= 1'b0;
            end else if (init_want && !enter_resync) begin
                init_request <= 1'b1;
                init_want    <= 1'b0;
                init_epoch   <= epoch;
                init_echo    <= peer_epoch_known ? peer_epoch_value : 8'd0;
                init_lost    <= lost;
                init_resync  <= in_resync;
            end

            // After a reset of our link state the transmit MAC repeats the acks
            // of its last tag until an INIT with lost has gone, because the
            // peer reads acks in the old numbering until it has that INIT.
            if (own_state_lost)
                ack_hold <= 1'b1;
        end
    end

    // transmit gate
    wire [1:0] stale_event = {2{c1_init_rewind || local_loss || link_reset}} | class_rewound;
    reg  [1:0] stale_event_seen;
    reg  [1:0] header_taken;
    reg  [1:0] discarding;
    reg  [1:0] drop_due;
    reg  [3:0] queued_headers [0:1];
    reg  [3:0] stale_headers [0:1];

    wire [1:0] class_valid = {class_express_valid, class_bulk_valid};
    wire [1:0] class_first = {class_express_first, class_bulk_first};
    wire [1:0] class_last  = {class_express_last, class_bulk_last};
    wire [1:0] tx_ready    = {tx_express_ready, tx_bulk_ready};

    // Headers enter a class FIFO from the fabric (unless dropped in resync or
    // held for a replay) or from a replay. Both are seen one cycle late, which
    // is early enough because the FIFO adds a cycle.
    wire [1:0] header_pushed = (header_taken & ~inc_dropped_in_resync & ~header_held) | class_replayed;
    wire [3:0] queued_now [0:1];
    wire [3:0] stale_now [0:1];
    wire [1:0] head_header  = class_valid & class_first;
    wire [1:0] head_drop    = head_header & drop_due;
    wire [1:0] pass_through = class_valid & ~(discarding | head_drop);
    wire [1:0] class_ready  = discarding | head_drop | tx_ready;
    wire [1:0] header_popped = head_header & class_ready;
    wire [1:0] head_replay   = {class_express_data[24], class_bulk_data[24]};

    // next state of the gate terms
    wire       in_resync_next    = !rst && (enter_resync || (in_resync && !c1_leave));
    wire [1:0] event_seen_next   = rst ? 2'b00 : stale_event;
    wire [1:0] header_taken_next = rst ? 2'b00 : {fab_express_valid && fab_express_ready && fab_express_first,
                                                  fab_bulk_valid && fab_bulk_ready && fab_bulk_first};
    wire [1:0] pushed_next       = (header_taken_next & ~withheld_next) | replayed_next;
    wire [3:0] stale_next [0:1];
    wire [1:0] drop_due_next;

    genvar k;
    generate
        for (k = 0; k < 2; k = k + 1) begin : g_gate
            assign queued_now[k] = queued_headers[k] + {3'd0, header_pushed[k]};
            assign stale_now[k]  = stale_headers[k] + {3'd0, stale_event_seen[k] && header_pushed[k]};
            assign stale_next[k] = rst ? 4'd0
                                   : stale_event[k] ? queued_now[k] - {3'd0, header_popped[k]}
                                   : stale_now[k] - {3'd0, head_drop[k]};

            // The drop decision is a register built from the next values of its
            // terms, because the class valid reaches the transmit MAC through it.
            // c1_leave is left out because it implies in_resync.
            assign drop_due_next[k] = in_resync_next || (c1_init_next && !c1_epoch_same_next) || rewound_next[k]
                                      || stale_next[k] != 4'd0 || (event_seen_next[k] && pushed_next[k]);
        end
    endgenerate

`ifdef FORMAL
    // registered drop decision against its terms
    reg formal_started = 1'b0;

    always @(posedge clk)
        formal_started <= 1'b1;

    always @(*)
        if (formal_started)
            assert (drop_due == ({2{in_resync || (c1_init && c1_epoch_new)}} | class_rewound
                                 | {stale_headers[1] != 4'd0, stale_headers[0] != 4'd0}
                                 | (stale_event_seen & header_pushed)));
`endif

    assign class_express_ready = class_ready[1];
    assign class_bulk_ready    = class_ready[0];

    assign tx_express_valid = pass_through[1];
    assign tx_express_data  = class_express_data;
    assign tx_express_first = class_express_first;
    assign tx_express_last  = class_express_last;
    assign tx_express_bytes = class_express_bytes;
    assign tx_express_bad   = class_express_bad;
    assign tx_bulk_valid    = pass_through[0];
    assign tx_bulk_data     = class_bulk_data;
    assign tx_bulk_first    = class_bulk_first;
    assign tx_bulk_last     = class_bulk_last;
    assign tx_bulk_bytes    = class_bulk_bytes;
    assign tx_bulk_bad      = class_bulk_bad;

    // Frames queued before a renumbering or a rewind of their class carry
    // numbers that are stale or about to be replayed anyway, so they are
    // dropped unsent like the frames due in resync. A NAK or timeout rewind
    // therefore sends its replay ahead of every new frame that was waiting.
    integer g;

    always @(posedge clk) begin
        if (rst) begin
            inc_tx_replayed  <= 2'b00;
            stale_event_seen <= 2'b00;
            header_taken     <= 2'b00;
            discarding       <= 2'b00;
            drop_due         <= 2'b00;
            for (g = 0; g < 2; g = g + 1) begin
                queued_headers[g] <= 4'd0;
                stale_headers[g]  <= 4'd0;
            end
        end else begin
            // a replayed header counts only once the merge takes it
            inc_tx_replayed  <= head_header & pass_through & tx_ready & head_replay;
            stale_event_seen <= stale_event;
            header_taken     <= header_taken_next;
            drop_due         <= drop_due_next;
            for (g = 0; g < 2; g = g + 1) begin
                queued_headers[g] <= queued_now[g] - {3'd0, header_popped[g]};
                stale_headers[g]  <= stale_next[g];
                if (class_valid[g] && class_ready[g] && class_last[g])
                    discarding[g] <= 1'b0;
                else if (head_drop[g])
                    discarding[g] <= 1'b1;
            end
        end
    end

endmodule
