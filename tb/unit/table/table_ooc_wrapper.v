// address_table with a register on every port, for out-of-context timing
module table_ooc_wrapper (
    input  wire         clk,
    input  wire         rst_in,

    input  wire [7:0]   lookup_valid_in,
    input  wire [7:0]   lookup_class_in,
    input  wire [383:0] lookup_da_in,
    output reg  [7:0]   result_valid_out,
    output reg  [7:0]   result_class_out,
    output reg  [63:0]  result_mask_out,

    input  wire [7:0]   learn_valid_in,
    input  wire [383:0] learn_sa_in,
    output reg          learn_dropped_out,

    input  wire         age_tick_in,
    input  wire [15:0]  age_time_in,

    input  wire         host_start_in,
    input  wire [1:0]   host_op_in,
    input  wire [11:0]  host_index_in,
    input  wire [47:0]  host_mac_in,
    input  wire [2:0]   host_port_in,
    input  wire         host_static_in,
    input  wire         host_valid_in,
    input  wire [2:0]   host_flush_port_in,
    input  wire         host_flush_one_port_in,
    input  wire         host_flush_static_in,
    output reg          host_busy_out,
    output reg          host_done_out,
    output reg          host_error_out,
    output reg  [54:0]  host_read_out
);

    // input registers
    reg         rst;
    reg [7:0]   lookup_valid, lookup_class, learn_valid;
    reg [383:0] lookup_da, learn_sa;
    reg         age_tick;
    reg [15:0]  age_time;
    reg         host_start, host_static, host_valid, host_flush_one_port, host_flush_static;
    reg [1:0]   host_op;
    reg [11:0]  host_index;
    reg [47:0]  host_mac;
    reg [2:0]   host_port, host_flush_port;

    always @(posedge clk) begin
        rst                 <= rst_in;
        lookup_valid        <= lookup_valid_in;
        lookup_class        <= lookup_class_in;
        lookup_da           <= lookup_da_in;
        learn_valid         <= learn_valid_in;
        learn_sa            <= learn_sa_in;
        age_tick            <= age_tick_in;
        age_time            <= age_time_in;
        host_start          <= host_start_in;
        host_op             <= host_op_in;
        host_index          <= host_index_in;
        host_mac            <= host_mac_in;
        host_port           <= host_port_in;
        host_static         <= host_static_in;
        host_valid          <= host_valid_in;
        host_flush_port     <= host_flush_port_in;
        host_flush_one_port <= host_flush_one_port_in;
        host_flush_static   <= host_flush_static_in;
    end

    // table
    wire [7:0]  result_valid, result_class;
    wire [63:0] result_mask;
    wire        learn_dropped, host_busy, host_done, host_error;
    wire [47:0] host_read_mac;
    wire [2:0]  host_read_port;
    wire        host_read_static, host_read_valid;
    wire [1:0]  host_read_age;

    address_table table_unit (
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

    // output registers
    always @(posedge clk) begin
        result_valid_out  <= result_valid;
        result_class_out  <= result_class;
        result_mask_out   <= result_mask;
        learn_dropped_out <= learn_dropped;
        host_busy_out     <= host_busy;
        host_done_out     <= host_done;
        host_error_out    <= host_error;
        host_read_out     <= {host_read_valid, host_read_static, host_read_age, host_read_port, host_read_mac};
    end

endmodule
