// MDIO frames to every PHY address and register, driven on the register bus
`timescale 1ns / 1ps
module tb_mdio_sweep;

    localparam MDIO_CMD = 16'h0020, MDIO_DATA = 16'h0024;

    integer errors = 0;
    integer checks = 0;

    reg clk = 1'b0;
    always #8 clk = ~clk;
    reg rst = 1'b1;

    reg  [15:2] reg_addr = 14'd0;
    reg  [31:0] reg_wdata = 32'd0;
    reg         reg_write = 1'b0;
    reg         reg_read = 1'b0;
    wire [31:0] reg_rdata;
    wire        reg_rvalid;
    wire        mdc, mdio_out, mdio_oe, mdio_bus;

    host_regs #(
        .IMAGE (1)
    ) dut (
        .clk           (clk),
        .rst           (rst),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_write     (reg_write),
        .reg_read      (reg_read),
        .reg_rdata     (reg_rdata),
        .reg_rvalid    (reg_rvalid),
        .pll_locked    (1'b1),
        .rx_alive      (8'd0),
        .port_resync   (8'd0),
        .own_epoch     (64'd0),
        .peer_epoch    (64'd0),
        .counter_value (256'd0),
        .mdc           (mdc),
        .mdio_out      (mdio_out),
        .mdio_oe       (mdio_oe),
        .mdio_in       (mdio_bus),
        .table_done        (1'b0),
        .table_error       (1'b0),
        .table_read_mac    (48'd0),
        .table_read_port   (3'd0),
        .table_read_static (1'b0),
        .table_read_valid  (1'b0),
        .table_read_age    (2'd0),
        .learn_dropped     (1'b0)
    );

    mdio_phy phy (
        .mdc          (mdc),
        .card_mdio    (mdio_out),
        .card_mdio_oe (mdio_oe),
        .mdio         (mdio_bus)
    );

    task check(input ok, input [8*64-1:0] name, input [31:0] got, input [31:0] expected);
        begin
            checks = checks + 1;
            if (!ok) begin
                errors = errors + 1;
                $display("FAIL %0t %0s: got 0x%08h, expected 0x%08h", $time, name, got, expected);
            end
        end
    endtask

    // register bus cycles, with the answer exactly four cycles after the read
    task write_register(input [15:0] address, input [31:0] data);
        begin
            @(posedge clk);
            #1 reg_addr = address[15:2];
            reg_wdata = data;
            reg_write = 1'b1;
            @(posedge clk);
            #1 reg_write = 1'b0;
        end
    endtask

    task read_register(input [15:0] address, output [31:0] value);
        integer wait_cycles;
        begin
            @(posedge clk);
            #1 reg_addr = address[15:2];
            reg_read = 1'b1;
            @(posedge clk);
            #1 reg_read = 1'b0;
            wait_cycles = 1;
            while (!reg_rvalid && wait_cycles < 10) begin
                @(posedge clk);
                #1 wait_cycles = wait_cycles + 1;
            end
            check(reg_rvalid === 1'b1 && wait_cycles == 4, "reg_rvalid four cycles after reg_read", wait_cycles, 4);
            value = reg_rdata;
        end
    endtask

    task transfer(input read, input [4:0] phy_address, input [4:0] register, input [15:0] data);
        reg [31:0] command;
        integer frames_before, polls;
        begin
            frames_before = phy.frames;
            write_register(MDIO_CMD, {1'b1, read, 4'hF, phy_address, register, data});
            read_register(MDIO_CMD, command);
            check(command[31] === 1'b1, "MDIO_CMD busy in the cycle after the start", command, 32'h80000000);
            polls = 0;
            while (command[31] === 1'b1 && polls < 3000) begin
                read_register(MDIO_CMD, command);
                polls = polls + 1;
            end
            check(command === {1'b0, read, 4'h0, phy_address, register, read ? command[15:0] : data},
                  "MDIO_CMD fields after the frame", command, {1'b0, read, 4'h0, phy_address, register, data});
            check(phy.frames == frames_before + 1, "one MDIO frame per command", phy.frames - frames_before, 1);
            check(phy.last_write === !read && phy.last_phy === phy_address && phy.last_register === register,
                  "MDIO opcode and addresses at the PHY", {phy.last_write, phy.last_phy, phy.last_register},
                  {!read, phy_address, register});
            if (!read)
                check(phy.last_data === data, "MDIO write data at the PHY", phy.last_data, data);
        end
    endtask

    integer address, register;
    reg [15:0] data;
    reg [31:0] value, kept;

    initial begin
        repeat (4) @(posedge clk);
        #1 rst = 1'b0;

        // every address with every register, written, then all read back
        for (address = 0; address < 32; address = address + 1)
            for (register = 0; register < 32; register = register + 1)
                if ((address + register) % 8 == 0 || address == register || address + register == 31) begin
                    data = {address[4:0], register[4:0], 6'h2B} ^ 16'h8001;
                    transfer(1'b0, address, register, data);
                    transfer(1'b1, address, register, 16'h0);
                    read_register(MDIO_DATA, value);
                    check(value === {16'd0, data}, "MDIO_DATA after reading back", value, data);
                end

        // MDIO_DATA is kept over a write frame, and a command while busy is ignored
        read_register(MDIO_DATA, kept);
        transfer(1'b0, 5'd9, 5'd22, 16'h1357);
        read_register(MDIO_DATA, value);
        check(value === kept, "MDIO_DATA kept over a write frame", value, kept);
        write_register(MDIO_CMD, {1'b1, 1'b0, 4'd0, 5'd1, 5'd2, 16'h0003});
        write_register(MDIO_CMD, {1'b1, 1'b1, 4'd0, 5'd4, 5'd5, 16'h0000});
        read_register(MDIO_CMD, value);
        check(value === {1'b1, 1'b0, 4'd0, 5'd1, 5'd2, 16'h0003}, "MDIO_CMD ignores a write while busy",
              value, {1'b1, 1'b0, 4'd0, 5'd1, 5'd2, 16'h0003});

        errors = errors + phy.errors;
        $display("INFO %0d MDIO frames, MDC period %0.1f ns, high %0.1f ns, low %0.1f ns", phy.frames,
                 phy.min_period, phy.min_high, phy.min_low);
        check(phy.min_high >= 160.0 && phy.min_low >= 160.0 && phy.min_period >= 400.0,
              "MDC timing", phy.min_high, 160);
        $display("%0s tb_mdio_sweep: %0d checks, %0d errors", errors == 0 ? "PASS" : "FAIL", checks, errors);
        $finish;
    end

endmodule
