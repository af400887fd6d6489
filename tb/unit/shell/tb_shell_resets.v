// Reset of each domain alone in mid-traffic: receive (host request), receive
// clock loss, host, core, and PLL loss of lock, with traffic offered in the
// first cycle after each reset ends
`timescale 1ns / 1ps
module tb_shell_resets;

    `include "rgmii_phy.vh"

    reg osc_clk = 1'b0;
    always #20 osc_clk = ~osc_clk;

    reg host_clk = 1'b0;
    always #8.333 host_clk = ~host_clk;

    initial phy_half_period = 4.0 * 1.0001;

    reg pll_reset = 1'b0;
    reg core_reset_request = 1'b0;
    reg host_reset_request = 1'b0;
    reg rx_reset_host = 1'b0;
    reg port0_clock_run = 1'b1;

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
        .host_clk(host_clk),
        .pll_reset(pll_reset),
        .core_reset_request(core_reset_request),
        .host_reset_request(host_reset_request),
        .tx_clk(tx_clk),
        .tx90_clk(tx90_clk),
        .core_clk(core_clk),
        .pll_locked(pll_locked),
        .core_reset(core_reset),
        .tx_reset(tx_reset),
        .host_reset(host_reset),
        .host_reset_core(host_reset_core)
    );

    // Port 0 with a MAC model, port 1 on the same PHY data with its own clock gate
    wire        port0_rxc = phy_rxc & port0_clock_run;
    wire [1:0]  rx_fifo_valid;
    wire [35:0] rx_fifo_word [0:1];
    wire [1:0]  rx_fifo_read;
    wire [1:0]  rx_clock_alive;
    wire [1:0]  ser_ready;
    wire [15:0] tx_underruns [0:1];
    wire [1:0]  rgmii_txc;
    wire [3:0]  rgmii_txd [0:1];
    wire [1:0]  rgmii_tx_ctl;
    wire        ser_valid;
    wire [35:0] ser_word;

    shell_port_io port0 (
        .core_clk(core_clk), .core_reset(core_reset), .rx_reset_host(rx_reset_host),
        .rx_clock_alive(rx_clock_alive[0]),
        .rx_fifo_valid(rx_fifo_valid[0]), .rx_fifo_word(rx_fifo_word[0]), .rx_fifo_read(rx_fifo_read[0]),
        .ser_valid(ser_valid), .ser_word(ser_word), .ser_ready(ser_ready[0]),
        .tx_clk(tx_clk), .tx90_clk(tx90_clk), .tx_reset(tx_reset), .tx_underruns(tx_underruns[0]),
        .rgmii_rxc(port0_rxc), .rgmii_rxd(phy_rxd), .rgmii_rx_ctl(phy_rx_ctl),
        .rgmii_txc(rgmii_txc[0]), .rgmii_txd(rgmii_txd[0]), .rgmii_tx_ctl(rgmii_tx_ctl[0])
    );

    shell_port_io port1 (
        .core_clk(core_clk), .core_reset(core_reset), .rx_reset_host(1'b0),
        .rx_clock_alive(rx_clock_alive[1]),
        .rx_fifo_valid(rx_fifo_valid[1]), .rx_fifo_word(rx_fifo_word[1]), .rx_fifo_read(rx_fifo_read[1]),
        .ser_valid(1'b0), .ser_word(36'd0), .ser_ready(ser_ready[1]),
        .tx_clk(tx_clk), .tx90_clk(tx90_clk), .tx_reset(tx_reset), .tx_underruns(tx_underruns[1]),
        .rgmii_rxc(phy_rxc), .rgmii_rxd(phy_rxd), .rgmii_rx_ctl(phy_rx_ctl),
        .rgmii_txc(rgmii_txc[1]), .rgmii_txd(rgmii_txd[1]), .rgmii_tx_ctl(rgmii_tx_ctl[1])
    );

    rx_frame_checker #(.PORT(0)) check0 (
        .core_clk(core_clk), .core_reset(core_reset), .rx_reset_request(port0.rx_reset_request),
        .valid(rx_fifo_valid[0]), .word(rx_fifo_word[0]), .read(rx_fifo_read[0])
    );

    rx_frame_checker #(.PORT(1)) check1 (
        .core_clk(core_clk), .core_reset(core_reset), .rx_reset_request(port1.rx_reset_request),
        .valid(rx_fifo_valid[1]), .word(rx_fifo_word[1]), .read(rx_fifo_read[1])
    );

    integer errors = 0;

    task fail(input [8*72-1:0] text);
        begin
            $display("FAIL %0t: %0s", $realtime, text);
            errors = errors + 1;
        end
    endtask

    // Frames: numbered, with their start and end times at the pins
    integer frame_count = 0;
    real    frame_start [0:4095];
    real    frame_end [0:4095];
    reg     phy_pause = 1'b0;

    task push_frame;
        integer index;
        integer length;
        reg [7:0] value;
        begin
            length = 64 + (37 * frame_count) % 41;
            frame_start[frame_count] = $realtime + 8.0 * (phy_tail - phy_head);
            for (index = 0; index < 7; index = index + 1)
                phy_push(8'h55, 1'b1, 1'b1);
            phy_push(8'hD5, 1'b1, 1'b1);
            for (index = 0; index < length; index = index + 1) begin
                if (index < 4)
                    value = frame_count >> (8 * index);
                else
                    value = (7 * frame_count + 13 * index) & 255;
                phy_push(value, 1'b1, 1'b1);
            end
            frame_end[frame_count] = $realtime + 8.0 * (phy_tail - phy_head);
            phy_idle(12);
            frame_count = frame_count + 1;
        end
    endtask

    always @(posedge phy_rxc)
        if (!phy_pause && phy_tail - phy_head < 40)
            push_frame;

    // Windows around each disturbance, per port, in which frames may be lost
    real    window_start [0:1][0:15];
    real    window_end [0:1][0:15];
    integer window_count [0:1];

    initial begin
        window_count[0] = 0;
        window_count[1] = 0;
    end

    task open_window(input integer port);
        begin
            window_start[port][window_count[port]] = $realtime - 1000.0;
            window_end[port][window_count[port]] = 1.0e12;
        end
    endtask

    task close_window(input integer port);
        begin
            window_end[port][window_count[port]] = $realtime + 1000.0;
            window_count[port] = window_count[port] + 1;
        end
    endtask

    // MAC model on port 0: frame words of counting bytes, offered from the
    // first cycle after each core reset, when the count restarts at zero
    reg [7:0] mac_next = 8'd0;
    integer   mac_words = 0;

    assign ser_valid = !core_reset;

    always @(posedge core_clk or posedge core_reset) begin
        if (core_reset) begin
            mac_next <= 8'd0;
        end else if (ser_valid && ser_ready[0]) begin
            mac_next <= mac_next + 8'd4;
            mac_words = mac_words + 1;
        end
    end

    assign ser_word = {2'd1, 2'd3, mac_next + 8'd3, mac_next + 8'd2, mac_next + 8'd1, mac_next};

    // Port 0 transmit pins. TX_CTL is low from the fourth tx_clk edge after
    // tx_reset rises and from the first edge after the port's own transmit
    // reset, and bytes count up from zero after that reset. The tail of a
    // frame cut by tx_reset is not compared, because a stopped PLL clock can
    // swallow a byte of it before the sink sees it.
    localparam TX_IDLE_EDGES = 4;

    reg [3:0] tx_low;
    reg       tx_ctl_rise;
    reg [7:0] tx_expected = 8'd0;
    integer   tx_bytes = 0;
    integer   tx_reset_edges = 0;
    integer   port_reset_edges = 0;
    reg       tx_checking = 1'b1;

    always @(posedge tx_clk) begin
        tx_reset_edges <= (tx_reset === 1'b1) ? tx_reset_edges + 1 : 0;
        port_reset_edges <= (port0.port_tx_reset === 1'b1) ? port_reset_edges + 1 : 0;
    end

    always @(posedge rgmii_txc[0]) begin
        tx_low = rgmii_txd[0];
        tx_ctl_rise = rgmii_tx_ctl[0];
    end

    always @(negedge rgmii_txc[0]) begin
        if ((tx_reset_edges >= TX_IDLE_EDGES || port_reset_edges >= 1) &&
            (tx_ctl_rise === 1'b1 || rgmii_tx_ctl[0] === 1'b1))
            fail("TX_CTL high while the transmit domain is in reset");
        if (tx_reset === 1'b1)
            tx_checking = 1'b0;
        else if (port0.port_tx_reset === 1'b1)
            tx_checking = 1'b1;
        if (port0.port_tx_reset === 1'b1)
            tx_expected = 8'd0;
        else if (tx_checking && tx_ctl_rise === 1'b1) begin
            if ({rgmii_txd[0], tx_low} !== tx_expected) begin
                $display("FAIL %0t: transmit byte %h, expected %h", $realtime, {rgmii_txd[0], tx_low}, tx_expected);
                errors = errors + 1;
            end
            tx_expected = tx_expected + 8'd1;
            tx_bytes = tx_bytes + 1;
        end
    end

    // Reset sequencing
    real    stop_time;
    real    dead_time;
    integer underruns_seen;
    integer port;
    integer frame;
    integer window;
    integer lost;
    integer protected_frames;
    integer first_after_release;

    task expect_quiet_core(input [8*24-1:0] what);
        begin
            if (core_reset !== 1'b0 || tx_reset !== 1'b0)
                fail({what, " asserted the core or transmit reset"});
        end
    endtask

    task settle(input real time_ns);
        begin
            #(time_ns);
        end
    endtask

    initial begin
        // Start-up counts as a disturbance of both ports
        open_window(0);
        open_window(1);
        wait (pll_locked === 1'b1);
        wait (core_reset === 1'b0);
        wait (rx_clock_alive == 2'b11);
        close_window(0);
        close_window(1);
        settle(5000.0);

        // Receive domain of port 0 by host request, in the middle of a frame
        $display("INFO %0t: receive reset of port 0", $realtime);
        wait (phy_rx_ctl === 1'b1);
        #200;
        open_window(0);
        rx_reset_host = 1'b1;
        #1000;
        // Line idle, so that a frame can start in the first rx_clk cycle after release
        phy_pause = 1'b1;
        phy_wait_drained;
        rx_reset_host = 1'b0;
        wait (port0.rx_reset === 1'b0);
        first_after_release = frame_count;
        push_frame;
        phy_pause = 1'b0;
        close_window(0);
        settle(5000.0);

        // Receive clock of port 0 stops in the middle of a frame
        $display("INFO %0t: receive clock loss on port 0", $realtime);
        wait (phy_rx_ctl === 1'b1);
        #300;
        open_window(0);
        stop_time = $realtime;
        port0_clock_run = 1'b0;
        wait (rx_clock_alive[0] === 1'b0);
        dead_time = $realtime - stop_time;
        if (dead_time > 1000.0)
            fail("clock loss detected after more than 1 us");
        #3000;
        port0_clock_run = 1'b1;
        wait (rx_clock_alive[0] === 1'b1);
        close_window(0);
        settle(5000.0);

        // Host domain alone
        $display("INFO %0t: host reset", $realtime);
        underruns_seen = tx_underruns[0];
        host_reset_request = 1'b1;
        #100;
        if (host_reset !== 1'b1 || host_reset_core !== 1'b1)
            fail("host resets not asserted");
        expect_quiet_core("host reset");
        #1000;
        host_reset_request = 1'b0;
        @(posedge host_clk);
        @(posedge host_clk);
        @(posedge host_clk);
        #1;
        if (host_reset !== 1'b0)
            fail("host reset not released after two host_clk edges");
        expect_quiet_core("host reset");
        settle(5000.0);
        if (tx_underruns[0] != underruns_seen)
            fail("transmit underrun during the host reset");

        // Core domain, which takes transmit, receive and host with it
        $display("INFO %0t: core reset", $realtime);
        open_window(0);
        open_window(1);
        core_reset_request = 1'b1;
        #100;
        if (core_reset !== 1'b1 || tx_reset !== 1'b1 || host_reset !== 1'b1)
            fail("core reset did not reach core, transmit and host");
        if (port0.rx_reset !== 1'b1 || port1.rx_reset !== 1'b1)
            fail("core reset did not reach the receive domains");
        #1000;
        core_reset_request = 1'b0;
        wait (core_reset === 1'b0);
        close_window(0);
        close_window(1);
        settle(5000.0);

        // PLL loss of lock
        $display("INFO %0t: PLL loss of lock", $realtime);
        open_window(0);
        open_window(1);
        pll_reset = 1'b1;
        #100;
        if (pll_locked !== 1'b0 || core_reset !== 1'b1 || tx_reset !== 1'b1)
            fail("loss of lock did not reset core and transmit");
        #1000;
        pll_reset = 1'b0;
        wait (core_reset === 1'b0);
        wait (rx_clock_alive == 2'b11);
        close_window(0);
        close_window(1);
        settle(5000.0);

        // Results
        phy_pause = 1'b1;
        phy_wait_drained;
        #2000;
        if (check0.frame_open || check1.frame_open)
            fail("a frame was left open");
        protected_frames = 0;
        for (port = 0; port < 2; port = port + 1) begin
            lost = 0;
            for (frame = 0; frame < frame_count; frame = frame + 1) begin
                protected_frames = protected_frames + 1;
                for (window = 0; window < window_count[port]; window = window + 1)
                    if (frame_end[frame] > window_start[port][window] &&
                        frame_start[frame] < window_end[port][window]) begin
                        protected_frames = protected_frames - 1;
                        window = window_count[port];
                    end
                if (window == window_count[port] &&
                    !(port == 0 ? check0.delivered[frame] : check1.delivered[frame])) begin
                    $display("FAIL: port %0d lost frame %0d outside every reset", port, frame);
                    lost = lost + 1;
                end
            end
            errors = errors + lost;
        end
        if (check0.frames_aborted < 2)
            fail("port 0 should have closed two frames with an abort");
        if (!check0.delivered[first_after_release])
            fail("the frame started in the first cycle after the receive reset was lost");
        if (check1.frames_aborted != 0)
            fail("port 1 saw an abort");
        if (tx_underruns[0] != 0)
            fail("transmit underruns");
        errors = errors + check0.errors + check1.errors;
        $display("INFO: port 0 %0d good %0d aborted, port 1 %0d good, %0d frames sent, %0d transmit bytes, clock loss seen after %0.0f ns",
                 check0.frames_good, check0.frames_aborted, check1.frames_good, frame_count, tx_bytes, dead_time);
        if (errors == 0)
            $display("PASS tb_shell_resets: %0d protected frame deliveries checked", protected_frames);
        else
            $display("FAIL tb_shell_resets: %0d errors", errors);
        $finish;
    end

endmodule
