// Unit testbench of address_table against a behavioural model of the table
`timescale 1ns / 1ps

module tb_address_table;

    reg clk = 1'b0;
    always #8 clk = ~clk;

    reg          rst = 1'b1;
    reg  [7:0]   lookup_valid = 8'd0;
    reg  [7:0]   lookup_class = 8'd0;
    reg  [383:0] lookup_da = 384'd0;
    reg  [7:0]   learn_valid = 8'd0;
    reg  [383:0] learn_sa = 384'd0;
    reg          age_tick = 1'b0;
    reg  [15:0]  age_time = 16'd0;
    reg          host_start = 1'b0;
    reg  [1:0]   host_op = 2'd0;
    reg  [11:0]  host_index = 12'd0;
    reg  [47:0]  host_mac = 48'd0;
    reg  [2:0]   host_port = 3'd0;
    reg          host_static = 1'b0;
    reg          host_valid = 1'b0;
    reg  [2:0]   host_flush_port = 3'd0;
    reg          host_flush_one_port = 1'b0;
    reg          host_flush_static = 1'b0;

    wire [7:0]   result_valid, result_class;
    wire [63:0]  result_mask;
    wire         learn_dropped, host_busy, host_done, host_error;
    wire [47:0]  host_read_mac;
    wire [2:0]   host_read_port;
    wire         host_read_static, host_read_valid;
    wire [1:0]   host_read_age;

    address_table dut (
        .clk(clk), .rst(rst),
        .lookup_valid(lookup_valid), .lookup_class(lookup_class), .lookup_da(lookup_da),
        .result_valid(result_valid), .result_class(result_class), .result_mask(result_mask),
        .learn_valid(learn_valid), .learn_sa(learn_sa), .learn_dropped(learn_dropped),
        .age_tick(age_tick), .age_time(age_time),
        .host_start(host_start), .host_op(host_op), .host_index(host_index),
        .host_mac(host_mac), .host_port(host_port), .host_static(host_static), .host_valid(host_valid),
        .host_flush_port(host_flush_port), .host_flush_one_port(host_flush_one_port),
        .host_flush_static(host_flush_static),
        .host_busy(host_busy), .host_done(host_done), .host_error(host_error),
        .host_read_mac(host_read_mac), .host_read_port(host_read_port),
        .host_read_static(host_read_static), .host_read_valid(host_read_valid),
        .host_read_age(host_read_age)
    );

    integer errors = 0;
    integer cycle = 0;

    task fail(input [8*80-1:0] text);
        begin
            errors = errors + 1;
            $display("FAIL %0d: %0s", cycle, text);
            if (errors >= 10) begin
                $display("tb_address_table: FAIL, stopped after %0d errors", errors);
                $finish;
            end
        end
    endtask

    // address arithmetic, written from the table's documented hash
    function [47:0] number_of(input [47:0] mac);
        number_of = {mac[7:0], mac[15:8], mac[23:16], mac[31:24], mac[39:32], mac[47:40]};
    endfunction

    function [47:0] mac_of(input [47:0] number);
        mac_of = {number[7:0], number[15:8], number[23:16], number[31:24], number[39:32], number[47:40]};
    endfunction

    function [9:0] set_of(input [47:0] mac);
        reg [47:0] n;
        begin
            n = number_of(mac);
            set_of = n[9:0] ^ n[19:10] ^ n[29:20] ^ n[39:30] ^ {2'b00, n[47:40]};
        end
    endfunction

    // a unicast address in a chosen set
    function [47:0] mac_in_set(input [9:0] set, input [37:0] tag);
        reg [37:0] t;
        reg [9:0]  low;
        begin
            t = {tag[37:31], 1'b0, tag[29:0]};
            low = set ^ t[9:0] ^ t[19:10] ^ t[29:20] ^ {2'b00, t[37:30]};
            mac_in_set = mac_of({t, low});
        end
    endfunction

    // model
    reg        model_valid  [0:4095];
    reg        model_static [0:4095];
    reg [2:0]  model_port   [0:4095];
    reg [1:0]  model_age    [0:4095];
    reg [47:0] model_mac    [0:4095];
    integer    model_drops = 0;
    integer    seen_drops = 0;
    integer    model_age_count = 0;
    integer    copy_checks = 0;
    integer    copy_1_reads = 0;

    always @(posedge clk)
        if (dut.engine_read && dut.read_copy)
            copy_1_reads = copy_1_reads + 1;

    task model_clear;
        integer k;
        for (k = 0; k < 4096; k = k + 1) begin
            model_valid[k]  = 1'b0;
            model_static[k] = 1'b0;
            model_port[k]   = 3'd0;
            model_age[k]    = 2'd0;
            model_mac[k]    = 48'd0;
        end
    endtask

    task model_learn(input [47:0] sa, input [2:0] port);
        integer base, k, chosen;
        reg [1:0] oldest;
        begin
            base = set_of(sa) * 4;
            chosen = -1;
            if (!sa[0]) begin
                for (k = 0; k < 4; k = k + 1)
                    if (model_valid[base + k] && model_mac[base + k] == sa)
                        chosen = k;
                if (chosen >= 0) begin
                    if (!model_static[base + chosen]) begin
                        model_port[base + chosen] = port;
                        model_age[base + chosen]  = 2'd0;
                    end
                end else begin
                    for (k = 3; k >= 0; k = k - 1)
                        if (!model_valid[base + k])
                            chosen = k;
                    if (chosen < 0) begin
                        oldest = 2'd0;
                        for (k = 0; k < 4; k = k + 1)
                            if (!model_static[base + k] && model_age[base + k] >= oldest)
                                oldest = model_age[base + k];
                        for (k = 3; k >= 0; k = k - 1)
                            if (!model_static[base + k] && model_age[base + k] == oldest)
                                chosen = k;
                    end
                    if (chosen < 0)
                        model_drops = model_drops + 1;
                    else begin
                        model_valid[base + chosen]  = 1'b1;
                        model_static[base + chosen] = 1'b0;
                        model_port[base + chosen]   = port;
                        model_age[base + chosen]    = 2'd0;
                        model_mac[base + chosen]    = sa;
                    end
                end
            end
        end
    endtask

    task model_sweep;
        integer k;
        for (k = 0; k < 4096; k = k + 1)
            if (model_valid[k] && !model_static[k]) begin
                if (model_age[k] == 2'd3)
                    model_valid[k] = 1'b0;
                else
                    model_age[k] = model_age[k] + 2'd1;
            end
    endtask

    task model_flush(input one_port, input [2:0] port, input statics);
        integer k;
        for (k = 0; k < 4096; k = k + 1)
            if (model_valid[k] && (statics || !model_static[k]) && (!one_port || model_port[k] == port))
                model_valid[k] = 1'b0;
    endtask

    function [7:0] expected_mask(input [47:0] da, input [2:0] source);
        integer base, k;
        reg found;
        reg [2:0] port;
        begin
            base = set_of(da) * 4;
            found = 1'b0;
            port = 3'd0;
            if (!da[0])
                for (k = 0; k < 4; k = k + 1)
                    if (model_valid[base + k] && model_mac[base + k] == da) begin
                        found = 1'b1;
                        port = model_port[base + k];
                    end
            if (!found)
                expected_mask = ~(8'd1 << source);
            else if (port == source)
                expected_mask = 8'd0;
            else
                expected_mask = 8'd1 << port;
        end
    endfunction

    // expected results, a queue per input
    reg [7:0] queue_mask  [0:127];
    reg       queue_class [0:127];
    integer   queue_cycle [0:127];
    integer   queue_write [0:7];
    integer   queue_read  [0:7];
    integer   latency_max = 0;
    integer   latency_min = 99;
    integer   results = 0;
    integer   case_latency = 0;
    reg [7:0] lookup_valid_last = 8'd0;
    reg       spacing_broken = 1'b0;

    task queue_reset;
        integer k;
        for (k = 0; k < 8; k = k + 1) begin
            queue_write[k] = 0;
            queue_read[k]  = 0;
        end
    endtask

    always @(posedge clk) begin : result_check
        integer k, slot, latency;
        for (k = 0; k < 8; k = k + 1)
            if (result_valid[k] && !rst && !spacing_broken) begin
                if (queue_read[k] == queue_write[k])
                    fail("result without a lookup");
                else begin
                    slot = k * 16 + queue_read[k] % 16;
                    latency = cycle - queue_cycle[slot];
                    results = results + 1;
                    if (latency > latency_max) latency_max = latency;
                    if (latency < latency_min) latency_min = latency;
                    if (latency > case_latency) case_latency = latency;
                    if (latency > 4) begin
                        $display("  input %0d latency %0d", k, latency);
                        fail("result later than 4 cycles");
                    end
                    if (result_mask[8*k +: 8] !== queue_mask[slot]) begin
                        $display("  input %0d mask %b, expected %b", k, result_mask[8*k +: 8], queue_mask[slot]);
                        fail("wrong result mask");
                    end
                    if (result_class[k] !== queue_class[slot])
                        fail("wrong result class");
                    queue_read[k] = queue_read[k] + 1;
                end
            end
        if (learn_dropped && !rst)
            seen_drops = seen_drops + 1;
        if (|(lookup_valid & lookup_valid_last) && !rst && !spacing_broken)
            fail("lookups of one input one cycle apart");
        lookup_valid_last <= lookup_valid;
        cycle = cycle + 1;
    end

    // stimulus
    task step;
        begin
            @(posedge clk);
            #1;
        end
    endtask

    task wait_idle;
        integer guard;
        begin
            guard = 0;
            while ((dut.state != 3'd0 || |dut.learn_pending || dut.walk_active || dut.host_busy ||
                    dut.sweep_owed || |dut.lane_waiting || |queue_busy(0)) && guard < 200000) begin
                step;
                guard = guard + 1;
            end
            if (guard >= 200000)
                fail("table never went idle");
            repeat (8) step;
        end
    endtask

    function [7:0] queue_busy(input dummy);
        integer k;
        begin
            queue_busy = 8'd0;
            for (k = 0; k < 8; k = k + 1)
                queue_busy[k] = queue_read[k] != queue_write[k];
        end
    endfunction

    // one cycle of lookups; bit k of inputs asks for da[k]
    task lookups(input [7:0] inputs, input [383:0] da, input [7:0] classes);
        integer k, slot;
        begin
            for (k = 0; k < 8; k = k + 1)
                if (inputs[k]) begin
                    slot = k * 16 + queue_write[k] % 16;
                    queue_mask[slot]  = expected_mask(da[48*k +: 48], k[2:0]);
                    queue_class[slot] = classes[k];
                    queue_cycle[slot] = cycle;
                    queue_write[k] = queue_write[k] + 1;
                end
            lookup_valid = inputs;
            lookup_da    = da;
            lookup_class = classes;
            step;
            lookup_valid = 8'd0;
        end
    endtask

    task lookup_one(input [2:0] source, input [47:0] da);
        lookups(8'd1 << source, {8{da}}, 8'd0);
    endtask

    // one cycle of learns, applied to the model in input order
    task learns(input [7:0] inputs, input [383:0] sa);
        integer k;
        begin
            for (k = 0; k < 8; k = k + 1)
                if (inputs[k])
                    model_learn(sa[48*k +: 48], k[2:0]);
            learn_valid = inputs;
            learn_sa    = sa;
            step;
            learn_valid = 8'd0;
        end
    endtask

    task learn_one(input [2:0] source, input [47:0] sa);
        begin
            learns(8'd1 << source, {8{sa}});
            wait_idle;
        end
    endtask

    task tick;
        begin
            if (age_time != 0) begin
                model_age_count = model_age_count + 4;
                if (model_age_count >= age_time) begin
                    model_sweep;
                    model_age_count = model_age_count - age_time;
                    if (model_age_count >= age_time)
                        model_age_count = 0;
                end
            end
            age_tick = 1'b1;
            step;
            age_tick = 1'b0;
            wait_idle;
            check_copies;
        end
    endtask

    task set_age(input [15:0] seconds);
        begin
            age_time = 16'd0;
            step;
            age_time = seconds;
            model_age_count = 0;
            step;
        end
    endtask

    // host commands
    reg host_error_seen;

    task host_command(input [1:0] op, input [11:0] index, input [47:0] mac, input [2:0] port,
                      input is_static, input is_valid, input [2:0] flush_port, input one_port,
                      input statics);
        integer guard;
        begin
            while (host_busy) step;
            host_op = op;
            host_index = index;
            host_mac = mac;
            host_port = port;
            host_static = is_static;
            host_valid = is_valid;
            host_flush_port = flush_port;
            host_flush_one_port = one_port;
            host_flush_static = statics;
            host_start = 1'b1;
            step;
            host_start = 1'b0;
            guard = 0;
            while (!host_done && guard < 100000) begin
                step;
                guard = guard + 1;
            end
            if (guard >= 100000)
                fail("host command never done");
            host_error_seen = host_error;
            if (host_busy)
                fail("host busy with its done");
        end
    endtask

    task host_write(input [1:0] way, input [47:0] mac, input [2:0] port, input is_static);
        integer base, k;
        begin
            host_command(2'd1, {set_of(mac), way}, mac, port, is_static, 1'b1, 3'd0, 1'b0, 1'b0);
            if (host_error_seen)
                fail("host write refused");
            base = set_of(mac) * 4;
            for (k = 0; k < 4; k = k + 1)
                if (model_valid[base + k] && model_mac[base + k] == mac)
                    model_valid[base + k] = 1'b0;
            model_valid[base + way]  = 1'b1;
            model_static[base + way] = is_static;
            model_port[base + way]   = port;
            model_age[base + way]    = 2'd0;
            model_mac[base + way]    = mac;
        end
    endtask

    task host_flush(input one_port, input [2:0] port, input statics);
        begin
            host_command(2'd3, 12'd0, 48'd0, 3'd0, 1'b0, 1'b0, port, one_port, statics);
            model_flush(one_port, port, statics);
            wait_idle;
        end
    endtask

    // host read of one entry against the model
    task check_entry(input [11:0] index);
        begin
            host_command(2'd0, index, 48'd0, 3'd0, 1'b0, 1'b0, 3'd0, 1'b0, 1'b0);
            if (host_error_seen)
                fail("host read refused");
            if (host_read_valid !== model_valid[index])
                fail("host read: valid differs");
            else if (model_valid[index] &&
                     (host_read_mac !== model_mac[index] || host_read_port !== model_port[index] ||
                      host_read_static !== model_static[index] || host_read_age !== model_age[index])) begin
                $display("  index %0d: %h port %0d static %b age %0d, expected %h port %0d static %b age %0d",
                         index, host_read_mac, host_read_port, host_read_static, host_read_age,
                         model_mac[index], model_port[index], model_static[index], model_age[index]);
                fail("host read: entry differs");
            end
        end
    endtask

    // both copies of every way must hold the same entries
    task check_copies;
        integer k, differ;
        begin
            differ = 0;
            for (k = 0; k < 1024; k = k + 1)
                if (dut.g_copy[0].g_way[0].memory[k] !== dut.g_copy[1].g_way[0].memory[k] ||
                    dut.g_copy[0].g_way[1].memory[k] !== dut.g_copy[1].g_way[1].memory[k] ||
                    dut.g_copy[0].g_way[2].memory[k] !== dut.g_copy[1].g_way[2].memory[k] ||
                    dut.g_copy[0].g_way[3].memory[k] !== dut.g_copy[1].g_way[3].memory[k]) begin
                    if (differ == 0)
                        $display("  set %0d first to differ", k);
                    differ = differ + 1;
                end
            copy_checks = copy_checks + 1;
            if (differ != 0) begin
                $display("  %0d sets differ", differ);
                fail("copies differ");
            end
        end
    endtask

    task check_set(input [9:0] set);
        integer k;
        for (k = 0; k < 4; k = k + 1)
            check_entry({set, k[1:0]});
    endtask

    // every input looks up the same address
    task lookup_everywhere(input [47:0] da);
        begin
            lookups(8'hFF, {8{da}}, 8'h5A);
            wait_idle;
        end
    endtask

    function [2:0] port_of(input [47:0] mac);
        integer base, k;
        begin
            base = set_of(mac) * 4;
            port_of = 3'd0;
            for (k = 0; k < 4; k = k + 1)
                if (model_valid[base + k] && model_mac[base + k] == mac)
                    port_of = model_port[base + k];
        end
    endfunction

    function known(input [47:0] mac);
        integer base, k;
        begin
            base = set_of(mac) * 4;
            known = 1'b0;
            for (k = 0; k < 4; k = k + 1)
                if (model_valid[base + k] && model_mac[base + k] == mac)
                    known = 1'b1;
        end
    endfunction

    task do_reset;
        begin
            rst = 1'b1;
            lookup_valid = 8'd0;
            learn_valid = 8'd0;
            repeat (4) step;
            queue_reset;
            model_clear;
            model_age_count = 0;
            rst = 1'b0;
        end
    endtask

    // cases
    reg  [383:0] sa_wave, da_wave;
    reg  [47:0]  station [0:7];
    reg  [47:0]  full [0:4];
    reg  [47:0]  address_x, address_y, address_z;
    reg  [47:0]  pool [0:31];
    integer      k, round, phase, choice, drops_before, found, start_cycle;
    integer      last_lookup [0:7];
    integer      lookup_gap [0:7];
    reg  [7:0]   inputs;
    reg  [9:0]   used_sets [0:7];
    reg          clash;
    integer      j;
    integer      seed = 7;

    initial begin
        queue_reset;
        model_clear;
        repeat (3) step;
        rst = 1'b0;
        start_cycle = cycle;

        // lookups while the table clears after reset
        step;
        if (!dut.clearing)
            fail("no clear after reset");
        lookups(8'hFF, {8{48'h0123_4567_89AC}}, 8'hF0);
        while (dut.clearing)
            step;
        $display("INFO clear after reset took %0d cycles, with eight lookups in them", cycle - start_cycle);
        wait_idle;
        check_copies;

        // empty table: every lookup floods
        for (k = 0; k < 8; k = k + 1)
            da_wave[48*k +: 48] = {8'h10 + k[7:0], 40'h00_0000_0002};
        lookups(8'hFF, da_wave, 8'h0F);
        wait_idle;
        for (k = 0; k < 8; k = k + 1) begin
            case_latency = 0;
            lookup_one(k[2:0], 48'h0c_00_00_00_00_02);
            wait_idle;
            if (case_latency != 3)
                fail("lookup latency without contention is not 3 cycles");
        end
        $display("INFO lookup latency without contention %0d cycles, every input", case_latency);

        // eight learns in one cycle, then lookups from all eight inputs at once
        for (k = 0; k < 8; k = k + 1) begin
            station[k] = {8'h00 + k[7:0], 8'h0c, 24'h000000, 8'h02};
            sa_wave[48*k +: 48] = station[k];
        end
        learns(8'hFF, sa_wave);
        wait_idle;
        check_copies;
        for (k = 0; k < 8; k = k + 1)
            da_wave[48*k +: 48] = station[(k + 3) % 8];
        lookups(8'hFF, da_wave, 8'hA5);
        repeat (1) step;
        for (k = 0; k < 8; k = k + 1)
            da_wave[48*k +: 48] = station[k];
        lookups(8'hFF, da_wave, 8'h3C);
        wait_idle;

        // broadcast, multicast, unknown, and a group source address
        lookup_everywhere(48'hFFFF_FFFF_FFFF);
        lookup_everywhere(48'h0000_005E_0001);
        lookup_everywhere(48'h99_00_00_00_0c_02);
        learn_one(3'd4, 48'h44_00_00_00_00_03);
        lookup_everywhere(48'h44_00_00_00_00_03);
        check_entry({set_of(48'h44_00_00_00_00_03), 2'd0});

        // a full set, the oldest dynamic way replaced
        set_age(16'd4);
        for (k = 0; k < 5; k = k + 1)
            full[k] = mac_in_set(10'd700, 38'h12_3456_7000 + k * 38'h1_0001);
        learn_one(3'd1, full[0]);
        learn_one(3'd2, full[1]);
        tick;
        learn_one(3'd3, full[2]);
        learn_one(3'd4, full[3]);
        check_set(10'd700);
        learn_one(3'd5, full[4]);
        check_set(10'd700);
        for (k = 0; k < 5; k = k + 1)
            lookup_everywhere(full[k]);
        if (known(full[0]) || !known(full[4]))
            fail("model: the oldest way was not replaced");

        // station move, then a move back
        set_age(16'd0);
        learn_one(3'd2, full[2]);
        lookup_everywhere(full[2]);
        learn_one(3'd6, full[2]);
        lookup_everywhere(full[2]);
        if (port_of(full[2]) != 3'd6)
            fail("model: station did not move");

        // static entries fill a set: never replaced, never moved, never aged
        for (k = 0; k < 4; k = k + 1)
            host_write(k[1:0], mac_in_set(10'd321, 38'h2_0000_0100 + k), k[2:0] + 3'd1, 1'b1);
        check_set(10'd321);
        drops_before = seen_drops;
        learn_one(3'd0, mac_in_set(10'd321, 38'h2_0000_0200));
        learn_one(3'd7, mac_in_set(10'd321, 38'h2_0000_0101));
        repeat (4) step;
        if (seen_drops != drops_before + 1)
            fail("learn into a set of static entries not dropped");
        set_age(16'd4);
        for (k = 0; k < 6; k = k + 1)
            tick;
        check_set(10'd321);
        lookup_everywhere(mac_in_set(10'd321, 38'h2_0000_0101));
        lookup_everywhere(mac_in_set(10'd321, 38'h2_0000_0200));

        // aging at a scaled tick: four sweeps per age time
        set_age(16'd8);
        address_x = mac_in_set(10'd55, 38'h3_0000_0001);
        address_y = mac_in_set(10'd56, 38'h3_0000_0002);
        learn_one(3'd3, address_x);
        learn_one(3'd4, address_y);
        for (k = 1; k <= 8; k = k + 1) begin
            tick;
            if (k == 4)
                learn_one(3'd4, address_y);
            lookup_everywhere(address_x);
            lookup_everywhere(address_y);
            check_entry({10'd55, 2'd0});
            if (k == 6 && !known(address_x))
                fail("model: entry gone before three quarters of the age time");
            if (k == 8 && known(address_x))
                fail("model: entry kept past the age time");
        end
        if (!known(address_y))
            fail("model: refreshed entry aged out");
        set_age(16'd0);
        for (k = 0; k < 4; k = k + 1) begin
            age_tick = 1'b1;
            step;
            age_tick = 1'b0;
            if (dut.walk_active || dut.sweep_owed)
                fail("sweep started with aging off");
        end
        wait_idle;
        lookup_everywhere(address_y);

        // flushes
        for (k = 0; k < 8; k = k + 1)
            sa_wave[48*k +: 48] = mac_in_set(10'd900 + k, 38'h4_0000_0000 + k);
        learns(8'hFF, sa_wave);
        wait_idle;
        for (k = 0; k < 8; k = k + 1)
            sa_wave[48*k +: 48] = mac_in_set(10'd900 + k, 38'h4_0000_1000 + k);
        learns(8'hFF, sa_wave);
        wait_idle;
        host_write(2'd2, mac_in_set(10'd903, 38'h4_0000_2000), 3'd3, 1'b1);
        host_write(2'd2, mac_in_set(10'd904, 38'h4_0000_2000), 3'd4, 1'b1);
        host_flush(1'b1, 3'd3, 1'b0);
        check_copies;
        for (k = 0; k < 8; k = k + 1)
            check_set(10'd900 + k);
        host_flush(1'b1, 3'd3, 1'b1);
        check_set(10'd903);
        host_flush(1'b0, 3'd0, 1'b0);
        for (k = 0; k < 8; k = k + 1)
            check_set(10'd900 + k);
        check_set(10'd321);
        for (k = 0; k < 8; k = k + 1)
            lookup_everywhere(mac_in_set(10'd900 + k, 38'h4_0000_0000 + k));
        host_flush(1'b0, 3'd0, 1'b1);
        check_copies;
        check_set(10'd321);
        check_set(10'd904);
        lookup_everywhere(mac_in_set(10'd321, 38'h2_0000_0101));

        // host write: refused, duplicate cleared, delete, write of an invalid entry
        address_z = mac_in_set(10'd77, 38'h5_0000_0001);
        host_command(2'd1, {10'd78, 2'd0}, address_z, 3'd1, 1'b0, 1'b1, 3'd0, 1'b0, 1'b0);
        if (!host_error_seen)
            fail("write to the wrong set not refused");
        host_command(2'd1, {set_of(48'h0100_5E00_0001), 2'd0}, 48'h0100_5E00_0001, 3'd1, 1'b0, 1'b1,
                     3'd0, 1'b0, 1'b0);
        if (!host_error_seen)
            fail("write of a group address not refused");
        check_set(10'd78);
        learn_one(3'd5, address_z);
        host_write(2'd2, address_z, 3'd6, 1'b0);
        check_set(10'd77);
        lookup_everywhere(address_z);
        host_command(2'd2, {10'd77, 2'd2}, 48'd0, 3'd0, 1'b0, 1'b0, 3'd0, 1'b0, 1'b0);
        model_valid[{10'd77, 2'd2}] = 1'b0;
        check_set(10'd77);
        learn_one(3'd5, address_z);
        host_command(2'd1, {10'd77, 2'd0}, address_z, 3'd0, 1'b0, 1'b0, 3'd0, 1'b0, 1'b0);
        model_valid[{10'd77, 2'd0}] = 1'b0;
        check_set(10'd77);
        lookup_everywhere(address_z);

        // two inputs learn one address in the same cycle: either port may win
        address_x = mac_in_set(10'd88, 38'h6_0000_0001);
        learn_valid = 8'b0100_0010;
        learn_sa = {8{address_x}};
        step;
        learn_valid = 8'd0;
        wait_idle;
        host_command(2'd0, {10'd88, 2'd0}, 48'd0, 3'd0, 1'b0, 1'b0, 3'd0, 1'b0, 1'b0);
        if (!host_read_valid || host_read_mac !== address_x ||
            (host_read_port !== 3'd1 && host_read_port !== 3'd6))
            fail("same-cycle learns of one address");
        model_learn(address_x, host_read_port);
        lookup_everywhere(address_x);

        // learns dropped while the engine is busy. The engine takes its first
        // learn two cycles after the wave, so the second wave comes then.
        for (k = 0; k < 8; k = k + 1)
            sa_wave[48*k +: 48] = mac_in_set(10'd600 + k, 38'h7_0000_0000 + k);
        for (k = 0; k < 8; k = k + 1)
            da_wave[48*k +: 48] = mac_in_set(10'd610 + k, 38'h7_0000_1000 + k);
        drops_before = seen_drops;
        learns(8'hFF, sa_wave);
        step;
        learn_valid = 8'hFF;
        learn_sa = da_wave;
        step;
        learn_valid = 8'd0;
        wait_idle;
        if (seen_drops != drops_before + 7)
            fail("busy learns: expected seven drop pulses");
        found = 0;
        for (k = 0; k < 8; k = k + 1) begin
            host_command(2'd0, {10'd610 + k[9:0], 2'd0}, 48'd0, 3'd0, 1'b0, 1'b0, 3'd0, 1'b0, 1'b0);
            if (host_read_valid) begin
                found = found + 1;
                model_learn(da_wave[48*k +: 48], k[2:0]);
            end
        end
        model_drops = model_drops + 7;
        if (found != 1)
            fail("busy learns: expected one of the second wave learned");
        for (k = 0; k < 8; k = k + 1)
            lookup_everywhere(sa_wave[48*k +: 48]);

        // all eight inputs at once, with a learn and a host command pending, in
        // four engine phases
        case_latency = 0;
        for (phase = 0; phase < 4; phase = phase + 1) begin
            wait_idle;
            repeat (phase) step;
            host_op = 2'd0;
            host_index = 12'd5;
            host_start = 1'b1;
            learn_valid = 8'h08;
            learn_sa = {8{mac_in_set(10'd640, 38'h8_0000_0000 + phase)}};
            model_learn(mac_in_set(10'd640, 38'h8_0000_0000 + phase), 3'd3);
            for (k = 0; k < 8; k = k + 1)
                da_wave[48*k +: 48] = station[(k + phase) % 8];
            lookups(8'hFF, da_wave, 8'hC3);
            host_start = 1'b0;
            learn_valid = 8'd0;
            wait_idle;
        end
        if (case_latency != 4)
            fail("all eight inputs at once: worst latency is not 4 cycles");
        $display("INFO lookup latency with all eight inputs at once: at most %0d cycles", case_latency);

        // all eight inputs every second cycle, the most the spacing allows, with
        // a learn and a host read pending. Every port serves a lookup in every
        // cycle, so the engine waits until the burst ends.
        case_latency = 0;
        j = results;
        host_op = 2'd0;
        host_index = {set_of(station[2]), 2'd0};
        host_start = 1'b1;
        address_x = mac_in_set(10'd650, 38'h8_1000_0000);
        learn_valid = 8'h20;
        learn_sa = {8{address_x}};
        model_learn(address_x, 3'd5);
        for (round = 0; round < 200; round = round + 1) begin
            for (k = 0; k < 8; k = k + 1)
                da_wave[48*k +: 48] = station[(k + round) % 8];
            lookups(8'hFF, da_wave, round[7:0]);
            host_start = 1'b0;
            learn_valid = 8'd0;
            if (host_done || !dut.learn_pending[5])
                fail("engine served during a full lookup burst");
            step;
        end
        wait_idle;
        if (case_latency != 4)
            fail("full lookup burst: worst latency is not 4 cycles");
        $display("INFO every input every second cycle: %0d results, worst latency %0d cycles",
                 results - j, case_latency);
        lookup_everywhere(address_x);
        check_entry({10'd650, 2'd0});
        check_copies;

        // random lookups, each input two to five cycles apart
        case_latency = 0;
        for (k = 0; k < 8; k = k + 1) begin
            last_lookup[k] = -100;
            lookup_gap[k] = 2;
        end
        for (round = 0; round < 3000; round = round + 1) begin
            inputs = 8'd0;
            for (k = 0; k < 8; k = k + 1)
                if (cycle - last_lookup[k] >= lookup_gap[k]) begin
                    inputs[k] = 1'b1;
                    last_lookup[k] = cycle;
                    lookup_gap[k] = 2 + ($random(seed) & 3);
                    choice = $random(seed) & 15;
                    da_wave[48*k +: 48] = choice < 8 ? station[choice] :
                                          choice < 12 ? mac_in_set(10'd700, 38'h12_3456_7000 + (choice - 8) * 38'h1_0001) :
                                          choice == 12 ? 48'hFFFF_FFFF_FFFF : {8'h77, 32'd0, choice[7:0]};
                end
            if (|inputs)
                lookups(inputs, da_wave, $random(seed));
            else
                step;
        end
        wait_idle;
        $display("INFO random lookups: %0d results, latency %0d to %0d cycles", results, latency_min, case_latency);

        // Learns while inputs 2, 3 and 6 keep lanes 1 and 3 busy, so the engine
        // must read on whichever port B is free. The lookups go to a set of four
        // static entries, which a learn read from the wrong set would drop on.
        for (k = 0; k < 4; k = k + 1)
            host_write(k[1:0], mac_in_set(10'd810, 38'hB_0000_0000 + k), 3'd1, 1'b1);
        for (k = 0; k < 8; k = k + 1) begin
            last_lookup[k] = -100;
            lookup_gap[k] = 2;
        end
        copy_1_reads = 0;
        j = 0;
        for (round = 0; round < 2000; round = round + 1) begin
            inputs = 8'd0;
            for (k = 2; k < 8; k = k + 1)
                if ((k == 2 || k == 3 || k == 6) && cycle - last_lookup[k] >= lookup_gap[k]) begin
                    inputs[k] = 1'b1;
                    last_lookup[k] = cycle;
                    lookup_gap[k] = 2 + ($random(seed) & 3);
                    da_wave[48*k +: 48] = mac_in_set(10'd810, 38'hB_0000_0000 + ($random(seed) & 3));
                end
            if (round % 16 == 0 && !dut.learn_pending[round / 16 % 8] && j < 100) begin
                k = round / 16 % 8;
                address_x = mac_in_set(10'd820 + j[9:0], 38'hB_1000_0000 + j);
                model_learn(address_x, k[2:0]);
                learn_valid = 8'd1 << k;
                learn_sa = {8{address_x}};
                j = j + 1;
            end
            lookups(inputs, da_wave, 8'h00);
            learn_valid = 8'd0;
        end
        wait_idle;
        $display("INFO %0d learns under lookup load, %0d engine reads on copy 1", j, copy_1_reads);
        if (copy_1_reads == 0)
            fail("no engine read on copy 1 under lookup load");
        for (k = 0; k < j; k = k + 1)
            check_entry({10'd820 + k[9:0], 2'd0});
        check_set(10'd810);
        check_copies;

        // random mix against the model
        for (k = 0; k < 32; k = k + 1)
            pool[k] = mac_in_set(10'd400 + (k % 4) * 10'd37, 38'h9_0000_0000 + k * 38'h101);
        set_age(16'd4);
        for (round = 0; round < 400; round = round + 1) begin
            choice = $random(seed) & 15;
            if (choice < 6) begin
                inputs = $random(seed);
                for (k = 0; k < 8; k = k + 1) begin
                    j = ($random(seed) & 31);
                    sa_wave[48*k +: 48] = pool[j];
                    used_sets[k] = set_of(pool[j]);
                end
                for (k = 1; k < 8; k = k + 1) begin
                    clash = 1'b0;
                    for (j = 0; j < k; j = j + 1)
                        if (inputs[j] && used_sets[j] == used_sets[k])
                            clash = 1'b1;
                    if (clash)
                        inputs[k] = 1'b0;
                end
                learns(inputs, sa_wave);
                wait_idle;
            end else if (choice < 11) begin
                for (k = 0; k < 8; k = k + 1)
                    da_wave[48*k +: 48] = pool[$random(seed) & 31];
                lookups(8'hFF, da_wave, $random(seed));
                wait_idle;
            end else if (choice < 13) begin
                j = $random(seed) & 3;
                k = $random(seed) & 3;
                check_entry({10'd400 + j[9:0] * 10'd37, k[1:0]});
            end else if (choice == 13) begin
                tick;
            end else if (choice == 14) begin
                j = $random(seed) & 31;
                host_write($random(seed), pool[j], $random(seed), ($random(seed) & 7) == 0);
                wait_idle;
            end else begin
                j = $random(seed) & 31;
                k = $random(seed) & 3;
                host_command(2'd2, {set_of(pool[j]), k[1:0]}, 48'd0, 3'd0, 1'b0, 1'b0, 3'd0, 1'b0, 1'b0);
                model_valid[{set_of(pool[j]), k[1:0]}] = 1'b0;
            end
        end
        for (k = 0; k < 4; k = k + 1)
            check_set(10'd400 + k[9:0] * 10'd37);
        check_copies;
        if (seen_drops != model_drops) begin
            $display("  drops %0d, model %0d", seen_drops, model_drops);
            fail("learn drop count differs from the model");
        end

        // reset in mid-traffic: requests in flight are lost and the table is empty again
        learns(8'hFF, sa_wave);
        lookups(8'hFF, da_wave, 8'h00);
        rst = 1'b1;
        repeat (2) step;
        if (|result_valid || learn_dropped || host_busy)
            fail("outputs active in reset");
        do_reset;
        lookups(8'hFF, da_wave, 8'h00);
        repeat (3) step;

        // a learn during the clear waits for it, even in a set the clear has not reached
        if (!dut.clearing)
            fail("no clear after reset");
        address_x = mac_in_set(10'd1000, 38'hA_0000_0001);
        learns(8'h04, {8{address_x}});
        wait_idle;
        lookup_everywhere(address_x);
        check_set(10'd1000);
        check_set(set_of(pool[0]));
        for (k = 0; k < 8; k = k + 1)
            lookup_everywhere(station[k]);

        repeat (10) step;
        for (k = 0; k < 8; k = k + 1)
            if (queue_read[k] != queue_write[k])
                fail("lookup without a result");
        if (dut.spacing_errors != 0)
            fail("spacing assertion fired on legal lookups");

        // two lookups of one input in successive cycles must fire the assertion
        spacing_broken = 1'b1;
        lookup_valid = 8'h08;
        lookup_da = {8{station[1]}};
        step;
        step;
        lookup_valid = 8'd0;
        repeat (8) step;
        if (dut.spacing_errors != 1)
            fail("spacing assertion did not fire");
        do_reset;
        spacing_broken = 1'b0;

        $display("INFO %0d results checked, %0d learn drops, copies compared %0d times",
                 results, seen_drops, copy_checks);
        if (errors == 0)
            $display("tb_address_table: PASS");
        else
            $display("tb_address_table: FAIL, %0d errors", errors);
        $finish;
    end

    initial begin
        #20000000;
        $display("FAIL timeout");
        $display("tb_address_table: FAIL, timeout");
        $finish;
    end

endmodule
