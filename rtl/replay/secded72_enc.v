// Check bits of one 32-bit half of a replay ring word

// The ring code is an odd-weight-column SECDED (72,64) code whose high-half
// columns are the low-half columns with bits 1:0 inverted, so both halves
// share one set of parity trees and a ring word's check bits are the XOR of
// its two halves' contributions. The low-half columns are the 20 weight-3
// bytes without bits 1:0 in increasing order, then the first 12 weight-3
// bytes with bit 0 and without bit 1. They are written out because Yosys
// takes minutes to evaluate a constant function that searches for them.
module secded72_enc (
    input  wire [31:0] word,
    input  wire        high,
    output wire [7:0]  check
);

    // column k in bits 8k+7:8k
    localparam [255:0] LOW_COLUMNS =
        256'h89856151_49453129_2519150d_e0d0c8c4_b0a8a498_948c7068_6458544c_38342c1c;

    genvar r, k;
    generate
        for (r = 0; r < 8; r = r + 1) begin : row
            wire [31:0] low_mask;
            wire [31:0] high_mask;

            for (k = 0; k < 32; k = k + 1) begin : column
                assign low_mask[k]  = LOW_COLUMNS[8*k + r];
                assign high_mask[k] = LOW_COLUMNS[8*k + r] ^ (r < 2);
            end

            assign check[r] = ^(word & (high ? high_mask : low_mask));
        end
    endgenerate

endmodule
