// SECDED (72,64) decoder for the replay ring, one 32-bit half per cycle

// The syndrome is registered one cycle after in_valid, and the low half is
// corrected in the next cycle straight from code, which the ring's output
// register holds for both cycles. The high half follows one cycle later from
// a copy, corrected against the syndrome with bits 1:0 inverted, because the
// code's high-half columns are its low-half columns with those bits inverted.
// The columns are those of secded72_enc.
module secded72_dec (
    input  wire        clk,
    input  wire        in_valid,
    input  wire [71:0] code,
    output reg         out_valid,
    output wire [31:0] data,
    output wire        corrected,
    output wire        uncorrectable
);

    localparam [255:0] LOW_COLUMNS =
        256'h89856151_49453129_2519150d_e0d0c8c4_b0a8a498_948c7068_6458544c_38342c1c;

    // syndrome
    wire [7:0] syndrome_next;

    genvar r, k;
    generate
        for (r = 0; r < 8; r = r + 1) begin : row
            wire [63:0] mask;

            for (k = 0; k < 32; k = k + 1) begin : column
                assign mask[k]      = LOW_COLUMNS[8*k + r];
                assign mask[k + 32] = LOW_COLUMNS[8*k + r] ^ (r < 2);
            end

            assign syndrome_next[r] = code[64 + r] ^ (^(code[63:0] & mask));
        end
    endgenerate

    reg [7:0]  syndrome;
    reg        second;
    reg [31:0] high_half;

    always @(posedge clk) begin
        out_valid <= in_valid;
        second    <= out_valid;
        syndrome  <= syndrome_next ^ {6'd0, out_valid, out_valid};
        high_half <= code[63:32];
    end

    // correction
    wire [31:0] flip;

    generate
        for (k = 0; k < 32; k = k + 1) begin : bit_flip
            assign flip[k] = (syndrome == LOW_COLUMNS[8*k +: 8]);
        end
    endgenerate

    assign data          = (second ? high_half : code[31:0]) ^ flip;
    assign corrected     = out_valid && ^syndrome;
    assign uncorrectable = out_valid && !(^syndrome) && (syndrome != 8'd0);

endmodule
