// Unit testbench of replay_engine: new frames, acks, NAKs, replays, ECC and resync
module tb_replay_engine;

    localparam NAK_TIMEOUT    = 200;
    localparam REPLAY_TIMEOUT = 6000;
    localparam INIT_PERIOD    = 150;
    localparam STALL_TIMEOUT  = 1000;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #8 clk = !clk;

    // fabric side, index 1 express and 0 bulk
    reg  [1:0]  fab_valid;
    wire [1:0]  fab_ready;
    reg  [31:0] fab_data [0:1];
    reg  [1:0]  fab_first;
    reg  [1:0]  fab_last;
    reg  [1:0]  fab_bytes [0:1];
    reg  [1:0]  fab_bad;

    wire [1:0]  tx_valid;
    reg  [1:0]  tx_ready;
    wire [31:0] tx_data [0:1];
    wire [1:0]  tx_first;
    wire [1:0]  tx_last;
    wire [1:0]  tx_bytes [0:1];
    wire [1:0]  tx_bad;

    reg         rx_tag_valid, rx_ctrl_valid;
    reg  [63:0] rx_tag;
    reg         rx_end_valid, rx_end_class;
    reg  [1:0]  rx_end_status;
    reg  [10:0] queue_free_express, queue_free_bulk;
    wire        rx_admit_valid, rx_admit, rx_admit_class;
    wire [11:0] ack_express, ack_bulk;
    wire        nak_request, nak_class, nak_noroom;
    wire [11:0] nak_seq;
    reg         nak_sent;
    wire        init_request, init_lost, init_resync;
    wire [7:0]  init_epoch, init_echo;
    reg         init_sent;
    reg         link_reset, rx_clock_alive;
    reg         bulk_waiting;
    wire        inc_stall_stomps;
    wire        resync;
    wire [7:0]  own_epoch, peer_epoch;
    wire [1:0]  inc_tx_replayed, inc_replay_timeouts, inc_ecc_corrected, inc_ecc_uncorrectable, inc_dropped_in_resync;
    wire        inc_resyncs, inc_naks_received, inc_rx_out_of_sequence, inc_rx_refused, ack_renew;

    replay_engine #(
        .NAK_TIMEOUT(NAK_TIMEOUT), .REPLAY_TIMEOUT(REPLAY_TIMEOUT), .INIT_PERIOD(INIT_PERIOD),
        .REQUEUE(1'b1), .STALL_TIMEOUT(STALL_TIMEOUT)
    ) dut (
        .clk(clk), .rst(rst),
        .fab_express_valid(fab_valid[1]), .fab_express_ready(fab_ready[1]),
        .fab_express_data(fab_data[1]), .fab_express_first(fab_first[1]),
        .fab_express_last(fab_last[1]), .fab_express_bytes(fab_bytes[1]), .fab_express_bad(fab_bad[1]),
        .fab_bulk_valid(fab_valid[0]), .fab_bulk_ready(fab_ready[0]),
        .fab_bulk_data(fab_data[0]), .fab_bulk_first(fab_first[0]),
        .fab_bulk_last(fab_last[0]), .fab_bulk_bytes(fab_bytes[0]), .fab_bulk_bad(fab_bad[0]),
        .fab_bulk_waiting(bulk_waiting),
        .tx_express_valid(tx_valid[1]), .tx_express_ready(tx_ready[1]),
        .tx_express_data(tx_data[1]), .tx_express_first(tx_first[1]),
        .tx_express_last(tx_last[1]), .tx_express_bytes(tx_bytes[1]), .tx_express_bad(tx_bad[1]),
        .tx_bulk_valid(tx_valid[0]), .tx_bulk_ready(tx_ready[0]),
        .tx_bulk_data(tx_data[0]), .tx_bulk_first(tx_first[0]),
        .tx_bulk_last(tx_last[0]), .tx_bulk_bytes(tx_bytes[0]), .tx_bulk_bad(tx_bad[0]),
        .rx_tag_valid(rx_tag_valid), .rx_ctrl_valid(rx_ctrl_valid), .rx_tag(rx_tag),
        .rx_end_valid(rx_end_valid), .rx_end_class(rx_end_class), .rx_end_status(rx_end_status),
        .queue_free_express(queue_free_express), .queue_free_bulk(queue_free_bulk),
        .rx_admit_valid(rx_admit_valid), .rx_admit(rx_admit), .rx_admit_class(rx_admit_class),
        .ack_express(ack_express), .ack_bulk(ack_bulk),
        .nak_request(nak_request), .nak_class(nak_class), .nak_seq(nak_seq), .nak_noroom(nak_noroom),
        .nak_sent(nak_sent),
        .init_request(init_request), .init_epoch(init_epoch), .init_echo(init_echo),
        .init_lost(init_lost), .init_resync(init_resync), .init_sent(init_sent),
        .link_reset(link_reset), .rx_clock_alive(rx_clock_alive), .tx_paused(1'b0),
        .resync(resync), .own_epoch(own_epoch), .peer_epoch(peer_epoch),
        .inc_tx_replayed(inc_tx_replayed), .inc_replay_timeouts(inc_replay_timeouts),
        .inc_ecc_corrected(inc_ecc_corrected), .inc_ecc_uncorrectable(inc_ecc_uncorrectable),
        .inc_dropped_in_resync(inc_dropped_in_resync), .inc_resyncs(inc_resyncs),
        .inc_naks_received(inc_naks_received), .inc_rx_out_of_sequence(inc_rx_out_of_sequence),
        .inc_rx_refused(inc_rx_refused), .inc_stall_stomps(inc_stall_stomps), .ack_renew(ack_renew)
    );

    integer errors = 0;

    task fail;
        input [8*80-1:0] text;
        begin
            errors = errors + 1;
            $display("FAIL %0t: %0s", $time, text);
        end
    endtask

    // scoreboard: frame sent under each sequence number of each class
    reg [15:0] frame_id  [0:1][0:4095];
    reg [10:0] frame_len [0:1][0:4095];
    reg        frame_bad [0:1][0:4095];
    integer    next_id;

    // every header seen on the transmit streams, in order
    reg [11:0] seen_seq    [0:1][0:1023];
    reg        seen_replay [0:1][0:1023];
    integer    seen_count  [0:1];
    integer    word_index  [0:1];
    reg [11:0] cur_seq     [0:1];
    reg [10:0] cur_len     [0:1];
    reg [1:0]  ecc_bad_expected;
    integer    replayed_count [0:1];
    integer    replay_mark;
    reg [7:0]  epoch_mark;
    reg [11:0] gate_seq;
    integer    timeout_count, corrected_count, uncorrectable_count, resync_count;

    function [31:0] word_value;
        input [15:0] id;
        input integer index;
        begin
            word_value = {id, index[15:0]};
        end
    endfunction

    // transmit checker; the failed last word of a stall stomp closes its frame early
    integer k;
    reg     stall_close;
    integer stall_stomp_count;
    always @(posedge clk) begin
        if (!rst && dut.bulk_class.stall_stomp)
            stall_close = 1'b1;
        if (!rst && inc_stall_stomps)
            stall_stomp_count = stall_stomp_count + 1;
        for (k = 0; k < 2; k = k + 1) begin
            if (!rst && tx_valid[k] && tx_ready[k]) begin
                if (k == 0 && stall_close && !tx_first[k] && tx_last[k]) begin
                    if (!tx_bad[k] || tx_data[k] != 32'd0 || tx_bytes[k] != 2'd3)
                        fail("stall stomp not closed with a failed last word");
                    if (word_index[k] < 0)
                        fail("stall stomp closes no frame");
                    stall_close = 1'b0;
                    word_index[k] = -1;
                end else if (tx_first[k]) begin
                    if (word_index[k] != -1)
                        fail("header inside a frame");
                    cur_seq[k] = tx_data[k][23:12];
                    cur_len[k] = tx_data[k][10:0];
                    seen_seq[k][seen_count[k]]    = tx_data[k][23:12];
                    seen_replay[k][seen_count[k]] = tx_data[k][24];
                    seen_count[k] = seen_count[k] + 1;
                    if (tx_data[k][11] != k[0])
                        fail("class bit of the transmit header");
                    if (tx_data[k][10:0] != frame_len[k][tx_data[k][23:12]])
                        fail("length of the transmit header");
                    word_index[k] = 0;
                end else begin
                    if (word_index[k] < 0)
                        fail("data word outside a frame");
                    if (!ecc_bad_expected[k] && tx_data[k] != word_value(frame_id[k][cur_seq[k]], word_index[k])
                        && !(tx_last[k] && ((tx_data[k] ^ word_value(frame_id[k][cur_seq[k]], word_index[k]))
                                            & ~({32{1'b1}} >> (8 * (3 - tx_bytes[k])))) == 32'd0))
                    begin
                        $display("     class %0d seq %0d word %0d: %h, expected %h", k, cur_seq[k], word_index[k],
                                 tx_data[k], word_value(frame_id[k][cur_seq[k]], word_index[k]));
                        fail("data word differs from the frame written under its number");
                    end
                    if (tx_last[k] != (word_index[k] == ((cur_len[k] - 1) >> 2) - 1))
                        fail("last flag at the wrong word");
                    if (tx_last[k] && tx_bytes[k] != ((cur_len[k] + 3) & 3))
                        fail("bytes field of the last word");
                    if (tx_last[k] && tx_bad[k] != (frame_bad[k][cur_seq[k]] || ecc_bad_expected[k]))
                        fail("bad flag of the last word");
                    word_index[k] = tx_last[k] ? -1 : word_index[k] + 1;
                end
            end
        end
    end

    // ownership monitor: a replay reads only words that are still held
    always @(posedge clk) begin
        if (!rst && dut.express_class.ring_read && !held(dut.express_class.ring_read_addr,
                dut.express_class.ap, dut.express_class.reserve_end,
                dut.express_class.released == dut.express_class.tx_next))
            fail("express replay reads a released ring word");
        if (!rst && dut.bulk_class.ring_read && !held(dut.bulk_class.ring_read_addr,
                dut.bulk_class.ap, dut.bulk_class.reserve_end,
                dut.bulk_class.released == dut.bulk_class.tx_next))
            fail("bulk replay reads a released ring word");
    end

    function held;
        input [9:0] addr;
        input [9:0] first;
        input [9:0] stop;
        input       empty;
        begin
            if (empty)
                held = 1'b0;
            else if (first == stop)
                held = 1'b1;
            else
                held = ((addr - first) & 10'h3FF) < ((stop - first) & 10'h3FF);
        end
    endfunction

    // Admission and write monitors. A header may be taken only when its whole
    // frame fits the region as it stands in that cycle, a held table write may
    // not be replaced, and a ring read may not meet the staged write of its word.
    function [10:0] free_space;
        input [9:0] first;
        input [9:0] stop;
        input       empty;
        begin
            if (empty)
                free_space = 11'd1024;
            else if (first == stop)
                free_space = 11'd0;
            else
                free_space = 11'd1024 - ((stop - first) & 10'h3FF);
        end
    endfunction

    function [10:0] frame_words;
        input [10:0] len;
        begin
            frame_words = (len + 11'd3) >> 3;
        end
    endfunction

    integer bulk_write_waits;

    always @(posedge clk) begin
        if (!rst && dut.express_class.fab_take && dut.express_class.mode == 0 && dut.express_class.header_ok
            && frame_words(dut.express_class.fab_data[10:0]) > free_space(dut.express_class.ap,
                dut.express_class.reserve_end, dut.express_class.released == dut.express_class.tx_next))
            fail("express header taken without room for its frame");
        if (!rst && dut.bulk_class.fab_take && dut.bulk_class.mode == 0 && dut.bulk_class.header_ok
            && frame_words(dut.bulk_class.fab_data[10:0]) > free_space(dut.bulk_class.ap,
                dut.bulk_class.reserve_end, dut.bulk_class.released == dut.bulk_class.tx_next))
            fail("bulk header taken without room for its frame");
        if (!rst && dut.express_class.frame_end && dut.express_class.write_held && !dut.express_write_grant)
            fail("express table write overwritten before it was done");
        if (!rst && dut.bulk_class.frame_end && dut.bulk_class.write_held && !dut.bulk_write_grant)
            fail("bulk table write overwritten before it was done");
        if (!rst && dut.bulk_write_request && !dut.bulk_write_grant)
            bulk_write_waits = bulk_write_waits + 1;
        if (!rst && dut.express_class.ring_read && dut.express_class.ring_write_stage
            && dut.express_class.ring_read_addr == dut.express_class.ring_write_addr)
            fail("express ring read and write of one word in one cycle");
        if (!rst && dut.bulk_class.ring_read && dut.bulk_class.ring_write_stage
            && dut.bulk_class.ring_read_addr == dut.bulk_class.ring_write_addr)
            fail("bulk ring read and write of one word in one cycle");
    end

    // Longest time in cycles from the first offer of a new header to the
    // header on the transmit stream, for the directed delay case
    integer cycle_count;
    integer offer_at [0:1];
    integer header_delay [0:1];

    always @(posedge clk) begin
        cycle_count = cycle_count + 1;
        for (k = 0; k < 2; k = k + 1) begin
            if (fab_valid[k] && fab_first[k] && offer_at[k] < 0)
                offer_at[k] = cycle_count;
            if (tx_valid[k] && tx_ready[k] && tx_first[k] && !tx_data[k][24] && offer_at[k] >= 0) begin
                if (cycle_count - offer_at[k] > header_delay[k])
                    header_delay[k] = cycle_count - offer_at[k];
                offer_at[k] = -1;
            end
        end
    end

    // Bulk data words: cycles from the fabric to the transmit stream, and
    // cycles in which a taken frame had to wait for the class
    integer take_cycle [0:511];
    integer word_delay;
    integer bulk_data_stalls;
    reg     timeout_met_ack;

    integer word_cycle = 0;

    always @(posedge clk) begin
        word_cycle = word_cycle + 1;
        if (fab_valid[0] && fab_ready[0] && !fab_first[0])
            take_cycle[fab_data[0][8:0]] = word_cycle;
        if (tx_valid[0] && tx_ready[0] && !tx_first[0] && !ecc_bad_expected[0]
            && word_cycle - take_cycle[tx_data[0][8:0]] > word_delay)
            word_delay = word_cycle - take_cycle[tx_data[0][8:0]];
        if (!rst && fab_valid[0] && !fab_ready[0] && dut.bulk_class.mode == 1)
            bulk_data_stalls = bulk_data_stalls + 1;
        if (!rst && dut.bulk_class.ack_moves && dut.bulk_class.rewind_pending && dut.bulk_class.rewind_timeout)
            timeout_met_ack = 1'b1;
    end

    // The timers are LFSRs, so binary counts of the same cycles are kept here,
    // and each timer must end exactly when its count reads PERIOD - 1.
    integer replay_timer_count [0:1];
    integer nak_timer_count [0:1];
    integer init_timer_count;

    always @(posedge clk) begin
        if (rst || dut.express_class.timer_clear)
            replay_timer_count[1] <= 0;
        else if (!dut.express_class.tx_paused)
            replay_timer_count[1] <= replay_timer_count[1] + 1;
        if (rst || dut.bulk_class.timer_clear)
            replay_timer_count[0] <= 0;
        else if (!dut.bulk_class.tx_paused)
            replay_timer_count[0] <= replay_timer_count[0] + 1;
        for (k = 0; k < 2; k = k + 1)
            if (rst || !dut.nak_timing[k] || nak_timer_count[k] == NAK_TIMEOUT - 1)
                nak_timer_count[k] <= 0;
            else
                nak_timer_count[k] <= nak_timer_count[k] + 1;
        if (rst || dut.enter_resync || (dut.in_resync && init_timer_count == INIT_PERIOD - 1))
            init_timer_count <= 0;
        else if (dut.in_resync)
            init_timer_count <= init_timer_count + 1;
    end

    always @(negedge clk) begin
        if (!rst && dut.express_class.timer_last != (replay_timer_count[1] == REPLAY_TIMEOUT - 1))
            fail("express replay timer does not end at its count");
        if (!rst && dut.bulk_class.timer_last != (replay_timer_count[0] == REPLAY_TIMEOUT - 1))
            fail("bulk replay timer does not end at its count");
        if (!rst && (dut.nak_timer_last[1] != (nak_timer_count[1] == NAK_TIMEOUT - 1)
                     || dut.nak_timer_last[0] != (nak_timer_count[0] == NAK_TIMEOUT - 1)))
            fail("NAK timer does not end at its count");
        if (!rst && dut.init_timer_last != (init_timer_count == INIT_PERIOD - 1))
            fail("INIT timer does not end at its count");
    end

    // The shared decoder takes a word only after a cycle without one. The
    // cycle of the last frame end on each transmit stream is kept to time
    // replays.
    reg     decode_seen;
    integer frame_end_cycle [0:1];
    integer corrected_by_class [0:1];

    always @(posedge clk) begin
        if (!rst && (dut.express_decode_valid || dut.bulk_decode_valid)
            && (decode_seen || (dut.express_decode_valid && dut.bulk_decode_valid)))
            fail("shared decoder given words in adjacent cycles");
        decode_seen <= !rst && (dut.express_decode_valid || dut.bulk_decode_valid);
        for (k = 0; k < 2; k = k + 1) begin
            if (tx_valid[k] && tx_ready[k] && tx_last[k])
                frame_end_cycle[k] = cycle_count;
            if (!rst && inc_ecc_corrected[k])
                corrected_by_class[k] = corrected_by_class[k] + 1;
        end
    end

    // Every class that wants a ring read gets one within four cycles,
    // whatever the other class does. Only the first misses of a class are
    // listed, and the longest wait is kept for the log.
    integer read_wait [0:1];
    integer read_wait_most [0:1];
    integer read_wait_misses [0:1];

    always @(posedge clk) begin
        if (rst || !dut.express_read_want || dut.express_class.ring_read)
            read_wait[1] = 0;
        else
            read_wait[1] = read_wait[1] + 1;
        if (rst || !dut.bulk_read_want || dut.bulk_class.ring_read)
            read_wait[0] = 0;
        else
            read_wait[0] = read_wait[0] + 1;
        for (k = 0; k < 2; k = k + 1) begin
            if (read_wait[k] == 4) begin
                read_wait_misses[k] = read_wait_misses[k] + 1;
                if (read_wait_misses[k] <= 3)
                    fail(k ? "express ring read wanted for four cycles without a grant"
                           : "bulk ring read wanted for four cycles without a grant");
            end
            if (read_wait[k] > read_wait_most[k])
                read_wait_most[k] = read_wait[k];
        end
    end

    // A paced stream is ready every other cycle, as the line takes words. A
    // cycle in which it is ready inside a frame and has no word is a dry
    // cycle, where the merge would have to stomp.
    reg [1:0] line_paced;
    reg [1:0] paced_open;
    integer   dry_cycles [0:1];

    always @(negedge clk) begin
        if (line_paced[0]) tx_ready[0] = !tx_ready[0];
        if (line_paced[1]) tx_ready[1] = !tx_ready[1];
    end

    always @(posedge clk)
        for (k = 0; k < 2; k = k + 1) begin
            if (!rst && line_paced[k] && tx_ready[k] && paced_open[k] && !tx_valid[k])
                dry_cycles[k] = dry_cycles[k] + 1;
            if (!rst && tx_valid[k] && tx_ready[k])
                paced_open[k] = tx_first[k] || (paced_open[k] && !tx_last[k]);
        end

    // counters
    always @(posedge clk) begin
        if (!rst) begin
            replayed_count[1] = replayed_count[1] + inc_tx_replayed[1];
            replayed_count[0] = replayed_count[0] + inc_tx_replayed[0];
            timeout_count = timeout_count + inc_replay_timeouts[1] + inc_replay_timeouts[0];
            corrected_count = corrected_count + inc_ecc_corrected[1] + inc_ecc_corrected[0];
            uncorrectable_count = uncorrectable_count + inc_ecc_uncorrectable[1] + inc_ecc_uncorrectable[0];
            resync_count = resync_count + inc_resyncs;
        end
    end

    // fabric driver
    task automatic send_frame;
        input integer cls;
        input integer len;
        input         bad;
        begin
            send_frame_stalled(cls, len, bad, -1, 0);
        end
    endtask

    task automatic send_frame_stalled;
        input integer cls;
        input integer len;
        input         bad;
        input integer stall_after;
        input integer stall_cycles;
        integer words;
        integer i;
        integer id;
        reg [11:0] seq;
        begin
            id = next_id;
            next_id = next_id + 1;
            words = (len - 1) >> 2;
            seq = (cls == 1) ? dut.express_class.tx_next - dut.express_class.base
                             : dut.bulk_class.tx_next - dut.bulk_class.base;
            @(negedge clk);
            fab_valid[cls] = 1'b1;
            fab_first[cls] = 1'b1;
            fab_last[cls]  = 1'b0;
            fab_bad[cls]   = 1'b0;
            fab_data[cls]  = {5'd0, 3'd1, 8'h01, 4'd0, cls[0], len[10:0]};
            @(posedge clk);
            while (!fab_ready[cls])
                @(posedge clk);
            @(negedge clk);
            seq = (cls == 1) ? dut.express_class.cur_seq - dut.express_class.base
                             : dut.bulk_class.cur_seq - dut.bulk_class.base;
            frame_id[cls][seq]  = id;
            frame_len[cls][seq] = len;
            frame_bad[cls][seq] = bad;
            for (i = 0; i < words; i = i + 1) begin
                if (i != 0)
                    @(negedge clk);
                if (i == stall_after) begin
                    fab_valid[cls] = 1'b0;
                    wait_cycles(stall_cycles);
                    @(negedge clk);
                    fab_valid[cls] = 1'b1;
                end
                fab_first[cls] = 1'b0;
                fab_last[cls]  = (i == words - 1);
                fab_bytes[cls] = (len + 3) & 3;
                fab_bad[cls]   = (i == words - 1) && bad;
                fab_data[cls]  = word_value(id, i);
                @(posedge clk);
                while (!fab_ready[cls])
                    @(posedge clk);
            end
            @(negedge clk);
            fab_valid[cls] = 1'b0;
            fab_last[cls]  = 1'b0;
        end
    endtask

    // cycles without a bulk word in a new frame, up to the stomp's own cycle
    integer idle_run = 0;
    integer idle_at_stomp = 0;

    always @(posedge clk) begin
        if (dut.bulk_class.stall_stomp)
            idle_at_stomp = idle_run + 1;
        idle_run = (dut.bulk_class.mode == 1 && !fab_valid[0]) ? idle_run + 1 : 0;
    end

    // A stalled bulk frame while another frame waits. At the stomp the
    // scoreboard learns that the frame replays stomped and that its good copy
    // follows under the next number, and the peer may ack the stomped copy.
    task automatic stall_and_stomp;
        input bad;
        input ack_stomped;
        integer waited;
        reg [11:0] seq;
        begin
            bulk_waiting = 1'b1;
            fork
                send_frame_stalled(0, 400, bad, 10, STALL_TIMEOUT + 200);
                begin
                    waited = 0;
                    while (!dut.bulk_class.stall_stomp && waited < 2 * STALL_TIMEOUT) begin
                        @(posedge clk);
                        waited = waited + 1;
                    end
                    @(negedge clk);
                    $display("     stall stomp in the %0dth cycle without a word", idle_at_stomp);
                    seq = dut.bulk_class.cur_seq - dut.bulk_class.base;
                    frame_id[0][seq + 12'd1]  = frame_id[0][seq];
                    frame_len[0][seq + 12'd1] = frame_len[0][seq];
                    frame_bad[0][seq + 12'd1] = 1'b0;
                    frame_bad[0][seq]         = 1'b1;
                    if (ack_stomped) begin
                        wait_cycles(100);
                        send_ack(dut.express_class.tx_next - dut.express_class.base, seq + 12'd1);
                    end
                end
            join
            bulk_waiting = 1'b0;
            wait_idle;
        end
    endtask

    // tags from the receive MAC
    task send_tag;
        input        ctrl;
        input [2:0]  kind;
        input        cls;
        input [11:0] seq;
        input [10:0] len;
        input [2:0]  flags;
        input [11:0] ack_e;
        input [11:0] ack_b;
        begin
            @(negedge clk);
            rx_tag = {8'h00, ack_b, ack_e, 2'b00, flags, len, seq, cls, kind};
            rx_tag_valid  = !ctrl;
            rx_ctrl_valid = ctrl;
            @(negedge clk);
            rx_tag_valid  = 1'b0;
            rx_ctrl_valid = 1'b0;
        end
    endtask

    task send_ack;
        input [11:0] ack_e;
        input [11:0] ack_b;
        begin
            send_tag(1'b1, 3'd1, 1'b0, 12'd0, 11'd0, 3'd0, ack_e, ack_b);
        end
    endtask

    task send_nak;
        input        cls;
        input [11:0] seq;
        input [11:0] ack_e;
        input [11:0] ack_b;
        begin
            send_tag(1'b1, 3'd2, cls, seq, 11'd0, 3'd0, ack_e, ack_b);
        end
    endtask

    // flip bits of a ring word, in the model or in the four block RAMs of
    // the synthesis view
    task flip_ring;
        input        cls;
        input [9:0]  address;
        input [71:0] mask;
        begin
`ifdef SYNTHESIS
            if (cls) begin
                dut.express_class.ring.slice[0].ram.memory[address] =
                    dut.express_class.ring.slice[0].ram.memory[address] ^ mask[17:0];
                dut.express_class.ring.slice[1].ram.memory[address] =
                    dut.express_class.ring.slice[1].ram.memory[address] ^ mask[35:18];
                dut.express_class.ring.slice[2].ram.memory[address] =
                    dut.express_class.ring.slice[2].ram.memory[address] ^ mask[53:36];
                dut.express_class.ring.slice[3].ram.memory[address] =
                    dut.express_class.ring.slice[3].ram.memory[address] ^ mask[71:54];
            end else begin
                dut.bulk_class.ring.slice[0].ram.memory[address] =
                    dut.bulk_class.ring.slice[0].ram.memory[address] ^ mask[17:0];
                dut.bulk_class.ring.slice[1].ram.memory[address] =
                    dut.bulk_class.ring.slice[1].ram.memory[address] ^ mask[35:18];
                dut.bulk_class.ring.slice[2].ram.memory[address] =
                    dut.bulk_class.ring.slice[2].ram.memory[address] ^ mask[53:36];
                dut.bulk_class.ring.slice[3].ram.memory[address] =
                    dut.bulk_class.ring.slice[3].ram.memory[address] ^ mask[71:54];
            end
`else
            if (cls)
                dut.express_class.ring.memory[address] = dut.express_class.ring.memory[address] ^ mask;
            else
                dut.bulk_class.ring.memory[address] = dut.bulk_class.ring.memory[address] ^ mask;
`endif
        end
    endtask

    task wait_cycles;
        input integer n;
        begin
            repeat (n) @(posedge clk);
        end
    endtask

    task wait_idle;
        begin
            wait_idle_within(0);
        end
    endtask

    // a limit of 0 waits for as long as it takes
    task automatic wait_idle_within;
        input integer limit;
        integer waited;
        begin
            wait_cycles(8);
            waited = 0;
            while ((tx_valid != 2'b00 || dut.express_class.mode != 0 || dut.bulk_class.mode != 0
                    || dut.express_class.rewind_pending || dut.bulk_class.rewind_pending
                    || dut.express_class.replaying || dut.bulk_class.replaying)
                   && (limit == 0 || waited < limit)) begin
                @(posedge clk);
                waited = waited + 1;
            end
            if (limit != 0 && waited == limit)
                fail("engine not idle within the cycles allowed");
            wait_cycles(2);
        end
    endtask

    // the headers seen from index first on must be this list
    task expect_headers;
        input integer cls;
        input integer first;
        input integer count;
        input [12*16-1:0] seqs;
        input [15:0] replays;
        integer i;
        begin
            if (seen_count[cls] != first + count) begin
                $display("     class %0d: %0d headers after %0d, %0d expected", cls, seen_count[cls] - first, first, count);
                fail("number of transmit headers");
            end
            for (i = 0; i < count; i = i + 1)
                if (seen_seq[cls][first + i] != seqs[12*(count-1-i) +: 12]
                    || seen_replay[cls][first + i] != replays[count-1-i]) begin
                    $display("     class %0d header %0d: seq %0d replay %0d, expected seq %0d replay %0d", cls, first + i,
                             seen_seq[cls][first + i], seen_replay[cls][first + i],
                             seqs[12*(count-1-i) +: 12], replays[count-1-i]);
                    fail("transmit header order");
                end
        end
    endtask

    integer mark;
    integer mark_express;
    integer start_cycle;
    integer alone_express, alone_bulk, both_express, both_bulk;
    integer express_mark;
    reg [11:0] express_seq;
    reg        express_half_rate;

    // express stream ready every other cycle, the pace of the line
    always @(negedge clk)
        if (express_half_rate)
            tx_ready[1] = !tx_ready[1];
    integer timeout_mark;
    integer stall_mark;
    reg [11:0] start_seq;
    integer i;
    integer seed;
    integer admitted;
    reg [1:0] ready_random;

    // random transmit backpressure while enabled, a quarter of the cycles
    // ready on a slow bulk line
    reg slow_line;

    always @(negedge clk) begin
        if (ready_random[0]) tx_ready[0] = slow_line ? ($random(seed) & 3) == 0 : ($random(seed) & 3) != 0;
        if (ready_random[1]) tx_ready[1] = ($random(seed) & 3) != 0;
    end

    // Crossbar stand-in for the late grant. It sees the room flag one cycle
    // late, as the crossbar registers it, and offers the header two cycles
    // after the grant. A header granted just before a rewind must be taken
    // at once and reach the line in that replay, never ahead of it.
    reg     xbar_room;
    integer late_offer_cycles;
    reg     late_held;

    always @(posedge clk) begin
        xbar_room <= !rst && dut.fab_bulk_room;
        if (fab_valid[0] && fab_first[0])
            late_offer_cycles = late_offer_cycles + 1;
        if (!rst && fab_valid[0] && fab_ready[0] && fab_first[0] && dut.bulk_class.rewind_pending)
            late_held = 1'b1;
    end

    task automatic late_grant_round;
        input integer offset;       // cycles from the rewind's cause to the grant
        input         by_timeout;
        input         line_held;
        integer       first_header;
        integer       stalls_before;
        integer       n;
        reg           granted;
        reg           late_seen;
        reg [11:0]    nak_target;
        reg [11:0]    late_seq;
        begin
            wait_idle;
            first_header  = seen_count[0];
            nak_target    = dut.bulk_class.tx_next - dut.bulk_class.base;
            late_seq      = nak_target + 12'd1;
            late_offer_cycles = 0;
            late_held     = 1'b0;
            stalls_before = bulk_data_stalls;
            granted       = 1'b0;
            send_frame(0, 200, 1'b0);
            wait_idle;

            // a frame waits in the buffer behind a stopped line
            if (line_held) begin
                @(negedge clk) tx_ready[0] = 1'b0;
                send_frame(0, 150, 1'b0);
                late_seq = late_seq + 12'd1;
                late_offer_cycles = 0;
            end

            if (by_timeout) begin
                while (replay_timer_count[0] != REPLAY_TIMEOUT - 8 + offset)
                    @(posedge clk);
            end else
                fork
                    send_nak(1'b0, nak_target, dut.express_class.tx_next - dut.express_class.base, nak_target);
                    wait_cycles(offset);
                join
            fork
                begin
                    wait_cycles(200);
                    @(negedge clk) tx_ready[0] = 1'b1;
                end
                begin
                    @(posedge clk) #1;
                    if (xbar_room) begin
                        granted = 1'b1;
                        wait_cycles(2);
                        late_offer_cycles = 0;
                        fork
                            send_frame(0, 300, 1'b0);
                            if (by_timeout) begin
                                // an ack for the frame before, while the late frame is taken
                                wait_cycles(20);
                                send_ack(dut.express_class.tx_next - dut.express_class.base, nak_target + 12'd1);
                            end
                        join
                    end
                end
            join
            wait_idle;

            late_seen = 1'b0;
            for (n = first_header; n < seen_count[0]; n = n + 1)
                if (seen_seq[0][n] == late_seq) begin
                    late_seen = 1'b1;
                    if (late_held && !seen_replay[0][n])
                        fail("held frame sent ahead of its replay");
                end
            $display("     grant %0d cycles after the %0s: %0s, header offered %0d cycles, %0d headers sent",
                     offset, by_timeout ? "timer" : "NAK", !granted ? "no grant" : late_held ? "held" : "taken",
                     late_offer_cycles, seen_count[0] - first_header);
            if (granted && late_offer_cycles > 8)
                fail("header granted before a rewind waits for the replay");
            if (bulk_data_stalls != stalls_before)
                fail("late frame not taken at the core rate");
            if (granted && !late_seen)
                fail("late frame never sent");
            if (dut.queued_headers[0] != 4'd0)
                fail("gate counts a header that is not in the buffer");
            send_ack(dut.express_class.tx_next - dut.express_class.base,
                     dut.bulk_class.tx_next - dut.bulk_class.base);
            wait_idle;
        end
    endtask

    // Peer's INIT that ends a resync after a loss of our own link state. The
    // peer renumbered on our INIT with lost, so it acks 0 in both classes.
    task automatic leave_lost_resync;
        input [7:0] peer_value;
        integer waited;
        begin
            waited = 0;
            while (!init_request && waited < 2 * INIT_PERIOD) begin
                @(posedge clk);
                waited = waited + 1;
            end
            if (!init_request || !init_lost)
                fail("no INIT with lost after a loss of the link state");
            @(negedge clk) init_sent = 1'b1;
            @(negedge clk) init_sent = 1'b0;
            send_tag(1'b1, 3'd3, 1'b0, {4'd0, peer_value}, {3'd0, own_epoch}, 3'b100, 12'd0, 12'd0);
            wait_cycles(4);
            if (resync)
                fail("INIT echoing our epoch does not end the lost resync");
            if (init_request) begin
                @(negedge clk) init_sent = 1'b1;
                @(negedge clk) init_sent = 1'b0;
            end
        end
    endtask

    function [8*6-1:0] mode_name;
        input [2:0] value;
        begin
            case (value)
                3'd0:    mode_name = "IDLE";
                3'd1:    mode_name = "NEWF";
                3'd2:    mode_name = "DROP";
                3'd3:    mode_name = "RHDR";
                3'd4:    mode_name = "RDATA";
                3'd5:    mode_name = "RDRAIN";
                default: mode_name = "RLOOK";
            endcase
        end
    endfunction

    // One round of the reset sweep. Four bulk frames are NAKed, and the
    // link state is reset offset cycles after the class pushed the replayed
    // header of the second one. After the exchange two new frames must go
    // out once each as bulk 0 and 1, and a NAK for 0 must replay frame 0.
    reg     reset_at_header;
    reg     sweep_done;
    integer round_errors;

    task automatic reset_in_replay_round;
        input integer offset;
        integer    n;
        integer    pushes;
        integer    waited;
        integer    new_mark;
        reg [11:0] first_seq;
        begin
            round_errors = errors;
            wait_idle_within(4000);
            first_seq = dut.bulk_class.tx_next - dut.bulk_class.base;
            for (n = 0; n < 4; n = n + 1) send_frame(0, 64, 1'b0);
            wait_idle_within(4000);
            send_nak(1'b0, first_seq, dut.express_class.tx_next - dut.express_class.base, first_seq);

            pushes = 0;
            waited = 0;
            while (pushes < 2 && waited < 400) begin
                @(negedge clk);
                waited = waited + 1;
                if (dut.bulk_class.replay_header)
                    pushes = pushes + 1;
            end
            if (pushes < 2)
                fail("replay of four frames pushed no second header");
            repeat (offset) @(negedge clk);
            link_reset = 1'b1;
            reset_at_header = dut.bulk_class.replay_header;
            $display("     reset %0d cycles after the second replayed header: %0s%0s", offset,
                     mode_name(dut.bulk_class.mode), reset_at_header ? ", header push" : "");
            @(negedge clk) link_reset = 1'b0;
            if (offset == 0 && !reset_at_header)
                fail("reset not in the cycle of a replayed header push");

            // The peer's INIT needs a microsecond or more on the line, so the
            // frame that the class is reading has ended when it arrives.
            wait_cycles(100);
            leave_lost_resync(8'd60 + offset[7:0]);
            wait_idle_within(4000);

            new_mark = seen_count[0];
            send_frame(0, 100, 1'b0);
            send_frame(0, 100, 1'b0);
            wait_idle_within(4000);
            if (seen_count[0] == new_mark)
                fail("no new frame sent after a reset in a replay");
            else if (seen_seq[0][new_mark] != 12'd0 || seen_replay[0][new_mark]) begin
                $display("     first bulk header after the exchange: seq %0d replay %0d",
                         seen_seq[0][new_mark], seen_replay[0][new_mark]);
                fail("first new frame after a reset in a replay is not bulk 0");
            end
            if (seen_count[0] - new_mark != 2 || seen_seq[0][new_mark + 1] != 12'd1 || seen_replay[0][new_mark + 1]) begin
                $display("     %0d bulk headers after the exchange, 2 new ones expected", seen_count[0] - new_mark);
                fail("new frames after a reset in a replay not sent once each");
            end

            new_mark = seen_count[0];
            send_nak(1'b0, 12'd0, dut.express_class.tx_next - dut.express_class.base, 12'd0);
            wait_idle_within(4000);
            if (seen_count[0] - new_mark != 2 || seen_seq[0][new_mark] != 12'd0 || !seen_replay[0][new_mark]
                || seen_seq[0][new_mark + 1] != 12'd1) begin
                $display("     %0d bulk headers after the NAK, the first seq %0d replay %0d",
                         seen_count[0] - new_mark, seen_seq[0][new_mark], seen_replay[0][new_mark]);
                fail("NAK for 0 after a reset in a replay not answered with frames 0 and 1");
            end
            send_ack(dut.express_class.tx_next - dut.express_class.base, 12'd2);
            wait_idle_within(4000);
`ifndef SYNTHESIS
            if (dut.bulk_class.buffer.buffer_errors != 0)
                fail("output buffer assertions after a reset in a replay");
`endif
        end
    endtask

    // One class replays at the line's pace while the other reads a whole
    // frame at a word a cycle. With by_gate the gate drains that frame after
    // a repeated NAK has dropped its waiting replay header, and otherwise its
    // stream is always ready. Both lines stand still while the replay headers
    // are pushed, and the paced line starts 12 cycles after the drain begins.
    task automatic replay_beside_drain;
        input integer paced_class;
        input integer paced_len;
        input integer drained_len;
        input         by_gate;
        integer    drained_class;
        integer    paced_mark, drained_mark;
        integer    waited;
        reg [11:0] paced_seq, drained_seq;
        reg [11:0] ack_e, ack_b;
        begin
            drained_class = 1 - paced_class;
            wait_idle;
            tx_ready = 2'b11;
            paced_seq   = (paced_class == 1) ? dut.express_class.tx_next - dut.express_class.base
                                             : dut.bulk_class.tx_next - dut.bulk_class.base;
            drained_seq = (drained_class == 1) ? dut.express_class.tx_next - dut.express_class.base
                                               : dut.bulk_class.tx_next - dut.bulk_class.base;
            ack_e = (paced_class == 1) ? paced_seq : drained_seq;
            ack_b = (paced_class == 0) ? paced_seq : drained_seq;
            send_frame(paced_class, paced_len, 1'b0);
            send_frame(drained_class, drained_len, 1'b0);
            wait_idle;
            paced_mark   = seen_count[paced_class];
            drained_mark = seen_count[drained_class];
            dry_cycles[paced_class] = 0;

            // both replays wait behind a stopped line
            @(negedge clk) tx_ready = 2'b00;
            send_nak(paced_class[0], paced_seq, ack_e, ack_b);
            wait_cycles(20);
            send_nak(drained_class[0], drained_seq, ack_e, ack_b);
            wait_cycles(60);
            if (!tx_valid[paced_class] || !tx_first[paced_class] || !tx_valid[drained_class]
                || !tx_first[drained_class])
                fail("replay headers not waiting behind the stopped line");

            if (by_gate) begin
                send_nak(drained_class[0], drained_seq, ack_e, ack_b);
                waited = 0;
                while (!dut.discarding[drained_class] && waited < 40) begin
                    @(posedge clk);
                    waited = waited + 1;
                end
                if (!dut.discarding[drained_class])
                    fail("repeated NAK did not make the gate drop the waiting replay");
            end else
                @(negedge clk) tx_ready[drained_class] = 1'b1;
            wait_cycles(12);

            @(negedge clk) line_paced[paced_class] = 1'b1;
            waited = 0;
            while ((seen_count[paced_class] == paced_mark || paced_open[paced_class]) && waited < 4000) begin
                @(posedge clk);
                waited = waited + 1;
            end
            @(negedge clk) line_paced[paced_class] = 1'b0;
            tx_ready = 2'b11;
            wait_idle;

            $display("     %0s replay of %0d bytes at the line's pace beside %0s %0d bytes %0s: %0d dry cycles",
                     paced_class ? "express" : "bulk", paced_len, paced_class ? "bulk" : "express", drained_len,
                     by_gate ? "dropped at the gate" : "always ready", dry_cycles[paced_class]);
            if (dry_cycles[paced_class] != 0)
                fail(paced_class ? "express replay at the line's pace ran dry beside a bulk replay"
                                 : "bulk replay at the line's pace ran dry beside an express replay");
            expect_headers(paced_class, paced_mark, 1, paced_seq, 1'b1);
            expect_headers(drained_class, drained_mark, 1, drained_seq, 1'b1);
            send_ack(ack_e + 12'd1, ack_b + 12'd1);
            wait_idle;
        end
    endtask

    initial begin
        seed = 7;
        next_id = 1;
        fab_valid = 2'b00; fab_first = 2'b00; fab_last = 2'b00; fab_bad = 2'b00;
        fab_data[0] = 0; fab_data[1] = 0; fab_bytes[0] = 0; fab_bytes[1] = 0;
        tx_ready = 2'b11; ready_random = 2'b00; slow_line = 1'b0; express_half_rate = 1'b0;
        line_paced = 2'b00; paced_open = 2'b00; dry_cycles[0] = 0; dry_cycles[1] = 0;
        read_wait[0] = 0; read_wait[1] = 0; read_wait_most[0] = 0; read_wait_most[1] = 0;
        read_wait_misses[0] = 0; read_wait_misses[1] = 0;
        bulk_waiting = 1'b0; stall_close = 1'b0; stall_stomp_count = 0;
        rx_tag_valid = 0; rx_ctrl_valid = 0; rx_tag = 0;
        rx_end_valid = 0; rx_end_class = 0; rx_end_status = 0;
        queue_free_express = 11'd1536; queue_free_bulk = 11'd1536;
        nak_sent = 0; init_sent = 0; link_reset = 0; rx_clock_alive = 1;
        seen_count[0] = 0; seen_count[1] = 0; word_index[0] = -1; word_index[1] = -1;
        ecc_bad_expected = 2'b00;
        replayed_count[0] = 0; replayed_count[1] = 0;
        timeout_count = 0; corrected_count = 0; uncorrectable_count = 0; resync_count = 0;
        bulk_write_waits = 0;
        corrected_by_class[0] = 0; corrected_by_class[1] = 0;
        bulk_data_stalls = 0;
        timeout_met_ack = 1'b0;
        word_delay = 0;
        cycle_count = 0;
        offer_at[0] = -1; offer_at[1] = -1;
        header_delay[0] = -1; header_delay[1] = -1;

        // reset, then finish the resync that a reset starts
        wait_cycles(5);
        @(negedge clk) rst = 1'b0;
        wait_cycles(4);
        if (!resync || !init_request || !init_resync || !init_lost)
            fail("reset does not start a resync with a lost INIT");
        if (own_epoch != 8'd0 || init_epoch != 8'd0)
            fail("configuration does not start without an epoch");
        @(negedge clk) init_sent = 1'b1;
        @(negedge clk) init_sent = 1'b0;

        // the first INIT gives us its echo plus one and does not end the resync
        send_tag(1'b1, 3'd3, 1'b0, {4'd0, 8'd40}, {3'd0, 8'd255}, 3'b100, 12'd0, 12'd0);
        wait_cycles(4);
        if (!resync || own_epoch != 8'd1)
            fail("first INIT after configuration does not set the epoch to its echo plus one");
        if (!init_request || !init_resync || !init_lost || init_epoch != 8'd1 || init_echo != 8'd40)
            fail("no lost INIT with the new epoch after the first INIT");
        @(negedge clk) init_sent = 1'b1;
        @(negedge clk) init_sent = 1'b0;
        send_tag(1'b1, 3'd3, 1'b0, {4'd0, 8'd40}, {3'd0, own_epoch}, 3'b100, 12'd0, 12'd0);
        wait_cycles(4);
        if (resync)
            fail("INIT echoing our epoch does not end the resync");
        if (!init_request || init_resync)
            fail("no answer INIT for an INIT with resync set");
        if (peer_epoch != 8'd40)
            fail("peer epoch not recorded");
        @(negedge clk) init_sent = 1'b1;
        @(negedge clk) init_sent = 1'b0;

        // new frames on both classes, random backpressure
        $display("test: new frames");
        ready_random = 2'b11;
        fork
            for (i = 0; i < 6; i = i + 1) send_frame(0, 64 + 37 * i, 1'b0);
            begin
                send_frame(1, 64, 1'b0);
                send_frame(1, 1522, 1'b0);
                send_frame(1, 67, 1'b0);
            end
        join
        wait_idle;
        expect_headers(0, 0, 6, {12'd0, 12'd1, 12'd2, 12'd3, 12'd4, 12'd5}, 6'b000000);
        expect_headers(1, 0, 3, {12'd0, 12'd1, 12'd2}, 3'b000);

        // go-back-N from a NAK, with acks in the same tag
        $display("test: NAK with acks");
        mark = seen_count[0];
        send_nak(1'b0, 12'd3, 12'd1, 12'd2);
        wait_idle;
        expect_headers(0, mark, 3, {12'd3, 12'd4, 12'd5}, 3'b111);
        if (dut.bulk_class.tx_acked != 12'd2 || dut.express_class.tx_acked != 12'd1)
            fail("acks of the NAK tag not applied");

        // a NAK outside [tx_acked, tx_next] is ignored
        $display("test: stale NAK");
        mark = seen_count[0];
        send_nak(1'b0, 12'd1, 12'd1, 12'd2);
        send_nak(1'b0, 12'd9, 12'd1, 12'd2);
        wait_idle;
        expect_headers(0, mark, 0, 0, 0);

        // a NAK for the frame still being written waits for its end
        $display("test: NAK during the write of the frame it names");
        mark = seen_count[1];
        tx_ready[1] = 1'b1;
        ready_random[1] = 1'b0;
        fork
            send_frame(1, 1522, 1'b0);
            begin
                wait_cycles(60);
                send_nak(1'b1, 12'd3, 12'd3, 12'd2);
            end
        join
        wait_idle;
        expect_headers(1, mark, 2, {12'd3, 12'd3}, 2'b01);

        // an ack that frees frames while a replay reads them
        $display("test: ack during a replay");
        ready_random[0] = 1'b0;
        tx_ready[0] = 1'b1;
        send_ack(12'd4, 12'd6);
        wait_idle;
        offer_at[0] = -1;
        header_delay[0] = -1;
        word_delay = 0;
        for (i = 0; i < 3; i = i + 1) send_frame(0, 1522, 1'b0);
        wait_idle;
        // an idle class with room passes every new header and word on in one cycle
        if (header_delay[0] != 1 || word_delay != 1) begin
            $display("     header delay %0d cycles, word delay %0d cycles", header_delay[0], word_delay);
            fail("new frame not passed on in one cycle");
        end
        mark = seen_count[0];
        tx_ready[0] = 1'b0;
        send_nak(1'b0, 12'd6, 12'd4, 12'd6);
        wait_cycles(20);
        tx_ready[0] = 1'b1;
        wait_cycles(40);
        send_ack(12'd4, 12'd8);
        wait_idle;
        expect_headers(0, mark, 2, {12'd6, 12'd8}, 2'b11);

        // replay timeout, then four in a row start a resync
        $display("test: replay timeout");
        send_ack(12'd4, 12'd8);
        wait_idle;
        mark = seen_count[0];
        wait_cycles(REPLAY_TIMEOUT + 20);
        wait_idle;
        if (timeout_count != 1)
            fail("replay timer did not expire once");
        expect_headers(0, mark, 1, {12'd8}, 1'b1);
        wait_cycles(3 * (REPLAY_TIMEOUT + 600));
        wait_idle;
        if (!resync || resync_count != 2)
            fail("four replay timeouts did not start a resync");
        while (!init_request) @(posedge clk);
        if (!init_resync || init_lost)
            fail("resync INIT fields");
        @(negedge clk) init_sent = 1'b1;
        @(negedge clk) init_sent = 1'b0;
        mark = seen_count[0];
        send_tag(1'b1, 3'd3, 1'b0, {4'd0, 8'd41}, {3'd0, own_epoch}, 3'b100, 12'd4, 12'd8);
        wait_idle;
        if (resync)
            fail("resync not left after our epoch was echoed");
        expect_headers(0, mark, 1, {12'd8}, 1'b1);
        while (!init_request) @(posedge clk);
        @(negedge clk) init_sent = 1'b1;
        @(negedge clk) init_sent = 1'b0;
        send_ack(12'd4, 12'd9);
        wait_idle;

        // a duplicated INIT does not rewind again
        mark = seen_count[0];
        send_tag(1'b1, 3'd3, 1'b0, {4'd0, 8'd41}, {3'd0, own_epoch}, 3'b000, 12'd4, 12'd8);
        wait_idle;
        expect_headers(0, mark, 0, 0, 0);

        // ECC: one flipped bit is corrected, two make the frame stomped
        $display("test: ECC");
        send_frame(1, 200, 1'b0);
        send_frame(1, 200, 1'b0);
        wait_idle;
        // one flip each in a low half, a high half and the check bits
        flip_ring(1'b1, dut.express_class.wp - 10'd20, 72'h1000);
        flip_ring(1'b1, dut.express_class.wp - 10'd19, 72'h0020_0000_0000);
        flip_ring(1'b1, dut.express_class.wp - 10'd18, 72'h40_0000_0000_0000_0000);
        mark = seen_count[1];
        send_nak(1'b1, 12'd5, 12'd4, 12'd9);
        wait_idle;
        if (corrected_count != 3)
            fail("single-bit ring errors not counted as corrected");
        flip_ring(1'b1, dut.express_class.wp - 10'd3, 72'h3);
        ecc_bad_expected[1] = 1'b1;
        send_nak(1'b1, 12'd5, 12'd5, 12'd9);
        wait_idle;
        ecc_bad_expected[1] = 1'b0;
        if (uncorrectable_count != 1)
            fail("double-bit ring error not counted");
        send_ack(12'd6, 12'd9);
        wait_idle;

        // Region full: the fabric waits until an ack frees room. The first
        // frame is shorter so that the sixth meets 189 free words, fewer than
        // 256 but almost enough for it.
        $display("test: region full");
        fork
            for (i = 0; i < 6; i = i + 1) send_frame(0, (i == 0) ? 600 : 1522, 1'b0);
            begin
                wait_cycles(2500);
                if (dut.bulk_class.tx_next != 12'd14)
                    fail("header taken without room in the region");
                send_ack(12'd6, 12'd12);
            end
        join
        wait_idle;
        if (dut.bulk_class.tx_next != 12'd15)
            fail("frames not taken after the ack");
        send_ack(12'd6, 12'd15);
        wait_idle;

        // both classes end a frame in one cycle, so the bulk table write waits
        $display("test: table writes of both classes in one cycle");
        mark = bulk_write_waits;
        fork
            send_frame(0, 200, 1'b0);
            send_frame(1, 200, 1'b0);
        join
        wait_idle;
        if (bulk_write_waits == mark)
            fail("bulk table write did not wait for express");
        mark = seen_count[0];
        send_nak(1'b0, 12'd15, 12'd6, 12'd15);
        wait_idle;
        expect_headers(0, mark, 1, {12'd15}, 1'b1);
        mark = seen_count[1];
        send_nak(1'b1, 12'd6, 12'd6, 12'd16);
        wait_idle;
        expect_headers(1, mark, 1, {12'd6}, 1'b1);
        send_ack(12'd7, 12'd16);
        wait_idle;

        // Replays of both classes at once share the decoder. Each class is
        // first replayed alone, then both together with a bit flipped in the
        // bulk ring, which must be corrected and counted for bulk only.
        $display("test: replays of both classes at once");
        express_seq = dut.express_class.tx_next - dut.express_class.base;
        start_seq   = dut.bulk_class.tx_next - dut.bulk_class.base;
        fork
            begin
                send_frame(1, 1000, 1'b0);
                send_frame(1, 1000, 1'b0);
            end
            begin
                send_frame(0, 1000, 1'b0);
                send_frame(0, 1000, 1'b0);
            end
        join
        wait_idle;
        mark = seen_count[0];
        express_mark = seen_count[1];
        start_cycle = cycle_count;
        send_nak(1'b1, express_seq, express_seq, start_seq);
        wait_idle;
        alone_express = frame_end_cycle[1] - start_cycle;
        start_cycle = cycle_count;
        send_nak(1'b0, start_seq, express_seq, start_seq);
        wait_idle;
        alone_bulk = frame_end_cycle[0] - start_cycle;
        flip_ring(1'b0, dut.bulk_class.wp - 10'd30, 72'h0400_0000);
        mark_express = corrected_by_class[1];
        timeout_mark = corrected_by_class[0];
        start_cycle = cycle_count;
        send_nak(1'b1, express_seq, express_seq, start_seq);
        send_nak(1'b0, start_seq, express_seq, start_seq);
        wait_idle;
        both_express = frame_end_cycle[1] - start_cycle;
        both_bulk = frame_end_cycle[0] - start_cycle;
        $display("     replay of two 1,000-byte frames: express %0d cycles alone, %0d beside bulk; bulk %0d alone, %0d beside express",
                 alone_express, both_express, alone_bulk, both_bulk);
        if (both_express > 2 * alone_express + 16)
            fail("express replay beside bulk slower than the line's pace");
        if (both_bulk > 2 * alone_bulk + 16)
            fail("bulk replay beside express slower than the line's pace");
        if (both_bulk > alone_express + alone_bulk + 16)
            fail("bulk replay beside express slower than the two one after the other");
        if (corrected_by_class[0] != timeout_mark + 1 || corrected_by_class[1] != mark_express)
            fail("bulk ring error not counted for bulk");
        expect_headers(1, express_mark, 4, {express_seq, express_seq + 12'd1, express_seq, express_seq + 12'd1},
                       4'b1111);
        expect_headers(0, mark, 4, {start_seq, start_seq + 12'd1, start_seq, start_seq + 12'd1}, 4'b1111);

        // with express paced by the line, both classes keep the line's pace
        express_half_rate = 1'b1;
        start_cycle = cycle_count;
        send_nak(1'b1, express_seq, express_seq, start_seq);
        send_nak(1'b0, start_seq, express_seq, start_seq);
        wait_idle;
        both_express = frame_end_cycle[1] - start_cycle;
        both_bulk = frame_end_cycle[0] - start_cycle;
        express_half_rate = 1'b0;
        @(negedge clk) tx_ready[1] = 1'b1;
        $display("     with express at the line's pace: express %0d cycles, bulk %0d beside it", both_express, both_bulk);
        if (both_express > 2 * alone_express + 16)
            fail("express replay beside bulk slower than the line's pace");
        if (both_bulk > 2 * alone_bulk + 16)
            fail("bulk replay beside express slower than the line's pace");
        expect_headers(1, express_mark + 4, 2, {express_seq, express_seq + 12'd1}, 2'b11);
        expect_headers(0, mark + 4, 2, {start_seq, start_seq + 12'd1}, 2'b11);
        send_ack(express_seq + 12'd2, start_seq + 12'd2);
        wait_idle;

        // A replay that the line has started must not run dry while the
        // other class reads a frame at a word a cycle. The first round has
        // the lengths of tb_replay_bulk_beside_drop, a 76-byte bulk frame
        // beside a 1,048-byte express frame whose waiting replay a repeated
        // NAK drops.
        $display("test: replay at the line's pace beside a drained replay");
        replay_beside_drain(0, 76, 1048, 1'b1);
        replay_beside_drain(0, 1000, 1048, 1'b1);
        replay_beside_drain(0, 1000, 1000, 1'b0);
        replay_beside_drain(1, 1000, 1048, 1'b1);
        replay_beside_drain(1, 1000, 1000, 1'b0);

        // A frame of maximum length is taken whole while the line stands
        // still, and the next one waits until the buffer has room for it.
        // Neither replay timer runs out meanwhile.
        $display("test: output buffer with the line stopped");
        mark = seen_count[0];
        timeout_mark = timeout_count;
        stall_mark = bulk_data_stalls;
        start_seq = dut.bulk_class.tx_next - dut.bulk_class.base;
        @(negedge clk) tx_ready[0] = 1'b0;
        fork
            send_frame(0, 1522, 1'b0);
            begin
                wait_cycles(420);
                if (bulk_data_stalls != stall_mark) begin
                    fail("frame not taken whole while the line stands still");
                    @(negedge clk) tx_ready[0] = 1'b1;
                end
                if (dut.bulk_class.room)
                    fail("room flag raised while a whole frame fills the buffer");
            end
        join
        fork
            send_frame(0, 1522, 1'b0);
            begin
                wait_cycles(REPLAY_TIMEOUT + 100);
                if (dut.bulk_class.tx_next - dut.bulk_class.base != start_seq + 12'd1)
                    fail("second frame taken while the first fills the buffer");
                if (timeout_count != timeout_mark)
                    fail("replay timer ran out for a frame still in the buffer");
                @(negedge clk) tx_ready[0] = 1'b1;
            end
        join
        wait_idle;
        expect_headers(0, mark, 2, {start_seq, start_seq + 12'd1}, 2'b00);
        if (!dut.bulk_class.room || !dut.express_class.room)
            fail("room flag low on an idle class");
        send_ack(12'd7, start_seq + 12'd2);
        wait_idle;

        // Frames longer than the buffer admits at once, on a slow line, fill
        // the block RAM to the top
        $display("test: output buffer filled to the top");
        mark = seen_count[0];
        start_seq = dut.bulk_class.tx_next - dut.bulk_class.base;
        slow_line = 1'b1;
        ready_random[0] = 1'b1;
        for (i = 0; i < 3; i = i + 1) send_frame(0, 2000, 1'b0);
        wait_idle;
        ready_random[0] = 1'b0;
        slow_line = 1'b0;
        @(negedge clk) tx_ready[0] = 1'b1;
        expect_headers(0, mark, 3, {start_seq, start_seq + 12'd1, start_seq + 12'd2}, 3'b000);
        send_ack(12'd7, start_seq + 12'd3);
        wait_idle;

        // The bulk timer waits while express frames hold the line, and both
        // timers run once the line is free
        $display("test: bulk replay timer behind express frames");
        mark = seen_count[0];
        mark_express = seen_count[1];
        timeout_mark = timeout_count;
        start_seq = dut.bulk_class.tx_next - dut.bulk_class.base;
        gate_seq = dut.express_class.tx_next - dut.express_class.base;
        @(negedge clk) tx_ready[1] = 1'b0;
        send_frame(1, 200, 1'b0);
        send_frame(0, 200, 1'b0);
        wait_cycles(REPLAY_TIMEOUT + 100);
        if (timeout_count != timeout_mark)
            fail("bulk replay timer ran out while express frames held the line");
        @(negedge clk) tx_ready[1] = 1'b1;
        wait_cycles(REPLAY_TIMEOUT + 100);
        wait_idle;
        if (timeout_count != timeout_mark + 2)
            fail("replay timers did not run out once the line was free");
        expect_headers(0, mark, 2, {start_seq, start_seq}, 2'b01);
        expect_headers(1, mark_express, 2, {gate_seq, gate_seq}, 2'b01);
        send_ack(gate_seq + 12'd1, start_seq + 12'd1);
        wait_idle;

        // An ack that reaches C3 while a timeout rewind waits for R0 drops
        // the rewind, so the acked frame is not sent again
        $display("test: ack meets a timeout rewind");
        mark = seen_count[0];
        timeout_mark = timeout_count;
        start_seq = dut.bulk_class.tx_next - dut.bulk_class.base;
        send_frame(0, 64, 1'b0);
        while (replay_timer_count[0] != REPLAY_TIMEOUT - 3) begin
            @(posedge clk);
            #1;
        end
        // R0 first waits out the grant window
        wait_cycles(8);
        send_ack(gate_seq + 12'd1, start_seq + 12'd1);
        wait_idle;
        if (!timeout_met_ack)
            fail("ack did not reach C3 while the timeout rewind was pending");
        if (timeout_count != timeout_mark + 1)
            fail("replay timer did not run out under the ack");
        expect_headers(0, mark, 1, {start_seq}, 1'b0);

        // A header granted on a set room flag just before a NAK or a replay
        // timeout is accepted, also behind a stopped line
        $display("test: header granted just before a rewind");
        send_ack(dut.express_class.tx_next - dut.express_class.base, dut.bulk_class.tx_next - dut.bulk_class.base);
        for (i = -2; i < 10; i = i + 1) late_grant_round(i, 1'b0, 1'b0);
        for (i = 0; i < 8; i = i + 1) late_grant_round(i, 1'b1, 1'b0);
        for (i = 0; i < 10; i = i + 2) late_grant_round(i, 1'b0, 1'b1);

        // receive side
        $display("test: receive side");
        admitted = 0;
        send_tag(1'b0, 3'd0, 1'b0, 12'd0, 11'd100, 3'd0, 12'd6, 12'd15);
        @(posedge clk);
        @(posedge clk);
        if (!rx_admit_valid || !rx_admit || rx_admit_class)
            fail("in-order frame not admitted two cycles after its tag");
        @(negedge clk) begin rx_end_valid = 1; rx_end_class = 0; rx_end_status = 0; end
        @(negedge clk) rx_end_valid = 0;
        wait_cycles(2);
        if (ack_bulk != 12'd1)
            fail("good end does not move the bulk ack");
        send_tag(1'b0, 3'd0, 1'b0, 12'd3, 11'd100, 3'd0, 12'd6, 12'd15);
        wait_cycles(4);
        if (!nak_request || nak_class || nak_seq != 12'd1 || nak_noroom)
            fail("frame ahead does not ask for a NAK of the expected number");
        @(negedge clk) nak_sent = 1;
        @(negedge clk) nak_sent = 0;
        queue_free_bulk = 11'd10;
        send_tag(1'b0, 3'd0, 1'b0, 12'd1, 11'd100, 3'd0, 12'd6, 12'd15);
        wait_cycles(4);
        if (!nak_request || nak_seq != 12'd1 || !nak_noroom)
            fail("refused frame does not ask for a NAK with noroom");
        @(negedge clk) nak_sent = 1;
        @(negedge clk) nak_sent = 0;
        wait_cycles(NAK_TIMEOUT + 5);
        if (!nak_request || !nak_noroom)
            fail("noroom NAK not repeated at the NAK timeout");
        @(negedge clk) nak_sent = 1;
        @(negedge clk) nak_sent = 0;
        queue_free_bulk = 11'd1536;
        send_tag(1'b0, 3'd0, 1'b0, 12'd1, 11'd100, 3'd0, 12'd6, 12'd15);
        @(negedge clk) begin rx_end_valid = 1; rx_end_class = 0; rx_end_status = 2; end
        @(negedge clk) rx_end_valid = 0;
        wait_cycles(3);
        if (!nak_request || nak_seq != 12'd1 || ack_bulk != 12'd1)
            fail("failed frame does not ask for a NAK of its own number");
        @(negedge clk) nak_sent = 1;
        @(negedge clk) nak_sent = 0;

        // replay headers that the gate drops are not counted
        $display("test: replay counter at the gate");
        if (init_request) begin
            @(negedge clk) init_sent = 1;
            @(negedge clk) init_sent = 0;
        end
        wait_idle;
        gate_seq = dut.bulk_class.tx_next - dut.bulk_class.base;
        for (i = 0; i < 3; i = i + 1) send_frame(0, 64, 1'b0);
        wait_idle;
        replay_mark = replayed_count[0];
        mark = seen_count[0];
        @(negedge clk) tx_ready[0] = 1'b0;
        send_nak(1'b0, gate_seq, dut.express_class.tx_next - dut.express_class.base, gate_seq);
        wait_cycles(30);
        @(negedge clk) rx_clock_alive = 1'b0;
        wait_cycles(40);
        @(negedge clk) rx_clock_alive = 1'b1;
        tx_ready[0] = 1'b1;
        wait_cycles(20);
        if (!resync)
            fail("clock loss does not start a resync");
        if (seen_count[0] != mark)
            fail("replayed header passes the gate in resync");
        while (!init_request) @(posedge clk);
        @(negedge clk) init_sent = 1'b1;
        @(negedge clk) init_sent = 1'b0;
        send_tag(1'b1, 3'd3, 1'b0, {4'd0, 8'd41}, {3'd0, own_epoch}, 3'b100,
                 dut.express_class.tx_next - dut.express_class.base, gate_seq);
        wait_idle;
        if (resync)
            fail("resync not left after the clock returned");
        expect_headers(0, mark, 3, {gate_seq, gate_seq + 12'd1, gate_seq + 12'd2}, 3'b111);
        if (replayed_count[0] - replay_mark != seen_count[0] - mark) begin
            $display("     bulk replays counted %0d, sent %0d", replayed_count[0] - replay_mark, seen_count[0] - mark);
            fail("replay counter counts headers dropped at the gate");
        end
        while (!init_request) @(posedge clk);
        @(negedge clk) init_sent = 1'b1;
        @(negedge clk) init_sent = 1'b0;

        // Stall stomp. A short stall, or a long one with no frame waiting, is
        // left alone.
        $display("test: stall stomp and requeue");
        wait_idle;
        ready_random = 2'b00;
        tx_ready = 2'b11;
        start_seq = dut.bulk_class.tx_next - dut.bulk_class.base;
        mark = seen_count[0];
        bulk_waiting = 1'b1;
        send_frame_stalled(0, 400, 1'b0, 10, STALL_TIMEOUT - 50);
        bulk_waiting = 1'b0;
        send_frame_stalled(0, 400, 1'b0, 10, STALL_TIMEOUT + 200);
        wait_idle;
        if (stall_stomp_count != 0)
            fail("stall stomp without a long stall and a waiting frame");
        expect_headers(0, mark, 2, {start_seq, start_seq + 12'd1}, 2'b00);
        send_ack(dut.express_class.tx_next - dut.express_class.base, start_seq + 12'd2);

        // a long stall with a frame waiting: the frame is closed stomped and
        // sent again from the ring under the next number
        mark = seen_count[0];
        stall_and_stomp(1'b0, 1'b1);
        if (idle_at_stomp != STALL_TIMEOUT)
            fail("stall stomp not in the cycle STALL_TIMEOUT without a word");
        if (stall_stomp_count != 1)
            fail("stall stomp not counted once");
        expect_headers(0, mark, 2, {start_seq + 12'd2, start_seq + 12'd3}, 2'b01);
        send_ack(dut.express_class.tx_next - dut.express_class.base, start_seq + 12'd4);

        // When the stomped copy is not acked by the frame's end, the replay
        // sends it stomped again before the good copy.
        mark = seen_count[0];
        stall_and_stomp(1'b0, 1'b0);
        if (stall_stomp_count != 2)
            fail("second stall stomp not counted");
        expect_headers(0, mark, 3, {start_seq + 12'd4, start_seq + 12'd4, start_seq + 12'd5}, 3'b011);
        send_ack(dut.express_class.tx_next - dut.express_class.base, start_seq + 12'd6);

        // A frame that fails upstream after its stall stomp has no good copy.
        // Unacked, it is only replayed stomped.
        mark = seen_count[0];
        stall_and_stomp(1'b1, 1'b0);
        if (stall_stomp_count != 3)
            fail("third stall stomp not counted");
        expect_headers(0, mark, 2, {start_seq + 12'd6, start_seq + 12'd6}, 2'b01);
        if (dut.bulk_class.tx_next - dut.bulk_class.base != start_seq + 12'd7)
            fail("a frame that failed upstream is numbered again after its stall stomp");
        send_ack(dut.express_class.tx_next - dut.express_class.base, start_seq + 12'd7);
        wait_idle;
        if (dut.bulk_class.released != dut.bulk_class.tx_next)
            fail("ring not released after the stall stomps were acked");

        // link reset from the host
        $display("test: link reset");
        if (init_request) begin
            @(negedge clk) init_sent = 1;
            @(negedge clk) init_sent = 0;
        end
        send_frame(0, 100, 1'b0);
        wait_cycles(40);
        $display("     unacked before the reset: express %0d, bulk %0d",
                 dut.express_class.tx_next - dut.express_class.tx_acked,
                 dut.bulk_class.tx_next - dut.bulk_class.tx_acked);
        @(negedge clk) link_reset = 1;
        @(negedge clk) link_reset = 0;
        wait_cycles(3);
        if (dut.express_class.tx_acked != dut.express_class.tx_next || dut.bulk_class.tx_acked != dut.bulk_class.tx_next)
            fail("link reset keeps unacked frames in the ring");
        if (!resync || !init_request || !init_lost || ack_bulk != 0) begin
            $display("     resync %b init_request %b init_lost %b ack_bulk %0d", resync, init_request, init_lost, ack_bulk);
            fail("link reset does not start a lost resync");
        end

        // a second reset while lost is set keeps the epoch
        $display("test: core reset with lost set");
        epoch_mark = own_epoch;
        @(negedge clk) rst = 1'b1;
        wait_cycles(3);
        @(negedge clk) rst = 1'b0;
        wait_cycles(4);
        if (own_epoch != epoch_mark || !resync || !init_lost) begin
            $display("     epoch %0d before, %0d after, resync %b init_lost %b", epoch_mark, own_epoch, resync, init_lost);
            fail("core reset with lost set does not keep the epoch");
        end

        // Reset of the link state swept over every cycle of one replayed
        // frame, from its header push to the next header push. A sweep that
        // fails once stops there, because the rounds after it start from a
        // broken class.
        $display("test: link reset during a replay");
        leave_lost_resync(8'd50);
        i = 0;
        sweep_done = 1'b0;
        round_errors = errors;
        while (i < 64 && !sweep_done && errors == round_errors) begin
            reset_in_replay_round(i);
            sweep_done = i > 0 && reset_at_header;
            i = i + 1;
        end
        if (errors != round_errors)
            $display("     sweep stopped after the round at %0d cycles", i - 1);
        else if (!sweep_done)
            fail("reset sweep did not reach the next replayed header");

        wait_cycles(20);
        if (replayed_count[0] == 0 || replayed_count[1] == 0)
            fail("replay counters did not move");
`ifndef SYNTHESIS
        if (dut.express_class.buffer.buffer_errors != 0 || dut.bulk_class.buffer.buffer_errors != 0)
            fail("output buffer assertions");
        $display("bulk block RAM words at most: %0d", dut.bulk_class.buffer.back_peak);
        if (dut.bulk_class.buffer.back_peak < 511)
            fail("bulk block RAM never filled to the top");
`endif
        $display("bulk table writes that waited for express: %0d", bulk_write_waits);
        $display("longest wait for a ring read: express %0d cycles, bulk %0d", read_wait_most[1], read_wait_most[0]);
        if (read_wait_misses[0] + read_wait_misses[1] != 0)
            $display("waits of four cycles or more for a ring read: express %0d, bulk %0d",
                     read_wait_misses[1], read_wait_misses[0]);
        if (errors == 0)
            $display("tb_replay_engine: PASS");
        else
            $display("tb_replay_engine: FAIL, %0d errors", errors);
        $finish;
    end

    initial begin
        #5000000;
        $display("FAIL: time limit");
        $display("tb_replay_engine: FAIL, time limit");
        $finish;
    end

endmodule
