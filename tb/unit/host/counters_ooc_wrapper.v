// port_counters with a register on every port, for out-of-context timing
module counters_ooc_wrapper (
    input  wire        clk,
    input  wire        rst_in,
    input  wire [57:0] count_inc_in,
    input  wire [10:0] rx_bytes_add_in,
    input  wire        rx_bytes_express_in,
    input  wire [10:0] tx_bytes_add_in,
    input  wire        tx_bytes_express_in,
    input  wire        host_read_in,
    input  wire [4:0]  host_index_in,
    output reg  [31:0] host_value_out
);

    reg        rst;
    reg [57:0] count_inc;
    reg [10:0] rx_bytes_add, tx_bytes_add;
    reg        rx_bytes_express, tx_bytes_express;
    reg        host_read;
    reg [4:0]  host_index;
    wire [31:0] host_value;

    always @(posedge clk) begin
        rst              <= rst_in;
        count_inc        <= count_inc_in;
        rx_bytes_add     <= rx_bytes_add_in;
        rx_bytes_express <= rx_bytes_express_in;
        tx_bytes_add     <= tx_bytes_add_in;
        tx_bytes_express <= tx_bytes_express_in;
        host_read        <= host_read_in;
        host_index       <= host_index_in;
        host_value_out   <= host_value;
    end

    port_counters u_counters (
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

endmodule
