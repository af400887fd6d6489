// Ring region of one class: 1,024 x 72 in four DP16KD, read through the output register
//
// Yosys does not map a fabric register into the DP16KD output register, so
// synthesis gets the four block RAMs as instances. Simulation and lint use
// the model below, which has the same two read stages. read_data is held
// until the next load_output, and the decoder relies on that.
module replay_ring (
    input  wire        clk,
    input  wire        write,
    input  wire [9:0]  write_addr,
    input  wire [71:0] write_data,
    input  wire        read,
    input  wire [9:0]  read_addr,
    input  wire        load_output,
    output wire [71:0] read_data
);

`ifdef SYNTHESIS

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : slice
            wire [17:0] din = write_data[18*k +: 18];
            wire [17:0] dout;

            // x18 mode: address on AD13 to AD4, byte enables on ADA1 and ADA0
            DP16KD #(
                .DATA_WIDTH_A(18),
                .DATA_WIDTH_B(18),
                .REGMODE_A("NOREG"),
                .REGMODE_B("OUTREG"),
                .RESETMODE("SYNC"),
                .CSDECODE_A("0b000"),
                .CSDECODE_B("0b000"),
                .WRITEMODE_A("NORMAL"),
                .WRITEMODE_B("NORMAL"),
                .GSR("DISABLED")
            ) ram (
                .CLKA(clk), .CEA(write), .OCEA(1'b1), .WEA(write), .RSTA(1'b0),
                .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
                .ADA13(write_addr[9]), .ADA12(write_addr[8]), .ADA11(write_addr[7]), .ADA10(write_addr[6]),
                .ADA9(write_addr[5]), .ADA8(write_addr[4]), .ADA7(write_addr[3]), .ADA6(write_addr[2]),
                .ADA5(write_addr[1]), .ADA4(write_addr[0]), .ADA3(1'b0), .ADA2(1'b0),
                .ADA1(1'b1), .ADA0(1'b1),
                .DIA17(din[17]), .DIA16(din[16]), .DIA15(din[15]), .DIA14(din[14]), .DIA13(din[13]),
                .DIA12(din[12]), .DIA11(din[11]), .DIA10(din[10]), .DIA9(din[9]), .DIA8(din[8]),
                .DIA7(din[7]), .DIA6(din[6]), .DIA5(din[5]), .DIA4(din[4]), .DIA3(din[3]),
                .DIA2(din[2]), .DIA1(din[1]), .DIA0(din[0]),
                .DOA17(), .DOA16(), .DOA15(), .DOA14(), .DOA13(), .DOA12(), .DOA11(), .DOA10(), .DOA9(),
                .DOA8(), .DOA7(), .DOA6(), .DOA5(), .DOA4(), .DOA3(), .DOA2(), .DOA1(), .DOA0(),

                .CLKB(clk), .CEB(read), .OCEB(load_output), .WEB(1'b0), .RSTB(1'b0),
                .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
                .ADB13(read_addr[9]), .ADB12(read_addr[8]), .ADB11(read_addr[7]), .ADB10(read_addr[6]),
                .ADB9(read_addr[5]), .ADB8(read_addr[4]), .ADB7(read_addr[3]), .ADB6(read_addr[2]),
                .ADB5(read_addr[1]), .ADB4(read_addr[0]), .ADB3(1'b0), .ADB2(1'b0),
                .ADB1(1'b0), .ADB0(1'b0),
                .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
                .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0),
                .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
                .DOB17(dout[17]), .DOB16(dout[16]), .DOB15(dout[15]), .DOB14(dout[14]), .DOB13(dout[13]),
                .DOB12(dout[12]), .DOB11(dout[11]), .DOB10(dout[10]), .DOB9(dout[9]), .DOB8(dout[8]),
                .DOB7(dout[7]), .DOB6(dout[6]), .DOB5(dout[5]), .DOB4(dout[4]), .DOB3(dout[3]),
                .DOB2(dout[2]), .DOB1(dout[1]), .DOB0(dout[0])
            );

            assign read_data[18*k +: 18] = dout;
        end
    endgenerate

`else

    reg [71:0] memory [0:1023];
    reg [71:0] array_output;
    reg [71:0] output_register;

    always @(posedge clk) begin
        if (write)
            memory[write_addr] <= write_data;
        if (read)
            array_output <= memory[read_addr];
        if (load_output)
            output_register <= array_output;
    end

    assign read_data = output_register;

`endif

endmodule
