// CRC-32 (IEEE 802.3) and tag CRC-8 steps, shared by the receive and transmit MACs

// Reflected CRC-32 register, fed low bit first. Start from 32'hFFFFFFFF; the
// FCS is the inverted register, sent low byte first. Each output bit is one
// XOR over a tap mask worked out at elaboration, because the bit-serial form
// left a chain ten LUTs deep. A step takes a fixed number of bytes, so that a
// short last word costs a byte step per byte instead of a network of its own.
module crc32_step #(
    parameter BYTES = 4
) (
    input  wire [31:0]        crc_in,
    input  wire [8*BYTES-1:0] data,
    output wire [31:0]        crc_out
);

    localparam WIDTH = 8 * BYTES;

    // Data bit i meets register bit i on its way in, so the step is the
    // register XOR the data, shifted on by WIDTH zero bits. Tapping that sum
    // instead of both inputs apart took a third fewer LUTs.
    function [31:0] taps;
        input [4:0] out;
        integer j, i;
        reg [31:0] r;
        begin
            for (j = 0; j < 32; j = j + 1) begin
                r = 32'd1 << j;
                for (i = 0; i < WIDTH; i = i + 1)
                    r = (r >> 1) ^ (r[0] ? 32'hEDB88320 : 32'h0);
                taps[j] = r[out];
            end
        end
    endfunction

    wire [31:0] mixed = crc_in ^ {{(32-WIDTH){1'b0}}, data};

    genvar k;
    generate
        for (k = 0; k < 32; k = k + 1) begin : bit_taps
            localparam [31:0] TAPS = taps(k);
            assign crc_out[k] = ^(mixed & TAPS);
        end
    endgenerate

endmodule

// Kept beside the CRC-32 step so that both MACs take their CRCs from one file.
/* verilator lint_off DECLFILENAME */

// Tag CRC over bytes 0 to 6: reflected polynomial 0x07, start 8'hFF, no final
// inversion (check value 8'hD0 over "123456789")
module crc8_tag (
    input  wire [55:0] tag,
    output wire [7:0]  crc
);

    // taps of output bit `out` over the 56 tag bits, from a zero start; the
    // 8'hFF start adds the constant below
    function [55:0] taps;
        input [2:0] out;
        integer j, i;
        reg [7:0] r;
        reg [55:0] d;
        begin
            for (j = 0; j < 56; j = j + 1) begin
                r = 8'h00;
                d = 56'd1 << j;
                for (i = 0; i < 56; i = i + 1)
                    r = (r >> 1) ^ ((r[0] ^ d[i]) ? 8'hE0 : 8'h00);
                taps[j] = r[out];
            end
        end
    endfunction

    function [7:0] start_term;
        input integer bits;
        integer i;
        reg [7:0] r;
        begin
            r = 8'hFF;
            for (i = 0; i < bits; i = i + 1)
                r = (r >> 1) ^ (r[0] ? 8'hE0 : 8'h00);
            start_term = r;
        end
    endfunction

    localparam [7:0] START = start_term(56);

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : bit_taps
            localparam [55:0] TAPS = taps(k);
            assign crc[k] = ^(tag & TAPS) ^ START[k];
        end
    endgenerate

endmodule

/* verilator lint_on DECLFILENAME */
