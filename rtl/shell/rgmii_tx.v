// RGMII transmit serializer of one port. The MAC writes 36-bit words from
// core_clk into an eight-word FIFO, and the tx_clk side sends count + 1 bytes
// of each word, one byte per cycle, through ODDRX1F cells. core_clk and tx_clk
// come from one PLL, so the pointers cross as ordinary timed paths. An empty
// FIFO after the first word sends idle and counts one underrun.
module rgmii_tx (
    input  wire        core_clk,
    input  wire        core_reset,
    input  wire        ser_valid,
    input  wire [35:0] ser_word,
    output reg         ser_ready,

    input  wire        tx_clk,
    input  wire        tx90_clk,
    input  wire        tx_reset,
    output reg  [15:0] underruns,

    output wire        rgmii_txc,
    output wire [3:0]  rgmii_txd,
    output wire        rgmii_tx_ctl
);

    // Word FIFO, written in core_clk
    reg [35:0] store [0:7];
    reg [3:0]  write_pointer;
    reg [3:0]  read_pointer;

    wire       write_accept = ser_valid && ser_ready;
    wire [3:0] write_pointer_next = write_pointer + {3'd0, write_accept};
    wire [3:0] used_after_write = write_pointer_next - read_pointer;

    always @(posedge core_clk or posedge core_reset) begin
        if (core_reset) begin
            write_pointer <= 4'd0;
            ser_ready <= 1'b0;
        end else begin
            write_pointer <= write_pointer_next;
            ser_ready <= (used_after_write <= 4'd6);
        end
    end

    always @(posedge core_clk) begin
        if (write_accept)
            store[write_pointer[2:0]] <= ser_word;
    end

`ifndef SYNTHESIS
    // The hold check of the routed design treats the paths from a store
    // write to the tx_clk side as false. That holds only while no write
    // lands on the entry the reader may be taking, so every simulation
    // checks it.
    integer overlap_errors;

    initial overlap_errors = 0;

    always @(posedge core_clk)
        if (write_accept && (write_pointer - read_pointer) >= 4'd8) begin
            overlap_errors <= overlap_errors + 1;
            $display("%t rgmii_tx assertion: write to entry %0d while the reader holds it", $time,
                     write_pointer[2:0]);
        end
`endif

    // Byte serializer in tx_clk
    wire        fifo_empty = (read_pointer == write_pointer);
    wire [35:0] head = store[read_pointer[2:0]];

    reg  [31:0] current_data;
    reg  [1:0]  current_count;
    reg         current_frame;
    reg         inside_packet;
    reg  [1:0]  byte_index;
    reg         have_word;
    reg         started;
    reg         starving;
    reg  [7:0]  out_byte;
    reg         out_enable;

    wire        word_done = !have_word || (byte_index == current_count);
    wire        load = word_done && !fifo_empty;

    always @(posedge tx_clk or posedge tx_reset) begin
        if (tx_reset) begin
            read_pointer <= 4'd0;
            current_data <= 32'd0;
            current_count <= 2'd0;
            current_frame <= 1'b0;
            inside_packet <= 1'b0;
            byte_index <= 2'd0;
            have_word <= 1'b0;
            started <= 1'b0;
            starving <= 1'b0;
            underruns <= 16'd0;
            out_byte <= 8'd0;
            out_enable <= 1'b0;
        end else begin
            if (have_word) begin
                out_byte <= current_data[8 * byte_index +: 8];
                out_enable <= current_frame;
            end else begin
                out_byte <= 8'd0;
                out_enable <= 1'b0;
            end

            if (load) begin
                current_data <= head[31:0];
                current_count <= head[33:32];
                current_frame <= (head[35:34] != 2'd0);
                inside_packet <= (head[35:34] == 2'd1) || (head[35:34] == 2'd3);
                byte_index <= 2'd0;
                have_word <= 1'b1;
                read_pointer <= read_pointer + 4'd1;
                started <= 1'b1;
            end else if (word_done) begin
                have_word <= 1'b0;
            end else begin
                byte_index <= byte_index + 2'd1;
            end

            // One count per run of empty cycles inside an mPacket. Running
            // empty after an end or idle word only lengthens that gap.
            starving <= started && !have_word;
            if (started && !have_word && !starving && inside_packet && underruns != 16'hFFFF)
                underruns <= underruns + 16'd1;
        end
    end

    // Output cells: low nibble and TX_EN on the rising edge, high nibble and
    // TX_EN xor TX_ER on the falling edge. TX_ER is never sent.
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : g_txd
            ddr_output u_txd (
                .clk(tx_clk),
                .rise(out_byte[bit_index]),
                .fall(out_byte[bit_index + 4]),
                .pin(rgmii_txd[bit_index])
            );
        end
    endgenerate

    ddr_output u_tx_ctl (
        .clk(tx_clk),
        .rise(out_enable),
        .fall(out_enable),
        .pin(rgmii_tx_ctl)
    );

    // Forwarded clock, a quarter period after the data
    ddr_output u_txc (
        .clk(tx90_clk),
        .rise(1'b1),
        .fall(1'b0),
        .pin(rgmii_txc)
    );

endmodule
