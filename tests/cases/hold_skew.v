// Hold check test design: with SKEW=1 one register's clock is delayed
// through four LUTs, which must give nextpnr hold violations.
module hold_skew #(
    parameter SKEW = 1
) (
    input  wire clk,
    input  wire d,
    output reg  q_late,
    output reg  q_back
);
    reg q_early, q_from_late;
    wire [4:0] clk_chain;
    wire       late_clk = SKEW ? clk_chain[4] : clk;

    assign clk_chain[0] = clk;

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_delay
            (* keep *) LUT4 #(.INIT(16'hAAAA)) u_buffer (
                .A(clk_chain[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(clk_chain[i+1])
            );
        end
    endgenerate

    always @(posedge clk)      q_early     <= d;
    always @(posedge late_clk) q_late      <= q_early;
    always @(posedge late_clk) q_from_late <= d;
    always @(posedge clk)      q_back      <= q_from_late;
endmodule
