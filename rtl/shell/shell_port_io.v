// RGMII I/O of one port: receiver and packer, receive FIFO into core_clk,
// transmit serializer and the receive clock monitor. The receive domain is
// held in reset while the core is, while the host asks, and while its clock
// is dead. When that reset cuts an mPacket short on the core side, the core
// side closes it with an abort word before anything else is read.
// The hierarchy is kept through synthesis, so that every cell of the port
// carries the instance path that the floorplan matches.
(* keep_hierarchy *)
module shell_port_io #(
    parameter FIFO_DEPTH_LOG2 = 9
) (
    input  wire        core_clk,
    input  wire        core_reset,
    input  wire        rx_reset_host,
    output wire        rx_clock_alive,

    output wire        rx_fifo_valid,
    output wire [35:0] rx_fifo_word,
    input  wire        rx_fifo_read,

    input  wire        ser_valid,
    input  wire [35:0] ser_word,
    output wire        ser_ready,

    input  wire        tx_clk,
    input  wire        tx90_clk,
    input  wire        tx_reset,
    output wire [15:0] tx_underruns,

    input  wire        rgmii_rxc,
    input  wire [3:0]  rgmii_rxd,
    input  wire        rgmii_rx_ctl,
    output wire        rgmii_txc,
    output wire [3:0]  rgmii_txd,
    output wire        rgmii_tx_ctl
);

    wire rx_clk = rgmii_rxc;

    // Receive clock monitor
    clock_alive u_clock_alive (
        .rx_clk(rx_clk),
        .core_clk(core_clk),
        .core_reset(core_reset),
        .alive(rx_clock_alive)
    );

    // Receive domain reset, requested from core_clk. The request also
    // resets the FIFO read side and is sampled by the abort logic, all in
    // core_clk, so its mixed use is safe.
    /* verilator lint_off SYNCASYNCNET */
    reg rx_reset_request;
    /* verilator lint_on SYNCASYNCNET */

    always @(posedge core_clk or posedge core_reset) begin
        if (core_reset)
            rx_reset_request <= 1'b1;
        else
            rx_reset_request <= rx_reset_host || !rx_clock_alive;
    end

    wire rx_reset;

    reset_sync u_rx_reset (
        .clk(rx_clk),
        .async_reset(rx_reset_request),
        .sync_reset(rx_reset)
    );

    // Receiver and FIFO
    wire        packer_write;
    wire [35:0] packer_word;

    rgmii_rx u_rgmii_rx (
        .rx_clk(rx_clk),
        .rx_reset(rx_reset),
        .rgmii_rxd(rgmii_rxd),
        .rgmii_rx_ctl(rgmii_rx_ctl),
        .write_enable(packer_write),
        .write_data(packer_word)
    );

    wire        fifo_valid;
    wire [35:0] fifo_word;
    // The core reads at twice the write rate, so the FIFO never fills
    /* verilator lint_off UNUSEDSIGNAL */
    wire        fifo_full;
    /* verilator lint_on UNUSEDSIGNAL */
    reg         abort_pending;

    async_fifo #(
        .WIDTH(36),
        .DEPTH_LOG2(FIFO_DEPTH_LOG2)
    ) u_rx_fifo (
        .write_clk(rx_clk),
        .write_reset(rx_reset),
        .write_enable(packer_write),
        .write_data(packer_word),
        .write_full(fifo_full),
        .read_clk(core_clk),
        .read_reset(rx_reset_request),
        .read_valid(fifo_valid),
        .read_data(fifo_word),
        .read_enable(rx_fifo_read && !abort_pending)
    );

    // Frame tracking on the core side, for the abort after a receive reset
    reg frame_open;

    always @(posedge core_clk or posedge core_reset) begin
        if (core_reset) begin
            frame_open <= 1'b0;
            abort_pending <= 1'b0;
        end else if (abort_pending) begin
            if (rx_fifo_read)
                abort_pending <= 1'b0;
        end else if (rx_reset_request && frame_open) begin
            abort_pending <= 1'b1;
            frame_open <= 1'b0;
        end else if (fifo_valid && rx_fifo_read) begin
            if (fifo_word[35:34] == 2'd1)
                frame_open <= 1'b1;
            else if (fifo_word[35:34] != 2'd0)
                frame_open <= 1'b0;
        end
    end

    assign rx_fifo_valid = abort_pending || fifo_valid;
    assign rx_fifo_word = abort_pending ? {2'd3, 2'd3, 32'd0} : fifo_word;

    // Transmit reset of this port, three tx_clk edges behind tx_reset. The two
    // relay flops are left free by the floorplan, so the route from the clock
    // logic to the pins is split into three timed hops, and TX_CTL is low from
    // the fourth edge. The core_clk side of the serializer takes this reset
    // too, because a write pointer cleared three cycles ahead of the read
    // pointer would send stale words.
    reg tx_reset_relay_first;
    reg tx_reset_relay_second;
    reg port_tx_reset;

    initial begin
        tx_reset_relay_first = 1'b1;
        tx_reset_relay_second = 1'b1;
        port_tx_reset = 1'b1;
    end

    always @(posedge tx_clk) begin
        tx_reset_relay_first <= tx_reset;
        tx_reset_relay_second <= tx_reset_relay_first;
        port_tx_reset <= tx_reset_relay_second;
    end

    // Transmit serializer
    rgmii_tx u_rgmii_tx (
        .core_clk(core_clk),
        .core_reset(port_tx_reset),
        .ser_valid(ser_valid),
        .ser_word(ser_word),
        .ser_ready(ser_ready),
        .tx_clk(tx_clk),
        .tx90_clk(tx90_clk),
        .tx_reset(port_tx_reset),
        .underruns(tx_underruns),
        .rgmii_txc(rgmii_txc),
        .rgmii_txd(rgmii_txd),
        .rgmii_tx_ctl(rgmii_tx_ctl)
    );

endmodule
