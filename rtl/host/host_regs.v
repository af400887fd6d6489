// Card registers, port counters, MDIO and the address table registers
module host_regs #(
    parameter IMAGE    = 1,
    parameter PORTS    = 8,
    parameter COUNTERS = 29
) (
    input  wire                  clk,
    input  wire                  rst,

    input  wire [15:2]           reg_addr,
    input  wire [31:0]           reg_wdata,
    input  wire                  reg_write,
    input  wire                  reg_read,
    output reg  [31:0]           reg_rdata,
    output reg                   reg_rvalid,

    input  wire                  pll_locked,
    input  wire [PORTS-1:0]      rx_alive,
    input  wire [PORTS-1:0]      port_resync,
    input  wire [8*PORTS-1:0]    own_epoch,
    input  wire [8*PORTS-1:0]    peer_epoch,

    output reg  [PORTS-1:0]      counter_read,
    output reg  [4:0]            counter_index,
    input  wire [32*PORTS-1:0]   counter_value,

    output reg  [PORTS-1:0]      port_enable,
    output reg  [PORTS-1:0]      rx_reset_request,
    output reg  [PORTS-1:0]      link_reset,
    output reg  [7:0]            phy_reset,
    output reg  [47:0]           mac_address,
    output reg                   core_reset_request,
    output reg                   host_reset_request,

    output wire                  mdc,
    output wire                  mdio_out,
    output wire                  mdio_oe,
    input  wire                  mdio_in,

    // address table, switch image only
    output reg                   table_start,
    output wire [1:0]            table_op,
    output wire [11:0]           table_index,
    output wire [47:0]           table_mac,
    output wire [2:0]            table_port,
    output wire                  table_static,
    output wire                  table_valid,
    output wire [2:0]            table_flush_port,
    output wire                  table_flush_one_port,
    output wire                  table_flush_static,
    input  wire                  table_done,
    input  wire                  table_error,
    input  wire [47:0]           table_read_mac,
    input  wire [2:0]            table_read_port,
    input  wire                  table_read_static,
    input  wire                  table_read_valid,
    input  wire [1:0]            table_read_age,
    input  wire                  learn_dropped,
    output reg                   age_tick,
    output wire [15:0]           age_time
);

    localparam SWITCH = IMAGE == 2;

    // map version 1.0, with the number of port counters in 15:8
    localparam [31:0] VERSION = {8'd1, 8'd0, COUNTERS[7:0], 8'd0};

    // MDIO
    reg        mdio_start;
    reg [30:0] mdio_command;
    wire       mdio_busy;
    wire [15:0] mdio_data;

    mdio_master u_mdio (
        .clk        (clk),
        .rst        (rst),
        .start      (mdio_start),
        .read       (mdio_command[30]),
        .phy        (mdio_command[25:21]),
        .register   (mdio_command[20:16]),
        .write_data (mdio_command[15:0]),
        .busy       (mdio_busy),
        .read_data  (mdio_data),
        .mdc        (mdc),
        .mdio_out   (mdio_out),
        .mdio_oe    (mdio_oe),
        .mdio_in    (mdio_in)
    );

    // address table registers
    reg [1:0]  table_operation;
    reg [11:0] table_entry;
    reg [4:0]  table_flush;
    reg        table_running;
    reg        table_refused;
    reg [31:0] table_mac_lo;
    reg [15:0] table_mac_hi;
    reg [2:0]  table_entry_port;
    reg [1:0]  table_entry_age;
    reg        table_entry_static;
    reg        table_entry_valid;
    reg [15:0] table_age;
    reg [31:0] table_tick;
    reg [31:0] tick_count;
    reg [31:0] learn_drops;

    assign table_op             = table_operation;
    assign table_index          = table_entry;
    assign table_flush_port     = table_flush[2:0];
    assign table_flush_one_port = table_flush[3];
    assign table_flush_static   = table_flush[4];
    assign table_mac            = {table_mac_hi, table_mac_lo};
    assign table_port           = table_entry_port;
    assign table_static         = table_entry_static;
    assign table_valid          = table_entry_valid;
    assign age_time             = table_age;

    // writes
    reg [31:0] scratch;
    wire [15:0] byte_address = {reg_addr, 2'b00};
    wire        port_space   = byte_address[15:12] == 4'h1 && byte_address[11:8] < PORTS;
    wire [2:0]  port_select  = byte_address[10:8];

    always @(posedge clk) begin
        mdio_start         <= 1'b0;
        link_reset         <= {PORTS{1'b0}};
        core_reset_request <= 1'b0;
        host_reset_request <= 1'b0;
        table_start        <= 1'b0;

        if (rst) begin
            scratch          <= 32'd0;
            phy_reset        <= 8'hFF;
            mac_address      <= 48'd0;
            mdio_command     <= 31'd0;
            port_enable      <= {PORTS{1'b1}};
            rx_reset_request <= {PORTS{1'b0}};
            table_operation    <= 2'd0;
            table_entry        <= 12'd0;
            table_flush        <= 5'd0;
            table_running      <= 1'b0;
            table_refused      <= 1'b0;
            table_mac_lo       <= 32'd0;
            table_mac_hi       <= 16'd0;
            table_entry_port   <= 3'd0;
            table_entry_age    <= 2'd0;
            table_entry_static <= 1'b0;
            table_entry_valid  <= 1'b0;
            table_age          <= 16'd300;
            table_tick         <= 32'd62_500_000;
        end else if (reg_write && SWITCH && byte_address[15:8] == 8'h20) begin
            case (byte_address[7:0])
                8'h00: if (!table_running && reg_wdata[31]) begin
                    table_operation <= reg_wdata[29:28];
                    table_flush     <= reg_wdata[20:16];
                    table_entry     <= reg_wdata[11:0];
                    table_running   <= 1'b1;
                    table_refused   <= 1'b0;
                    table_start     <= 1'b1;
                end
                8'h04: table_mac_lo <= reg_wdata;
                8'h08: begin
                    table_mac_hi       <= reg_wdata[15:0];
                    table_entry_port   <= reg_wdata[18:16];
                    table_entry_static <= reg_wdata[30];
                    table_entry_valid  <= reg_wdata[31];
                end
                8'h0C: table_age  <= reg_wdata[15:0];
                8'h10: table_tick <= reg_wdata;
                default: ;
            endcase
        end else if (reg_write) begin
            case (byte_address)
                16'h0008: scratch             <= reg_wdata;
                16'h0010: phy_reset           <= reg_wdata[7:0];
                16'h0014: mac_address[31:0]   <= reg_wdata;
                16'h0018: mac_address[47:32]  <= reg_wdata[15:0];
                16'h001C: begin
                    core_reset_request <= reg_wdata[0];
                    host_reset_request <= reg_wdata[1];
                end
                16'h0020: if (!mdio_busy && reg_wdata[31]) begin
                    mdio_command <= {reg_wdata[30], 4'd0, reg_wdata[25:0]};
                    mdio_start   <= 1'b1;
                end
                default: if (port_space && byte_address[7:0] == 8'h00) begin
                    port_enable[port_select]      <= reg_wdata[0];
                    rx_reset_request[port_select] <= reg_wdata[1];
                    link_reset[port_select]       <= reg_wdata[2];
                end
            endcase
        end

        // A finished read loads the entry over TABLE_MAC_LO and TABLE_MAC_HI,
        // and it wins over a host write to them in the same cycle.
        if (!rst && SWITCH && table_done) begin
            table_running <= 1'b0;
            table_refused <= table_error;
            if (table_operation == 2'd0) begin
                table_mac_lo       <= table_read_mac[31:0];
                table_mac_hi       <= table_read_mac[47:32];
                table_entry_port   <= table_read_port;
                table_entry_age    <= table_read_age;
                table_entry_static <= table_read_static;
                table_entry_valid  <= table_read_valid;
            end
        end
    end

    // aging second, restarted by a write to TABLE_TICK
    wire tick_write = reg_write && byte_address == 16'h2010;

    always @(posedge clk) begin
        age_tick <= 1'b0;
        if (rst || !SWITCH || tick_write) begin
            tick_count <= 32'd0;
        end else if (table_tick != 32'd0) begin
            if (tick_count >= table_tick - 32'd1) begin
                tick_count <= 32'd0;
                age_tick   <= 1'b1;
            end else begin
                tick_count <= tick_count + 32'd1;
            end
        end
    end

    // learn requests dropped by the table, card-wide
    always @(posedge clk)
        if (rst || !SWITCH)
            learn_drops <= 32'd0;
        else if (learn_dropped)
            learn_drops <= learn_drops + 32'd1;

    // reads, four cycles: select, counter read, counter fold, answer
    reg        read_stage, fold_stage, answer_stage, counter_stage;
    reg [2:0]  counter_port;
    reg [31:0] read_value;
    wire [5:0] counter_offset = byte_address[7:2] - 6'h10;
    wire       counter_space  = port_space && byte_address[7:0] >= 8'h40 && counter_offset < COUNTERS;

    always @(posedge clk) begin
        read_stage   <= reg_read && !rst;
        fold_stage   <= read_stage;
        answer_stage <= fold_stage;
        reg_rvalid   <= answer_stage;
        counter_read <= {PORTS{1'b0}};

        if (reg_read) begin
            counter_stage <= counter_space;
            counter_port  <= port_select;
            counter_index <= counter_offset[4:0];
            if (counter_space)
                counter_read[port_select] <= 1'b1;

            read_value <= 32'hDEADC0DE;
            case (byte_address)
                16'h0000: read_value <= 32'h4D4C4C52;
                16'h0004: read_value <= IMAGE;
                16'h0008: read_value <= scratch;
                16'h000C: read_value <= {8'd0, port_resync, rx_alive, 7'd0, pll_locked};
                16'h0010: read_value <= {24'd0, phy_reset};
                16'h0014: read_value <= mac_address[31:0];
                16'h0018: read_value <= {16'd0, mac_address[47:32]};
                16'h001C: read_value <= 32'd0;
                16'h0020: read_value <= {mdio_busy, mdio_command};
                16'h0024: read_value <= {16'd0, mdio_data};
                16'h0028: read_value <= VERSION;
                16'h2000: if (SWITCH) read_value <= {table_running, table_refused, table_operation, 7'd0,
                                                     table_flush, 4'd0, table_entry};
                16'h2004: if (SWITCH) read_value <= table_mac_lo;
                16'h2008: if (SWITCH) read_value <= {table_entry_valid, table_entry_static, table_entry_age,
                                                     9'd0, table_entry_port, table_mac_hi};
                16'h200C: if (SWITCH) read_value <= {16'd0, table_age};
                16'h2010: if (SWITCH) read_value <= table_tick;
                16'h2014: if (SWITCH) read_value <= learn_drops;
                default: if (port_space) begin
                    if (byte_address[7:0] == 8'h00)
                        read_value <= {29'd0, 1'b0, rx_reset_request[port_select], port_enable[port_select]};
                    else if (byte_address[7:0] == 8'h04)
                        read_value <= {8'd0, peer_epoch[8*port_select +: 8], own_epoch[8*port_select +: 8],
                                       6'd0, port_resync[port_select], rx_alive[port_select]};
                end
            endcase
        end

        if (answer_stage)
            reg_rdata <= counter_stage ? counter_value[32*counter_port +: 32] : read_value;
    end

endmodule
