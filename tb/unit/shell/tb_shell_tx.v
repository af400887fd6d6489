// Transmit serializer of shell_port_io on PLL clocks: byte counts, idle words, underruns, TXC phase
`timescale 1ns / 1ps
module tb_shell_tx;

    reg osc_clk = 1'b0;
    always #20 osc_clk = ~osc_clk;

    wire tx_clk;
    wire tx90_clk;
    wire core_clk;
    wire pll_locked;
    wire core_reset;
    wire tx_reset;
    wire host_reset;
    wire host_reset_core;

    clock_reset u_clock_reset (
        .osc_clk(osc_clk),
        .host_clk(osc_clk),
        .pll_reset(1'b0),
        .core_reset_request(1'b0),
        .host_reset_request(1'b0),
        .tx_clk(tx_clk),
        .tx90_clk(tx90_clk),
        .core_clk(core_clk),
        .pll_locked(pll_locked),
        .core_reset(core_reset),
        .tx_reset(tx_reset),
        .host_reset(host_reset),
        .host_reset_core(host_reset_core)
    );

    reg         ser_valid = 1'b0;
    reg  [35:0] ser_word = 36'd0;
    wire        ser_ready;
    wire [15:0] tx_underruns;
    wire        rgmii_txc;
    wire [3:0]  rgmii_txd;
    wire        rgmii_tx_ctl;
    wire        rx_fifo_valid;
    wire [35:0] rx_fifo_word;
    wire        rx_clock_alive;

    shell_port_io dut (
        .core_clk(core_clk),
        .core_reset(core_reset),
        .rx_reset_host(1'b0),
        .rx_clock_alive(rx_clock_alive),
        .rx_fifo_valid(rx_fifo_valid),
        .rx_fifo_word(rx_fifo_word),
        .rx_fifo_read(1'b1),
        .ser_valid(ser_valid),
        .ser_word(ser_word),
        .ser_ready(ser_ready),
        .tx_clk(tx_clk),
        .tx90_clk(tx90_clk),
        .tx_reset(tx_reset),
        .tx_underruns(tx_underruns),
        .rgmii_rxc(1'b0),
        .rgmii_rxd(4'd0),
        .rgmii_rx_ctl(1'b0),
        .rgmii_txc(rgmii_txc),
        .rgmii_txd(rgmii_txd),
        .rgmii_tx_ctl(rgmii_tx_ctl)
    );

    integer errors = 0;

    `include "tx_sink.vh"

    // MAC model
    integer seed = 3;
    integer words_sent = 0;
    reg [35:0] next_word;

    function [35:0] random_word(input integer index, input force_frame);
        reg [1:0] kind;
        reg [1:0] count;
        begin
            kind = force_frame ? 2'd1 + ($random(seed) % 3 == 0) : $random(seed);
            count = $random(seed);
            random_word = {kind, count, $random(seed)};
        end
    endfunction

    // Called just after a falling core_clk edge, where ser_ready is stable:
    // a word offered there is taken on the next rising edge when ready is high
    task mac_write(input [35:0] word);
        integer index;
        begin
            ser_valid = 1'b1;
            ser_word = word;
            while (!ser_ready)
                @(negedge core_clk);
            @(negedge core_clk);
            ser_valid = 1'b0;
            for (index = 0; index <= word[33:32]; index = index + 1)
                sink_expect(word[8 * index +: 8], word[35:34] != 2'd0);
            words_sent = words_sent + 1;
        end
    endtask

    integer index;
    integer gap;
    integer underruns_before;
    reg [35:0] last_word;

    initial begin
        wait (pll_locked);
        wait (!core_reset);
        @(negedge core_clk);

        // Back to back, the first word offered in the first cycle after the core reset
        sink_strict = 1;
        for (index = 0; index < 1999; index = index + 1)
            mac_write(random_word(index, index == 0));
        last_word = random_word(1999, 1'b1);
        mac_write({2'd3, last_word[33:0]});
        repeat (20) @(negedge core_clk);
        if (tx_underruns != 16'd1) begin
            $display("FAIL: %0d underruns in a stream without gaps, expected only the final one", tx_underruns);
            errors = errors + 1;
        end

        // Gaps inside an mPacket: each one is one underrun
        sink_strict = 0;
        underruns_before = tx_underruns;
        for (gap = 0; gap < 4; gap = gap + 1) begin
            for (index = 0; index < 4; index = index + 1)
                mac_write(random_word(index, 1'b1));
            last_word = random_word(4, 1'b1);
            mac_write({2'd3, last_word[33:0]});
            repeat (10 + gap) @(negedge core_clk);
        end
        repeat (20) @(negedge core_clk);
        if (tx_underruns != underruns_before + 4) begin
            $display("FAIL: %0d underruns for 4 gaps", tx_underruns - underruns_before);
            errors = errors + 1;
        end

        // Gaps after an end word or an idle word only lengthen the gap. Full
        // words keep the one-word-per-cycle MAC model ahead inside each burst.
        underruns_before = tx_underruns;
        for (gap = 0; gap < 4; gap = gap + 1) begin
            for (index = 0; index < 4; index = index + 1) begin
                last_word = random_word(index, 1'b1);
                mac_write({last_word[35:34], 2'd3, last_word[31:0]});
            end
            last_word = random_word(4, 1'b1);
            mac_write({gap[0] ? 2'd2 : 2'd0, last_word[33:0]});
            repeat (10 + gap) @(negedge core_clk);
        end
        repeat (20) @(negedge core_clk);
        if (tx_underruns != underruns_before) begin
            $display("FAIL: %0d underruns for 4 gaps between mPackets", tx_underruns - underruns_before);
            errors = errors + 1;
        end

        if (dut.u_rgmii_tx.overlap_errors != 0) begin
            $display("FAIL: %0d store writes onto the entry being read", dut.u_rgmii_tx.overlap_errors);
            errors = errors + 1;
        end

        sink_finish("tb_shell_tx");
    end

endmodule
