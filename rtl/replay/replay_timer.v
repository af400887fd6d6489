// Cycle timer of the replay engine, an XNOR LFSR to keep it off carry chains
module replay_timer #(
    parameter PERIOD = 4000
) (
    input  wire clk,
    input  wire clear,
    input  wire step,
    output wire last
);

    localparam WIDTH = ($clog2(PERIOD + 1) < 3) ? 3 : $clog2(PERIOD + 1);

    // feedback taps of a maximal-length sequence for each width, bit k for stage k + 1
    function [15:0] taps_for;
        input integer width;
        begin
            case (width)
                3:       taps_for = 16'h0006;
                4:       taps_for = 16'h000c;
                5:       taps_for = 16'h0014;
                6:       taps_for = 16'h0030;
                7:       taps_for = 16'h0060;
                8:       taps_for = 16'h00b8;
                9:       taps_for = 16'h0110;
                10:      taps_for = 16'h0240;
                11:      taps_for = 16'h0500;
                12:      taps_for = 16'h0829;
                13:      taps_for = 16'h100d;
                14:      taps_for = 16'h2015;
                15:      taps_for = 16'h6000;
                default: taps_for = 16'hd008;
            endcase
        end
    endfunction

    localparam [15:0] TAPS = taps_for(WIDTH);

    function [WIDTH-1:0] state_after;
        input integer steps;
        integer i;
        reg [WIDTH-1:0] state;
        begin
            state = {WIDTH{1'b0}};
            for (i = 0; i < steps; i = i + 1)
                state = {state[WIDTH-2:0], ~^(state & TAPS[WIDTH-1:0])};
            state_after = state;
        end
    endfunction

    // the state after PERIOD - 1 steps from zero, where a binary count would read PERIOD - 1
    localparam [WIDTH-1:0] LAST_STATE = state_after(PERIOD - 1);

    reg [WIDTH-1:0] state;

    always @(posedge clk) begin
        if (clear)
            state <= {WIDTH{1'b0}};
        else if (step)
            state <= {state[WIDTH-2:0], ~^(state & TAPS[WIDTH-1:0])};
    end

    assign last = state == LAST_STATE;

`ifndef SYNTHESIS
    initial begin
        if (PERIOD < 2 || PERIOD > 65535) begin
            $display("replay_timer: PERIOD %0d out of range", PERIOD);
            $finish;
        end
    end
`endif

endmodule
