// Stand-in for the address table: the first DA byte is the output mask
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off DECLFILENAME */
module address_table #(
    parameter PORTS   = 8,
    parameter LATENCY = 3
) (
    input  wire                   clk,
    input  wire                   rst,

    input  wire [PORTS-1:0]       lookup_valid,
    input  wire [PORTS-1:0]       lookup_class,
    input  wire [48*PORTS-1:0]    lookup_da,
    output wire [PORTS-1:0]       result_valid,
    output wire [PORTS-1:0]       result_class,
    output wire [PORTS*PORTS-1:0] result_mask,

    input  wire [PORTS-1:0]       learn_valid,
    input  wire [48*PORTS-1:0]    learn_sa,
    output wire                   learn_dropped,
    input  wire                   age_tick,
    input  wire [15:0]            age_time,

    input  wire                   host_start,
    input  wire [1:0]             host_op,
    input  wire [11:0]            host_index,
    input  wire [47:0]            host_mac,
    input  wire [2:0]             host_port,
    input  wire                   host_static,
    input  wire                   host_valid,
    input  wire [2:0]             host_flush_port,
    input  wire                   host_flush_one_port,
    input  wire                   host_flush_static,
    output wire                   host_busy,
    output wire                   host_done,
    output wire                   host_error,
    output wire [47:0]            host_read_mac,
    output wire [2:0]             host_read_port,
    output wire                   host_read_static,
    output wire                   host_read_valid,
    output wire [1:0]             host_read_age
);

    reg [PORTS-1:0]       valid_pipe [0:LATENCY-1];
    reg [PORTS-1:0]       class_pipe [0:LATENCY-1];
    reg [PORTS*PORTS-1:0] mask_pipe [0:LATENCY-1];

    // never the source port itself
    reg [PORTS*PORTS-1:0] mask_now;
    integer port, stage;

    always @(*)
        for (port = 0; port < PORTS; port = port + 1)
            mask_now[PORTS*port +: PORTS] = lookup_da[48*port +: PORTS] & ~(1 << port);

    always @(posedge clk) begin
        valid_pipe[0] <= rst ? {PORTS{1'b0}} : lookup_valid;
        class_pipe[0] <= lookup_class;
        mask_pipe[0]  <= mask_now;
        for (stage = 1; stage < LATENCY; stage = stage + 1) begin
            valid_pipe[stage] <= rst ? {PORTS{1'b0}} : valid_pipe[stage-1];
            class_pipe[stage] <= class_pipe[stage-1];
            mask_pipe[stage]  <= mask_pipe[stage-1];
        end
    end

    assign result_valid = valid_pipe[LATENCY-1];
    assign result_class = class_pipe[LATENCY-1];
    assign result_mask  = mask_pipe[LATENCY-1];

    assign learn_dropped    = 1'b0;
    assign host_busy        = 1'b0;
    assign host_done        = 1'b0;
    assign host_error       = 1'b0;
    assign host_read_age    = 2'd0;
    assign host_read_mac    = 48'd0;
    assign host_read_port   = 3'd0;
    assign host_read_static = 1'b0;
    assign host_read_valid  = 1'b0;

endmodule
/* verilator lint_on DECLFILENAME */
/* verilator lint_on UNUSEDSIGNAL */
