// Switch fabric testbench: real ingress queues in front, engine models behind
`timescale 1ns / 1ps

module tb_switch_fabric;

    localparam P = 8;
    localparam MAXF = 256;       // frames per input and run
    localparam FLOWS = P * P * 2;
    localparam DEPTH = 256;      // expected frames per flow

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #8 clk = ~clk;

    integer cycle = 0;
    integer errors = 0;
    always @(posedge clk) cycle <= cycle + 1;

    // ------------------------------------------------------------------
    // frame plan per input: class, length, mask, earliest start cycle

    reg        plan_class [0:P*MAXF-1];
    integer    plan_length [0:P*MAXF-1];
    reg [7:0]  plan_mask [0:P*MAXF-1];
    integer    plan_start [0:P*MAXF-1];
    integer    plan_count [0:P-1];
    integer    next_id;
    integer    spacing;

    // expected frames per flow (input, output, class), and copies to drop
    reg [15:0] expect_id [0:FLOWS*DEPTH-1];
    integer    expect_write [0:FLOWS-1];
    integer    expect_read [0:FLOWS-1];
    integer    expect_dropped [0:P-1];
    integer    expect_filtered [0:P-1];
    integer    seen_dropped [0:P-1];
    integer    seen_filtered [0:P-1];
    reg [P-1:0] blocked = {P{1'b0}};

    // cut copies are expected during a flush, and copies may be dropped
    // at any time while outputs are blocked at random
    reg         cut_allowed = 1'b0;
    reg         lossy = 1'b0;
    integer     cuts [0:P*2-1];
    integer     skipped [0:P*2-1];
    integer     unblocked_cycle [0:P-1];

    // frame id i * MAXF + n, so the source and index can be read back
    function [31:0] word_of;
        input integer id;
        input integer index;
        input integer mask;
        begin
            if (index == 0)
                word_of = {8'h5A, id[15:8], id[7:0], mask[7:0]};
            else
                word_of = {id[15:0], index[7:0], 8'hC3 ^ index[7:0]};
        end
    endfunction

    function [31:0] header_of;
        input integer id;
        begin
            header_of = plan_length[id] | plan_class[id] << 11 | plan_mask[id] << 16 | (id / MAXF) << 24;
        end
    endfunction

    task add_frame;
        input integer source;
        input cls;
        input integer length;
        input [7:0] mask;
        input integer start;
        integer id, flow, o;
        begin
            id = source * MAXF + plan_count[source];
            plan_class[id]  = cls;
            plan_length[id] = length;
            plan_mask[id]   = mask;
            plan_start[id]  = start;
            plan_count[source] = plan_count[source] + 1;
            if ((mask & ~(1 << source)) == 0)
                expect_filtered[source] = expect_filtered[source] + 1;
            for (o = 0; o < P; o = o + 1)
                if (mask[o] && o != source) begin
                    if (blocked[o] && !lossy)
                        expect_dropped[o] = expect_dropped[o] + 1;
                    else begin
                        flow = (source * P + o) * 2 + cls;
                        expect_id[flow * DEPTH + expect_write[flow] % DEPTH] = id;
                        expect_write[flow] = expect_write[flow] + 1;
                    end
                end
        end
    endtask

    // ------------------------------------------------------------------
    // receive side: one word every `spacing` cycles into each ingress queue

    reg  [P-1:0]    rx_express_valid, rx_bulk_valid, rx_first, rx_last, rx_bad;
    reg  [32*P-1:0] rx_data;
    reg  [2*P-1:0]  rx_bytes;
    reg  [P-1:0]    admit_valid, admit_class;
    reg  [P-1:0]    lookup_valid, lookup_class;
    reg  [48*P-1:0] lookup_da;
    reg  [P-1:0]    flush = {P{1'b0}};

    wire [P-1:0]    q_express_valid, q_express_ready, q_express_first, q_express_last, q_express_bad;
    wire [P-1:0]    q_bulk_valid, q_bulk_ready, q_bulk_first, q_bulk_last, q_bulk_bad;
    wire [32*P-1:0] q_express_data, q_bulk_data;
    wire [2*P-1:0]  q_express_bytes, q_bulk_bytes;
    wire [P-1:0]    q_express_repeat, q_bulk_repeat;
    wire [11*P-1:0] free_express, free_bulk;

    genvar g;
    generate
        for (g = 0; g < P; g = g + 1) begin : g_input
            integer frame = 0;
            integer word = -1;
            integer wait_count = 0;
            integer words = 0;
            integer id = 0;
            reg [2:0] header_age = 3'd0;
            reg       current_class = 1'b0;

            /* verilator lint_off PINMISSING */
            ingress_queues #(.COPIES(1)) u_queues (
                .clk(clk), .rst(rst), .flush(flush[g]),
                .rx_express_valid(rx_express_valid[g]), .rx_express_data(rx_data[32*g +: 32]),
                .rx_express_first(rx_first[g]), .rx_express_last(rx_last[g]),
                .rx_express_bytes(rx_bytes[2*g +: 2]), .rx_express_bad(rx_bad[g]),
                .rx_bulk_valid(rx_bulk_valid[g]), .rx_bulk_data(rx_data[32*g +: 32]),
                .rx_bulk_first(rx_first[g]), .rx_bulk_last(rx_last[g]),
                .rx_bulk_bytes(rx_bytes[2*g +: 2]), .rx_bulk_bad(rx_bad[g]),
                .rx_admit_valid(admit_valid[g]), .rx_admit(1'b1), .rx_admit_class(admit_class[g]),
                .queue_express_valid(q_express_valid[g]), .queue_express_ready(q_express_ready[g]),
                .queue_express_data(q_express_data[32*g +: 32]), .queue_express_first(q_express_first[g]),
                .queue_express_last(q_express_last[g]), .queue_express_bytes(q_express_bytes[2*g +: 2]),
                .queue_express_bad(q_express_bad[g]), .queue_express_repeat(q_express_repeat[g]),
                .queue_bulk_valid(q_bulk_valid[g]), .queue_bulk_ready(q_bulk_ready[g]),
                .queue_bulk_data(q_bulk_data[32*g +: 32]), .queue_bulk_first(q_bulk_first[g]),
                .queue_bulk_last(q_bulk_last[g]), .queue_bulk_bytes(q_bulk_bytes[2*g +: 2]),
                .queue_bulk_bad(q_bulk_bad[g]), .queue_bulk_repeat(q_bulk_repeat[g]),
                .queue_free_express(free_express[11*g +: 11]), .queue_free_bulk(free_bulk[11*g +: 11]),
                .xoff()
            );
            /* verilator lint_on PINMISSING */

            always @(posedge clk) begin
                rx_express_valid[g] <= 1'b0;
                rx_bulk_valid[g]    <= 1'b0;
                lookup_valid[g]     <= 1'b0;
                header_age          <= {header_age[1:0], 1'b0};
                admit_valid[g]      <= header_age[1];
                admit_class[g]      <= current_class;
                if (rst) begin
                    frame = 0;
                    word = -1;
                    wait_count = 0;
                end else if (wait_count > 0) begin
                    wait_count = wait_count - 1;
                end else if (word < 0 && frame < plan_count[g] && cycle >= plan_start[g * MAXF + frame]
                             && (plan_class[g * MAXF + frame] ? free_express[11*g +: 11] : free_bulk[11*g +: 11])
                                >= (plan_length[g * MAXF + frame] + 3) / 4 + 4) begin
                    id = g * MAXF + frame;
                    words = (plan_length[id] - 1) / 4;
                    current_class <= plan_class[id];
                    rx_express_valid[g] <= plan_class[id];
                    rx_bulk_valid[g]    <= !plan_class[id];
                    rx_first[g] <= 1'b1;
                    rx_last[g]  <= 1'b0;
                    rx_bad[g]   <= 1'b0;
                    rx_bytes[2*g +: 2] <= 2'd3;
                    rx_data[32*g +: 32] <= header_of(id);
                    header_age[0] <= 1'b1;
                    word = 0;
                    wait_count = spacing - 1;
                end else if (word >= 0) begin
                    rx_express_valid[g] <= plan_class[id];
                    rx_bulk_valid[g]    <= !plan_class[id];
                    rx_first[g] <= 1'b0;
                    rx_last[g]  <= word == words - 1;
                    rx_bad[g]   <= 1'b0;
                    rx_bytes[2*g +: 2] <= word == words - 1 ? (plan_length[id] + 3) % 4 : 3;
                    rx_data[32*g +: 32] <= word_of(id, word, plan_mask[id]);
                    // lookup with the DA complete, as the receive tap does
                    if (word == 1) begin
                        lookup_valid[g] <= 1'b1;
                        lookup_class[g] <= plan_class[id];
                        lookup_da[48*g +: 48] <= {40'd0, plan_mask[id]};
                    end
                    word = word + 1;
                    wait_count = spacing - 1;
                    if (word == words) begin
                        word = -1;
                        frame = frame + 1;
                    end
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // device under test

    wire [P-1:0]    out_express_valid, out_express_first, out_express_last, out_express_bad;
    wire [P-1:0]    out_bulk_valid, out_bulk_first, out_bulk_last, out_bulk_bad;
    wire [32*P-1:0] out_express_data, out_bulk_data;
    wire [2*P-1:0]  out_express_bytes, out_bulk_bytes;
    reg  [P-1:0]    out_express_ready, out_bulk_ready;
    reg  [P-1:0]    room_express = {P{1'b1}};
    reg  [P-1:0]    room_bulk = {P{1'b1}};
    wire [P-1:0]    dropped, filtered, frame_coming;

    /* verilator lint_off PINCONNECTEMPTY */
    switch_fabric #(.PORTS(P)) dut (
        .clk(clk), .rst(rst),
        .in_express_valid(q_express_valid), .in_express_ready(q_express_ready),
        .in_express_data(q_express_data), .in_express_first(q_express_first),
        .in_express_last(q_express_last), .in_express_bytes(q_express_bytes), .in_express_bad(q_express_bad),
        .in_bulk_valid(q_bulk_valid), .in_bulk_ready(q_bulk_ready),
        .in_bulk_data(q_bulk_data), .in_bulk_first(q_bulk_first),
        .in_bulk_last(q_bulk_last), .in_bulk_bytes(q_bulk_bytes), .in_bulk_bad(q_bulk_bad),
        .in_express_repeat(q_express_repeat), .in_bulk_repeat(q_bulk_repeat), .in_flush(flush),
        .out_express_valid(out_express_valid), .out_express_ready(out_express_ready),
        .out_express_data(out_express_data), .out_express_first(out_express_first),
        .out_express_last(out_express_last), .out_express_bytes(out_express_bytes), .out_express_bad(out_express_bad),
        .out_bulk_valid(out_bulk_valid), .out_bulk_ready(out_bulk_ready),
        .out_bulk_data(out_bulk_data), .out_bulk_first(out_bulk_first),
        .out_bulk_last(out_bulk_last), .out_bulk_bytes(out_bulk_bytes), .out_bulk_bad(out_bulk_bad),
        .out_express_room(room_express), .out_bulk_room(room_bulk),
        .out_blocked(blocked), .frame_coming(frame_coming), .dropped(dropped), .filtered(filtered),
        .lookup_valid(lookup_valid), .lookup_class(lookup_class), .lookup_da(lookup_da),
        .learn_valid({P{1'b0}}), .learn_sa({48*P{1'b0}}), .learn_dropped(),
        .age_tick(1'b0), .age_time(16'd300),
        .host_start(1'b0), .host_op(2'd0), .host_index(12'd0), .host_mac(48'd0), .host_port(3'd0),
        .host_static(1'b0), .host_valid(1'b0), .host_flush_port(3'd0), .host_flush_one_port(1'b0),
        .host_flush_static(1'b0), .host_busy(), .host_done(), .host_error(), .host_read_mac(),
        .host_read_port(), .host_read_static(), .host_read_valid(), .host_read_age()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ------------------------------------------------------------------
    // replay engine models: a header is taken in its second cycle on offer
    // and only with room; data words are taken at random

    integer ready_percent = 100;
    integer seed = 5;
    integer delivered [0:P*2-1];
    integer last_header_cycle [0:P*2-1];
    integer offer_cycle [0:P*2-1];
    integer arrivals [0:P*2-1];
    reg [2:0] arrival_source [0:P*2*64-1];

    generate
        for (g = 0; g < 2 * P; g = g + 1) begin : g_sink
            localparam integer O = g / 2;
            localparam integer C = g % 2;
            wire        valid = C ? out_express_valid[O] : out_bulk_valid[O];
            wire        first = C ? out_express_first[O] : out_bulk_first[O];
            wire        last  = C ? out_express_last[O] : out_bulk_last[O];
            wire        bad   = C ? out_express_bad[O] : out_bulk_bad[O];
            wire [1:0]  bytes = C ? out_express_bytes[2*O +: 2] : out_bulk_bytes[2*O +: 2];
            wire [31:0] data  = C ? out_express_data[32*O +: 32] : out_bulk_data[32*O +: 32];
            wire        room  = C ? room_express[O] : room_bulk[O];
            reg         fits = 1'b0;
            reg         random_ready = 1'b1;
            wire        ready = first ? fits : random_ready;
            reg  [31:0] header;
            integer     index = -1;
            integer     id = 0;
            integer     words = 0;
            integer     flow;

            always @(*)
                if (C) out_express_ready[O] = ready;
                else   out_bulk_ready[O] = ready;

            always @(negedge clk)
                random_ready <= ($random(seed) & 32'h7FFFFFFF) % 100 < ready_percent;

            always @(posedge clk) begin
                fits <= valid && first && !ready && room && !rst;
                if (!blocked[O])
                    unblocked_cycle[O] = cycle;
                if (valid && first && !fits) begin
                    offer_cycle[g] = cycle;
                    // a grant sees the blocked flag a cycle late, and the
                    // previous copy may still drain from the slice
                    if (lossy && cycle - unblocked_cycle[O] > 24) begin
                        $display("FAIL output %0d class %0d: frame offered %0d cycles into a block at cycle %0d",
                                 O, C, cycle - unblocked_cycle[O], cycle);
                        errors = errors + 1;
                    end
                end
                if (!rst && valid && ready) begin
                    if (first) begin
                        if (index >= 0) begin
                            $display("FAIL output %0d class %0d: header inside a frame at cycle %0d", O, C, cycle);
                            errors = errors + 1;
                        end
                        header = data;
                        index = 0;
                        words = (data[10:0] - 1) / 4;
                        last_header_cycle[g] = cycle;
                        if (arrivals[g] < 64)
                            arrival_source[g * 64 + arrivals[g]] = data[26:24];
                        arrivals[g] = arrivals[g] + 1;
                        if (blocked[O] && !lossy) begin
                            $display("FAIL output %0d class %0d: frame taken while blocked at cycle %0d", O, C, cycle);
                            errors = errors + 1;
                        end
                    end else if (index < 0) begin
                        $display("FAIL output %0d class %0d: word outside a frame at cycle %0d", O, C, cycle);
                        errors = errors + 1;
                    end else if (cut_allowed && bad && last && index > 0) begin
                        cuts[g] = cuts[g] + 1;
                        index = -1;
                    end else begin
                        if (index == 0) begin
                            id = data[23:8];
                            flow = ((id / MAXF) * P + O) * 2 + C;
                            if (id / MAXF != header[26:24] || header !== header_of(id) || plan_class[id] != C) begin
                                $display("FAIL output %0d class %0d: header %08h for frame %0d", O, C, header, id);
                                errors = errors + 1;
                            end else if (expect_read[flow] >= expect_write[flow]) begin
                                $display("FAIL output %0d class %0d: unexpected frame %0d from input %0d", O, C, id, id / MAXF);
                                errors = errors + 1;
                            end else if (lossy && expect_id[flow * DEPTH + expect_read[flow] % DEPTH] != id) begin
                                // copies dropped in front of this one
                                while (expect_read[flow] < expect_write[flow]
                                       && expect_id[flow * DEPTH + expect_read[flow] % DEPTH] != id) begin
                                    expect_read[flow] = expect_read[flow] + 1;
                                    skipped[g] = skipped[g] + 1;
                                end
                                if (expect_read[flow] >= expect_write[flow]) begin
                                    $display("FAIL output %0d class %0d: frame %0d from input %0d not expected here",
                                             O, C, id, id / MAXF);
                                    errors = errors + 1;
                                end else
                                    expect_read[flow] = expect_read[flow] + 1;
                            end else if (expect_id[flow * DEPTH + expect_read[flow] % DEPTH] != id) begin
                                $display("FAIL output %0d class %0d: frame %0d from input %0d out of order, expected %0d",
                                         O, C, id, id / MAXF, expect_id[flow * DEPTH + expect_read[flow] % DEPTH]);
                                errors = errors + 1;
                                expect_read[flow] = expect_read[flow] + 1;
                            end else
                                expect_read[flow] = expect_read[flow] + 1;
                        end
                        if (data !== word_of(id, index, plan_mask[id]) || last !== (index == words - 1) || bad
                                || (last && bytes != (plan_length[id] + 3) % 4)) begin
                            $display("FAIL output %0d class %0d: frame %0d word %0d is %08h last %b bad %b bytes %0d",
                                     O, C, id, index, data, last, bad, bytes);
                            errors = errors + 1;
                        end
                        index = last ? -1 : index + 1;
                        if (last)
                            delivered[g] = delivered[g] + 1;
                    end
                end
            end
        end
    endgenerate

    // cycles from the last word of one copy to the header of the next
    integer copy_end = -1;
    integer copy_gap = 0;
    integer reads = 0;

    // Reads are counted where the bulk plane takes a word, behind the input
    // slice, because the slice takes a header from its queue before the
    // plane has decided anything about it.
    wire [P-1:0] plane_valid = dut.u_crossbar.bulk_in_valid;
    wire [P-1:0] plane_ready = dut.u_crossbar.bulk_in_ready;
    wire [P-1:0] plane_first, plane_last;
    genvar w;
    generate
        for (w = 0; w < P; w = w + 1) begin : g_plane_word
            assign plane_first[w] = dut.u_crossbar.bulk_in_word[37*w + 32];
            assign plane_last[w]  = dut.u_crossbar.bulk_in_word[37*w + 33];
        end
    endgenerate

    always @(posedge clk) begin
        if (plane_valid[0] && plane_ready[0] && plane_first[0]) begin
            reads = reads + 1;
            if (copy_end >= 0 && cycle - copy_end > copy_gap)
                copy_gap = cycle - copy_end;
            copy_end = -1;
        end
        if (plane_valid[0] && plane_ready[0] && plane_last[0] && q_bulk_repeat[0])
            copy_end = cycle;
    end

    integer reads_one = 0;
    always @(posedge clk)
        if (plane_valid[1] && plane_ready[1] && plane_first[1])
            reads_one = reads_one + 1;

    // inputs granted only by blocked outputs while other copies are owed
    integer bounces = 0;
    always @(posedge clk)
        if (!rst && lossy)
            bounces = bounces + (dut.u_crossbar.u_express.bounce != 0) + (dut.u_crossbar.u_bulk.bounce != 0);

    // frame_coming against a count of the results each input and class holds: a kept result
    // that finds its class empty after this cycle's pop names its outputs, blocked ones excepted
    wire [P*P-1:0] coming_from;
    genvar s;
    generate
        for (s = 0; s < P; s = s + 1) begin : g_coming
            integer held [0:1];
            wire       kept  = dut.result_valid[s] && dut.g_result[s].u_results.guard == 4'd0 && !flush[s];
            wire       class = dut.result_class[s];
            wire [1:0] pop   = {dut.pop_express[s], dut.pop_bulk[s]};
            reg  [1:0] popped;
            always @(posedge clk)
                popped <= rst ? 2'b00 : pop;
            assign coming_from[P*s +: P] = kept && held[class] == 0 && !pop[class] && !popped[class]
                                           ? dut.result_mask[P*s +: P] : {P{1'b0}};
            initial begin
                held[0] = 0;
                held[1] = 0;
            end
            always @(posedge clk)
                if (rst || flush[s]) begin
                    held[0] = 0;
                    held[1] = 0;
                end else begin
                    held[0] = held[0] - pop[0] + (kept && !class);
                    held[1] = held[1] - pop[1] + (kept && class);
                end
        end
    endgenerate

    reg [P-1:0] coming_model, blocked_seen;
    always @(posedge clk)
        blocked_seen <= rst ? {P{1'b0}} : blocked;
    integer     pulses = 0, coming_errors = 0, model_index, count_index;
    always @(*) begin
        coming_model = {P{1'b0}};
        for (model_index = 0; model_index < P; model_index = model_index + 1)
            coming_model = coming_model | coming_from[P*model_index +: P];
        coming_model = coming_model & ~blocked_seen;
    end
    always @(posedge clk)
        if (!rst) begin
            if (frame_coming !== coming_model) begin
                if (coming_errors < 5)
                    $display("FAIL frame_coming: %b at cycle %0d, expected %b", frame_coming, cycle, coming_model);
                coming_errors = coming_errors + 1;
            end
            for (count_index = 0; count_index < P; count_index = count_index + 1)
                pulses = pulses + frame_coming[count_index];
        end

    integer n;
    always @(posedge clk)
        if (!rst)
            for (n = 0; n < P; n = n + 1) begin
                seen_dropped[n]  = seen_dropped[n] + dropped[n];
                seen_filtered[n] = seen_filtered[n] + filtered[n];
            end

    // ------------------------------------------------------------------
    // helpers

    integer i, o, c, k, flow;

    task clear_counts;
        begin
            for (i = 0; i < P; i = i + 1) begin
                expect_dropped[i] = 0;
                expect_filtered[i] = 0;
                seen_dropped[i] = 0;
                seen_filtered[i] = 0;
            end
            for (i = 0; i < 2 * P; i = i + 1) begin
                delivered[i] = 0;
                arrivals[i] = 0;
                cuts[i] = 0;
                skipped[i] = 0;
            end
        end
    endtask

    function integer outstanding;
        input dummy;
        integer f;
        begin
            outstanding = 0;
            for (f = 0; f < FLOWS; f = f + 1)
                outstanding = outstanding + expect_write[f] - expect_read[f];
        end
    endfunction

    function integer unsent;
        input dummy;
        integer s;
        begin
            unsent = 0;
            for (s = 0; s < P; s = s + 1)
                unsent = unsent + plan_count[s] - g_frames(s);
        end
    endfunction

    function integer g_frames;
        input integer s;
        begin
            case (s)
                0: g_frames = g_input[0].frame;
                1: g_frames = g_input[1].frame;
                2: g_frames = g_input[2].frame;
                3: g_frames = g_input[3].frame;
                4: g_frames = g_input[4].frame;
                5: g_frames = g_input[5].frame;
                6: g_frames = g_input[6].frame;
                default: g_frames = g_input[7].frame;
            endcase
        end
    endfunction

    function integer held;
        input dummy;
        integer s;
        begin
            held = 0;
            for (s = 0; s < P; s = s + 1)
                held = held + 2 * 1536 - free_express[11*s +: 11] - free_bulk[11*s +: 11];
        end
    endfunction

    // wait until every planned frame has left and every copy has arrived
    task drain;
        input [8*24-1:0] label;
        input integer limit;
        integer waited;
        begin
            waited = 0;
            while (((outstanding(0) != 0 && !lossy) || unsent(0) != 0 || held(0) != 0) && waited < limit) begin
                @(posedge clk);
                waited = waited + 1;
            end
            repeat (40) @(posedge clk);
            if ((outstanding(0) != 0 && !lossy) || unsent(0) != 0) begin
                $display("FAIL %0s: %0d copies missing and %0d frames unsent after %0d cycles", label,
                         outstanding(0), unsent(0), limit);
                errors = errors + 1;
                for (k = 0; k < FLOWS; k = k + 1)
                    if (expect_write[k] != expect_read[k])
                        $display("INFO %0s: flow input %0d output %0d class %0d has %0d missing", label,
                                 k / (2 * P), (k / 2) % P, k % 2, expect_write[k] - expect_read[k]);
            end
            for (k = 0; k < P; k = k + 1) begin
                if (seen_dropped[k] != expect_dropped[k] && !lossy) begin
                    $display("FAIL %0s: output %0d dropped %0d copies, expected %0d", label, k,
                             seen_dropped[k], expect_dropped[k]);
                    errors = errors + 1;
                end
                if (seen_filtered[k] != expect_filtered[k]) begin
                    $display("FAIL %0s: input %0d filtered %0d frames, expected %0d", label, k,
                             seen_filtered[k], expect_filtered[k]);
                    errors = errors + 1;
                end
                if (free_express[11*k +: 11] != 11'd1536 || free_bulk[11*k +: 11] != 11'd1536) begin
                    $display("FAIL %0s: input %0d queues not released (%0d and %0d words free)", label, k,
                             free_express[11*k +: 11], free_bulk[11*k +: 11]);
                    errors = errors + 1;
                end
            end
        end
    endtask

    integer start, took, latency_head, latency_result, head_cycle, result_cycle;
    integer per_frame, first_arrival, order_errors, count_min, count_max;
    integer counts [0:P-1];

    wire [31:0] assertions =
        dut.u_crossbar.u_express.plane_errors + dut.u_crossbar.u_bulk.plane_errors + dut.u_crossbar.merge_errors
        + dut.g_result[0].u_results.queue_errors + dut.g_result[1].u_results.queue_errors
        + dut.g_result[2].u_results.queue_errors + dut.g_result[3].u_results.queue_errors
        + dut.g_result[4].u_results.queue_errors + dut.g_result[5].u_results.queue_errors
        + dut.g_result[6].u_results.queue_errors + dut.g_result[7].u_results.queue_errors;

    // ------------------------------------------------------------------

    initial begin
        next_id = 0;
        spacing = 2;
        for (i = 0; i < P; i = i + 1)
            plan_count[i] = 0;
        for (i = 0; i < FLOWS; i = i + 1) begin
            expect_write[i] = 0;
            expect_read[i] = 0;
        end
        clear_counts;
        rx_express_valid = 0;
        rx_bulk_valid = 0;
        lookup_valid = 0;
        admit_valid = 0;
        repeat (4) @(posedge clk);
        #1 rst = 1'b0;
        repeat (4) @(posedge clk);

        // 1. cut-through latency of a lone frame, input 1 to output 5
        add_frame(1, 1'b0, 64, 8'h20, cycle + 2);
        head_cycle = -1;
        result_cycle = -1;
        start = cycle;
        while (delivered[5 * 2] == 0 && cycle < start + 200) begin
            @(posedge clk);
            if (head_cycle < 0 && plane_valid[1] && plane_first[1] && dut.head_bulk_valid[1])
                head_cycle = cycle;
            if (result_cycle < 0 && dut.result_valid[1])
                result_cycle = cycle;
        end
        latency_head = offer_cycle[5 * 2] - head_cycle;
        latency_result = offer_cycle[5 * 2] - result_cycle;
        $display("INFO latency: header offered to the replay engine %0d cycles after header and result met at the queue head, %0d after the table result",
                 latency_head, latency_result);
        if (latency_head != 2) begin
            $display("FAIL latency: %0d cycles from queue head to the replay engine, expected 2", latency_head);
            errors = errors + 1;
        end
        if (latency_result != 2) begin
            $display("FAIL latency: %0d cycles from the table result to the replay engine, expected 2", latency_result);
            errors = errors + 1;
        end
        drain("latency", 400);

        // 2. unicast from every input to every output, both classes
        clear_counts;
        ready_percent = 70;
        for (i = 0; i < P; i = i + 1)
            for (o = 0; o < P; o = o + 1)
                if (o != i)
                    for (c = 0; c < 2; c = c + 1)
                        add_frame(i, c, 64 + (($random(seed) & 32'h7FFFFFFF) % 240), 1 << o, cycle);
        drain("unicast", 40000);
        k = 0;
        for (i = 0; i < 2 * P; i = i + 1)
            k = k + delivered[i];
        $display("INFO unicast: %0d frames delivered", k);
        ready_percent = 100;

        // 3. round robin: inputs 1 to 7 keep output 0 busy with bulk frames
        clear_counts;
        spacing = 1;
        for (k = 0; k < 10; k = k + 1)
            for (i = 1; i < P; i = i + 1)
                add_frame(i, 1'b0, 64, 8'h01, cycle);
        drain("round robin", 20000);
        order_errors = 0;
        for (k = 7; k < 63; k = k + 1)
            if (arrival_source[0 * 64 + k] != arrival_source[0 * 64 + k - 7])
                order_errors = order_errors + 1;
        for (i = 0; i < P; i = i + 1)
            counts[i] = 0;
        for (k = 0; k < 63; k = k + 1)
            counts[arrival_source[k]] = counts[arrival_source[k]] + 1;
        $display("INFO round robin: first grants %0d %0d %0d %0d %0d %0d %0d %0d %0d, %0d breaks of the rotation",
                 arrival_source[0], arrival_source[1], arrival_source[2], arrival_source[3], arrival_source[4],
                 arrival_source[5], arrival_source[6], arrival_source[7], arrival_source[8], order_errors);
        if (order_errors != 0) begin
            $display("FAIL round robin: %0d of 56 grants broke the rotation", order_errors);
            errors = errors + 1;
        end
        count_min = 1000;
        count_max = 0;
        for (i = 1; i < P; i = i + 1) begin
            if (counts[i] < count_min) count_min = counts[i];
            if (counts[i] > count_max) count_max = counts[i];
        end
        if (count_max - count_min > 1) begin
            $display("FAIL round robin: %0d to %0d of the first 63 frames per input", count_min, count_max);
            errors = errors + 1;
        end

        // 4. back-to-back minimum frames, input 2 to output 6, faster than the line
        clear_counts;
        spacing = 1;
        start = cycle;
        for (k = 0; k < 40; k = k + 1)
            add_frame(2, 1'b1, 64, 8'h40, cycle);
        drain("back to back", 4000);
        per_frame = (last_header_cycle[6 * 2 + 1] - start) / 40;
        $display("INFO back to back: 40 express frames of 64 bytes, one every %0d cycles at output 6", per_frame);
        if (per_frame > 19) begin
            $display("FAIL back to back: %0d cycles a frame, the crossbar must keep up with 16-word frames", per_frame);
            errors = errors + 1;
        end

        // 5. flood with output 3 held without room: one read feeds the six
        // free outputs, and the frame waits for output 3 alone
        clear_counts;
        spacing = 2;
        room_bulk[3] = 1'b0;
        start = cycle;
        reads = 0;
        add_frame(0, 1'b0, 200, 8'hFE, cycle);
        add_frame(6, 1'b0, 100, 8'h10, cycle);
        while (delivered[1 * 2] + delivered[2 * 2] + delivered[4 * 2] + delivered[5 * 2] + delivered[6 * 2]
               + delivered[7 * 2] < 7 && cycle < start + 2000)
            @(posedge clk);
        took = cycle - start;
        $display("INFO flood: six copies and a unicast frame delivered in %0d cycles while output 3 had no room, %0d reads of the frame",
                 took, reads);
        if (took > 300 || delivered[3 * 2] != 0) begin
            $display("FAIL flood: %0d cycles for the copies of the free outputs, %0d copies at output 3",
                     took, delivered[3 * 2]);
            errors = errors + 1;
        end
        if (reads != 1) begin
            $display("FAIL flood: %0d reads of the frame for the six free outputs, expected 1", reads);
            errors = errors + 1;
        end
        repeat (100) @(posedge clk);
        if (free_bulk[0 +: 11] == 11'd1536) begin
            $display("FAIL flood: the frame left the queue before its last copy");
            errors = errors + 1;
        end
        room_bulk[3] = 1'b1;
        drain("flood", 2000);
        if (reads != 2) begin
            $display("FAIL flood: %0d reads of the frame in all, expected 2", reads);
            errors = errors + 1;
        end

        // 5a. room returns while the first read is under way, so the
        // repeated copy follows at once
        clear_counts;
        room_bulk[3] = 1'b0;
        reads = 0;
        copy_gap = 0;
        start = cycle;
        add_frame(0, 1'b0, 400, 8'hFE, cycle);
        while (reads == 0 && cycle < start + 1000)
            @(posedge clk);
        room_bulk[3] = 1'b1;
        drain("flood repeat", 2000);
        $display("INFO flood repeat: %0d cycles from the last word of one copy to the header of the next", copy_gap);
        if (reads != 2 || copy_gap == 0 || copy_gap > 2) begin
            $display("FAIL flood repeat: %0d cycles between copies over %0d reads, expected 2 and 2", copy_gap, reads);
            errors = errors + 1;
        end

        // 6. the planes never wait for each other: bulk held at output 2
        clear_counts;
        room_bulk[2] = 1'b0;
        add_frame(1, 1'b0, 300, 8'h04, cycle);
        add_frame(1, 1'b1, 64, 8'h04, cycle + 200);
        add_frame(3, 1'b1, 64, 8'h04, cycle + 200);
        start = cycle;
        while (delivered[2 * 2 + 1] < 2 && cycle < start + 1000)
            @(posedge clk);
        if (delivered[2 * 2 + 1] < 2 || delivered[2 * 2] != 0) begin
            $display("FAIL planes: %0d express frames passed a held bulk frame", delivered[2 * 2 + 1]);
            errors = errors + 1;
        end
        room_bulk[2] = 1'b1;
        drain("planes", 2000);

        // 7. a blocked output drops its copies whole and counts them
        clear_counts;
        blocked[4] = 1'b1;
        repeat (4) @(posedge clk);
        for (k = 0; k < 3; k = k + 1)
            add_frame(1, 1'b0, 64 + 40 * k, 8'h10, cycle);
        add_frame(1, 1'b0, 90, 8'hFD, cycle);
        add_frame(7, 1'b1, 90, 8'h7F, cycle);
        add_frame(5, 1'b1, 70, 8'h10, cycle);
        // both planes drop a copy for output 4 in the same cycle
        add_frame(2, 1'b0, 64, 8'h10, cycle + 10);
        add_frame(6, 1'b1, 64, 8'h10, cycle + 10);
        drain("blocked", 4000);
        $display("INFO blocked: output 4 dropped %0d copies, expected %0d", seen_dropped[4], expect_dropped[4]);

        // 7a. the drop goes at once, and the frame is not read while its
        // other copy waits for room at output 5
        clear_counts;
        room_bulk[5] = 1'b0;
        reads_one = 0;
        add_frame(1, 1'b0, 64, 8'h30, cycle);
        start = cycle;
        while (seen_dropped[4] == 0 && cycle < start + 400)
            @(posedge clk);
        repeat (100) @(posedge clk);
        $display("INFO blocked: drop for output 4 after %0d cycles, %0d reads of the frame while output 5 had no room",
                 cycle - start - 100, reads_one);
        if (seen_dropped[4] != 1 || reads_one != 0) begin
            $display("FAIL blocked: %0d drops and %0d reads while the copy for output 5 waited", seen_dropped[4], reads_one);
            errors = errors + 1;
        end
        room_bulk[5] = 1'b1;
        drain("blocked wait", 2000);
        blocked[4] = 1'b0;

        // 8. an empty mask, or only the source, drops the frame and counts it
        clear_counts;
        add_frame(3, 1'b0, 64, 8'h00, cycle);
        add_frame(3, 1'b1, 80, 8'h08, cycle);
        add_frame(3, 1'b0, 64, 8'h20, cycle);
        drain("empty mask", 2000);
        $display("INFO empty mask: input 3 filtered %0d frames, expected %0d", seen_filtered[3], expect_filtered[3]);

        // 9. everything at once: random masks, classes and readiness
        clear_counts;
        ready_percent = 60;
        spacing = 2;
        for (i = 0; i < P; i = i + 1)
            for (k = 0; k < 12; k = k + 1)
                add_frame(i, $random(seed), 64 + (($random(seed) & 32'h7FFFFFFF) % 400),
                          ($random(seed) & 1) ? 8'hFF : (1 << (($random(seed) & 7))), cycle);
        drain("mixed", 60000);
        ready_percent = 100;

        // 10. flush of an input in the middle of a fanout copy: outputs 5
        // and 6 get a frame closed with a bad last word, the copy owed to
        // output 7 goes with the queue, and the input works again after it
        clear_counts;
        ready_percent = 30;
        spacing = 1;
        room_bulk[7] = 1'b0;
        cut_allowed = 1'b1;
        start = cycle;
        add_frame(2, 1'b0, 1000, 8'hE0, cycle);
        while ((arrivals[5 * 2] == 0 || arrivals[6 * 2] == 0 || g_input[2].word >= 0
                || g_input[2].frame < plan_count[2]) && cycle < start + 2000)
            @(posedge clk);
        repeat (20) @(posedge clk);
        if (delivered[5 * 2] + delivered[6 * 2] != 0) begin
            $display("FAIL flush: the copies ended before the flush");
            errors = errors + 1;
        end
        #1 flush[2] = 1'b1;
        @(posedge clk);
        #1 flush[2] = 1'b0;
        expect_write[(2 * P + 7) * 2] = expect_write[(2 * P + 7) * 2] - 1;
        repeat (60) @(posedge clk);
        $display("INFO flush: %0d and %0d copies cut at outputs 5 and 6, %0d frames at output 7, %0d words free",
                 cuts[5 * 2], cuts[6 * 2], arrivals[7 * 2], free_bulk[11*2 +: 11]);
        if (cuts[5 * 2] != 1 || cuts[6 * 2] != 1 || arrivals[7 * 2] != 0 || free_bulk[11*2 +: 11] != 11'd1536
                || dut.head_bulk_valid[2] || dut.u_crossbar.u_bulk.busy[7:5] != 3'b000) begin
            $display("FAIL flush: cut copies %0d and %0d, frames at output 7 %0d, head %b, outputs busy %b",
                     cuts[5 * 2], cuts[6 * 2], arrivals[7 * 2], dut.head_bulk_valid[2], dut.u_crossbar.u_bulk.busy[7:5]);
            errors = errors + 1;
        end
        room_bulk[7] = 1'b1;
        ready_percent = 100;
        add_frame(2, 1'b0, 64, 8'hE0, cycle + 20);
        add_frame(2, 1'b1, 80, 8'h20, cycle + 20);
        add_frame(2, 1'b0, 72, 8'h80, cycle + 20);
        drain("flush", 4000);
        cut_allowed = 1'b0;

        // 11. mixed traffic while outputs are blocked at random: every copy
        // is delivered in order or dropped and counted
        clear_counts;
        ready_percent = 60;
        spacing = 2;
        lossy = 1'b1;
        for (i = 0; i < P; i = i + 1)
            for (k = 0; k < 12; k = k + 1)
                add_frame(i, $random(seed), 64 + (($random(seed) & 32'h7FFFFFFF) % 400),
                          ($random(seed) & 1) ? 8'hFF : (1 << (($random(seed) & 7))), cycle);
        start = cycle;
        while (unsent(0) != 0 && cycle < start + 30000) begin
            @(posedge clk);
            for (o = 0; o < P; o = o + 1)
                if (($random(seed) & 32'h7FFFFFFF) % (blocked[o] ? 80 : 320) == 0)
                    blocked[o] = !blocked[o];
        end
        blocked = {P{1'b0}};
        drain("random block", 30000);
        for (o = 0; o < P; o = o + 1) begin
            k = 0;
            for (i = 0; i < P; i = i + 1)
                for (c = 0; c < 2; c = c + 1)
                    k = k + expect_write[(i * P + o) * 2 + c] - expect_read[(i * P + o) * 2 + c];
            k = k + skipped[o * 2] + skipped[o * 2 + 1];
            if (k != seen_dropped[o]) begin
                $display("FAIL random block: output %0d lost %0d copies and counted %0d drops", o, k, seen_dropped[o]);
                errors = errors + 1;
            end
            for (i = 0; i < P; i = i + 1)
                for (c = 0; c < 2; c = c + 1)
                    expect_read[(i * P + o) * 2 + c] = expect_write[(i * P + o) * 2 + c];
        end
        k = 0;
        for (o = 0; o < P; o = o + 1)
            k = k + seen_dropped[o];
        $display("INFO random block: %0d copies dropped at blocked outputs, all counted, %0d cycles with an input granted only by blocked outputs",
                 k, bounces);
        if (bounces == 0) begin
            $display("FAIL random block: no input was granted by blocked outputs alone, the case misses that path");
            errors = errors + 1;
        end
        lossy = 1'b0;
        ready_percent = 100;

        $display("INFO frame_coming: %0d pulses, %0d cycles differ from the result count", pulses, coming_errors);
        if (coming_errors != 0 || pulses == 0)
            errors = errors + 1;

        if (assertions != 0) begin
            $display("FAIL assertions: %0d reports inside the fabric", assertions);
            errors = errors + 1;
        end

        if (errors == 0)
            $display("tb_switch_fabric: PASS");
        else
            $display("tb_switch_fabric: FAIL, %0d errors", errors);
        $finish;
    end

    initial begin
        #(16 * 400000);
        $display("FAIL timeout");
        $display("tb_switch_fabric: FAIL, timeout");
        $finish;
    end

endmodule
