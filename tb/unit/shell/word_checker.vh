// Core-side reader of the receive FIFO word stream against an expected list

reg [35:0] expected [0:16383];
integer    expected_tail = 0;
integer    expected_head = 0;
integer    errors = 0;
integer    read_mode = 0;
integer    read_count = 0;

task expect_word(input [35:0] value);
    begin
        expected[expected_tail] = value;
        expected_tail = expected_tail + 1;
    end
endtask

// read_mode 0 reads every cycle, 1 every other cycle, 2 one cycle in four
integer read_phase = 0;

always @(negedge core_clk) begin
    read_phase = read_phase + 1;
    if (read_mode == 0)
        rx_fifo_read <= 1'b1;
    else if (read_mode == 1)
        rx_fifo_read <= ~rx_fifo_read;
    else
        rx_fifo_read <= (read_phase % 4 == 0);
end

always @(posedge core_clk) begin
    if (rx_fifo_valid && rx_fifo_read) begin
        read_count = read_count + 1;
        if (^rx_fifo_word === 1'bx) begin
            $display("FAIL %0t: unknown bits in word %h", $realtime, rx_fifo_word);
            errors = errors + 1;
        end else if (expected_head >= expected_tail) begin
            $display("FAIL %0t: unexpected word %h", $realtime, rx_fifo_word);
            errors = errors + 1;
        end else if (rx_fifo_word !== expected[expected_head]) begin
            $display("FAIL %0t: word %0d is %h, expected %h", $realtime, expected_head, rx_fifo_word,
                     expected[expected_head]);
            errors = errors + 1;
            expected_head = expected_head + 1;
        end else begin
            expected_head = expected_head + 1;
        end
    end
end

task finish_check(input [8*24-1:0] name);
    begin
        if (expected_head != expected_tail) begin
            $display("FAIL: %0d expected words never arrived", expected_tail - expected_head);
            errors = errors + 1;
        end
        if (errors == 0)
            $display("PASS %0s: %0d words checked", name, read_count);
        else
            $display("FAIL %0s: %0d errors", name, errors);
        $finish;
    end
endtask
