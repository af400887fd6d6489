// switch_fabric with a register on every port, for out-of-context timing
module ooc_switch_fabric #(
    parameter P = 8
) (
    input  wire              clk,
    input  wire              rst_in,

    input  wire [38*P-1:0]   express_in,
    input  wire [38*P-1:0]   bulk_in,
    output reg  [2*P-1:0]    express_control_out,
    output reg  [2*P-1:0]    bulk_control_out,

    output reg  [38*P-1:0]   express_out,
    output reg  [38*P-1:0]   bulk_out,
    input  wire [5*P-1:0]    output_control_in,
    input  wire [P-1:0]      flush_in,
    output reg  [2*P-1:0]    counts_out,

    input  wire [2*P-1:0]    lookup_in,
    input  wire [48*P-1:0]   lookup_da_in,
    input  wire [P-1:0]      learn_in,
    input  wire [48*P-1:0]   learn_sa_in,
    input  wire [16:0]       age_in,
    input  wire [76:0]       host_in,
    output reg  [58:0]       host_out
);

    // input registers
    reg              rst;
    reg [38*P-1:0]   express_word, bulk_word;
    reg [5*P-1:0]    output_control;
    reg [P-1:0]      flush;
    reg [2*P-1:0]    lookup;
    reg [48*P-1:0]   lookup_da, learn_sa;
    reg [P-1:0]      learn;
    reg [16:0]       age;
    reg [76:0]       host;

    always @(posedge clk) begin
        rst            <= rst_in;
        express_word   <= express_in;
        bulk_word      <= bulk_in;
        output_control <= output_control_in;
        flush          <= flush_in;
        lookup         <= lookup_in;
        lookup_da      <= lookup_da_in;
        learn          <= learn_in;
        learn_sa       <= learn_sa_in;
        age            <= age_in;
        host           <= host_in;
    end

    // stream fields, {valid, bad, bytes, last, first, data} per port
    wire [P-1:0]    in_express_valid, in_express_first, in_express_last, in_express_bad;
    wire [P-1:0]    in_bulk_valid, in_bulk_first, in_bulk_last, in_bulk_bad;
    wire [32*P-1:0] in_express_data, in_bulk_data;
    wire [2*P-1:0]  in_express_bytes, in_bulk_bytes;
    wire [P-1:0]    in_express_ready, in_bulk_ready, in_express_repeat, in_bulk_repeat;

    wire [P-1:0]    out_express_valid, out_express_first, out_express_last, out_express_bad;
    wire [P-1:0]    out_bulk_valid, out_bulk_first, out_bulk_last, out_bulk_bad;
    wire [32*P-1:0] out_express_data, out_bulk_data;
    wire [2*P-1:0]  out_express_bytes, out_bulk_bytes;
    wire [P-1:0]    dropped, filtered;
    wire [58:0]     host_result;

    genvar port;
    generate
        for (port = 0; port < P; port = port + 1) begin : g_port
            assign {in_express_valid[port], in_express_bad[port], in_express_bytes[2*port +: 2],
                    in_express_last[port], in_express_first[port], in_express_data[32*port +: 32]}
                   = express_word[38*port +: 38];
            assign {in_bulk_valid[port], in_bulk_bad[port], in_bulk_bytes[2*port +: 2],
                    in_bulk_last[port], in_bulk_first[port], in_bulk_data[32*port +: 32]}
                   = bulk_word[38*port +: 38];

            always @(posedge clk) begin
                express_control_out[2*port +: 2] <= {in_express_ready[port], in_express_repeat[port]};
                bulk_control_out[2*port +: 2]    <= {in_bulk_ready[port], in_bulk_repeat[port]};
                express_out[38*port +: 38] <= {out_express_valid[port], out_express_bad[port],
                                               out_express_bytes[2*port +: 2], out_express_last[port],
                                               out_express_first[port], out_express_data[32*port +: 32]};
                bulk_out[38*port +: 38]    <= {out_bulk_valid[port], out_bulk_bad[port],
                                               out_bulk_bytes[2*port +: 2], out_bulk_last[port],
                                               out_bulk_first[port], out_bulk_data[32*port +: 32]};
                counts_out[2*port +: 2]    <= {dropped[port], filtered[port]};
            end
        end
    endgenerate

    always @(posedge clk)
        host_out <= host_result;

    switch_fabric #(
        .PORTS (P)
    ) u_fabric (
        .clk                 (clk),
        .rst                 (rst),
        .in_express_valid    (in_express_valid),
        .in_express_ready    (in_express_ready),
        .in_express_data     (in_express_data),
        .in_express_first    (in_express_first),
        .in_express_last     (in_express_last),
        .in_express_bytes    (in_express_bytes),
        .in_express_bad      (in_express_bad),
        .in_bulk_valid       (in_bulk_valid),
        .in_bulk_ready       (in_bulk_ready),
        .in_bulk_data        (in_bulk_data),
        .in_bulk_first       (in_bulk_first),
        .in_bulk_last        (in_bulk_last),
        .in_bulk_bytes       (in_bulk_bytes),
        .in_bulk_bad         (in_bulk_bad),
        .in_express_repeat   (in_express_repeat),
        .in_bulk_repeat      (in_bulk_repeat),
        .in_flush            (flush),
        .out_express_valid   (out_express_valid),
        .out_express_ready   (output_control[0 +: P]),
        .out_express_data    (out_express_data),
        .out_express_first   (out_express_first),
        .out_express_last    (out_express_last),
        .out_express_bytes   (out_express_bytes),
        .out_express_bad     (out_express_bad),
        .out_bulk_valid      (out_bulk_valid),
        .out_bulk_ready      (output_control[P +: P]),
        .out_bulk_data       (out_bulk_data),
        .out_bulk_first      (out_bulk_first),
        .out_bulk_last       (out_bulk_last),
        .out_bulk_bytes      (out_bulk_bytes),
        .out_bulk_bad        (out_bulk_bad),
        .out_express_room    (output_control[2*P +: P]),
        .out_bulk_room       (output_control[3*P +: P]),
        .out_blocked         (output_control[4*P +: P]),
        .dropped             (dropped),
        .filtered            (filtered),
        .lookup_valid        (lookup[0 +: P]),
        .lookup_class        (lookup[P +: P]),
        .lookup_da           (lookup_da),
        .learn_valid         (learn),
        .learn_sa            (learn_sa),
        .learn_dropped       (host_result[0]),
        .age_tick            (age[16]),
        .age_time            (age[15:0]),
        .host_start          (host[76]),
        .host_op             (host[75:74]),
        .host_index          (host[73:62]),
        .host_mac            (host[61:14]),
        .host_port           (host[13:11]),
        .host_static         (host[10]),
        .host_valid          (host[9]),
        .host_flush_port     (host[8:6]),
        .host_flush_one_port (host[5]),
        .host_flush_static   (host[4]),
        .host_busy           (host_result[1]),
        .host_done           (host_result[2]),
        .host_error          (host_result[3]),
        .host_read_mac       (host_result[51:4]),
        .host_read_port      (host_result[54:52]),
        .host_read_static    (host_result[55]),
        .host_read_valid     (host_result[56]),
        .host_read_age       (host_result[58:57])
    );

endmodule
