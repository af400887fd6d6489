// port_counters with every counter pulsed as fast as it may be, against a model
`timescale 1ns / 1ps
module tb_port_counters;

    localparam COUNTERS = 29;
    localparam CYCLES   = 200_000;
    localparam WINDOW   = 42;
    localparam MAX_READS_IN_WINDOW = 12;

    reg clk = 1'b0;
    always #8 clk = !clk;

    reg                   rst = 1'b1;
    reg [2*COUNTERS-1:0]  count_inc = 0;
    reg [10:0]            rx_bytes_add = 0, tx_bytes_add = 0;
    reg                   rx_bytes_express = 1'b0, tx_bytes_express = 1'b0;
    reg                   host_read = 1'b0;
    reg [4:0]             host_index = 5'd0;
    wire [31:0]           host_value;

    port_counters #(.COUNTERS(COUNTERS)) dut (
        .clk              (clk),
        .rst              (rst),
        .count_inc        (count_inc),
        .rx_bytes_add     (rx_bytes_add),
        .rx_bytes_express (rx_bytes_express),
        .tx_bytes_add     (tx_bytes_add),
        .tx_bytes_express (tx_bytes_express),
        .host_read        (host_read),
        .host_index       (host_index),
        .host_value       (host_value)
    );

    integer seed = 1;
    integer errors = 0;
    integer reads = 0;
    integer collisions = 0;
    integer wraps = 0;
    integer cycle = 0;
    integer counter, slot, index, entry, choice, checked, position, depth;

    function is_bytes(input integer index);
        is_bytes = index == 1 || index == 9 || index == 25 || index == 27;
    endfunction

    function is_fast(input integer index);
        is_fast = dut.FAST_COUNTERS[index] && !is_bytes(index);
    endfunction

    function integer low_width(input integer index);
        low_width = is_bytes(index) ? dut.BYTE_BITS : is_fast(index) ? dut.FAST_BITS : dut.SLOW_BITS;
    endfunction

    function integer byte_slot(input integer index);
        byte_slot = index == 1 ? 0 : index == 9 ? 1 : index == 25 ? 2 : 3;
    endfunction

    // model, with the last counts of every counter
    reg [31:0] count [0:COUNTERS-1];
    reg [31:0] history [0:COUNTERS-1][0:3];

    function [31:0] added(input integer index);
        added = index == 1  ? rx_bytes_add :
                index == 9  ? tx_bytes_add :
                index == 25 ? (rx_bytes_express ? rx_bytes_add : 11'd0) :
                index == 27 ? (tx_bytes_express ? tx_bytes_add : 11'd0) :
                count_inc[2*index +: 2];
    endfunction

    always @(posedge clk)
        for (index = 0; index < COUNTERS; index = index + 1) begin
            for (entry = 3; entry > 0; entry = entry - 1)
                history[index][entry] <= history[index][entry-1];
            if (rst) begin
                count[index]         <= 32'd0;
                history[index][0]    <= 32'd0;
            end else begin
                if ({1'b0, count[index]} + {1'b0, added(index)} > 33'hFFFF_FFFF)
                    wraps = wraps + 1;
                count[index]      <= count[index] + added(index);
                history[index][0] <= count[index] + added(index);
            end
        end

    // The RAM returns an undefined word when it is read in the cycle it is
    // written, so the bench makes that word unknown.
    always @(posedge clk)
        if (!rst && !dut.fresh && dut.visit_valid && dut.read_index == dut.visit_index) begin
            collisions = collisions + 1;
            #1 dut.stored = {27{1'bx}};
        end

    // A value read is checked two cycles after the request, as the host
    // bridge takes it. It must be a count the checked held in that time.
    reg        pending [0:2];
    reg [4:0]  pending_index [0:2];
    reg [31:0] earliest [0:2];
    reg        matched;

    always @(posedge clk) begin
        if (pending[1]) begin
            checked = pending_index[1];
            matched = 1'b0;
            for (position = 0; position < 3; position = position + 1)
                if (host_value === history[checked][position]) matched = 1'b1;
            if (host_value === earliest[1]) matched = 1'b1;
            reads = reads + 1;
            if (!matched) begin
                errors = errors + 1;
                if (errors <= 10)
                    $display("FAIL %0t counter %0d read 0x%08h, held 0x%08h to 0x%08h", $time, checked,
                             host_value, earliest[1], history[checked][0]);
            end
        end
        pending[1]       <= pending[0];
        pending_index[1] <= pending_index[0];
        earliest[1]      <= earliest[0];
        pending[0]       <= host_read && !rst;
        pending_index[0] <= host_index;
        earliest[0]      <= count[host_index];
    end

    // host read slots, never more than the design allows in one window
    reg [WINDOW-1:0] recent = 0;
    integer          recent_reads = 0;
    integer          phase = 0;
    reg              quiet = 1'b1;


    // preload close to 2^32, only when the counter is not in flight
    task preload(input integer index, input [31:0] start);
        begin
            while (dut.visit_index == index || dut.read_index == index || dut.fresh) begin
                @(posedge clk);
                #3;
            end
            if (is_bytes(index))
                dut.low_bytes[byte_slot(index)] = start;
            else
                dut.low[index] = start % (1 << low_width(index));
            dut.store[index] = (start >> dut.SLOW_BITS) | ((start >> (low_width(index) - 1)) % 2) << dut.UPPER_BITS;
            count[index] = start;
            for (depth = 0; depth < 4; depth = depth + 1)
                history[index][depth] = start;
        end
    endtask

    // A slow counter takes one event a cycle and no more than slow_limit in
    // any window. A run with +slow_limit above 31 breaks that on purpose.
    reg [WINDOW-1:0] slow_recent [0:COUNTERS-1];
    integer          slow_events [0:COUNTERS-1];
    integer          slow_limit = 31;

    // next inputs, driven after the model and the checks have run
    always @(posedge clk) begin
        #2;
        cycle = cycle + 1;
        phase = (cycle / 10_000) % 4;
        for (choice = 0; choice < COUNTERS; choice = choice + 1) begin
            if (is_bytes(choice))
                count_inc[2*choice +: 2] = 2'd0;
            else if (is_fast(choice))
                count_inc[2*choice +: 2] = phase == 0 ? 2'd3 : $random(seed);
            else
                count_inc[2*choice +: 2] = {1'b0, slow_events[choice] - slow_recent[choice][WINDOW-1] < slow_limit &&
                                                  (phase == 0 || $random(seed) % 2 == 0)};
            slow_events[choice] = slow_events[choice] - slow_recent[choice][WINDOW-1] + count_inc[2*choice];
            slow_recent[choice] = {slow_recent[choice][WINDOW-2:0], count_inc[2*choice]};
        end
        rx_bytes_add     = phase == 0 ? 11'd2047 : $random(seed);
        tx_bytes_add     = phase == 0 ? 11'd2047 : $random(seed);
        rx_bytes_express = phase == 0 ? 1'b1 : $random(seed);
        tx_bytes_express = phase == 0 ? 1'b1 : $random(seed);

        // phase 0 and 1 read in bursts at the limit, phase 2 at random, phase 3 rarely
        host_read = !quiet && recent_reads < MAX_READS_IN_WINDOW &&
                    (phase <= 1 || phase == 2 && $random(seed) % 3 == 0 || $random(seed) % 50 == 0);
        host_index = host_read && $random(seed) % 4 == 0 ? dut.scan_index
                   : host_read && $random(seed) % 4 == 0 ? dut.visit_index
                   : $unsigned($random(seed)) % COUNTERS;
        recent_reads = recent_reads + host_read - recent[WINDOW-1];
        recent = {recent[WINDOW-2:0], host_read};
    end

    initial begin
        for (slot = 0; slot < 3; slot = slot + 1)
            pending[slot] = 1'b0;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("slow_limit=%d", slow_limit))
            slow_limit = 31;
        for (counter = 0; counter < COUNTERS; counter = counter + 1) begin
            slow_recent[counter] = {WINDOW{1'b0}};
            slow_events[counter] = 0;
        end
        repeat (4) @(posedge clk);
        #3 rst = 1'b0;

        // high starting values after the first pass, with no read in flight, so that every counter wraps
        repeat (40) @(posedge clk);
        #3;
        for (counter = 0; counter < COUNTERS; counter = counter + 1)
            preload(counter, is_bytes(counter) ? 32'hFF00_0000 + $unsigned($random(seed)) % 32'h0100_0000
                                               : 32'hFFFF_0000 + $unsigned($random(seed)) % 32'h0001_0000);

        quiet = 1'b0;

        repeat (CYCLES) @(posedge clk);
        #4;
        if (reads < CYCLES / 20 || collisions == 0 || wraps < COUNTERS) begin
            errors = errors + 1;
            $display("FAIL coverage: %0d reads, %0d RAM collisions, %0d wraps", reads, collisions, wraps);
        end
        if (errors == 0)
            $display("PASS tb_port_counters: %0d reads, %0d RAM collisions, %0d wraps, %0d cycles",
                     reads, collisions, wraps, cycle);
        else
            $display("FAIL tb_port_counters: %0d errors in %0d reads", errors, reads);
        $finish;
    end

endmodule
