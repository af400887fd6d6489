// Eight-to-one word multiplexer with a binary select. In synthesis each bit
// is built from four LUT4s and the slice's own PFUMX and L6MUX21, so only
// the eight inputs and the select reach the slices over general routing.
// An AND-OR tree of LUT4s needs four more nets a bit, and in the crossbar's
// data multiplexers those nets were a large share of the router's overuse.
module select8 #(
    parameter WIDTH = 32
) (
    input  wire [8*WIDTH-1:0] data,
    input  wire [2:0]         select,
    output wire [WIDTH-1:0]   out
);

`ifdef SYNTHESIS
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : g_bit
            wire [3:0] pair;
            wire [1:0] half;

            // pair k is select[0] ? data 2k+1 : data 2k (INIT of C ? B : A)
            genvar k;
            for (k = 0; k < 4; k = k + 1) begin : g_pair
                LUT4 #(
                    .INIT (16'hCACA)
                ) u_lut (
                    .A (data[WIDTH*(2*k) + bit_index]),
                    .B (data[WIDTH*(2*k+1) + bit_index]),
                    .C (select[0]),
                    .D (1'b0),
                    .Z (pair[k])
                );
            end

            PFUMX u_low (
                .ALUT (pair[1]),
                .BLUT (pair[0]),
                .C0   (select[1]),
                .Z    (half[0])
            );

            PFUMX u_high (
                .ALUT (pair[3]),
                .BLUT (pair[2]),
                .C0   (select[1]),
                .Z    (half[1])
            );

            L6MUX21 u_top (
                .D0 (half[0]),
                .D1 (half[1]),
                .SD (select[2]),
                .Z  (out[bit_index])
            );
        end
    endgenerate
`else
    assign out = data[WIDTH*select +: WIDTH];
`endif

endmodule
