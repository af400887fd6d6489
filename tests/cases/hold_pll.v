// Hold check test design: two PLL clocks that rise together, bad when late
module hold_pll #(
    parameter TX_CPHASE = 4,  // 5 puts tx_clk one VCO cycle late
    parameter SKEW      = 0   // 1 delays tx_clk through four LUTs
) (
    input  wire osc_clk,
    input  wire d,
    output reg  q_tx,
    output reg  q_back
);

    wire tx_clk_pll, core_clk_pll;

    (* ICP_CURRENT = "12" *)
    (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *)
    (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(1),
        .CLKFB_DIV(5),
        .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(5),
        .CLKOP_CPHASE(TX_CPHASE),
        .CLKOP_FPHASE(0),
        .CLKOS2_ENABLE("ENABLED"),
        .CLKOS2_DIV(10),
        .CLKOS2_CPHASE(9),
        .CLKOS2_FPHASE(0)
    ) u_pll (
        .CLKI(osc_clk),
        .CLKFB(tx_clk_pll),
        .RST(1'b0),
        .STDBY(1'b0),
        .PHASESEL0(1'b0),
        .PHASESEL1(1'b0),
        .PHASEDIR(1'b0),
        .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0),
        .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .CLKOP(tx_clk_pll),
        .CLKOS2(core_clk_pll)
    );

    // global buffers, as the card's clocks get them
    wire tx_clk, core_clk;

    DCCA u_tx_buffer (.CLKI(tx_clk_pll), .CE(1'b1), .CLKO(tx_clk));
    DCCA u_core_buffer (.CLKI(core_clk_pll), .CE(1'b1), .CLKO(core_clk));

    // one short path each way, tx_clk optionally delayed. The second flop of
    // each domain gives nextpnr a path within it, so that both clocks get an
    // entry in its report.
    reg d_core, q_core, q_tx_first;

    always @(posedge core_clk) begin
        d_core <= d;
        q_core <= d_core;
        q_back <= q_tx;
    end

    generate
        if (SKEW) begin : g_late
            wire [4:1] tx_chain;

            genvar i;
            for (i = 1; i <= 4; i = i + 1) begin : g_delay
                (* keep *) LUT4 #(.INIT(16'hAAAA)) u_buffer (
                    .A(i == 1 ? tx_clk : tx_chain[i-1]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(tx_chain[i])
                );
            end

            always @(posedge tx_chain[4]) {q_tx, q_tx_first} <= {q_tx_first, q_core};
        end else begin : g_direct
            always @(posedge tx_clk) {q_tx, q_tx_first} <= {q_tx_first, q_core};
        end
    endgenerate

endmodule
